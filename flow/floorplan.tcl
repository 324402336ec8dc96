# ============================================================================
# floorplan.tcl: outline, macros, pins, taps and routing layers
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/floorplan/$level.tcl

read_physical
read_timing_views SS
read_verilog $::env(NETLIST)
link_design $top_module
read_constraints $::env(FLOW_SDC)
if {[llength [info procs layout_tool_settings]]} { layout_tool_settings }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# before placement, so the starting utilization holds for the placed cells.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

lassign [level_outline $cell_area $macro_area] core_width core_height
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
place_level_macros
place_level_pins

set unplaced {}
foreach bterm [$block getBTerms] {
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  if {$status ni {PLACED FIRM FIXED LOCKED COVER}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 9]" }

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------
# Row pieces under the minimum width get no tap, so they are dropped
# together with the halo around every macro.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_width

level_blockages

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
