# ============================================================================
# sre_channel_common.sdc: partition drivers, loads, derates and reset bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written with port_drivers set to 0, because a view
# would otherwise carry the driver's delay into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The lane FIFO macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n lane*_rst_n}]

# The resets are asynchronous to every clock and enter through reset
# synchronizers, so they are bounded instead of timed against an edge. A
# false write pointer that the core side samples after a lane reset causes
# no read, because the core side's FIFO read is gated by its lane reset.
set_max_delay 900 -ignore_clock_latency -from $reset_ports

# Assertion is asynchronous and release is resynchronized, so the reset
# pins have no hold relation to any edge.
set_false_path -hold -from $reset_ports
