# ============================================================================
# sre_channel.tcl: partition clock trees
# ============================================================================
# The core tree starts at the north edge pin and the four lane trees each
# after their scan clock mux above the lane pins.

proc level_clock_tree {} {
  global clock_buffers clock_root_buffer clock_max_skew
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew
}
