# ============================================================================
# sre_channel_flow.sdc: partition constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sre_grade.sdc]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 5000 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 100 [get_clocks lane*_clk]
set_clock_uncertainty -hold    8 [get_clocks lane*_clk]

# test_mode is left free, so the scan clock reaches every lane tree through
# its mux and the core tree through the core clock pin, and shift paths get
# hold repair with the functional ones.
create_clock -name scan_clk -period 10000 -add [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# Offset of the scan clock between the two pins, as in shift mode. The
# hold uncertainty is given alone: the router times each clock's own setup
# uncertainty at these pins, but a timer that follows SDC strictly times
# their setup with none. Kept until the levels are laid out again, since
# one setup value for all clocks of a pin moves the layout (Dongying-SRE
# timing constraints, section 2).
set offset_pins [get_pins -regexp {u_lane[0-3]\.u_(read\.u_write|read\.u_stop|write\.u_read|write\.u_ready)_sync\.stage\[0\].*/CLK}]
set_clock_uncertainty -hold 58 $offset_pins

# Scan and functional clocks never run together: the muxes pass one or the
# other, and the core clock pin carries one or the other.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk lane*_clk}]

source [file join [file dirname [info script]] sre_channel_common.sdc]
source [file join [file dirname [info script]] sre_channel_interfaces.sdc]

# ----------------------------------------------------------------------------
# Scan ports, against the mean scan clock arrival
# ----------------------------------------------------------------------------

set tester_clock  [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$tester_clock      5000 $tester_inputs
set_output_delay {*}$tester_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min    0 [get_ports scan_out*]

# The functional budget of the scan outputs is added here as well, so that
# repair sees the same budget as sign-off in functional mode
set_output_delay {*}[at_mean_arrival core_clk]  -max 100 -add_delay [get_ports scan_out[0]]
set_output_delay {*}[at_mean_arrival core_clk]  -min   0 -add_delay [get_ports scan_out[0]]
set_output_delay {*}[at_mean_arrival lane3_clk] -max 100 -add_delay [get_ports scan_out[1]]
set_output_delay {*}[at_mean_arrival lane3_clk] -min   0 -add_delay [get_ports scan_out[1]]
