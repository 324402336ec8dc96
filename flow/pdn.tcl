# ============================================================================
# pdn.tcl: power grid and supply connections
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/pdn/$level.tcl

read_db $build_dir/floorplan/floorplan.odb
read_timing_views SS

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_level_grid
if {[llength [info procs level_before_pdngen]]} { level_before_pdngen }
pdngen
if {[llength [info procs level_after_pdngen]]} { level_after_pdngen }

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn/$net.errors
}

save_stage pdn
