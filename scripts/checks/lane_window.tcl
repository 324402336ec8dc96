# ============================================================================
# lane_window.tcl: lane capture margins and lane clock trees
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set lane_count [env_value CHECK_LANES]

set table [open_table {lane corner setup_ps hold_ps insertion_ps insertion_min_ps skew_ps
                       capture_registers sinks sinks_off_tree clocks}]
set report_rows {}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set clock [get_clocks -quiet lane${lane}_clk]
  if {[llength $clock] == 0} { check_fail "no clock lane${lane}_clk" }
  set inputs [get_ports -quiet "lane${lane}_data* lane${lane}_valid lane${lane}_first lane${lane}_last"]
  if {[llength $inputs] == 0} { check_fail "no input ports of lane $lane" }

  # Capture margins against the window at the pin
  set setup_ends [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set hold_ends  [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $setup_ends] == 0 || [llength $hold_ends] == 0} {
    check_fail "lane $lane: no timed path from its input ports"
  }
  set setup [tcl::mathfunc::min {*}[lmap end $setup_ends { get_property $end slack }]]
  set hold  [tcl::mathfunc::min {*}[lmap end $hold_ends { get_property $end slack }]]

  # Capture registers are the endpoints of those paths
  set capture_pins [dict create]
  foreach end $setup_ends {
    set pin [get_property $end endpoint_clock_pin]
    if {[llength $pin]} { dict set capture_pins [get_full_name $pin] $pin }
  }
  if {[dict size $capture_pins] == 0} { check_fail "lane $lane: no capture register found" }
  set capture_arrivals [lmap pin [dict values $capture_pins] { get_property $pin arrival_max_rise }]
  set skew [expr {[tcl::mathfunc::max {*}$capture_arrivals] - [tcl::mathfunc::min {*}$capture_arrivals]}]

  # Insertion over every register of the lane tree
  set sinks [register_clock_pins $clock]
  if {[llength $sinks] == 0} { check_fail "lane $lane: lane${lane}_clk reaches no register" }
  set sink_arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
  set off_tree 0
  foreach pin $sinks {
    if {![on_clock_tree $pin]} { incr off_tree }
  }

  set insertion [tcl::mathfunc::max {*}$sink_arrivals]
  puts $table [join [list $lane $check_corner [picoseconds $setup] [picoseconds $hold] \
    [picoseconds $insertion] [picoseconds [tcl::mathfunc::min {*}$sink_arrivals]] \
    [picoseconds $skew] [dict size $capture_pins] [llength $sinks] $off_tree $check_clocks] \t]

  # Partition instance of the lane, from the clock pin of its first capture
  # register
  set path [split [lindex [dict keys $capture_pins] 0] /]
  set partition [expr {[llength $path] > 2 ? [lindex $path 0] : $check_top}]
  lappend report_rows [format "%4d  %-15s  %-6s  %12s  %11s  %9s  %6s" $lane $partition $check_corner \
    [picoseconds $setup] [picoseconds $hold] [picoseconds $insertion] [picoseconds $skew]]
}
close $table

# ----------------------------------------------------------------------------
# Lane report
# ----------------------------------------------------------------------------
# One table of every lane at every corner run. Each session keeps the rows
# and parasitics of the other corners already in the report, so the
# report is complete once the last corner has run.
set report_file [file join [file dirname $check_out] lane_report.txt]
set parasitics "Parasitics at $check_corner: [env_value CHECK_SPEF]"
if {[llength $block_instances]} {
  append parasitics ", [env_value CHECK_BLOCK_SPEF] in [join $block_instances {, }]"
}
set parasitics_lines [list $parasitics]
if {[file exists $report_file]} {
  set input [open $report_file r]
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*\d+\s+\S+\s+(\S+)\s} $line -> corner] && $corner ne $check_corner} {
      lappend report_rows $line
    } elseif {[regexp {^Parasitics at (\S+):} $line -> corner] && $corner ne $check_corner} {
      lappend parasitics_lines $line
    }
  }
  close $input
}
set report_rows [lsort -command {apply {{a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$order == 0} { set order [string compare [lindex $a 2] [lindex $b 2]] }
  return $order
}}} $report_rows]

set output [open $report_file w]
puts $output "Lane window margins and lane clock trees of $check_top, functional mode"
puts $output ""
puts $output "Netlists: [join [env_value CHECK_NETLISTS] {, }]"
puts $output [join [lsort $parasitics_lines] \n]
puts $output "Clocks: $check_clocks"
puts $output ""
puts $output "Lane  Partition        Corner  Setup margin  Hold margin  Insertion    Skew"
puts $output "                               (ps)          (ps)         (ps)         (ps)"
puts $output "----  ---------------  ------  ------------  -----------  ---------  ------"
puts $output [join $report_rows \n]
close $output
