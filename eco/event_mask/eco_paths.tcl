# ============================================================================
# eco_paths.tcl: worst paths through the cells of the ECO
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/final/final.odb
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# Cells of the change, as the ECO stage listed them
set pins {}
set file [open $build_dir/eco/eco_cells.txt r]
foreach line [split [read $file] \n] {
  if {$line eq ""} { continue }
  set inst [[ord::get_db_block] findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      break
    }
  }
}
close $file

set out [open $build_dir/reports/eco_paths.txt w]
foreach corner $corners {
  foreach delay {max min} {
    set path {}
    foreach candidate [find_timing_paths -through [concat {*}$pins] -path_delay $delay -corner $corner \
                         -group_path_count 1] {
      if {$path eq {} || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq {}} { error "ECO paths: no $delay path through the new cells at $corner" }
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $out [format "%-5s %-2s %8.1f ps  %s to %s" $kind $corner $slack $start $end]
    puts [format "ECO paths: %-5s %-2s %8.1f ps  %s to %s" $kind $corner $slack $start $end]
  }
}
close $out
