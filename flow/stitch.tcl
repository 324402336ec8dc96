# ============================================================================
# stitch.tcl: scan chains stitched by clock leaf, then hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_built_stage cts
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers by clock leaf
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

# The net on a flop's clock pin, driven by a leaf buffer or a clock gate
proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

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

# Units by the leaf of their first flop, as {x y leaf units} with the
# centroid of the leaf's flops
proc leaves_of {units} {
  set members [dict create]
  foreach unit $units { dict lappend members [clock_leaf [lindex $unit 0]] $unit }
  set leaves {}
  dict for {leaf leaf_units} $members {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [concat {*}$leaf_units] {
      lassign [centre_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $leaf_units]
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Items {x y payload} in horizontal strips, beginning with the strip and the
# end of it nearest the entry point, and turning back at each strip's end
proc serpentine {items strip_height entry_x entry_y} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set from_top [expr {abs($entry_y - $high) < abs($entry_y - $low)}]
  set eastward [expr {abs($entry_x - [tcl::mathfunc::min {*}$xs]) <= abs($entry_x - [tcl::mathfunc::max {*}$xs])}]

  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set offset [expr {$from_top ? $high - $y : $y - $low}]
    lappend keyed [list [expr {int($offset / $strip_height)}] $x $payload]
  }
  set ordered {}
  foreach strip [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]] {
    set members [lsearch -all -inline -integer -index 0 $keyed $strip]
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -real $direction -index 1 $members] { lappend ordered [lindex $entry 2] }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Strip height sqrt(3 A / n), which gives the shortest serpentine through n
# points scattered over an area A, and at least the floor given
proc strip_height {items floor} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return [expr {max($floor, sqrt(3.0 * $area / [llength $items]))}]
}

# Flops of one part in chain order: leaves in a serpentine over their
# centroids from the entry point, and the units of each leaf in a serpentine
# of their own from where the leaf before ended
proc leaf_order {units entry_x entry_y} {
  global row_height dbu
  set leaves [leaves_of $units]
  set by_leaf [dict create]
  set centroids {}
  foreach leaf $leaves {
    lassign $leaf x y name leaf_units
    dict set by_leaf $name $leaf_units
    lappend centroids [list $x $y $name]
  }

  set ordered {}
  set x $entry_x
  set y $entry_y
  foreach name [serpentine $centroids [strip_height $centroids [expr {8 * $row_height * $dbu}]] $x $y] {
    set items [lmap unit [dict get $by_leaf $name] { concat [centre_of [lindex $unit 0]] [list $unit] }]
    foreach unit [serpentine $items [strip_height $items [expr {$row_height * $dbu}]] $x $y] {
      lappend ordered {*}$unit
      lassign [centre_of [lindex $unit end]] x y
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

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $master_name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A point of the core next to a port, where its buffer is placed
proc beside_port {port_name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  return [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]]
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
# lockup latch on the clock of the part before joins each further part. The
# port buffers stand beside their ports, and the wire to the chain's ends
# is left to repair.
proc stitch_chain {index in_port out_port parts} {
  global port_buffer lockup_latch chain_report
  set in_buffer [new_cell $port_buffer scan_in_buffer_$index {*}[beside_port $in_port]]
  [$in_buffer findITerm A] connect [port_net $in_port]
  set net [new_net scan_in_$index]
  [$in_buffer findITerm Y] connect $net

  set order [list $in_port]
  set previous {}
  foreach part $parts {
    if {[llength $previous]} {
      set latch [new_cell $lockup_latch scan_lockup_${index}_[llength $order] {*}[$previous getLocation]]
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

  set out_buffer [new_cell $port_buffer scan_out_buffer_$index {*}[beside_port $out_port]]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect [port_net $out_port]
  lappend order $out_port
  dict set chain_report $index $order

  # Setup repair takes out buffers that it finds of no use, port buffers too
  $in_buffer setDoNotTouch 1
  $out_buffer setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
source $flow_dir/stitch/$level.tcl

foreach chain [level_chains] {
  lassign $chain index in_port out_port flop_groups
  set box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set parts {}
  foreach flops $flop_groups {
    if {![llength $flops]} { error "chain $index: a part has no scan flop" }
    set part [leaf_order [chain_units $flops] $x $y]
    lassign [centre_of [lindex $part end]] x y
    lappend parts $part
  }
  stitch_chain $index $in_port $out_port $parts
}

# Every scan flop must be on a chain
set open_inputs 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} { incr open_inputs }
}
if {$open_inputs} { error "$open_inputs scan flops are on no chain" }

# Spare flops are kept from repairs once they are on a chain
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

file mkdir $build_dir/stitch
set report [open $build_dir/stitch/chains.txt w]
dict for {index order} $chain_report {
  foreach name $order { puts $report "$index $name" }
}
close $report

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
# A scan input fed by a flop on another leaf sees the skew between the two
# leaves, which hold repair then pads.
set lines [list [format "%-5s  %-12s  %-12s  %6s  %6s  %7s  %6s  %24s" \
  Chain From To Flops Spares Lockups Leaves "Inputs from other leaves"]]
set total_flops 0
set total_crossings 0
dict for {index order} $chain_report {
  set flops 0
  set spares 0
  set latches 0
  set crossings 0
  set leaves [dict create]
  set previous {}
  foreach name [lrange $order 1 end-1] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      incr latches
      set previous {}
      continue
    }
    incr flops
    if {[string match spare_* $name]} { incr spares }
    set leaf [clock_leaf $inst]
    dict set leaves $leaf 1
    if {$previous ne "" && $previous ne $leaf} { incr crossings }
    set previous $leaf
  }
  lappend lines [format "%-5d  %-12s  %-12s  %6d  %6d  %7d  %6d  %24d" $index [lindex $order 0] \
    [lindex $order end] $flops $spares $latches [dict size $leaves] $crossings]
  incr total_flops $flops
  incr total_crossings $crossings
}
lappend lines "Scan: $total_flops flops on [dict size $chain_report] chains,\
  $total_crossings scan inputs fed by a flop of another leaf"

file mkdir $build_dir/reports
set report [open $build_dir/reports/chains.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Setup repair also mends hold where it can, so buffers are counted from
# here on.
set earlier [dict create]
foreach inst [$block getInsts] { dict set earlier [$inst getName] 1 }

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
check_supply_pins

# Buffers added by the repairs, and those of them in front of a scan input
proc feeds_scan_input {inst added} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} { continue }
      if {[[$load getMTerm] getName] eq "SI"} { return 1 }
      set next [$load getInst]
      if {[dict exists $added [$next getName]] && [feeds_scan_input $next $added]} { return 1 }
    }
  }
  return 0
}
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $earlier [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set added [$inst getName] $inst
  }
}
set on_scan 0
dict for {name inst} $added {
  if {[feeds_scan_input $inst $added]} { incr on_scan }
}
set line "Repair: [dict size $added] buffers added, $on_scan of them in front of scan inputs"
set report [open $build_dir/reports/chains.rpt a]
puts $report $line
close $report
puts $line

estimate_parasitics -placement
report_stage_timing stitch

save_stage stitch
