# ============================================================================
# route.tcl: detailed route, checks and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_built_stage grt
set stage_dir $build_dir/route
file mkdir $stage_dir
read_guides $build_dir/grt/route.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

set violations [finish_route]
puts "Detailed route: $violations violations left"

# A marker that the router's own rounds leave is cleared by routing its nets
# again around the rest, with another seed. From the second round the nets
# whose wires pass near the marker are routed again too, since a fixed
# neighbour can leave a marker's own net no legal way.
proc markers_in_report {report} {
  set nets {}
  set boxes {}
  set file [open $report r]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  return [list [lsort -unique $nets] $boxes]
}

proc nets_near {boxes distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set wire_box [$wire getBBox]
    if {$wire_box eq "NULL" || $wire_box eq ""} { continue }
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
      set reach [expr {round($distance * $dbu)}]
      if {[$wire_box xMin] <= $x2 + $reach && [$wire_box xMax] >= $x1 - $reach &&
          [$wire_box yMin] <= $y2 + $reach && [$wire_box yMax] >= $y1 - $reach} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

set reroute_round 0
while {$violations > 0 && $reroute_round < 3} {
  incr reroute_round
  detailed_route -check_only -output_drc $stage_dir/drc_left.rpt -verbose 0
  lassign [markers_in_report $stage_dir/drc_left.rpt] nets boxes
  if {![llength $nets]} { break }
  if {$reroute_round > 1} {
    set nets [lsort -unique [concat $nets [nets_near $boxes [expr {$reroute_round - 1}]]]]
  }
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Detailed route: round $reroute_round routes [llength $nets] nets again: [lrange $nets 0 9]"
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -or_seed $reroute_round -verbose 1
  set violations [finish_route]
  puts "Detailed route: $violations violations left"
}
set wiring_faults [check_wiring]
puts "Detailed route: $wiring_faults wiring faults"
set antenna_faults [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Detailed route: $antenna_faults antenna violations"
global_connect
check_supply_pins

# Extraction drops the router's patches, so the stage is saved before it
save_stage route
if {$violations > 0 || $wiring_faults > 0} {
  error "routing left $violations violations and $wiring_faults wiring faults"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_figures $stage_dir/clocks.rpt
report_stage_timing route
set file [open $build_dir/reports/route.figures a]
puts $file "route_violations $violations"
puts $file "wiring_faults $wiring_faults"
puts $file "antenna_violations $antenna_faults"
close $file
