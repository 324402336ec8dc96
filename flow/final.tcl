# ============================================================================
# final.tcl: final checks, database, DEF, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_built_stage eco
set stage_dir $build_dir/final
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_supply_pins
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $stage_dir/antenna.rpt]
drt::check_drc -output_file $stage_dir/drc.rpt
set file [open $stage_dir/drc.rpt r]
set drc_markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "Final: $drc_markers DRC markers, $wiring_faults wiring faults, $antenna_faults antenna violations"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the layout is written before it.
# The netlist leaves out taps, fillers and decaps, which carry no logic.
write_db  $stage_dir/final.odb
write_def $build_dir/final.def
set physical_cells $fill_cells
foreach vt $vt_tags { lappend physical_cells TAPCELL_ASAP7_75t_$vt }
write_verilog -remove_cells $physical_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
report_clock_figures $stage_dir/clocks.rpt
report_clock_gates $stage_dir/clock_gates.rpt core_clk
report_stage_timing final
set file [open $build_dir/reports/final.figures a]
puts $file "drc_markers $drc_markers"
puts $file "wiring_faults $wiring_faults"
puts $file "antenna_violations $antenna_faults"
close $file

if {$drc_markers > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
  error "final checks failed: $drc_markers DRC markers, $wiring_faults wiring faults, $antenna_faults antenna violations"
}
