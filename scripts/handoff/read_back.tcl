# ============================================================================
# read_back.tcl: worst slacks of one constraint file at SS and FF
# ============================================================================

source [file join [file dirname [file normalize [info script]]] level_session.tcl]

set constraints [input_file [env_value HANDOFF_SDC] constraints]
set label       [env_value HANDOFF_LABEL]
set table_path  [env_value HANDOFF_TABLE]
set base        [file rootname $table_path]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Warnings are kept so that the hand-off file can be held to those of the
# project's own
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { fail "constraints $constraints: $message" }
set_propagated_clock [all_clocks]

set file [open $base.warnings w]
foreach line [split $text \n] {
  if {![regexp -nocase {^\s*\[?(warning|error)} $line]} { continue }
  regsub {^(\[WARNING [A-Z]+-[0-9]+\]) \S+ line [0-9]+, } $line {\1 } line
  puts $file $line
}
close $file

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
# An infinite slack means that nothing was timed
set table [open $table_path.new w]
puts $table [join {constraints corner setup_ps hold_ps} \t]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  foreach {side slack} [list setup $setup hold $hold] {
    if {$slack > 1e25} { fail "no $side path is timed with $label at $corner" }
  }
  puts $table [join [list $label $corner [format %.3f $setup] [format %.3f $hold]] \t]
  puts [format "Worst slack with %s at %s: setup %.3f ps, hold %.3f ps" $label $corner $setup $hold]
}
close $table

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
# Written back by the timer, the constraints of both files must be the same
# lines, whatever their order in the files
write_sdc $base.timer.sdc
file rename -force $table_path.new $table_path
