# ============================================================================
# eco.tcl: last hold, slew and capacitance repairs on the routed design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_built_stage route
set_dont_use $dont_use_cells
set stage_dir $build_dir/eco
file mkdir $stage_dir
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

proc count_misses {} {
  set hold_ends 0
  foreach corner $::corners {
    if {[worst_slack -min -corner $corner] < 0} { incr hold_ends }
  }
  return [dict create \
    hold_corners $hold_ends \
    setup        [expr {[worst_slack -max -corner SS] < 0}] \
    slew         [sta::max_slew_violation_count] \
    capacitance  [sta::max_capacitance_violation_count] \
    fanout       [sta::max_fanout_violation_count]]
}

extract_parasitics {*}$extract_args -for_timing
set before [count_misses]
puts "ECO: misses before, $before"
report_stage_timing eco_before

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs on extracted wires, routes the touched nets again and
# extracts anew; a round that loses is taken back. Fillers make way first
# and return afterwards, and a last detailed route mends what they touch.
set missed [tcl::mathop::+ {*}[dict values $before]]
if {$missed > 0} {
  lassign [split $route_layers -] bottom_layer top_layer
  set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  remove_fillers
  repair_routed_timing -rounds $eco_rounds -setup_margin 0 -hold_margin $eco_hold_margin \
    -extract_args $extract_args -route_args $route_args
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args -output_drc $stage_dir/drc.rpt -verbose 1
} else {
  puts "ECO: nothing to repair"
}
check_supply_pins

# Extraction drops the router's patches, so the stage is saved before it
save_stage eco

extract_parasitics {*}$extract_args -for_timing
set after [count_misses]
puts "ECO: misses after, $after"
report_clock_figures $stage_dir/clocks.rpt
report_stage_timing eco
