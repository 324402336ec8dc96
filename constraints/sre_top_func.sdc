# ============================================================================
# sre_top_func.sdc: top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sre_grade.sdc]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name lane${lane}_clk -period 5000 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 100 [get_clocks lane*_clk]
set_clock_uncertainty -hold    8 [get_clocks lane*_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the core clock mux and the partitions' lane clock muxes
# pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# The scan clock and scan inputs are held low in functional mode. Behind the
# muxes and scan_en they reach nothing that is timed.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] sre_top_common.sdc]
source [file join [file dirname [info script]] sre_top_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In functional mode a scan output shows the last register of its chain.
# Chains 2p and 8 to 9 end on core clock registers and chain 2p+1 in lane 3
# of partition p. No output has a receiver, so each keeps a nominal budget
# of 100 ps.
set core_chains [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 100 $core_chains
set_output_delay {*}[at_mean_arrival core_clk] -min   0 $core_chains

foreach partition {0 1 2 3} {
  set chain_output [get_ports scan_out[[expr {2 * $partition + 1}]]]
  set lane_clock   lane[expr {4 * $partition + 3}]_clk
  set_output_delay {*}[at_mean_arrival $lane_clock] -max 100 $chain_output
  set_output_delay {*}[at_mean_arrival $lane_clock] -min   0 $chain_output
}
