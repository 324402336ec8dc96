# ============================================================================
# stitch.tcl: scan chains stitched by placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_built_stage cts
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers by clock tree
# ----------------------------------------------------------------------------
# Scan flops of one functional clock, as database instances. Flops with an
# asynchronous clear have no scan twin and are not found here.
proc scan_flops_of {clock_name} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock_name]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# Plain register name without escapes or the synthesis suffix
proc register_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The stages of one synchronizer bit stay together, first stage first, so
# that every stage but the last feeds only the next one, and no chain ends
# on a first stage. Each unit is a list of flops in chain order.
proc chain_units {insts} {
  set groups [dict create]
  set units {}
  foreach inst $insts {
    set name [register_name $inst]
    if {[regexp {^(.*_sync\.stage)\[(\d+)\]((?:\[\d+\])?)$} $name -> prefix stage bit] ||
        [regexp {^(.*_reset\.clean_stage)\[(\d+)\]()$} $name -> prefix stage bit]} {
      dict set groups $prefix$bit $stage $inst
    } else {
      lappend units [list $inst]
    }
  }
  dict for {key stages} $groups {
    set unit {}
    foreach stage [lsort -integer [dict keys $stages]] { lappend unit [dict get $stages $stage] }
    lappend units $unit
  }
  return $units
}

# Units in horizontal strips, west to east and back again, from the strip
# nearest the chain's start
proc serpentine {units strip_height from_y} {
  global dbu
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [list [expr {int(abs($y - $from_y) / ($strip_height * $dbu))}] $x $unit]
  }
  set ordered {}
  set strips [lsort -integer -index 0 $keyed]
  foreach strip [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]] {
    set members [lsearch -all -inline -integer -index 0 $strips $strip]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $members] {
      lappend ordered {*}[lindex $entry 2]
    }
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc output_net {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
      $iterm connect $net
    }
    return $net
  }
  error "no output pin on [$inst getName]"
}

proc new_cell {master_name name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $master_name" }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

# Port of a chain: scan_in ports drive a buffer, scan_out ports are driven by
# one, so that every switching port has a cell of its own. The port keeps a
# net of its own name, since readers of the layout join a port to the net of
# that name. The RTL ties scan outputs low, so whatever drove the port's net
# before is cut off it, and cells left with nothing to drive are removed.
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "no port $port_name" }

  set net [$bterm getNet]
  set named [$block findNet $port_name]
  if {$net eq "NULL"} { set net $named }
  if {$net eq "NULL"} { set net [new_net $port_name] }
  if {$named ne "NULL" && $named ne $net} { error "port $port_name is on [$net getName], not on its own net" }
  if {[$bterm getNet] eq "NULL"} { $bterm connect $net }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    remove_if_unused $inst
  }
  return $net
}

# A cell whose outputs drive nothing is removed, and its input nets are
# followed back to remove tie cells that fed only it.
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads 0
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} { incr loads }
      }
      if {$loads || [llength [[$iterm getNet] getBTerms]]} { return }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] { remove_if_unused [$iterm getInst] }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
}

set port_buffer BUFx2_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R
set chain_report [dict create]

# Stitches one chain. Each part is a list of flops on one clock tree, and a
# lockup latch on the clock of the part before joins each further part.
proc stitch_chain {index in_port out_port parts} {
  global port_buffer lockup_latch chain_report
  set first [lindex $parts 0 0]
  set buffer [new_cell $port_buffer scan_in_buffer_$index $first]
  [$buffer findITerm A] connect [port_net $in_port]
  set net [new_net scan_in_$index]
  [$buffer findITerm Y] connect $net

  set order [list $in_port]
  set previous {}
  foreach part $parts {
    if {[llength $previous]} {
      set latch [new_cell $lockup_latch scan_lockup_${index}_[llength $order] $previous]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [new_net [$latch getName]_Q]
      [$latch findITerm Q] connect $net
      lappend order [$latch getName]
    }
    foreach inst $part {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      lappend order [$inst getName]
      set previous $inst
    }
  }

  set buffer [new_cell $port_buffer scan_out_buffer_$index $previous]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [port_net $out_port]
  lappend order $out_port
  dict set chain_report $index $order
  return [expr {[llength $order] - 2}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
source $flow_dir/stitch/$level.tcl

set strip_height [expr {8 * $row_height}]
foreach chain [level_chains] {
  lassign $chain index in_port out_port flop_groups
  set start_y [[[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox] yCenter]
  set parts {}
  foreach flops $flop_groups {
    if {![llength $flops]} { error "chain $index: a part has no scan flop" }
    lappend parts [serpentine [chain_units $flops] $strip_height $start_y]
  }
  set length [stitch_chain $index $in_port $out_port $parts]
  puts [format "Scan: chain %d from %s to %s, %d cells in %d parts" $index $in_port $out_port \
    $length [llength $parts]]
}

# Every scan flop must be on a chain
set open_inputs 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} { incr open_inputs }
}
if {$open_inputs} { error "$open_inputs scan flops are on no chain" }

file mkdir $build_dir/stitch
set report [open $build_dir/stitch/chains.txt w]
dict for {index order} $chain_report {
  foreach name $order { puts $report "$index $name" }
}
close $report

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage_timing stitch

save_stage stitch
