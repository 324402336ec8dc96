# ============================================================================
# cts.tcl: clock trees and setup repair at both corners
# ============================================================================
# Hold is repaired after the chains are stitched by clock leaf (stitch.tcl),
# since most hold paths are scan shift paths that the stitch decides.

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/cts/$level.tcl

read_db $build_dir/place/place.odb
read_corner_views
read_constraints $::env(FLOW_SDC)
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The port register regions have served placement, and later legalizers
# don't keep to them
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} { odb::dbGroup_destroy $group }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macro clock pins a tree of their own, clocked well
# ahead of the registers. They are taken off their nets while the tree is
# built and joined to the register tree afterwards. A pin behind a clock
# gate stays, since the gate is itself a sink of the register tree.
proc clock_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    if {[string match ICG* [clock_driver_master $net]]} { continue }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $detached] macro clock pins held off the tree"

set register_clock_nets [dict create]
foreach entry $detached {
  set net_name [lindex $entry 1]
  set registers {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
      lappend registers [$inst getName]
    }
  }
  dict set register_clock_nets $net_name $registers
}

# ----------------------------------------------------------------------------
# Spare flop clock pins
# ----------------------------------------------------------------------------
# Left on the tree, spare flops far from other registers get leaf buffers of
# their own. A spare flop with a core flip-flop of its clock within reach is
# held off while the tree is built and then hung on that flip-flop's leaf.
# Hung on far leaves as well, the top's spare flops broke the clock slew
# limit of 60 ps on 80 clock pins.
proc nearest_core_flop {iterm names} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach name $names {
    set register [$block findInst $name]
    if {![regexp {^S?DFF|^SDF} [[$register getMaster] getName]]} { continue }
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }
  return [list $best $best_distance]
}

set spare_flops {}
set spare_reach_dbu [expr {$spare_leaf_reach * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} { continue }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} { continue }
  set net_name [[$iterm getNet] getName]
  if {![dict exists $register_clock_nets $net_name]} {
    set registers {}
    foreach other [[$iterm getNet] getITerms] {
      set register [$other getInst]
      if {[[$register getMaster] isSequential] && ![string match spare_* [$register getName]]} {
        lappend registers [$register getName]
      }
    }
    dict set register_clock_nets $net_name $registers
  }
  lassign [nearest_core_flop $iterm [dict get $register_clock_nets $net_name]] register distance
  if {$register ne "" && $distance <= $spare_reach_dbu} { lappend spare_flops [list $iterm $net_name] }
}
foreach entry $spare_flops { [lindex $entry 0] disconnect }
puts "Clock tree: [llength $spare_flops] spare flops within $spare_leaf_reach um of a core flip-flop held off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
level_clock_tree

# Each detached pin gets a buffer of its own beside the leaf buffer of the
# nearest register on its old clock, driven from the same parent net, so the
# macro is clocked at the registers' level without loading their leaf. The
# buffer stands by the leaf buffer and drives the way to the macro pin
# alone, so the parent net and the registers' leaves keep their load.
proc leaf_buffer_near {old_net_name x y} {
  global register_clock_nets
  set best ""
  set best_distance 1e30
  foreach inst_name [dict get $register_clock_nets $old_net_name] {
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} { error "no register found on $old_net_name" }
  set leaf_net [[$best findITerm CLK] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "the clock net of [$best getName] has no driver"
}

foreach entry $detached {
  lassign $entry iterm old_net_name
  set macro [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set leaf [leaf_buffer_near $old_net_name [$box xCenter] [$box yCenter]]
  set parent [[$leaf findITerm A] getNet]

  # plain characters only, since escaped brackets in a net name break SPEF
  regsub -all {[^A-Za-z0-9_]+} [$macro getName]_$pin_name _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_$name]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "Clock tree: [$macro getName]/$pin_name from [$buffer getName] beside [$leaf getName]"
}

foreach entry $spare_flops {
  lassign $entry iterm old_net_name
  set register [lindex [nearest_core_flop $iterm [dict get $register_clock_nets $old_net_name]] 0]
  if {$register eq ""} { error "no core flip-flop on $old_net_name for [[$iterm getInst] getName]" }
  $iterm connect [[$register findITerm CLK] getNet]
}
puts "Clock tree: [llength $spare_flops] spare flops on the leaves of their nearest core registers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength [info procs level_after_tree]]} { level_after_tree }

report_clock_figures $build_dir/cts/clocks_built.rpt
report_clock_gates $build_dir/cts/clock_gates_built.rpt core_clk

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_clock_figures $build_dir/cts/clocks.rpt
set core_skew [report_clock_gates $build_dir/cts/clock_gates.rpt core_clk]
if {[info exists clock_stop_skew] && $core_skew > $clock_stop_skew} {
  error [format "core skew %.1f ps over gated and free registers exceeds %.0f ps" $core_skew $clock_stop_skew]
}
report_stage_timing cts

save_stage cts
