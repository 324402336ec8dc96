# ============================================================================
# sre_top.tcl: top clock trees
# ============================================================================
# The core tree starts after the scan clock mux at the north edge centre and
# reaches the top's registers and the four partitions' core clock pins. The
# partitions' timing views give their own tree's delay, which the builder
# balances against, so a partition pin is reached that much earlier than the
# top's own registers.

proc level_clock_tree {} {
  global clock_buffers clock_root_buffer clock_max_skew
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew
}
