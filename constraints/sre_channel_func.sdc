# ============================================================================
# sre_channel_func.sdc: partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sre_grade.sdc]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 5000 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 100 [get_clocks lane*_clk]
set_clock_uncertainty -hold    8 [get_clocks lane*_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: each scan clock mux passes its lane clock
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# The scan clock and scan inputs are held low in functional mode. Behind the
# muxes and scan_en they reach nothing that is timed.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] sre_channel_common.sdc]
source [file join [file dirname [info script]] sre_channel_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In functional mode a scan output shows the last register of its chain.
# Chain 0 ends on a core clock register and chain 1 in lane 3. Neither
# output has a receiver, so each keeps a nominal budget of 100 ps.
set_output_delay {*}[at_mean_arrival core_clk]  -max 100 [get_ports scan_out[0]]
set_output_delay {*}[at_mean_arrival core_clk]  -min   0 [get_ports scan_out[0]]
set_output_delay {*}[at_mean_arrival lane3_clk] -max 100 [get_ports scan_out[1]]
set_output_delay {*}[at_mean_arrival lane3_clk] -min   0 [get_ports scan_out[1]]
