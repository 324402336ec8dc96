# ============================================================================
# sre_top.tcl: top scan chains
# ============================================================================
# Chains 0 to 7 run inside the partitions, whose scan pins the RTL already
# joins to the top ports. Chains 8 and 9 take the top's own core-clock
# flops, the west half and the east half. The halves are split between
# whole leaves, taken west to east by centroid, where their flop counts come
# closest.

proc level_chains {} {
  set leaves [lsort -real -index 0 [leaves_of [chain_units [scan_flops_of core_clk]]]]
  set sizes [lmap leaf $leaves { llength [concat {*}[lindex $leaf 3]] }]
  set total [tcl::mathop::+ {*}$sizes]

  set west_count 0
  set cut 0
  set best $total
  for {set index 0} {$index < [llength $sizes]} {incr index} {
    incr west_count [lindex $sizes $index]
    set gap [expr {abs(2 * $west_count - $total)}]
    if {$gap < $best} {
      set best $gap
      set cut [expr {$index + 1}]
    }
  }

  set west {}
  foreach leaf [lrange $leaves 0 [expr {$cut - 1}]] { lappend west {*}[concat {*}[lindex $leaf 3]] }
  set east {}
  foreach leaf [lrange $leaves $cut end] { lappend east {*}[concat {*}[lindex $leaf 3]] }
  return [list \
    [list 8 {scan_in[8]} {scan_out[8]} [list $west]] \
    [list 9 {scan_in[9]} {scan_out[9]} [list $east]]]
}
