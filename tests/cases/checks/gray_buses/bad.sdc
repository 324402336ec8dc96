# ============================================================================
# bad.sdc: lane and core clocks of the faulty Gray bus
# ============================================================================

create_clock -name core_clk  -period 941  [get_ports core_clk]
create_clock -name lane0_clk -period 5000 [get_ports lane0_clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The pointer bits cross on a bound, as in the partition
set_max_delay 900 -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane0_clk] -to [get_clocks core_clk]
