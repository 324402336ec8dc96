# ============================================================================
# sre_channel.tcl: flow settings of the channel partition
# ============================================================================

set top_module     sre_channel
set macro_masters  {fakeregfile_64x64}
set block_lefs     {}
set block_liberty  [dict create]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.50
set aspect_ratio       2.0
set core_margin        1.08
set macro_halo         2.0
set min_row_width      14.0
set tap_distance       25.0
set pin_layer_h        M4
set pin_layer_v        M5
set lane_pin_pitch     0.192
set north_pin_pitch    0.384

# A third of the M6 tracks stays free for top buses, as three bands
set m6_band_count      3
set m6_band_share      [expr {1.0 / 3.0}]

# ----------------------------------------------------------------------------
# Routing and supply
# ----------------------------------------------------------------------------
set signal_layers      M2-M6
set clock_layers       M4-M6
set supply_top_layer   M6

# M6 straps: a VDD and VSS pair each pitch, whose pair spans this set width
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     2.700
set m6_strap_offset    0.513
set m6_strap_set       [expr {2 * $m6_strap_width + $m6_strap_spacing}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62

# Registers of the north-edge core ports are held in regions along that
# edge, one for each run of this many neighbouring pins
set port_register_band   6.0
set port_register_margin 3.0
set port_register_group  16
set port_register_ports  {wr_* slot_* cfg_seed*}
set port_register_reach 20.0

# Lane credit registers, held within this box at their own pins
set credit_register_ports      {lane*_credit}
set credit_register_band       8.0
set credit_register_half_width 6.0
# Worst setup slack that the layout aims at, as a share of the core period
set setup_target_share 0.05
set max_slvt_pct       28

# Continuous integration holds the partition to fully constrained endpoints
set unconstrained_is_error 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each point lies within pitch / sqrt(2) of its grid square's centre, 24.7 um at 35 um: 4 x 2 groups on a 120 x 60 um core
set spare_reach        25.0
# A spare flop shares the leaf of a core flip-flop within this distance
set spare_leaf_reach   10.0
set spare_pitch        35.0
set spare_group_count  8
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
set clock_max_skew     40
# The clock stage stops above the partition's core skew budget, gated and
# free registers together
set clock_stop_skew    80
set setup_margin       10
set hold_margin        20
# Scan inputs: the skew within a clock leaf and the estimate's error only
set scan_hold_margin   5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layers               M2-M6
set route_layer_adjustment     0.25
set detail_route_setup_floor   -20

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_rounds         3
set eco_hold_margin    10
