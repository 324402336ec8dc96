# ============================================================================
# bad.sdc: lane clocks and window of the faulty lanes
# ============================================================================

foreach lane {0 1 2} {
  create_clock -name lane${lane}_clk -period 5000 [get_ports lane${lane}_clk]
  set_input_delay -clock lane${lane}_clk -max 4600 [get_ports "lane${lane}_data* lane${lane}_valid"]
  set_input_delay -clock lane${lane}_clk -min  400 [get_ports "lane${lane}_data* lane${lane}_valid"]
}
set_clock_uncertainty -setup 100 [get_clocks lane*_clk]
set_clock_uncertainty -hold    8 [get_clocks lane*_clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
