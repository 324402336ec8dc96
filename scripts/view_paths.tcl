# ============================================================================
# view_paths.tcl: slack of named paths through the partition pins
# ============================================================================

source [file join [file dirname [info script]] checks timing_setup.tcl]

# The tester and stream budgets count from the clock edge on both sides.
# The sign-off constraints take them from the register nearest the mean
# clock arrival, which differs once the partition's registers are hidden in
# its view, and moved shift paths at the top's ports by 8 ps.
if {$check_clocks ne "ideal"} {
  check_fail "named paths need CHECK_CLOCKS=ideal, so that the port budgets start at the clock edge"
}
set_propagated_clock [all_clocks]

# The same pins name each path whether the partitions are read as
# netlists or as timing views
set paths_by_mode(func) {
  {lane5_data47    -from    port lane5_data[47]}
  {write_valid2    -through pin  u_channel2/wr_valid}
  {write_data2_2   -through pin  u_channel2/wr_data[2]}
  {write_credit2   -through pin  u_channel2/wr_credit}
  {lane14_credit   -to      port lane14_credit}
}

# Shift mode adds both chains of one partition at its pins
set paths_by_mode(shift) [concat $paths_by_mode(func) {
  {scan_in2_0      -through pin  u_channel2/scan_in[0]}
  {scan_out2_0     -through pin  u_channel2/scan_out[0]}
  {scan_in2_1      -through pin  u_channel2/scan_in[1]}
  {scan_out2_1     -through pin  u_channel2/scan_out[1]}
}]

set check_mode [env_value CHECK_MODE func]
if {![info exists paths_by_mode($check_mode)]} { check_fail "mode $check_mode is not func or shift" }
set named_paths $paths_by_mode($check_mode)

set table [open_table {path side corner slack_ps startpoint endpoint}]

foreach named $named_paths {
  lassign $named name option kind object
  if {$kind eq "port"} {
    set objects [get_ports -quiet $object]
  } else {
    set objects [get_pins -quiet $object]
  }
  if {[llength $objects] != 1} { check_fail "$name: no $kind $object in $check_top" }

  foreach side {max min} label {setup hold} {
    set path [find_timing_paths $option $objects -path_delay $side -group_path_count 1]
    if {[llength $path] != 1} { check_fail "$name: no $label path $option $object" }
    puts $table [join [list $name $label $check_corner [picoseconds [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  }
}
close $table

# Full paths beside the table
set report [file rootname $check_out].rpt
file delete $report
foreach named $named_paths {
  lassign $named name option kind object
  set objects [expr {$kind eq "port" ? [get_ports $object] : [get_pins $object]}]
  foreach side {max min} {
    report_checks $option $objects -path_delay $side -format full_clock_expanded -digits 1 >> $report
  }
}
