# ============================================================================
# sre_top_flow.sdc: top constraints for synthesis and layout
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

# test_mode is left free, so the scan clock reaches the core tree through
# its mux and shift paths get hold repair with the functional ones.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# Scan and functional clocks never run together: each clock mux passes one
# or the other.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk lane*_clk}]

source [file join [file dirname [info script]] sre_top_common.sdc]
source [file join [file dirname [info script]] sre_top_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan ports, against the mean scan clock arrival
# ----------------------------------------------------------------------------

set tester_clock  [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$tester_clock      5000 $tester_inputs
set_output_delay {*}$tester_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min    0 [get_ports scan_out*]

# The functional budget of the scan outputs is added here as well, so that
# repair buffers the long routes from the partitions' chain ends to the
# west edge. Without it only the shift budget of 5000 ps was seen, and the
# routed top missed the functional one by 190 ps.
set core_chains [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 100 -add_delay $core_chains
set_output_delay {*}[at_mean_arrival core_clk] -min   0 -add_delay $core_chains

foreach partition {0 1 2 3} {
  set chain_output [get_ports scan_out[[expr {2 * $partition + 1}]]]
  set lane_clock   lane[expr {4 * $partition + 3}]_clk
  set_output_delay {*}[at_mean_arrival $lane_clock] -max 100 -add_delay $chain_output
  set_output_delay {*}[at_mean_arrival $lane_clock] -min   0 -add_delay $chain_output
}
