# ============================================================================
# sre_top_shift.sdc: top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the core clock mux passes the scan clock
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sre_top_common.sdc]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------

# The tester drives every input at the middle of the scan period and
# strobes every output at its end.
set tester_inputs [get_ports {lane*_data* lane*_valid lane*_first lane*_last cmd_valid cmd_data* sts_ready m_axis_tready scan_in*}]

set_input_delay  -clock scan_clk      5000 $tester_inputs
set_output_delay -clock scan_clk -max 5000 [all_outputs]
set_output_delay -clock scan_clk -min    0 [all_outputs]
