# ============================================================================
# flat_crossings.sdc: lane and core clock crossings, flat functional timing
# ============================================================================
# The partition's own crossing bounds, for every top lane, read after the
# top's functional constraints and flat_common.sdc.

# ----------------------------------------------------------------------------
# Lane and core clock crossings
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < 16} {incr lane} {
  set lane_clock [get_clocks lane${lane}_clk]

  # Every path from a lane clock to the core clock ends on a synchronizer
  # (Gray write pointer, framing stop). At most one Gray bit is in flight
  # because the bit spread is held to 150 ps.
  set_max_delay 900 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]

  # Core to lane paths end on synchronizers too (Gray read pointer, lane
  # ready flag), so they are bounded the same way.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock

  # Edges of asynchronous clocks have no hold relation
  set_false_path -hold -from $lane_clock -to [get_clocks core_clk]

  # Edges of asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
}

# ----------------------------------------------------------------------------
# Scan lockup latches
# ----------------------------------------------------------------------------

# Chain 2p+1 passes from lane to lane of partition p through lockup latches,
# each on the clock of the lane before it. Only the stitched netlists have
# them.
set lockup_latches [get_cells -hierarchical -quiet -filter "ref_name =~ DLL*" *]
set lane_clocks    [get_clocks lane*_clk]

if {[llength $lockup_latches]} {
  # With scan_en low the next lane's scan input is ignored, so the hop is a
  # lane to lane crossing that carries no data. It keeps the crossing bound.
  set_max_delay 900 -ignore_clock_latency -from $lockup_latches -to $lane_clocks

  # Edges of asynchronous clocks have no hold relation
  set_false_path -hold -from $lockup_latches -to $lane_clocks
}
