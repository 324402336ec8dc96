# ============================================================================
# gray_buses.tcl: delay and bit spread of the Gray pointer buses
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set lane_count [env_value CHECK_LANES]

# Registers of one bus by bit, from their names. Tie cells that placement
# named after a register are left out.
proc cells_by_bit {pattern expression} {
  set found [dict create]
  foreach cell [get_cells -quiet $pattern] {
    if {![get_property $cell is_sequential]} { continue }
    if {[regexp $expression [get_full_name $cell] -> bit]} { dict set found $bit $cell }
  }
  return $found
}

set table [open_table {lane bus bits slowest_ps fastest_ps spread_ps slowest_bit clocks}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set buses [dict create \
    write [list u_lane${lane}.u_write.async_write_gray* {async_write_gray\[(\d+)\]} \
                u_lane${lane}.u_read.u_write_sync.stage* {u_write_sync\.stage\[0\]\[(\d+)\]}] \
    read  [list u_lane${lane}.u_read.read_gray_q* {read_gray_q\[(\d+)\]} \
                u_lane${lane}.u_write.u_read_sync.stage* {u_read_sync\.stage\[0\]\[(\d+)\]}]]

  dict for {bus names} $buses {
    lassign $names launch_pattern launch_expression capture_pattern capture_expression
    set launch  [cells_by_bit $launch_pattern $launch_expression]
    set capture [cells_by_bit $capture_pattern $capture_expression]
    if {[dict size $launch] == 0} {
      puts $table [join [list $lane $bus 0 - - - - $check_clocks] \t]
      continue
    }

    # The bound is set with -ignore_clock_latency, so a path's arrival is
    # the bit's delay from its launching clock pin
    set delays [dict create]
    dict for {bit cell} $launch {
      if {![dict exists $capture $bit]} { check_fail "lane $lane: $bus pointer bit $bit has no first synchronizer stage" }
      set ends [find_timing_paths -from $cell -to [dict get $capture $bit] -path_delay max]
      if {[llength $ends] == 0} { check_fail "lane $lane: no timed path on $bus pointer bit $bit" }
      dict set delays $bit [get_property [lindex $ends 0] arrival]
    }

    set slowest_bit [lindex [lsort -real -decreasing -stride 2 -index 1 $delays] 0]
    set slowest [dict get $delays $slowest_bit]
    set fastest [tcl::mathfunc::min {*}[dict values $delays]]
    puts $table [join [list $lane $bus [dict size $delays] [picoseconds $slowest] [picoseconds $fastest] \
      [picoseconds [expr {$slowest - $fastest}]] $slowest_bit $check_clocks] \t]
  }
}
close $table
