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
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_supply_pins

save_stage place
