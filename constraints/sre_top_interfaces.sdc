# ============================================================================
# sre_top_interfaces.sdc: top functional port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Lane ports, against the lane clock pin
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < 16} {incr lane} {
  set lane_clock  [get_clocks lane${lane}_clk]
  set lane_inputs [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_first lane${lane}_last"]
  set_input_delay  -clock $lane_clock -max 4600 $lane_inputs
  set_input_delay  -clock $lane_clock -min  400 $lane_inputs
  set_output_delay -clock $lane_clock -max 2000 [get_ports lane${lane}_credit]
  set_output_delay -clock $lane_clock -min    0 [get_ports lane${lane}_credit]
}

# ----------------------------------------------------------------------------
# Command, status and drain, against the mean core clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set stream_inputs  [get_ports {cmd_valid cmd_data* sts_ready m_axis_tready}]
set stream_outputs [get_ports {cmd_ready sts_valid sts_data* m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]

set_input_delay  {*}$core_outside -max 470 $stream_inputs
set_input_delay  {*}$core_outside -min   0 $stream_inputs
set_output_delay {*}$core_outside -max 425 $stream_outputs
set_output_delay {*}$core_outside -min   0 $stream_outputs
