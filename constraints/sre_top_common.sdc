# ============================================================================
# sre_top_common.sdc: top drivers, loads, derates and reset bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written with port_drivers set to 0, because a view
# would otherwise carry the driver's delay into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The stripe buffer bank macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set core_reset   [get_ports core_rst_n]
set block_resets [get_pins {u_channel*/core_rst_n u_channel*/lane*_rst_n}]

# The core reset is asynchronous to every clock and enters the top through
# its reset synchronizer, so it is bounded instead of timed against an edge.
set_max_delay 900 -ignore_clock_latency -from $core_reset

# Assertion is asynchronous and release is resynchronized, so the reset
# pins have no hold relation to any edge.
set_false_path -hold -from $core_reset

# Each partition synchronizes its own resets, which pass the top as wires.
# They keep the same bound up to the partition pins.
set_max_delay 900 -ignore_clock_latency -to $block_resets

# The partition reset pins have no hold relation to any edge
set_false_path -hold -to $block_resets
