# ============================================================================
# place.tcl: timing-driven global placement, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage scan
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers of the north-edge core ports are held in small regions along
# that edge, each over a run of neighbouring pins and a margin, so that every
# port is registered next to its pin as the boundary budgets assume. Other
# cells may share the regions.
proc registers_of_port {bterm} {
  set found [dict create]
  set nets [list [$bterm getNet]]
  for {set hop 0} {$hop < 3} {incr hop} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne $net && $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

if {[info exists port_register_band] && $port_register_band > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($port_register_margin * $dbu)}]
  set y_low [expr {[$core yMax] - round($port_register_band * $dbu)}]

  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $port_register_ports {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports [list [[lindex [$bterm getBPins] 0] getBBox] $bterm]
        break
      }
    }
  }
  set ports [lsort -integer -index 0 [lmap entry $ports {
    list [[lindex $entry 0] xCenter] [lindex $entry 1]
  }]]

  set held 0
  set region_count 0
  for {set first 0} {$first < [llength $ports]} {incr first $port_register_group} {
    set run [lrange $ports $first [expr {$first + $port_register_group - 1}]]
    set registers [dict create]
    foreach entry $run {
      foreach inst [registers_of_port [lindex $entry 1]] {
        if {[$inst getGroup] eq "NULL"} { dict set registers [$inst getName] $inst }
      }
    }
    if {[dict size $registers] == 0} { continue }
    set name port_registers_$region_count
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
      [expr {max([$core xMin], [lindex $run 0 0] - $margin)}] $y_low \
      [expr {min([$core xMax], [lindex $run end 0] + $margin)}] [$core yMax]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $registers { $group addInst $inst }
    incr held [dict size $registers]
    incr region_count
  }
  puts [format "Placement: %d port registers held in %d regions within %.1f um of the north edge" \
    $held $region_count $port_register_band]
}

# Lane credit registers get a region at their own south-edge pin. The credit
# register is a bit of the credit counter, whose other bits pull it away
# from the pin unless it is held.
if {[info exists credit_register_ports] && [llength $credit_register_ports]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set half_width [expr {round($credit_register_half_width * $dbu)}]
  set y_high [expr {[$core yMin] + round($credit_register_band * $dbu)}]
  set held 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $credit_register_ports {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched} { continue }
    set x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
    set name credit_register_[string map {[ _ ] {}} [$bterm getName]]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {max([$core xMin], $x - $half_width)}] [$core yMin] \
      [expr {min([$core xMax], $x + $half_width)}] $y_high
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst [registers_of_port $bterm] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr held
      }
    }
  }
  puts [format "Placement: %d lane credit registers held at their pins" $held]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a cell of its own, so its load and drive do not
# depend on the logic behind it. Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
global_connect
check_supply_pins
save_stage global_place

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A group stands at the centre of each square of a grid over the core, or
# at the point of that square nearest its centre where two rows hold the
# group clear of every keep-out. A square without such a point gets none.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_pitch  [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]

# group width over two rows
set spare_masters [concat $spare_tie_cell $spare_cells]
set group_width 0
foreach cell $spare_masters {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} { error "no spare master ${cell}_ASAP7_75t_$spare_vt" }
  incr group_width [$master getWidth]
}
set group_width [expr {(($group_width + 1) / 2 + $site_pitch - 1) / $site_pitch * $site_pitch}]

# keep-outs and rows
set keep_outs {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc group_fits {x y} {
  global rows_at row_pitch keep_outs group_width
  set x2 [expr {$x + $group_width}]
  set y2 [expr {$y + 2 * $row_pitch}]
  for {set row_y $y} {$row_y < $y2} {incr row_y $row_pitch} {
    if {![dict exists $rows_at $row_y]} { return 0 }
    set held 0
    foreach piece [dict get $rows_at $row_y] {
      if {[lindex $piece 0] <= $x && $x2 <= [lindex $piece 1]} { set held 1 }
    }
    if {!$held} { return 0 }
  }
  foreach box $keep_outs {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$x < $box_x2 && $box_x1 < $x2 && $y < $box_y2 && $box_y1 < $y2} { return 0 }
  }
  return 1
}

# sites, one in each grid square
set columns   [expr {int(ceil(double([$core dx]) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil(double([$core dy]) / ($spare_pitch * $dbu)))}]
set square_width  [expr {double([$core dx]) / $columns}]
set square_height [expr {double([$core dy]) / $grid_rows}]
set step [expr {round(1.0 * $dbu) / $site_pitch * $site_pitch}]

set sites {}
set skipped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_low [expr {[$core xMin] + $column * $square_width}]
    set y_low [expr {[$core yMin] + $row * $square_height}]
    set centre_x [expr {$x_low + $square_width / 2}]
    set centre_y [expr {$y_low + $square_height / 2}]
    set candidates {}
    set y [expr {[$core yMin] + int(ceil(($y_low - [$core yMin]) / $row_pitch)) * $row_pitch}]
    for {} {$y + 2 * $row_pitch <= $y_low + $square_height} {incr y $row_pitch} {
      set x [expr {[$core xMin] + int(ceil(($x_low - [$core xMin]) / $site_pitch)) * $site_pitch}]
      for {} {$x + $group_width <= $x_low + $square_width} {incr x $step} {
        set distance [expr {hypot($x + $group_width / 2 - $centre_x, $y + $row_pitch - $centre_y)}]
        lappend candidates [list $distance $x $y]
      }
    }
    set site {}
    foreach candidate [lsort -real -index 0 $candidates] {
      if {[group_fits {*}[lrange $candidate 1 2]]} {
        set site [lrange $candidate 1 2]
        break
      }
    }
    if {[llength $site]} {
      lappend sites $site
    } else {
      incr skipped
    }
  }
}

# The spare flop takes the scan enable of the scan flops and the clock net
# that most free flops of its domain hang on before the tree is built, so
# the tree builder clocks it from its nearest leaf.
set enable_nets [dict create]
set clock_nets  [dict create]
foreach cell [all_registers -clock [get_clocks $spare_clock]] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  dict incr enable_nets [[[$inst findITerm SE] getNet] getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set gated 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
  }
  if {!$gated} { dict incr clock_nets [$clock_net getName] }
}
if {![dict size $clock_nets]} { error "no free scan flop on $spare_clock" }
set spare_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_nets] 0]]
set spare_clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]

# groups, a tie cell feeding every input
set spare_names [dict create]
foreach cell $spare_cells { dict incr spare_names $cell }

set spares {}
set tie_nets {}
set group 0
foreach site $sites {
  lassign $site x y
  set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
  lappend tie_nets $tie_net
  set offset 0
  set row_y $y
  set counts [dict create]
  foreach cell $spare_masters {
    set name spare_${group}_$cell
    if {[dict exists $spare_names $cell] && [dict get $spare_names $cell] > 1} {
      dict incr counts $cell
      append name _[expr {[dict get $counts $cell] - 1}]
    }
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$row_y == $y && $offset + [$master getWidth] > $group_width} {
      set row_y [expr {$y + $row_pitch}]
      set offset 0
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create spare $name" }
    $inst setOrient [lindex [dict get $rows_at $row_y] 0 2]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$cell eq $spare_tie_cell} { $iterm connect $tie_net }
      } elseif {$pin eq "SE"} {
        $iterm connect $spare_enable
      } elseif {$pin eq "CLK"} {
        $iterm connect $spare_clock_net
      } elseif {$pin ne "SI"} {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst
  }
  incr group
}
global_connect

# Gates and ties are kept from every repair. The flop is held only once its
# chain is stitched, since clock tree work moves its clock pin onto a leaf,
# and until then no repair can resize it, as scan flops are cells not to use.
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  dict set spare_sites [$inst getName] [$inst getLocation]
}
foreach net $tie_nets { $net setDoNotTouch 1 }
puts [format "Spare cells: %d groups of %d cells on a %d x %d grid of %.1f um pitch, %d squares without room" \
  $group [llength $spare_masters] $columns $grid_rows $spare_pitch $skipped]
puts "Spare cells: flops on clock net [$spare_clock_net getName] and scan enable net [$spare_enable getName]"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_supply_pins

set moved 0.0
dict for {name site} $spare_sites {
  lassign [[$block findInst $name] getLocation] x y
  set moved [expr {max($moved, hypot($x - [lindex $site 0], $y - [lindex $site 1]) / $dbu)}]
}
puts [format "Spare cells: legalized within %.1f um of their sites" $moved]

save_stage place
