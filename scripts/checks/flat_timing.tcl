# ============================================================================
# flat_timing.tcl: setup and hold of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set mode [env_value CHECK_MODE]

proc violations {side} {
  return [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

# The timer's own commands answer in seconds
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_total  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

# An infinite slack means that nothing was timed
foreach {side worst} [list setup $setup_worst hold $hold_worst] {
  if {$worst > 1e25} { check_fail "no $side path is timed in mode $mode at $check_corner" }
}

set table [open_table {mode corner setup_wns_ps setup_worst_ps setup_tns_ps setup_violations
                       hold_wns_ps hold_worst_ps hold_tns_ps hold_violations clocks}]
puts $table [join [list $mode $check_corner \
  [picoseconds [expr {min(0.0, $setup_worst)}]] [picoseconds $setup_worst] \
  [picoseconds $setup_total] [violations max] \
  [picoseconds [expr {min(0.0, $hold_worst)}]] [picoseconds $hold_worst] \
  [picoseconds $hold_total] [violations min] $check_clocks] \t]
close $table

# Worst paths for whoever mends them
set paths [file rootname $check_out]_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
