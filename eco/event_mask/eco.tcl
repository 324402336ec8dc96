# ============================================================================
# eco.tcl: event mask of release 1.1 on the routed 1.0 top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set stage_dir $build_dir/eco
file mkdir $stage_dir
set block_name $level

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# New cells take the kit's regular threshold, as most of the logic around
# them does, and repairs may use any cell that the flow uses
set logic_vt        R
set scan_flop_cell  SDFHx1_ASAP7_75t_$logic_vt
set eco_repair_rounds 2

# Mask flops of the reference netlist, by RTL name, with the bit of the
# CONFIG_WRITE value that each loads
set mask_flops {
  u_command.mask_hdr_slot   1
  u_command.mask_hdr_tag    2
  u_command.mask_late       4
  u_command.mask_discard    5
  u_command.mask_cmd_reject 6
}

# ----------------------------------------------------------------------------
# Start: the routed, signed-off top of release 1.0
# ----------------------------------------------------------------------------
read_db $::env(ECO_START_DB)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing
report_stage_timing eco_start

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "ECO: no instance $name in the start database" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}

# The complement of a register's value: every flop of the kit has QN only
proc register_complement {name} {
  return [pin_net [find_instance $name] QN]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Reference register names carry synthesis's suffix after the RTL name
set reference_registers {}
set file [open $::env(ECO_REGISTERS) r]
foreach line [split [read $file] \n] {
  if {$line eq ""} { continue }
  lassign $line change name
  if {$change ne "added"} { error "ECO: the reference also changes register $name ($change)" }
  lappend reference_registers $name
}
close $file
dict for {rtl_name bit} $mask_flops {
  set matches [lsearch -all -inline -glob $reference_registers "$rtl_name\$*"]
  if {[llength $matches] != 1} { error "ECO: $rtl_name is [llength $matches] registers of the reference" }
  dict set mask_names $rtl_name [lindex $matches 0]
}
if {[llength $reference_registers] != [dict size $mask_flops]} {
  error "ECO: the reference adds [llength $reference_registers] registers, the change [dict size $mask_flops]"
}

# Existing signals, as register complements
set valid_n [register_complement {u_command.command_valid$_SDFF_PP0_}]
foreach bit {0 1 2 3} {
  set opcode_n($bit) [register_complement "u_command.opcode\[$bit\]\$_DFFE_PP_"]
  set code_n($bit)   [register_complement "u_allocator.record_code\[$bit\]\$_DFF_P_"]
}
foreach bit {0 1 2 3 4 5 6 7} {
  set register_n($bit) [register_complement "u_command.register_number\[$bit\]\$_DFFE_PP_"]
}
foreach bit {1 2 4 5 6} {
  set value_n($bit) [register_complement "u_command.value\[$bit\]\$_DFFE_PP_"]
}
set kind_event_n [register_complement {u_allocator.record_kind[1]$_DFF_P_}]

# Event registers whose next state the mask gates
set record_event_register  [find_instance {u_scoreboard.record_event_valid$_DFF_P_}]
set command_event_register [find_instance {u_scoreboard.command_event_valid$_SDFF_PP0_}]

# The core's synchronous reset, active high in functional mode: the
# synchronizer's last stage (QN) through the test-mode select, an OR and an
# AND in the 1.0 netlist, then buffered and inverted copies
set clean_stage [find_instance {u_core_reset_sync.clean_stage[1]$_DFF_P_}]
set select_or NULL
foreach iterm [[pin_net $clean_stage QN] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[$iterm isInputSignal] && [string match OR* $master]} { set select_or [$iterm getInst] }
}
if {$select_or eq "NULL"} { error "ECO: no OR after the core reset synchronizer" }
set reset_root NULL
foreach iterm [[pin_net $select_or Y] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[$iterm isInputSignal] && [string match AND2* $master]} { set reset_root [pin_net [$iterm getInst] Y] }
}
if {$reset_root eq "NULL"} { error "ECO: no AND after the test-mode select of the core reset" }

# Copies of the reset through buffers and inverters, with their polarity
set reset_copies [list [list $reset_root 1]]
set queue [list [list $reset_root 1]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net high
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set copy [list [pin_net $inst Y] $high]
    } elseif {[regexp {^INV} $master]} {
      set copy [list [pin_net $inst Y] [expr {!$high}]]
    } else {
      continue
    }
    lappend reset_copies $copy
    lappend queue $copy
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set new_cells {}
set touched_nets {}

# Nets take the name of their driver with a suffix, since a netlist may not
# give a cell and a net one name
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType SIGNAL
  lappend ::touched_nets $net
  return $net
}

# $pins: pin and net pairs; the cell's output nets are made by the caller
proc new_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "ECO: no master $master" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    if {$net ni $::touched_nets} { lappend ::touched_nets $net }
  }
  lappend ::new_cells $inst
  return $inst
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  if {$net ni $::touched_nets} { lappend ::touched_nets $net }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ni $::touched_nets} { lappend ::touched_nets $old }
  $iterm disconnect
  $iterm connect $net
  if {$net ni $::touched_nets} { lappend ::touched_nets $net }
}

# Mask write: a registered CONFIG_WRITE (opcode 3) of register 0x02
set name eco_mask_write
set register_low_zero [new_net ${name}_register_low]
new_cell ${name}_register_low AND5x1_ASAP7_75t_$logic_vt [list \
  A $register_n(0) B $register_n(2) C $register_n(3) D $register_n(4) E $register_n(5) Y $register_low_zero]
set register_high_zero [new_net ${name}_register_high]
new_cell ${name}_register_high AND4x1_ASAP7_75t_$logic_vt [list \
  A $register_n(6) B $register_n(7) C $opcode_n(2) D $opcode_n(3) Y $register_high_zero]
set ones [new_net ${name}_ones]
new_cell ${name}_ones NOR3x1_ASAP7_75t_$logic_vt [list A $opcode_n(0) B $opcode_n(1) C $register_n(1) Y $ones]
set command_valid [new_net ${name}_valid]
new_cell ${name}_valid INVx1_ASAP7_75t_$logic_vt [list A $valid_n Y $command_valid]
set mask_write [new_net $name]
new_cell $name AND4x1_ASAP7_75t_$logic_vt [list \
  A $register_low_zero B $register_high_zero C $ones D $command_valid Y $mask_write]
set mask_write_n [new_net ${name}_n]
new_cell ${name}_n INVx1_ASAP7_75t_$logic_vt [list A $mask_write Y $mask_write_n]

# Mask flops: next = !reset & (write ? value : mask), one AOI221 each, on
# the active-high copy of the reset nearest to the command register
set command_place [center [find_instance {u_command.command_valid$_SDFF_PP0_}]]
set reset_high NULL
foreach copy $reset_copies {
  lassign $copy net high
  if {!$high} { continue }
  set span [distance $command_place [center [net_driver $net]]]
  if {$reset_high eq "NULL" || $span < $reset_span} {
    set reset_high $net
    set reset_span $span
  }
}
puts "ECO: core reset taken from [$reset_high getName]"
dict for {rtl_name bit} $mask_flops {
  set flop_name [dict get $mask_names $rtl_name]
  set short [lindex [split $rtl_name .] end]
  set mask_n($bit) [new_net eco_${short}_n]
  set next [new_net eco_${short}_next]
  set flop [new_cell $flop_name $scan_flop_cell [list D $next QN $mask_n($bit)]]
  set mask_flop($bit) $flop
  new_cell eco_${short}_next AOI221x1_ASAP7_75t_$logic_vt [list \
    A1 $mask_write A2 $value_n($bit) B1 $mask_write_n B2 $mask_n($bit) C $reset_high Y $next]
}

# CMD_REJECT: the mask write itself is no longer rejected, and bit 6 masks
set command_event_keep [new_net eco_command_event_keep]
set old_next [pin_net $command_event_register D]
new_cell eco_command_event_keep AND3x1_ASAP7_75t_$logic_vt [list \
  A $old_next B $mask_write_n C $mask_n(6) Y $command_event_keep]
move_pin $command_event_register D $command_event_keep

# Record events: HDR_SLOT, HDR_TAG and LATE by their code, DISCARD by bit 5.
# A counted record is either an event or a completion, so kind bit 1 picks
# the mask.
foreach bit {0 1 2 3} {
  set code($bit) [new_net eco_record_code$bit]
  new_cell eco_record_code$bit INVx1_ASAP7_75t_$logic_vt [list A $code_n($bit) Y $code($bit)]
}
foreach bit {1 2 4} {
  set mask($bit) [new_net eco_mask$bit]
  new_cell eco_mask$bit INVx1_ASAP7_75t_$logic_vt [list A $mask_n($bit) Y $mask($bit)]
}
set hit_slot [new_net eco_masked_hdr_slot]
new_cell eco_masked_hdr_slot AND5x1_ASAP7_75t_$logic_vt [list \
  A $code(0) B $code_n(1) C $code_n(2) D $code_n(3) E $mask(1) Y $hit_slot]
set hit_tag [new_net eco_masked_hdr_tag]
new_cell eco_masked_hdr_tag AND5x1_ASAP7_75t_$logic_vt [list \
  A $code_n(0) B $code(1) C $code_n(2) D $code_n(3) E $mask(2) Y $hit_tag]
set hit_late [new_net eco_masked_late]
new_cell eco_masked_late AND5x1_ASAP7_75t_$logic_vt [list \
  A $code_n(0) B $code_n(1) C $code(2) D $code_n(3) E $mask(4) Y $hit_late]
set event_keep [new_net eco_record_event_keep]
new_cell eco_record_event_keep NOR3x1_ASAP7_75t_$logic_vt [list A $hit_slot B $hit_tag C $hit_late Y $event_keep]
set kind_event [new_net eco_record_kind_event]
new_cell eco_record_kind_event INVx1_ASAP7_75t_$logic_vt [list A $kind_event_n Y $kind_event]
set record_keep [new_net eco_record_keep]
new_cell eco_record_keep AO22x1_ASAP7_75t_$logic_vt [list \
  A1 $kind_event A2 $event_keep B1 $kind_event_n B2 $mask_n(5) Y $record_keep]
set record_event_next [new_net eco_record_event_next]
set old_next [pin_net $record_event_register D]
new_cell eco_record_event_next AND2x2_ASAP7_75t_$logic_vt [list A $old_next B $record_keep Y $record_event_next]
move_pin $record_event_register D $record_event_next
puts "ECO: [llength $new_cells] cells added"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the old cells on its nets, then of
# the new ones; two passes settle cells that join only new cells
proc neighbour_center {inst use_new} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} { continue }
      set is_new [expr {$neighbour in $::new_cells}]
      if {$is_new && !($use_new && [dict exists $::first_place $neighbour])} { continue }
      if {$is_new} {
        lassign [dict get $::first_place $neighbour] nx ny
      } else {
        lassign [center $neighbour] nx ny
      }
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set first_place [dict create]
foreach pass {0 1} {
  foreach inst $new_cells {
    set place [neighbour_center $inst $pass]
    if {$place ne {}} { dict set first_place $inst $place }
  }
}
foreach inst $new_cells {
  if {![dict exists $first_place $inst]} { error "ECO: [$inst getName] joins no placed cell" }
  lassign [dict get $first_place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the mask flops
# ----------------------------------------------------------------------------
# Each mask flop hangs on the nearest leaf buffer of the core tree
set leaf_buffers {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} { lappend leaf_buffers [list $net [center $driver]] }
  }
}
set mask_bits [dict values $mask_flops]
set sum_x 0
set sum_y 0
foreach bit $mask_bits {
  set place [dict get $first_place $mask_flop($bit)]
  set best {}
  foreach entry $leaf_buffers {
    set span [distance $place [lindex $entry 1]]
    if {$best eq {} || $span < [lindex $best 1]} { set best [list [lindex $entry 0] $span] }
  }
  join_pin $mask_flop($bit) CLK [lindex $best 0]
  puts "ECO: [$mask_flop($bit) getName] clocked from [[lindex $best 0] getName]"
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set flop_center [list [expr {$sum_x / [llength $mask_bits]}] [expr {$sum_y / [llength $mask_bits]}]]

# The chain is cut ahead of the nearest scan flop of 1.0 and the mask flops
# are stitched in, west to east, so only that flop's scan input changes
set chain_next NULL
foreach inst [$block getInsts] {
  if {$inst in $new_cells || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set span [distance $flop_center [center $inst]]
  if {$chain_next eq "NULL" || $span < $chain_span} {
    set chain_next $inst
    set chain_span $span
  }
}
set chain_in   [pin_net $chain_next SI]
set scan_enable [pin_net $chain_next SE]
set order [lsort -integer -index 1 [lmap bit $mask_bits {
  list $bit [lindex [dict get $first_place $mask_flop($bit)] 0]
}]]
set previous $chain_in
foreach entry $order {
  set flop $mask_flop([lindex $entry 0])
  join_pin $flop SI $previous
  join_pin $flop SE $scan_enable
  set previous [pin_net $flop QN]
}
move_pin $chain_next SI $previous
puts "ECO: mask flops stitched ahead of [$chain_next getName], scan enable [$scan_enable getName]"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Fillers make way while the new cells legalize. Every 1.0 cell is locked
# meanwhile and keeps its status afterwards, so only new cells move.
remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} { continue }
  dict set held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [dict get $first_place $inst] x y
  lassign [center $inst] nx ny
  puts [format "ECO: %-40s %-24s %7.2f %7.2f  moved %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}] [expr {[distance [list $x $y] [list $nx $ny]] / double($dbu)}]]
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
lassign [split $route_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

proc route_touched {} {
  foreach net $::touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$::route_args -output_drc $::stage_dir/drc.rpt -verbose 1
  set violations [finish_route]
  if {$violations > 0} { error "ECO: routing left $violations violations" }
}
puts "ECO: [llength $touched_nets] nets touched"
route_touched

# ----------------------------------------------------------------------------
# Repair on the touched nets
# ----------------------------------------------------------------------------
# Only the new cells may be resized and only the touched nets buffered:
# every other cell and net is held while the repairs run
proc touched_endpoints_miss {} {
  extract_parasitics {*}$::extract_args -for_timing
  set setup [worst_slack -max -corner SS]
  set hold [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
  puts [format "ECO: worst setup %.1f ps, hold %.1f ps" $setup $hold]
  return [expr {$setup < 0 || $hold < 0}]
}

set round 0
while {[touched_endpoints_miss] && $round < $eco_repair_rounds} {
  incr round
  set held_nets {}
  foreach net [$block getNets] {
    if {$net ni $touched_nets && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set before [$block getInsts]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach net $held_nets { $net setDoNotTouch 0 }
  foreach inst $held_cells { $inst setDoNotTouch 0 }
  foreach inst [$block getInsts] {
    if {$inst ni $before} {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched_nets} { lappend touched_nets $net }
      }
    }
  }
  remove_fillers
  set held [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $new_cells} { continue }
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $held { $inst setPlacementStatus $status }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route_touched
}

set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $stage_dir/antenna.rpt]
puts "ECO: [llength $new_cells] cells added, [llength $touched_nets] nets touched, $wiring_faults wiring faults, $antenna_faults antenna violations"
set file [open $stage_dir/eco_cells.txt w]
foreach inst $new_cells { puts $file "[$inst getName] [[$inst getMaster] getName]" }
close $file
set file [open $stage_dir/eco_nets.txt w]
foreach net $touched_nets { puts $file [$net getName] }
close $file

# Extraction drops the router's patches, so the stage is saved before it
save_stage eco
extract_parasitics {*}$extract_args -for_timing
report_clock_figures $stage_dir/clocks.rpt
report_stage_timing eco
if {$wiring_faults > 0 || $antenna_faults > 0} {
  error "ECO: $wiring_faults wiring faults and $antenna_faults antenna violations"
}
