# ============================================================================
# sre_channel_interfaces.sdc: partition functional port budgets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Lane ports, against the lane clock pin
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set lane_clock  [get_clocks lane${lane}_clk]
  set lane_inputs [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_first lane${lane}_last"]
  set_input_delay  -clock $lane_clock -max 4600 $lane_inputs
  set_input_delay  -clock $lane_clock -min  400 $lane_inputs
  set_output_delay -clock $lane_clock -max 2000 [get_ports lane${lane}_credit]
  set_output_delay -clock $lane_clock -min    0 [get_ports lane${lane}_credit]
}

# ----------------------------------------------------------------------------
# Core ports, against the mean core clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs  [get_ports {wr_credit slot_open* slot_gen* slot_tag0* slot_tag1* cfg_seed*}]
set core_outputs [get_ports {wr_valid wr_kind* wr_addr* wr_data*}]

# 60% of the core period lies at the top, 40% inside the partition
set core_budget [expr {round(0.6 * $::core_period)}]

set_input_delay  {*}$core_outside -max $core_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs

# ----------------------------------------------------------------------------
# Lane and core clock crossings
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set lane_clock [get_clocks lane${lane}_clk]

  # The lane clock is asynchronous to the core clock, and every path from it
  # ends on a synchronizer (Gray write pointer, framing stop). At most one
  # Gray bit is in flight because the bit spread is held to 150 ps.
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

# Chain 1 passes from lane to lane through lockup latches, each on the clock
# of the lane before it. Only the stitched netlist has them.
set lockup_latches [get_cells -quiet -filter "ref_name =~ DLL*" *]
set lane_clocks    [get_clocks lane*_clk]

if {[llength $lockup_latches]} {
  # With scan_en low the next lane's scan input is ignored, so the hop is a
  # lane to lane crossing that carries no data. It keeps the crossing bound.
  set_max_delay 900 -ignore_clock_latency -from $lockup_latches -to $lane_clocks

  # Edges of asynchronous clocks have no hold relation
  set_false_path -hold -from $lockup_latches -to $lane_clocks
}
