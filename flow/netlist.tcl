# ============================================================================
# netlist.tcl: Verilog netlist of a saved stage
# ============================================================================
# Tap cells carry no logic and are left out, so the netlist can be compared
# with the RTL.

source $::env(FLOW_DIR)/common.tcl

set stage $::env(NETLIST_STAGE)
read_db $build_dir/$stage/$stage.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} \
  $::env(NETLIST_OUT)
