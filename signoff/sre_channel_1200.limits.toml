# sre_channel_1200: limits of the channel partition in the 1.2 GHz grade, from the specification

kind = "block"
kit  = "asap7"
cells = 44000                          # twice the estimated 22,000; synthesized cells may reach 1.5 times this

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
period_ns = 0.833                      # 1.2 GHz grade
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

# Lanes at the partition pins: forwarded clock, window at the pin
[[timing.port]]
name = "lane*_credit"
modes = ["func"]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [0.4, 4.6]
against = "pin"

[[timing.port]]
name = "lane*_valid"
modes = ["func"]
input_ns = [0.4, 4.6]
against = "pin"

[[timing.port]]
name = "lane*_first"
modes = ["func"]
input_ns = [0.4, 4.6]
against = "pin"

[[timing.port]]
name = "lane*_last"
modes = ["func"]
input_ns = [0.4, 4.6]
against = "pin"

# Outline at RTL freeze: 2:1 at 50% starting utilization, 124.632 x 63.450 um
[[goal]]
figure = "die_area_um2"
max = 7908

# Workload power at TT: four FIFO macros at the specified 2 mW, and release 2.1's other 5.51 mW scaled by the clock ratio 941/833
[[goal]]
figure = "power_mw"
max = 14.2
