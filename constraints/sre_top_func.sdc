# ============================================================================
# sre_top_func.sdc: top constraints, functional mode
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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the core clock mux and the partitions' lane clock muxes
# pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sre_top_common.sdc]
source [file join [file dirname [info script]] sre_top_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# The scan ports are idle in functional mode and belong to no functional
# clock, so they are bounded like any other asynchronous port.
set_max_delay 900 -ignore_clock_latency -from $scan_inputs

# An idle scan input has no hold relation to a functional edge
set_false_path -hold -from $scan_inputs

# The last flop of a chain drives its scan output, idle in functional mode
set_max_delay 900 -ignore_clock_latency -to $scan_outputs

# An idle scan output has no hold relation to a functional edge
set_false_path -hold -to $scan_outputs
