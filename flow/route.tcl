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
