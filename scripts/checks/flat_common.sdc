# ============================================================================
# flat_common.sdc: partition derates and lane reset bounds, flat timing
# ============================================================================
# The top's constraints see each partition as a timing view. When the
# partitions are timed in place from their own netlists, these lines of the
# partition's constraints must be added after the top's, in both modes.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The lane FIFO macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Lane resets
# ----------------------------------------------------------------------------

# The lane resets pass the top as wires to the reset synchronizers of the
# partitions, so they keep the partition's bound on its reset ports.
set lane_resets [get_ports lane*_rst_n]
set_max_delay 900 -ignore_clock_latency -from $lane_resets

# Assertion is asynchronous and release is resynchronized, so the lane
# resets have no hold relation to any edge.
set_false_path -hold -from $lane_resets
