# ============================================================================
# sre_channel_shift.sdc: partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift mode the top's clock mux feeds the scan clock to the core clock
# pin, and the partition's own muxes feed it to every lane tree, so the one
# scan clock enters at both pins.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# The top's tree may deliver the scan clock to the two pins up to 50 ps
# apart either way. The first stages of the synchronizers between the core
# and lane trees take that offset as 50 ps of extra hold uncertainty, so the
# partition's own hold repair covers it. A source latency window would also
# take it from the tester's output hold, and a second clock has no limits.
# A pin's uncertainty replaces its clock's in both checks, so the pins are
# given the scan clock's setup uncertainty as well.
set offset_pins [get_pins -regexp {u_lane[0-3]\.u_(read\.u_write|read\.u_stop|write\.u_read|write\.u_ready)_sync\.stage\[0\].*/CLK}]
set_clock_uncertainty -setup 100 $offset_pins
set_clock_uncertainty -hold   58 $offset_pins

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: each scan clock mux passes the scan clock
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the scan protocol holds every reset inactive while the chains
# shift, as the scan shift simulation does. Through the test-mode bypass a
# reset would otherwise reach every register's synchronous reset, which the
# scan enable keeps away from the flops while they shift.
set_case_analysis 1 [get_ports {core_rst_n lane*_rst_n}]

# The lane clocks are held low in shift mode. Behind the muxes they reach
# nothing that is timed.
set_case_analysis 0 [get_ports lane*_clk]

source [file join [file dirname [info script]] sre_channel_common.sdc]

# ----------------------------------------------------------------------------
# Tester timing, against the mean scan clock arrival
# ----------------------------------------------------------------------------

# The tester drives every input at the middle of the scan period and
# strobes every output at its end.
source /opt/signoff/sdc.tcl
set tester_clock  [at_mean_arrival scan_clk]
set tester_inputs [get_ports {lane*_data* lane*_valid lane*_first lane*_last wr_credit slot_open* slot_gen* slot_tag0* slot_tag1* cfg_seed* scan_in*}]

set_input_delay  {*}$tester_clock      5000 $tester_inputs
set_output_delay {*}$tester_clock -max 5000 [all_outputs]
set_output_delay {*}$tester_clock -min    0 [all_outputs]
