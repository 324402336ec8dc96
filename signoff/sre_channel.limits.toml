# sre_channel: limits of the channel partition, from the specification

kind = "block"
kit  = "asap7"
cells = 44000                          # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0                      # partition share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"                # partitions route M1 to M6, supplies too

[timing]
max_delay_ns = 0.9                     # Gray pointer bits and every other crossing

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# Clocks, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]
