# ============================================================================
# sre_top.tcl: top scan chains
# ============================================================================
# Chains 0 to 7 run inside the partitions, whose scan pins the RTL already
# joins to the top ports. Chains 8 and 9 take the top's own core-clock
# flops, the west half and the east half.

proc level_chains {} {
  set flops [scan_flops_of core_clk]
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  return [list \
    [list 8 {scan_in[8]} {scan_out[8]} [list $west]] \
    [list 9 {scan_in[9]} {scan_out[9]} [list $east]]]
}
