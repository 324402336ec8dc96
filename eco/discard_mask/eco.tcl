# ============================================================================
# eco.tcl: DISCARD mask bit 8 from spare cells, metal only
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source [file dirname [info script]]/joined_paths.tcl
source $::env(ECO_HOOKS)

set stage_dir $build_dir/eco
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The change is routed on the lowest layers that reach; M5 and above and
# V0 are held as they are in release 2.0
set change_layers  M2-M4
set held_layers    {V0 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
# Spare cells that the change takes from one group
set spare_needs    {INVx2_0 INVx2_1 NAND2x1_0 OAI22x1 AOI22x1 SDFHx1}

# ----------------------------------------------------------------------------
# Start: the routed top of release 2.0
# ----------------------------------------------------------------------------
read_db $::env(ECO_START_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "ECO: [llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO: net [$net getName] has no driver"
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $pins
}

proc is_inverter_of {net from} {
  set driver [net_driver $net]
  return [expr {[string match INV* [[$driver getMaster] getName]] && [pin_net $driver A] eq $from}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Bit 5 of the mask: its flop's next state is a two-way select between
# the value and the mask, on the load (or reset) and its complement
set discard_flop  [find_register {^u_command\.mask_discard\$}]
set discard_n     [pin_net $discard_flop QN]
set discard_next  [net_driver [pin_net $discard_flop D]]
set load          NULL
set load_n        NULL
set discard       NULL
dict for {pin net} [input_pins $discard_next] {
  if {[is_inverter_of $net $discard_n]} { set discard $net }
}
dict for {pin net} [input_pins $discard_next] {
  dict for {other other_net} [input_pins $discard_next] {
    if {$other_net ne $discard && $net ne $other_net && [is_inverter_of $net $other_net]} {
      set load_n $net
      set load   $other_net
    }
  }
}
foreach {name net} [list mask_discard $discard load $load load_n $load_n] {
  if {$net eq "NULL"} { error "ECO: no $name net at [$discard_next getName]" }
}

# Value bit 8 with the reset folded in: the next state of FILL_TIMEOUT
# bit 8, whose register loads the value while the core runs and zero in reset
set value_flop [find_register {^u_command\.fill_timeout\\\[8\\\]\$}]
set value_reset [pin_net $value_flop D]
set value_bit [find_register {^u_command\.value\\\[8\\\]\$}]
set value_and [net_driver $value_reset]
set value_seen 0
dict for {pin net} [input_pins $value_and] {
  if {[is_inverter_of $net [pin_net $value_bit QN]]} { set value_seen 1 }
}
if {![string match AND2* [[$value_and getMaster] getName]] || !$value_seen} {
  error "ECO: the next state of FILL_TIMEOUT bit 8 is not value bit 8 and the reset"
}

# DISCARD of reason 2: bit 1 of the reason field of the next event word is
# high only for a record of a filling slot with the right generation
set reason_flop [find_register {^u_scoreboard\.record_event_word\\\[15\\\]\$}]
set reason_good [pin_net $reason_flop D]

# The next state of the record event, which the new select gates
set event_flop [find_register {^u_scoreboard\.record_event_valid\$}]
set event_next [pin_net $event_flop D]

puts "ECO: bit 5 [$discard getName], load [$load getName], load complement [$load_n getName]"
puts "ECO: value bit 8 [$value_reset getName], reason 2 [$reason_good getName]"
puts "ECO: record event next state [$event_next getName]"

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
# Every cell that the change needs must still be unused in the group: its
# inputs on the group's tie net and its outputs open
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $pin in {CLK SE SI QN}} { continue }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} { return 0 }
  }
  return 1
}

set joined [dict create]
foreach net [list $load $load_n $value_reset $reason_good $event_next] {
  set driver [net_driver $net]
  dict set joined [$driver getName] [center $driver]
}
dict set joined [$event_flop getName] [center $event_flop]

set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_SDFHx1$} [$inst getName] -> group]} { continue }
  set cells [dict create]
  set usable 1
  foreach need $spare_needs {
    set cell [$block findInst spare_${group}_$need]
    if {$cell eq "NULL" || ![spare_unused $cell]} { set usable 0; break }
    dict set cells $need $cell
  }
  if {!$usable} { continue }
  set span 0
  foreach place [dict values $joined] { incr span [distance [center $inst] $place] }
  if {$best eq {} || $span < [lindex $best 1]} { set best [list $group $span $cells] }
}
if {$best eq {}} { error "ECO: no spare group holds [join $spare_needs {, }]" }
lassign $best group span spare
lassign [center [dict get $spare SDFHx1]] group_x group_y
puts [format "ECO: spare group %d at (%.1f, %.1f) um, %.1f um from the joined cells in all" $group \
  [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] [expr {$span / double($dbu)}]]
dict for {name place} $joined {
  puts [format "ECO:   %-44s %6.1f um" $name [expr {[distance [center [dict get $spare SDFHx1]] $place] / double($dbu)}]]
}
set tie_net [$block findNet spare_${group}_tie_low]
set flop    [dict get $spare SDFHx1]
set good_n  [pin_net $flop QN]

set joined_before [lmap net [list $load $load_n $value_reset $reason_good $event_next $good_n] { $net getName }]
report_joined_paths $joined_before $stage_dir/joined_before.rpt

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched_nets [list $tie_net]
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  lappend ::touched_nets $net
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ni $::touched_nets} { lappend ::touched_nets $old }
  $iterm disconnect
  $iterm connect $net
  if {$net ni $::touched_nets} { lappend ::touched_nets $net }
}

# The spares and their tie net keep their do-not-touch marks after the edit
foreach cell [dict values $spare] { $cell setDoNotTouch 0 }
$tie_net setDoNotTouch 0
set value_n   [new_net eco_value8_n]
set good_next [new_net eco_discard_good_next]
set good      [new_net eco_discard_good]
set event_n   [new_net eco_record_event_n]
set kept      [new_net eco_record_event_kept]

# Mask flop: next = load ? value & !reset : mask. It holds the bit true and
# gives it inverted. A NAND2 with both inputs joined serves as inverter.
set cell [dict get $spare NAND2x1_0]
move_pin $cell A $value_reset
move_pin $cell B $value_reset
move_pin $cell Y $value_n
set cell [dict get $spare OAI22x1]
move_pin $cell A1 $load_n
move_pin $cell A2 $value_n
move_pin $cell B1 $load
move_pin $cell B2 $good_n
move_pin $cell Y  $good_next
move_pin $flop D $good_next

# Mask select: the record event is kept unless bit 8 meets reason 2
set cell [dict get $spare INVx2_1]
move_pin $cell A $good_n
move_pin $cell Y $good
set cell [dict get $spare INVx2_0]
move_pin $cell A $event_next
move_pin $cell Y $event_n
set cell [dict get $spare AOI22x1]
move_pin $cell A1 $good
move_pin $cell A2 $reason_good
move_pin $cell B1 $event_n
move_pin $cell B2 $event_n
move_pin $cell Y  $kept
move_pin $event_flop D $kept

foreach cell [dict values $spare] { $cell setDoNotTouch 1 }
$tie_net setDoNotTouch 1
puts "ECO: [llength $touched_nets] nets touched, [llength $new_nets] of them new"
foreach net $touched_nets {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  puts "ECO: net [$net getName]: [join $pins {, }]"
}

# Timing of the joined paths before the change (the routed 2.0 top) and
# after it with the new wires estimated, as the specification gives them
set joined_nets [lmap net $touched_nets { $net getName }]
set joined_nets [lsearch -all -inline -not -exact $joined_nets [$tie_net getName]]
puts "ECO: joined nets [join $joined_nets {, }]"
report_joined_paths $joined_nets $stage_dir/joined_estimate.rpt

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# Each other net with wire near the change becomes fixed wiring in this
# session, since the router would otherwise move neighbours to make way.
# Only the changed nets are taken from this session into the database.
set held_reach [expr {round(10.0 * $dbu)}]
set reach_boxes {}
foreach net $touched_nets {
  set x1 {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    if {$x1 eq {}} { lassign [list $x $y $x $y] x1 y1 x2 y2 }
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
  }
  lappend reach_boxes [list [expr {$x1 - $held_reach}] [expr {$y1 - $held_reach}] \
    [expr {$x2 + $held_reach}] [expr {$y2 + $held_reach}]]
}

proc near_change {box} {
  foreach reach $::reach_boxes {
    lassign $reach x1 y1 x2 y2
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} { return 1 }
  }
  return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_count 0
foreach net [$block getNets] {
  if {$net in $touched_nets || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![near_change [$wire getBBox]]} { continue }
  set fixed [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      odb::dbSBox_create $fixed [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $fixed [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_count
}
puts "ECO: wiring of $held_count nets near the change fixed for the route"

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
route_nets_on_layers [lmap net $touched_nets { $net getName }] $change_layers
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [mend_route_markers]
puts "ECO: routing left $violations violations"
if {$violations > 0} { error "ECO: the changed nets route with $violations violations" }

write_def $stage_dir/change_routed.def
set file [open $stage_dir/changed_nets.txt w]
foreach net $touched_nets { puts $file [$net getName] }
close $file

# ----------------------------------------------------------------------------
# Record of the change for the hand-off
# ----------------------------------------------------------------------------
# Layers of the changed nets' wires and vias; a via's lower metal counts, so
# M1 is always among them
set changed_layers [dict create]
foreach net $touched_nets {
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] { dict set changed_layers [[$box getTechLayer] getName] 1 }
    } else {
      dict set changed_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set layer_order {}
foreach layer [[$block getTech] getLayers] {
  if {[dict exists $changed_layers [$layer getName]]} { lappend layer_order [$layer getName] }
}

set spares_left [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *TIELO* [[$inst getMaster] getName]]} { continue }
  set used [expr {[lsearch -exact [dict values $spare] $inst] >= 0}]
  set master [[$inst getMaster] getName]
  if {!$used} { dict incr spares_left $master }
}

set file [open $stage_dir/change.txt w]
puts $file "Spare group:    $group at [format {(%.1f, %.1f)} [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]] um"
foreach need $spare_needs {
  set cell [dict get $spare $need]
  puts $file [format "Spare used:     %-22s %s" [$cell getName] [[$cell getMaster] getName]]
}
puts $file "Nets changed:   [llength $touched_nets], [llength $new_nets] of them new"
puts $file "Layers changed: [join $layer_order { }]"
puts $file "Layers held:    [join $held_layers { }]"
dict for {master count} $spares_left {
  puts $file [format "Spares left:    %-22s %d" $master $count]
}
close $file
