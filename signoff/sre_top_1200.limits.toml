# sre_top_1200: limits of the top level in the 1.2 GHz grade, from the specification

kind = "block"
kit  = "asap7"
cells = 38000                          # twice the estimated 19,000 of the top's own; synthesized cells may reach 1.5 times this

[limits]
ir_drop_pct = 2.0                      # top share of the 3% per rail

[routing]
top_layer = "M7"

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

# Lanes: forwarded clock, window at the pin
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

# Command stream
[[timing.port]]
name = "cmd_ready"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.470]

# Status stream
[[timing.port]]
name = "sts_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# Drain stream
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# Bench figures
[[goal]]
figure = "bench_throughput_mb_per_s"   # 16 lanes x 8 bytes x 200 MHz, no lane cycle lost
min = 25600

[[goal]]
figure = "bench_rebuild_cycles"
max = 1000

# Outline at RTL freeze: 580.014 x 190.080 um
[[goal]]
figure = "die_area_um2"
max = 110250

# Workload power at TT of the whole design: eight banks at the specified 6 mW, four partitions at their 14.2 mW goal,
# and release 2.1's 18.09 mW of top logic scaled by the clock ratio 941/833
[[goal]]
figure = "power_mw"
max = 125.3

# EVENT_MASK bit 8 cases of the config run
[[goal]]
figure = "bench_discard_mask_mismatches"
max = 0
