# ============================================================================
# grt.tcl: global route, congestion and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_built_stage stitch
set_dont_use $dont_use_cells
set stage_dir $build_dir/grt
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $route_layers $route_layer_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers

# Overflow is accepted here only so that the congestion report is written,
# and it stops the stage below
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
check_route_overflow $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_stage_timing grt_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Electrical repair runs only where a limit is broken. Run on every net, it
# also sharpens the edges of every net over a partition against coupling
# that no limit asks for, which at the top added 24,000 buffers and cost
# 30 ps of setup.
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "Global route: $limit_misses slew, capacitance and fanout violations"

global_route -start_incremental
if {$limit_misses > 0} { repair_design }
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_route_overflow $stage_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_figures $stage_dir/clocks.rpt
report_stage_timing grt

# Detailed routing is worth its time only close to closure
set worst [worst_slack -max -corner SS]
if {$worst < $detail_route_setup_floor} {
  error [format "setup slack %.1f ps at global route is under %.1f ps" $worst $detail_route_setup_floor]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers and decaps go in before detailed routing, which then keeps clear
# of them
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

write_guides $stage_dir/route.guide
save_stage grt
