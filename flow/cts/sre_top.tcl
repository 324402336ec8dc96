# ============================================================================
# sre_top.tcl: top clock trees
# ============================================================================
# The core tree starts after the scan clock mux at the north edge centre and
# reaches the top's registers and the four partitions' core clock pins. The
# partitions' timing views give their own tree's delay, which the builder
# balances against, so a partition pin is reached that much earlier than the
# top's own registers.

proc level_clock_tree {} {
  global clock_buffers clock_root_buffer clock_max_skew
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew
}

# ----------------------------------------------------------------------------
# Scan clock at the partitions
# ----------------------------------------------------------------------------
# In shift mode the scan clock reaches each partition twice: at its core
# clock pin through the top's scan clock mux and core tree, and at its scan
# clock pin, which feeds the lane trees, straight from the scan clock port.
# The second came about 40 ps sooner at SS, which the partition alone never
# sees, and the lane-to-core synchronizer paths lost that much hold when
# timed flat. Delay buffers ahead of each scan clock pin bring it level.
proc scan_clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene SS -digits 1 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no scan clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc level_after_tree {} {
  global partition_master scan_clock_delay_cells scan_clock_tolerance scan_clock_most_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} { continue }
    set name [$inst getName]
    set count 0
    set gap [expr {[scan_clock_arrival $name/core_clk] - [scan_clock_arrival $name/scan_clk]}]
    set first_gap $gap

    # Each round tries every delay cell and keeps the one that brings the
    # pins nearest together, or none if each would leave them further
    # apart: a late scan clock pin costs the core-to-lane synchronizer
    # paths the hold that an early one costs the lane-to-core paths.
    while {$gap > $scan_clock_tolerance} {
      if {$count == $scan_clock_most_cells} { error "$name: scan clock pin still $gap ps early" }
      set best_cell ""
      set best_gap $gap
      foreach cell $scan_clock_delay_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/scan_clk] \
          -buffer_name ${name}_scan_clk_delay -net_name ${name}_scan_clk_delay]
        estimate_parasitics -placement
        set trial_gap [expr {[scan_clock_arrival $name/core_clk] - [scan_clock_arrival $name/scan_clk]}]
        remove_buffers [list $buffer]
        estimate_parasitics -placement
        if {abs($trial_gap) < abs($best_gap)} {
          set best_cell $cell
          set best_gap $trial_gap
        }
      }
      if {$best_cell eq ""} { break }
      set buffer [insert_buffer -buffer_cell $best_cell -load_pins [get_pins $name/scan_clk] \
        -buffer_name ${name}_scan_clk_delay -net_name ${name}_scan_clk_delay]
      set_dont_touch $buffer
      estimate_parasitics -placement
      incr count
      set gap [expr {[scan_clock_arrival $name/core_clk] - [scan_clock_arrival $name/scan_clk]}]
      puts [format "Clock tree: %s takes a %s, scan clock pin now %.1f ps early" $name $best_cell $gap]
    }
    puts [format "Clock tree: %s scan clock pin %.1f ps before its core clock pin, %.1f ps behind %d delay cells" \
      $name $first_gap $gap $count]
  }
}
