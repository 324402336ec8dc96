# ============================================================================
# sre_channel.tcl: partition scan chains
# ============================================================================
# Chain 0 takes the core-clock flops. Chain 1 runs through the four lane
# trees in lane order, with a lockup latch at each change of tree.

proc level_chains {} {
  set lane_parts {}
  foreach lane {0 1 2 3} { lappend lane_parts [scan_flops_of lane${lane}_clk] }
  return [list \
    [list 0 {scan_in[0]} {scan_out[0]} [list [scan_flops_of core_clk]]] \
    [list 1 {scan_in[1]} {scan_out[1]} $lane_parts]]
}
