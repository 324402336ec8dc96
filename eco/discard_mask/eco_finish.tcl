# ============================================================================
# eco_finish.tcl: spliced layout checked, timed and saved
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source [file dirname [info script]]/joined_paths.tcl
source $::env(ECO_HOOKS)

set stage_dir $build_dir/eco

# ----------------------------------------------------------------------------
# The start layout with the changed nets spliced in
# ----------------------------------------------------------------------------
read_physical
read_def $stage_dir/eco_spliced.def
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_values

# ----------------------------------------------------------------------------
# Checks against every wire of the layout
# ----------------------------------------------------------------------------
check_placement -verbose
check_supply_pins
set wiring_faults [count_wiring_faults]
set antenna_faults [check_antennas -report_file $stage_dir/antenna.rpt]
drt::check_drc -output_file $stage_dir/drc_spliced.rpt
set file [open $stage_dir/drc_spliced.rpt r]
set drc_markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ECO: $drc_markers DRC markers, $wiring_faults wiring faults, $antenna_faults antenna violations"

# ----------------------------------------------------------------------------
# Timing of the joined paths, extracted
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set file [open $stage_dir/changed_nets.txt r]
set changed [split [string trim [read $file]] \n]
close $file
set joined [lsearch -all -inline -not -glob $changed spare_*_tie_low]
report_joined_paths $joined $stage_dir/joined_after.rpt
report_stage_timing eco

set setup [worst_slack -max -corner SS]
set hold  [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
if {$drc_markers > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
  error "ECO: $drc_markers DRC markers, $wiring_faults wiring faults, $antenna_faults antenna violations"
}
if {$setup < 0 || $hold < 0} {
  error [format "ECO: setup %.1f ps, hold %.1f ps after the change" $setup $hold]
}

save_stage eco
