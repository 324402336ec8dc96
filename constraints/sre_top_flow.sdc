# ============================================================================
# sre_top_flow.sdc: top constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 941 [get_ports core_clk]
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
