# ============================================================================
# place.tcl: timing-driven global placement, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage scan
set_dont_use $dont_use_cells
flow_hook place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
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
