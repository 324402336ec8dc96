# ============================================================================
# sre_channel_shift_views.sdc: partition shift constraints for its views
# ============================================================================

# The views are written without port drivers, because a view would
# otherwise carry the driver's delay into every arc.
set port_drivers 0
source [file join [file dirname [info script]] sre_channel_shift.sdc]

# The view writer relates every arc of a clock to the first pin among its
# sources. The scan clock at the core clock pin therefore gets a clock of
# its own, or the core chain's arcs would be written against scan_clk.
create_clock -name scan_core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_core_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_core_clk]

