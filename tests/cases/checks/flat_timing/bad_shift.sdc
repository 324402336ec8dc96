# ============================================================================
# bad_shift.sdc: scan clock of the faulty hierarchy, shift mode
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
