# ============================================================================
# sre_top.tcl: flow settings of the top level
# ============================================================================

set top_module     sre_top
set macro_masters  {fakeram_256x128}
set partition_master sre_channel
set block_lefs     [list $::env(PARTITION_LEF)]
set block_liberty  [dict create SS [list $::env(PARTITION_LIB_SS)] FF [list $::env(PARTITION_LIB_FF)] \
                    TT [list $::env(PARTITION_LIB_TT)]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width          580.0
set die_height         190.0
set core_margin        2.16
set partition_channel  12.0
# Rows kept under the partitions for the lane port buffers: the macro halo
# and three rows, 11 rows in all
set partition_south_gap 2.970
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

# M6 straps: a VDD and VSS pair each pitch, whose pair spans this set width
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.400
set m6_strap_offset    0.513
set m6_strap_set       [expr {2 * $m6_strap_width + $m6_strap_spacing}]

# M7 straps, upright over the whole top, partitions included
set m7_strap_width     0.544
set m7_strap_spacing   0.320
set m7_strap_pitch     10.800
set m7_strap_offset    2.000
set m7_strap_set       [expr {2 * $m7_strap_width + $m7_strap_spacing}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60
# Worst setup slack that the layout aims at, as a share of the core period
set setup_target_share 0.05
set max_slvt_pct       28

# The top reports its unconstrained endpoints without stopping, since its
# functional constraints leave the partitions' scan outputs unbounded
set unconstrained_is_error 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each point lies within pitch / sqrt(2) of its grid square's centre, 24.7 um at 35 um: 72 of 17 x 6 squares have room
set spare_reach        25.0
# A spare flop shares the leaf of a core flip-flop within this distance
set spare_leaf_reach   10.0
set spare_pitch        35.0
set spare_group_count  72
set spare_clock        core_clk
# Regular Vt leaks least, and a spare can change flavor on its own footprint
set spare_vt           R
set spare_tie_cell     TIELOx1
set spare_cells        {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4 SDFHx1}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Delay cells ahead of each partition's scan clock pin, added one at a time
# until it is within the tolerance (ps) of the partition's core clock pin
set scan_clock_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set scan_clock_tolerance  8.0
set scan_clock_most_cells 8
set clock_max_skew     40
set setup_margin       10
set hold_margin        20
# Scan inputs: the skew within a clock leaf and the estimate's error only
set scan_hold_margin   5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layers               M2-M7
set route_layer_adjustment     0.25
set detail_route_setup_floor   -30

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_rounds         3
set eco_hold_margin    10
