# ============================================================================
# sre_top.tcl: flow settings of the top level
# ============================================================================

set top_module     sre_top
set macro_masters  {fakeram_256x128}
set partition_master sre_channel
set block_lefs     [list $::env(PARTITION_LEF)]
set block_liberty  [dict create SS [list $::env(PARTITION_LIB_SS)] FF [list $::env(PARTITION_LIB_FF)]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width          580.0
set die_height         190.0
set core_margin        2.16
set partition_channel  12.0
set partition_inset    2.0
set macro_halo         2.0
set bank_pair_gap      20.0
set bank_north_margin  12.0
set min_row_width      14.0
set tap_distance       25.0
set pin_layer_h        M4
set pin_layer_v        M5
set north_pin_pitch    0.576

# ----------------------------------------------------------------------------
# Routing and supply
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set supply_top_layer   M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60
set setup_target_ps    -47
