..  ===========================================================================
..  integration.rst: notes for chip integration of the engine
..  ===========================================================================

==============================
Dongying-SRE integration notes
==============================

The stripe reassembly engine is delivered as one hardened block,
``sre_top``, which holds four placed copies of the hardened partition
``sre_channel`` and eight stripe buffer banks. It is built in ASAP7. The
controller holds one instance, placed with its south edge facing the
sixteen channel engines. Its function is given in the *Dongying-SRE
specification* and its ports and word formats in the *Dongying-SRE
interface definition*.

The main line carries release 3.2, which is release 3.1 with the
partition's shift constraints giving the first stages of the
synchronizers between the core and lane trees a setup uncertainty beside
their hold uncertainty (section 3.2); its layouts are those of release
3.1. Release 3.0 was a new base built from
the RTL with the function of release 2.1, and release 3.1 changes its RTL
in four places: the drain's pacing, the lane header check, a status queue
of ten entries and the FRAMING report that is owed until it is queued.
One layout of both levels serves two speed grades. It is built and
repaired with a core clock of 1.2 GHz (833 ps) and signed off at 833 ps
and at the 941 ps of the 1.0625 GHz grade, in the configurations
``sre_channel_1200`` and ``sre_top_1200`` and ``sre_channel`` and
``sre_top`` (*Dongying-SRE specification*, section 15). The ports, the
top's outline, the top's pins on the north and west edges and the places
of the banks are those of release 2.0. The partition's outline, which the
floorplan sizes from the synthesized cell area, grew in release 3.1 from
120.960 x 61.560 um to 121.014 x 61.830 um, one site wider and one row
taller. Against release 3.0 the partitions therefore stand 0.432 um
further west, the top's lane pins have moved west by 0.432 um (lanes 0,
4, 8 and 12) or 0.384 um (every other lane), and in the partition's own
coordinates the pins of lanes 1 to 3 have moved 0.048 um east and the
test pins 0.144 um north (section 1). The pins of release 3.0 lay within
0.06 um of those of release 2.0. The tables of sections 1, 2.3, 3.2, 3.3
and 4.1, and the figures that the text takes from them, were printed by
``scripts/integration_tables.py`` from the routed layouts of the release
3.1 sources at commit ``3a7d9f4``. The release run rebuilds those
sources with the same thread count.

Figures that the text marks as those of an earlier release were not
measured again. Release 1.0 (``628be50``) is the first base, and its
release run gave the figures of sections 2 to 6 that name it. Release 1.1
added the event mask as a functional ECO on the top of release 1.0
(section 7). Release 2.0 (``a4de394``) was the second base, with clock
gates, scan chains stitched by clock leaf and spare cells, and release
2.1 (``432c96e``) added EVENT_MASK bit 8 to it as a metal-only change
(section 8). Release 3.0 (``03cec01``) was the third base, which added
the 1.2 GHz grade. Both ECO stages, their patches and ``sre_top_eco``
have left the main line, and each older release is built from a checkout
of its commit.

1 Outline and pins
==================

1.1 Outline
-----------

The two levels are listed below. Outlines and positions in this section
were read from the routed layouts of release 3.1 by
``scripts/integration_tables.py``, which also prints the supply pins of
section 4.1 and the tables of sections 2.3, 3.2 and 3.3.

===============  =================  ===========  ==============  ===========  =================================
Level            Die (um)           Core margin  Signal routing  Supply pins  Macros
                                    (um)
===============  =================  ===========  ==============  ===========  =================================
``sre_top``      580.014 x 190.080  2.160        M2 to M7        M9           4 ``sre_channel``,
                                                                              8 ``fakeram_256x128``
``sre_channel``  121.014 x 61.830   1.080        M2 to M6        M6           4 ``fakeregfile_64x64``
===============  =================  ===========  ==============  ===========  =================================

M1 carries only the cell rails at both levels. The top's abstract blocks
every layer from M1 to M9 over its whole outline, so no chip wiring can
pass over the block.

The macros of the top are placed as listed below, each at the lower left
corner of its placed outline. The partitions stand in channel order from
the west, in a row along the south edge with channels of 11.610 um,
raised by eleven rows that hold the top's lane port buffers. The banks
stand in four mirrored pairs about 12.8 um below the north core edge. The
west bank of each pair is mirrored (``FN``), so that the pin edges of both
banks face the crossbar logic in the 20 um gap between them.

==================================  ===============  =======  ======  ===========
Instance                            Master           x (um)   y (um)  Orientation
==================================  ===============  =======  ======  ===========
u_channel0                          sre_channel      32.832   5.136   N
u_channel1                          sre_channel      165.456  5.136   N
u_channel2                          sre_channel      298.080  5.136   N
u_channel3                          sre_channel      430.704  5.136   N
g_bank[0].u_bank_slice.u_ram.u_ram  fakeram_256x128  47.402   91.152  FN
g_bank[1].u_bank_slice.u_ram.u_ram  fakeram_256x128  84.122   91.152  N
g_bank[2].u_bank_slice.u_ram.u_ram  fakeram_256x128  191.325  91.152  FN
g_bank[3].u_bank_slice.u_ram.u_ram  fakeram_256x128  228.045  91.152  N
g_bank[4].u_bank_slice.u_ram.u_ram  fakeram_256x128  335.249  91.152  FN
g_bank[5].u_bank_slice.u_ram.u_ram  fakeram_256x128  371.969  91.152  N
g_bank[6].u_bank_slice.u_ram.u_ram  fakeram_256x128  479.172  91.152  FN
g_bank[7].u_bank_slice.u_ram.u_ram  fakeram_256x128  515.892  91.152  N
==================================  ===============  =======  ======  ===========

1.2 Pins of the top
-------------------

Every signal pin of the top lies on a die edge, in the groups listed below.
Positions are pin centres along the edge, x from the west on the south and
north edges and y from the south on the west edge. Each lane's pins lie
straight below the matching pins of its partition, from west to east in
the order reset, valid, first, data bits 0 to 31, clock, data bits 32 to
63, last and credit. On the north edge the command, status and core reset
pins run from west to east up to ``core_clk``, and the drain pins follow
it with ``m_axis_tvalid``, ``_tready``, ``_tlast``, ``_tuser`` and
``_tdata``. On the west edge ``scan_clk``, ``test_mode``, ``scan_en``,
``scan_in[9:0]`` and ``scan_out[9:0]`` run from south to north. Buses run
from bit 0 upwards.

==========  =====  =====  =====  =========  =======  ==========  ================
Pins        Count  Edge   Layer  From (um)  To (um)  Pitch (um)  Note
==========  =====  =====  =====  =========  =======  ==========  ================
Lane 0      70     south  M5     42.156     55.404   0.192       clock at 48.876
Lane 1      70     south  M5     71.868     85.116   0.192       clock at 78.588
Lane 2      70     south  M5     101.580    114.828  0.192       clock at 108.300
Lane 3      70     south  M5     131.292    144.540  0.192       clock at 138.012
Lane 4      70     south  M5     174.780    188.028  0.192       clock at 181.500
Lane 5      70     south  M5     204.492    217.740  0.192       clock at 211.212
Lane 6      70     south  M5     234.204    247.452  0.192       clock at 240.924
Lane 7      70     south  M5     263.916    277.164  0.192       clock at 270.636
Lane 8      70     south  M5     307.404    320.652  0.192       clock at 314.124
Lane 9      70     south  M5     337.116    350.364  0.192       clock at 343.836
Lane 10     70     south  M5     366.828    380.076  0.192       clock at 373.548
Lane 11     70     south  M5     396.540    409.788  0.192       clock at 403.260
Lane 12     70     south  M5     440.028    453.276  0.192       clock at 446.748
Lane 13     70     south  M5     469.740    482.988  0.192       clock at 476.460
Lane 14     70     south  M5     499.452    512.700  0.192       clock at 506.172
Lane 15     70     south  M5     529.164    542.412  0.192       clock at 535.884
Command     66     north  M5     231.852    269.292  0.576
Status      34     north  M5     269.868    288.876  0.576
Core reset  1      north  M5     289.452    289.452  -
Core clock  1      north  M5     290.028    290.028  -
Drain       267    north  M5     290.604    443.820  0.576
Test        23     west   M4     90.636     99.084   0.384
==========  =====  =====  =====  =========  =======  ==========  ================

1.3 Pins of the partition
-------------------------

The partition's pins are listed below in its own coordinates. The lane
groups keep the order of the top's. The north edge carries the slot state
and seed inputs west of ``core_clk`` and the write port with ``wr_credit``
east of it.

==================  =====  =====  =====  =========  =======  ==========  ================
Pins                Count  Edge   Layer  From (um)  To (um)  Pitch (um)  Note
==================  =====  =====  =====  =========  =======  ==========  ================
Lane 0              70     south  M5     9.324      22.572   0.192       clock at 16.044
Lane 1              70     south  M5     39.036     52.284   0.192       clock at 45.756
Lane 2              70     south  M5     68.748     81.996   0.192       clock at 75.468
Lane 3              70     south  M5     98.460     111.708  0.192       clock at 105.180
Core reset          1      north  M5     21.708     21.708   -
Slot state, seed    100    north  M5     22.092     60.108   0.384
Core clock          1      north  M5     60.492     60.492   -
Write port, credit  144    north  M5     60.876     115.788  0.384
Test                7      west   M4     29.580     31.884   0.384
==================  =====  =====  =====  =========  =======  ==========  ================

1.4 M6 bands over the partitions
--------------------------------

The partition's abstract blocks M6 except in three horizontal bands
across its whole width, which are kept free of the partition's wiring and
supply straps for the top's buses. They hold 338 of the partition's 966 M6
tracks (35.0%). The bands and the top's own M6 wiring in them, summed over
the four partitions, are listed below. The track use is that wire length
over the length of all band tracks.

================  ================  ======  ================  =========
Partition y (um)  Top y (um)        Tracks  Top M6 wire (um)  Track use
================  ================  ======  ================  =========
6.870 to 13.740   12.006 to 18.876  107     3,006             5.8%
27.480 to 34.765  32.616 to 39.901  113     1,418             2.6%
47.393 to 54.960  52.529 to 60.096  118     1,961             3.4%
================  ================  ======  ================  =========

The bands belong to the top's routing. The chip cannot use them, because
the top's abstract blocks M6 over the whole block.

2 Clocks and port budgets
=========================

2.1 Clocks
----------

Each clock enters at one pin, where a scan clock mux puts ``scan_clk`` in
its place while ``test_mode`` is high. The core clock runs at 833 ps in
the 1.2 GHz grade and at 941 ps in the 1.0625 GHz grade, on the same
layout, with 30 ps of setup and 8 ps of hold uncertainty in both. The lane
and scan clocks are the same in both grades. The clocks are listed below
with the insertion and skew that the project's own checks measured on the
flat top at SS, from the netlists and parasitics of the sign-off run of the
release 3.1 layouts. Insertion is the latest arrival at a register, with
the late derate, and skew is the spread of the arrivals. Macro clock pins
are left out.

=============  =================  ========  ==========================  ============================
Clock          Entry pin          Period    Insertion at SS             Skew at SS
=============  =================  ========  ==========================  ============================
``core_clk``   north at 290.028   833 or    426.1 to 487.9 ps over all  15.4 ps within a partition,
               um, mux at the     941 ps    registers (own check        61.8 ps across the hierarchy
               top's pin                    ``core_clock``)
``laneN_clk``  south at the       5.0 ns    at most 252.7 ps, worst of  at most 2.7 ps within a lane
               centre of lane               16 (own check
               N's pins, mux in             ``lane_window``)
               the partition
``scan_clk``   west at 90.636 um  10.0 ns   not measured flat           not measured flat
=============  =================  ========  ==========================  ============================

The earliest core arrival, 426.1 ps, is the latest less the skew across
the hierarchy. The worst lane is lane 8 for insertion and lanes 1, 5, 9
and 13 for skew. At FF the lane window check gives at most 145.2 ps of
lane insertion and 2.4 ps of skew within a lane, and the core tree was not
measured flat. In release 1.0 the same checks gave 414.8 to 472.7 ps of
core insertion, 9.4 and 57.9 ps of core skew, and 247.3 and 3.8 ps for the
lanes. The layout flow's clock report of the routed top of release 3.1,
with the flow's extraction, ends at the partitions' clock pins and takes
the bank clock pins in. It gives the ranges below.

=============  ===================  ===================
Clock          SS                   FF
=============  ===================  ===================
``core_clk``   346.9 to 486.6 ps    210.9 to 312.9 ps
``scan_clk``   417.5 to 559.0 ps    257.4 to 361.1 ps
=============  ===================  ===================

At chip level the registers that face the stream ports should be clocked
with the block's port registers, because the stream budgets of section 2.2
count from the mean core clock arrival at those registers. The top's
sign-off report on the layouts of release 3.1 (configuration ``sre_top``)
gives that mean arrival (its figure ``clock_arrival_core_clk``) as
405.9 ps at SS, 305.5 ps at TT and 248.7 ps at FF, against 390.8, 290.0
and 234.4 ps in release 1.0. The lane clocks need no balancing, since the
lane window and the credit budget are set against the lane clock at the
block's pin and each lane tree is inside the block. The scan ports take
half the scan period each way, so the scan clock needs no balancing
either.

2.2 Port budgets
----------------

The functional budgets that the block is timed to are listed below. They
are the locked limits of both levels and the constraints (*Dongying-SRE
timing constraints*, section 4), and they are the same in both grades,
because the neighbours' delays at the stream ports do not shrink with this
block's clock. The 1.2 GHz grade therefore leaves 333 ps inside the block
for a stream input path and 378 ps for an output path, against 441 and
486 ps at 941 ps. A budget given against the mean clock
arrival counts from the mean arrival of that clock at the block's port
registers.

=========================================  =========================  ==================  ==================
Ports                                      Reference                  Input delay (ps)    Output delay (ps)
=========================================  =========================  ==================  ==================
``laneN_data``, ``_valid``, ``_first``,    ``laneN_clk`` at the pin   400 min, 4,600 max  -
``_last``
``laneN_credit``                           ``laneN_clk`` at the pin   -                   0 min, 2,000 max
``cmd_valid``, ``cmd_data``,               mean ``core_clk`` arrival  0 min, 470 max      -
``sts_ready``, ``m_axis_tready``
``cmd_ready``, ``sts_valid``,              mean ``core_clk`` arrival  -                   0 min, 425 max
``sts_data``, ``m_axis_tvalid``,
``_tdata``, ``_tlast``, ``_tuser``
=========================================  =========================  ==================  ==================

The lane inputs must therefore be valid from 400 ps before to 400 ps after
the rising edge of their lane clock at the pin. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a load of 10 fF, which
the chip's load must not exceed. In functional mode the chip holds
``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low, since the
mode is timed with them constant. The scan ports' budgets are given in
section 3.2.

The measured margins at the ports are listed below (release run of
release 1.0).

================================  ==============================================
Ports                             Margin
================================  ==============================================
Lane inputs, worst of 16 lanes    190.2 ps setup at SS, 260.8 ps hold at SS,
                                  308.3 ps hold at FF (own check ``lane_window``)
Every other port and path         top setup slack +47.8 ps at SS, hold slack
                                  +19.3 ps at FF, the worst of the whole top
================================  ==============================================

The own check ``lane_window`` also writes the per-lane report of window
margin and lane skew at SS and FF that the hand-off includes
(*Dongying-SRE own checks*, section 2.1).

Inside the block the partition's core-clock ports take 60% of the period
outside the partition, against its mean core clock arrival. The budgets of
both grades are listed below. The partition's lane ports have the same
budgets as the top's, and the top meets them with the partition's views.

==========  ===========  ===============  ==============
Grade       Period (ps)  Outside the      Inside the
                         partition (ps)   partition (ps)
==========  ===========  ===============  ==============
1.2 GHz     833          500              333
1.0625 GHz  941          565              376
==========  ===========  ===============  ==============

2.3 Clock gates
---------------

From release 2.0, register groups of the core domain that load together
and then hold their value take their clock from a clock gate
(*Dongying-SRE specification*, section 12). Each gate is an instance of
``sre_clock_gate``, the wrapper of the kit's integrated clock gate
``ICGx2_ASAP7_75t_R`` (a latch and an AND gate). Its enable is the load
condition of its group, with the group's synchronous reset included, and
its test enable is ``scan_en``. Lane clock registers, synchronizers, Gray
pointers, the partition's registered ports, groups of fewer than 16 flops
and groups whose enable comes late in the cycle are not gated.

Because ``scan_en`` is the test enable, every gated register is clocked in
every cycle of shift mode, and the chains of section 3.2 pass through
gated and free registers alike. While ``scan_en`` is low, in functional
mode and in test mode between loads, a gated register is clocked only in
the cycles in which its group's enable is high. The gates need no signal
from the chip beyond the scan ports of section 3.2.

The tree builder balances each gated branch against the free registers of
its level (*Dongying-SRE specification*, section 13.1). The arrivals below
are the latest clock arrival at each register at SS from the level's own
clock pin, with the layout flow's extraction, as the flow's report of gated
and free registers gives them for the layouts of release 3.1. The free
registers include the spare flops of section 3.3. In the partition the 28
gates cover 2,116 registers, and all 3,669 core registers arrive within
170.1 to 184.3 ps, a skew of 14.2 ps (19.4 ps in release 3.0). At the top
the 39 gates cover 5,684 of its own 9,805 core registers, which arrive
within 497.2 to 526.7 ps of the top's clock pin, a skew of 29.5 ps
(43.4 ps in release 3.0). The top gained seven gates in release 3.0, on
the two entries of the drain's output buffer and on the head registers of
the rebuild queue and of each source queue. In release 3.1 the status
queue's gate covers 180 registers instead of 144, and the top has 20 more
free registers. These figures leave out the partitions' registers as seen
from the top, which the flat core clock check (*Dongying-SRE own checks*,
section 2.2) counts. Its figures are those of section 2.1.

The gates of the partition are listed below. Each of the four lanes has
five gates.

=================================================  =================  =========  ==================
Gate instance                                      Cell               Registers  Arrival at SS (ps)
=================================================  =================  =========  ==================
``u_lane0.u_fragment.u_crc32.u_state_gate``        ICGx2_ASAP7_75t_R  32         177.9 to 180.0
``u_lane0.u_fragment.u_descrambler.u_state_gate``  ICGx2_ASAP7_75t_R  64         173.2 to 175.2
``u_lane0.u_fragment.u_header_gate``               ICGx2_ASAP7_75t_R  64         174.5 to 178.4
``u_lane0.u_fragment.u_low_gate``                  ICGx2_ASAP7_75t_R  64         174.5 to 177.3
``u_lane0.u_read.u_pointer_gate``                  ICGx2_ASAP7_75t_R  21         171.7 to 172.6
``u_lane1.u_fragment.u_crc32.u_state_gate``        ICGx2_ASAP7_75t_R  32         171.9 to 172.7
``u_lane1.u_fragment.u_descrambler.u_state_gate``  ICGx2_ASAP7_75t_R  64         177.2 to 179.5
``u_lane1.u_fragment.u_header_gate``               ICGx2_ASAP7_75t_R  64         174.4 to 177.0
``u_lane1.u_fragment.u_low_gate``                  ICGx2_ASAP7_75t_R  64         180.5 to 184.3
``u_lane1.u_read.u_pointer_gate``                  ICGx2_ASAP7_75t_R  21         171.2 to 172.6
``u_lane2.u_fragment.u_crc32.u_state_gate``        ICGx2_ASAP7_75t_R  32         173.0 to 173.7
``u_lane2.u_fragment.u_descrambler.u_state_gate``  ICGx2_ASAP7_75t_R  64         172.3 to 174.7
``u_lane2.u_fragment.u_header_gate``               ICGx2_ASAP7_75t_R  64         173.1 to 176.2
``u_lane2.u_fragment.u_low_gate``                  ICGx2_ASAP7_75t_R  64         176.9 to 183.5
``u_lane2.u_read.u_pointer_gate``                  ICGx2_ASAP7_75t_R  21         170.6 to 171.9
``u_lane3.u_fragment.u_crc32.u_state_gate``        ICGx2_ASAP7_75t_R  32         173.9 to 175.0
``u_lane3.u_fragment.u_descrambler.u_state_gate``  ICGx2_ASAP7_75t_R  64         171.1 to 173.1
``u_lane3.u_fragment.u_header_gate``               ICGx2_ASAP7_75t_R  64         171.7 to 176.1
``u_lane3.u_fragment.u_low_gate``                  ICGx2_ASAP7_75t_R  64         172.3 to 174.1
``u_lane3.u_read.u_pointer_gate``                  ICGx2_ASAP7_75t_R  21         177.3 to 180.1
``u_stage_queue.g_lane[0].u_head_gate``            ICGx2_ASAP7_75t_R  142        175.1 to 180.5
``u_stage_queue.g_lane[0].u_tail_gate``            ICGx2_ASAP7_75t_R  142        173.1 to 183.7
``u_stage_queue.g_lane[1].u_head_gate``            ICGx2_ASAP7_75t_R  142        179.7 to 184.0
``u_stage_queue.g_lane[1].u_tail_gate``            ICGx2_ASAP7_75t_R  142        177.0 to 179.5
``u_stage_queue.g_lane[2].u_head_gate``            ICGx2_ASAP7_75t_R  142        179.0 to 182.7
``u_stage_queue.g_lane[2].u_tail_gate``            ICGx2_ASAP7_75t_R  142        178.6 to 181.8
``u_stage_queue.g_lane[3].u_head_gate``            ICGx2_ASAP7_75t_R  142        179.0 to 181.9
``u_stage_queue.g_lane[3].u_tail_gate``            ICGx2_ASAP7_75t_R  142        179.2 to 182.1
free registers                                     -                  1,553      170.1 to 179.6
=================================================  =================  =========  ==================

The gates of the top are listed below.

===========================================  =================  =========  ==================
Gate instance                                Cell               Registers  Arrival at SS (ps)
===========================================  =================  =========  ==================
``u_command.u_fill_timeout_gate``            ICGx2_ASAP7_75t_R  32         520.8 to 522.2
``u_command.u_scramble_seed_gate``           ICGx2_ASAP7_75t_R  32         519.3 to 520.8
``u_drain.g_buffer[0].u_buffer_gate``        ICGx2_ASAP7_75t_R  264        507.6 to 515.6
``u_drain.g_buffer[1].u_buffer_gate``        ICGx2_ASAP7_75t_R  264        515.5 to 524.2
``u_drain.g_store[0].u_store_gate``          ICGx2_ASAP7_75t_R  264        516.8 to 522.0
``u_drain.g_store[1].u_store_gate``          ICGx2_ASAP7_75t_R  264        514.5 to 520.9
``u_drain.g_store[2].u_store_gate``          ICGx2_ASAP7_75t_R  264        515.4 to 519.5
``u_drain.g_store[3].u_store_gate``          ICGx2_ASAP7_75t_R  264        515.7 to 521.5
``u_drain.g_store[4].u_store_gate``          ICGx2_ASAP7_75t_R  264        513.2 to 519.3
``u_rebuild_queue.g_entry[0].u_entry_gate``  ICGx2_ASAP7_75t_R  136        514.6 to 518.8
``u_rebuild_queue.g_entry[1].u_entry_gate``  ICGx2_ASAP7_75t_R  136        513.0 to 518.3
``u_rebuild_queue.g_entry[2].u_entry_gate``  ICGx2_ASAP7_75t_R  136        513.5 to 520.3
``u_rebuild_queue.g_entry[3].u_entry_gate``  ICGx2_ASAP7_75t_R  136        514.9 to 518.5
``u_rebuild_queue.u_head_gate``              ICGx2_ASAP7_75t_R  136        514.1 to 519.8
``u_scoreboard.g_slot[0].u_base_gate``       ICGx2_ASAP7_75t_R  32         519.4 to 521.0
``u_scoreboard.g_slot[0].u_fragment_gate``   ICGx2_ASAP7_75t_R  64         518.1 to 519.6
``u_scoreboard.g_slot[1].u_base_gate``       ICGx2_ASAP7_75t_R  32         519.6 to 520.4
``u_scoreboard.g_slot[1].u_fragment_gate``   ICGx2_ASAP7_75t_R  64         517.5 to 519.0
``u_source_queue0.g_entry[0].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.7 to 519.7
``u_source_queue0.g_entry[1].u_entry_gate``  ICGx2_ASAP7_75t_R  136        515.5 to 517.4
``u_source_queue0.g_entry[2].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.9 to 520.0
``u_source_queue0.g_entry[3].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.0 to 518.6
``u_source_queue0.u_head_gate``              ICGx2_ASAP7_75t_R  136        519.4 to 522.3
``u_source_queue1.g_entry[0].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.8 to 520.0
``u_source_queue1.g_entry[1].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.6 to 522.0
``u_source_queue1.g_entry[2].u_entry_gate``  ICGx2_ASAP7_75t_R  136        515.6 to 519.2
``u_source_queue1.g_entry[3].u_entry_gate``  ICGx2_ASAP7_75t_R  136        515.8 to 519.7
``u_source_queue1.u_head_gate``              ICGx2_ASAP7_75t_R  136        514.5 to 519.3
``u_source_queue2.g_entry[0].u_entry_gate``  ICGx2_ASAP7_75t_R  136        513.2 to 518.3
``u_source_queue2.g_entry[1].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.5 to 522.8
``u_source_queue2.g_entry[2].u_entry_gate``  ICGx2_ASAP7_75t_R  136        514.2 to 521.5
``u_source_queue2.g_entry[3].u_entry_gate``  ICGx2_ASAP7_75t_R  136        516.1 to 523.1
``u_source_queue2.u_head_gate``              ICGx2_ASAP7_75t_R  136        514.4 to 519.6
``u_source_queue3.g_entry[0].u_entry_gate``  ICGx2_ASAP7_75t_R  136        513.7 to 519.7
``u_source_queue3.g_entry[1].u_entry_gate``  ICGx2_ASAP7_75t_R  136        513.7 to 517.6
``u_source_queue3.g_entry[2].u_entry_gate``  ICGx2_ASAP7_75t_R  136        515.2 to 519.6
``u_source_queue3.g_entry[3].u_entry_gate``  ICGx2_ASAP7_75t_R  136        515.4 to 523.0
``u_source_queue3.u_head_gate``              ICGx2_ASAP7_75t_R  136        513.5 to 517.6
``u_status_queue.u_entry_gate``              ICGx2_ASAP7_75t_R  180        516.7 to 519.0
free registers                               -                  4,121      497.2 to 526.7
===========================================  =================  =========  ==================

3 Reset, test and spare cells
=============================

3.1 Resets
----------

The resets are listed below. All are asynchronous and active low, and may
be asserted and released at any time and in any order. Each is bounded to
900 ps from its pin to the synchronizers inside, with no hold check, so
the chip needs no timing on them.

===============  ============================  ==========================================
Reset            Synchronized into             Ports while in reset
===============  ============================  ==========================================
``core_rst_n``   core domain of the top and    ``cmd_ready``, ``sts_valid`` and
                 of every partition            ``m_axis_tvalid`` low from the first core
                                               clock edge after the fall until at most
                                               six core cycles after the rise
``laneN_rst_n``  lane domain of lane N and     lane N accepts no word, and gives its eight
                 the core domain of its        initial credit toggles once both sides of
                 partition                     its FIFO are out of reset
===============  ============================  ==========================================

Each synchronizer asserts at once and releases after two flops, and drives
the synchronous resets through two more flops. In test mode the
synchronizers are bypassed. A core reset alone and a lane reset alone are
both legal in operation, with the effects given in section 2.5 of the
*Dongying-SRE specification*. After a lane reset the channel engine holds
no credit, and it must answer every credit toggle within 16 lane cycles.

3.2 Scan
--------

Scan flops (SDFH) are swapped in after the floorplan. As in release 2.0,
the chains are stitched by clock leaf after the clock tree is built. The flops
of one leaf net, the net below a clock gate included, run together, and
the leaves follow each other in a serpentine over the area from the
chain's scan input (*Dongying-SRE specification*, section 13.2). The
chains of releases 1.0 and 1.1 were stitched by location after global
placement. The chain count, the lockup latches, the scan ports and the
order of synchronizer stages are those of release 1.0.

The ten chains of the top are listed below, counted from the stitch lists
of the layouts of release 3.1. Chain 0 of the partition in ``u_channelp``
is chain 2p of the top and shifts on the partition's core tree, and its
chain 1 is chain 2p+1 and runs through the lane trees of lanes 0 to 3 in
order, 82 flops each. Chains 8 and 9 hold the west and east parts of the
top's own flops and shift on the top's core tree. The flop counts include
the spare flops of section 3.3.

=================  ==========  =====  ===========  ==============  ==============  ========
Stitch list chain  Top chains  Flops  Spare flops  Lockup latches  Lanes in order  Inverted
=================  ==========  =====  ===========  ==============  ==============  ========
partition 0        0, 2, 4, 6  3,659  8            0               -               yes
partition 1        1, 3, 5, 7  328    0            3               0 1 2 3         no
top 8              8           4,900  38           0               -               no
top 9              9           4,896  34           0               -               no
=================  ==========  =====  ===========  ==============  ==============  ========

Chains 8 and 9 divide the top's flops between whole leaves, at the cut
that makes their lengths nearest equal. The block holds 25,744 scan
flops, 104 of them spare. The scan shift check (*Dongying-SRE own checks*,
section 2.8) shifts a pattern through all ten chains, each as long as the
chain traced in the netlists, and finds every spare flop on a chain. It
was not run for these notes.

The chain lengths of the releases are listed below, each from the routed
layouts of its release run, those of release 3.0 from the layouts of its
development build and those of release 3.1 from the layouts of the tables.

===========  ===========  ===========  ===========  ===========  ===========
Chains       Release 1.0  Release 1.1  Release 2.0  Release 3.0  Release 3.1
===========  ===========  ===========  ===========  ===========  ===========
0, 2, 4, 6   3,651        3,651        3,659        3,659        3,659
1, 3, 5, 7   328          328          328          328          328
8            4,294        4,299        4,332        4,870        4,900
9            4,295        4,295        4,334        4,870        4,896
All          24,505       24,510       24,614       25,688       25,744
===========  ===========  ===========  ===========  ===========  ===========

The top's chains grew with the registers that release 3.0 adds for the
1.2 GHz grade (*Dongying-SRE specification*, section 15.3), and by 56
flops in release 3.1, as many as the top's core registers grew (section
2.3). Neither chain 8 nor chain 9 inverts the pattern, and the
partition's core chains do.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each SDFH flop passes
its scan input to ``QN``, so a chain with an odd number of flops inverts
the pattern, as the scan shift check also reports. A lockup latch
(``DLLx1_ASAP7_75t_R``, clocked by the tree before it) joins each lane to
the next in chains 2p+1, twelve in all. No chain ends on the first stage of
a synchronizer. The lane-side registers of each lane reset group clear
asynchronously and are not scan flops, and neither are the release flops of
the reset synchronizers.

The chains are shifted with the ports set as listed below. A full load
takes as many scan clock cycles as the longest chain has flops: 4,900 in
release 3.1 (49.0 us at 100 MHz), 4,870 in release 3.0 and 4,334 in
release 2.0.

=================================  ===============================================
Port                               While shifting
=================================  ===============================================
``test_mode``, ``scan_en``         high, which also opens every clock gate
                                   (section 2.3)
``core_rst_n``, ``laneN_rst_n``    high, because shift mode is timed with every
                                   reset inactive
``core_clk``, ``laneN_clk``        low
``scan_clk``                       at most 100 MHz
``scan_in[9:0]``                   driven at the middle of the scan period (input
                                   delay 5,000 ps against the mean scan clock
                                   arrival)
``scan_out[9:0]``                  strobed at the end of the scan period (output
                                   delay 0 to 5,000 ps)
=================================  ===============================================

Shift mode passed sign-off with +4,095.0 ps setup slack at SS at the top
and +4,641.6 ps in the partition (release run of release 1.0). In
functional mode a scan output shows the last register of its chain and
has no receiver, and it keeps a nominal output delay of 100 ps
(*Dongying-SRE timing constraints*, section 4.4).

With ``test_mode`` high and ``scan_en`` low the block works as in
functional mode, with every register and macro on ``scan_clk`` and the
lane and core clock pins unused (*Dongying-SRE specification*, section
2.2), and the clock gates follow their enables. The lane pins are then
sampled on the rising edge of ``scan_clk``, the credit toggles change on
it, and each reset pin holds its registers in reset while it is low and
releases them at once. A tester can therefore run functional cycles at
the scan clock's rate between loads. This state is used in simulation
only. No timing mode covers it, and the clocks of a capture at speed are
not defined.

In shift mode the scan clock reaches each partition at two pins. It enters
at ``scan_clk``, which feeds the lane trees through the lane clock muxes,
and through the top's core tree at ``core_clk``. The first stages of the
lane-to-core synchronizers (write pointer and stop flag of each lane) and
of the core-to-lane synchronizers (read pointer and ready flag) are
therefore clocked from different pins. The offset d between the pins, the
arrival at ``scan_clk`` less the arrival at ``core_clk``, adds to the hold
slack of the lane-to-core paths and is taken from that of the core-to-lane
paths.

From release 3.0 the offset is budgeted in the partition as hold
uncertainty. Its shift and layout constraints give the 64 first-stage
registers of the synchronizers between the core and lane trees 58 ps of
hold uncertainty, 50 ps above the 8 ps of the scan clock itself, and the
shift constraints give them the scan clock's 100 ps of setup uncertainty
as well (*Dongying-SRE timing constraints*, section 2). The offset is not given as
a source latency of the scan clock, which would also have taken it from
the tester's output hold at every port. The partition's own hold repair
therefore covers every d from -50 to +50 ps on the core-to-lane and
lane-to-core paths, and the top's clock tree must keep d of each partition
instance inside that window at SS and FF. In releases 2.0 and 2.1 the
partition's constraints started the scan clock at both pins at the same
time, and flat shift hold rested on the balance of the top's tree, down to
+3.8 ps at FF.

For the window, d is read as the hold check reads it. For lane-to-core
paths it is the early arrival at ``scan_clk`` less the late arrival at
``core_clk``, and for core-to-lane paths the late arrival at ``scan_clk``
less the early arrival at ``core_clk``. In both cases the reconvergence
credit of the clock path that the two pins share is counted in favour of
the check.

The offsets of the four instances in release 3.1 are listed below, with
the worst flat shift hold slack of each direction in the instance. It is
taken over the 32 first stages of the lane-to-core synchronizers and 28
of the 32 core-to-lane ones, because the first stages of the four ready
flags have no timed path in shift mode. Every instance lies inside the
window at both corners. The tightest is ``u_channel3`` at SS, whose
core-to-lane offset of +42.8 ps is 7.2 ps inside it. The worst flat hold
slack is +44.2 ps, on the core-to-lane paths of ``u_channel3`` at FF.

==============  ======  ============  ============  ============  ============
Instance        Corner  d, lane to    d, core to    Flat hold,    Flat hold,
                        core (ps)     lane (ps)     lane to       core to
                                                    core (ps)     lane (ps)
==============  ======  ============  ============  ============  ============
``u_channel0``  FF      -28.8         +7.9          +47.0         +63.8
``u_channel1``  FF      -27.3         +9.9          +49.2         +60.9
``u_channel2``  FF      -18.9         +17.9         +57.2         +53.1
``u_channel3``  FF      -14.8         +25.3         +62.9         +44.2
``u_channel0``  SS      -38.6         +21.0         +139.8        +144.7
``u_channel1``  SS      -34.0         +26.5         +145.2        +138.3
``u_channel2``  SS      -23.3         +35.5         +155.1        +130.0
``u_channel3``  SS      -22.5         +42.8         +160.0        +117.7
==============  ======  ============  ============  ============  ============

The top was timed flat in the layout tool, with the partition's netlist
and parasitics in each instance and the top's shift constraints, as the
flat timing check reads them (*Dongying-SRE own checks*, section 2.4), at
SS and FF with the 5% OCV derate and the 1.2 GHz grade set. The netlists
and parasitics were those of the sign-off run of the release 3.1 layouts
(``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` of
``sre_channel`` and ``sre_top``), not the layout flow's extraction. Shift
mode does not depend on the core period, so the figures hold for both
grades. The arrivals were taken at the input of the first buffer behind
each pin (``clkbuf_0_scan_clk`` and ``clkbuf_0_core_clk`` of the
instance), and the slacks over the data inputs of the first stages. The
shared clock path ends at ``clkbuf_2_0__f_scan_clk`` in the top's scan
clock tree and gave a reconvergence credit of 17.5 ps at SS and 10.4 ps at
FF. The flat hold slacks carry the scan clock's 8 ps of hold uncertainty
of the top's constraints, not the 58 ps of the partition's. The same
timing with the layout flow's netlists and extraction (``final.v`` and
``final.spef`` of both levels) moved every offset by at most 3.9 ps and
kept every instance inside the window, the tightest offset being +39.8 ps
and the worst flat hold slack +46.5 ps (lane to core, ``u_channel0`` at
FF).

In release 3.0, with the layout flow's extraction, the tightest offset was
-48.5 ps (lane to core, ``u_channel1`` at SS), the worst flat hold slack
+46.0 ps and the reconvergence credit 17.8 ps at SS and 10.6 ps at FF.

3.3 Spare cells
---------------

As from release 2.0, each level carries groups of spare cells for
metal-only changes (*Dongying-SRE specification*, sections 13.3 and
15.7). The groups stand on a grid of 35 um pitch over the standard-cell
area of their level, so that every logic cell has a group within 25 um.
No spare cell of release 3.1 has been used, so every group is whole. The
inventory is listed below.

====================================  ======  =====  ===========
Level                                 Groups  Cells  Spare flops
====================================  ======  =====  ===========
``sre_channel``                       8       96     8
``sre_top``, own area                 72      864    72
Block, with four partition instances  104     1,248  104
====================================  ======  =====  ===========

The cells of one group are listed below, where ``<g>`` is the index of the
group within its level.

===================  =====  ================================================
Master               Count  Instance names
===================  =====  ================================================
TIELOx1_ASAP7_75t_R  1      ``spare_<g>_TIELOx1``
AOI22x1_ASAP7_75t_R  1      ``spare_<g>_AOI22x1``
BUFx4_ASAP7_75t_R    1      ``spare_<g>_BUFx4``
INVx2_ASAP7_75t_R    2      ``spare_<g>_INVx2_0``, ``spare_<g>_INVx2_1``
NAND2x1_ASAP7_75t_R  2      ``spare_<g>_NAND2x1_0``, ``spare_<g>_NAND2x1_1``
NOR2x1_ASAP7_75t_R   2      ``spare_<g>_NOR2x1_0``, ``spare_<g>_NOR2x1_1``
OAI22x1_ASAP7_75t_R  1      ``spare_<g>_OAI22x1``
SDFHx1_ASAP7_75t_R   1      ``spare_<g>_SDFHx1``
XOR2x1_ASAP7_75t_R   1      ``spare_<g>_XOR2x1``
===================  =====  ================================================

The tie cell drives the group's tie net ``spare_<g>_tie_low``, which holds
every gate input and the data input of the spare flop low. The gate
outputs are open. The spare flop has its scan enable on ``scan_en``, its
clock pin on a leaf net of the core tree (below), and its scan input and
output on a chain of section 3.2. The layout flow keeps the gates and the
tie cell from every repair, and the flop from the time its chain is
stitched. No spare is in the RTL or drives functional logic.

A spare gate is used by cutting the inputs that a change needs from the
tie net, connecting them to the nets of the change, and connecting the
gate's output to its loads. To use the spare flop, only its data input is
cut from the tie net and connected. Its scan input, scan enable and clock
stay as they are, and ``QN`` keeps driving the next scan input of its
chain beside its new loads, so the chain stays whole and its length
unchanged. The flop has no reset and only the inverted output ``QN``. Its
clock comes from its leaf net, with the arrival of that leaf (section
2.3). A register of another clock, or one that must be gated, needs its
clock pin moved to that net, after which the balance of the tree must be
timed again. A change in the partition is made once and appears in all
four partition instances, so it must serve all four channels.

From release 3.0 a spare flop with a core flip-flop within 10 um (flow
setting ``spare_leaf_reach``) is held off the clock tree while it is
built, and then takes the clock net of that nearest core flip-flop. The
tree builder clocks the other spare flops. The reach is bounded because
hanging every spare flop on the leaf of its nearest flip-flop, however
far, broke the clock slew limit of 60 ps on 80 clock pins of the top.

In the partition all eight spare flops lie within reach, and each shares
its leaf with 23 to 30 other clock sinks, so no leaf of the partition
clocks only spare flops. At the top 21 of the 72 spare flops lie within
reach. The tree builder hung 12 of the other 51 on leaves with other clock
sinks, and the remaining 39 on 24 leaf buffers that clock only spare
flops. Of these 24 leaves, twelve carry one spare flop, nine carry two and
three carry three. They serve groups 0 to 5, 18 to 26, 35 to 43, 50 to 60
and 68 to 71, whose spare flops have no core flip-flop within 10 um. All
of these groups stand west of x = 190 um or east of x = 420 um. The 33
spare flops that share a leaf hang on 32 leaves with 1 to 28 other clock
sinks each. In release 3.0, 29 spare flops of the top hung on 17 leaf
buffers of their own, and in release 2.0, 42 on 27.

The groups of each level are listed below. The place is the origin of the
group's lower-left cell, the west end of its lowest row, in the level's
own coordinates. The origins of a group's cells span at most 2.8 um in x
and 1.1 um in y in the partition, and 3.4 um and 3.0 um at the top, except
in top groups 27, 32, 33 and 51. In groups 27, 32 and 33 the spare flop
stands 5.7 to 9.7 um south of the other cells, so the flop is the cell
whose place is listed, and in group 51 it stands 13.2 um north of them.
The place of the spare flop on its chain is counted in flops from the scan
input, and the last column counts the other clock sinks on the flop's
leaf, where 0 marks a leaf that clocks only spare flops. A partition group lies in the
top at the place of its partition instance plus its own coordinates, since
the partitions are placed in orientation N. The partitions stand at
y = 5.136 um and at x = 32.832, 165.456, 298.080 and 430.704 um
(``u_channel0`` to ``u_channel3``), and chain 0 of the partition in
``u_channelp`` is chain 2p of the top.

The eight groups of the partition are listed below.

=====  =======  ======  =====  ==================  =====  =============  =======================
Group  x (um)   y (um)  Cells  Spare flop          Chain  Flop in chain  Other sinks on its leaf
=====  =======  ======  =====  ==================  =====  =============  =======================
0      14.634   15.390  12     ``spare_0_SDFHx1``  0      64             26
1      44.658   15.660  12     ``spare_1_SDFHx1``  0      105            28
2      74.250   15.390  12     ``spare_2_SDFHx1``  0      327            23
3      103.734  15.390  12     ``spare_3_SDFHx1``  0      355            27
4      14.634   45.360  12     ``spare_4_SDFHx1``  0      3073           27
5      46.008   45.090  12     ``spare_5_SDFHx1``  0      2661           26
6      73.818   45.360  12     ``spare_6_SDFHx1``  0      3576           30
7      103.734  45.360  12     ``spare_7_SDFHx1``  0      1577           28
=====  =======  ======  =====  ==================  =====  =============  =======================

The 72 groups of the top are listed below.

=====  =======  =======  =====  ===================  =====  =============  =======================
Group  x (um)   y (um)   Cells  Spare flop           Chain  Flop in chain  Other sinks on its leaf
=====  =======  =======  =====  ===================  =====  =============  =======================
0      17.658   17.280   12     ``spare_0_SDFHx1``   8      2              0
1      559.548  17.280   12     ``spare_1_SDFHx1``   9      3              0
2      17.712   48.330   12     ``spare_2_SDFHx1``   8      1              0
3      559.548  48.330   12     ``spare_3_SDFHx1``   9      2              0
4      17.658   79.380   12     ``spare_4_SDFHx1``   8      292            0
5      51.570   79.380   12     ``spare_5_SDFHx1``   8      2200           0
6      85.482   79.380   12     ``spare_6_SDFHx1``   8      285            6
7      119.286  79.380   12     ``spare_7_SDFHx1``   8      284            12
8      153.144  79.380   12     ``spare_8_SDFHx1``   8      216            20
9      187.056  79.380   12     ``spare_9_SDFHx1``   8      183            23
10     220.914  79.380   12     ``spare_10_SDFHx1``  8      333            28
11     254.718  79.380   12     ``spare_11_SDFHx1``  8      719            18
12     288.576  79.380   12     ``spare_12_SDFHx1``  8      965            21
13     323.352  78.840   12     ``spare_13_SDFHx1``  9      642            20
14     356.292  79.380   12     ``spare_14_SDFHx1``  9      359            15
15     390.204  79.380   12     ``spare_15_SDFHx1``  9      65             26
16     426.006  79.110   12     ``spare_16_SDFHx1``  9      1335           27
17     457.974  79.380   12     ``spare_17_SDFHx1``  9      1384           17
18     491.778  79.380   12     ``spare_18_SDFHx1``  9      4              0
19     525.474  79.380   12     ``spare_19_SDFHx1``  9      1385           0
20     559.548  79.380   12     ``spare_20_SDFHx1``  9      1              0
21     17.658   110.160  12     ``spare_21_SDFHx1``  8      2202           0
22     41.850   110.160  12     ``spare_22_SDFHx1``  8      2201           0
23     78.624   110.160  12     ``spare_23_SDFHx1``  8      2199           0
24     119.286  110.160  12     ``spare_24_SDFHx1``  8      2198           0
25     153.144  110.160  12     ``spare_25_SDFHx1``  8      2197           0
26     186.030  110.160  12     ``spare_26_SDFHx1``  8      2196           0
27     224.262  104.220  12     ``spare_27_SDFHx1``  8      2194           1
28     256.230  109.890  12     ``spare_28_SDFHx1``  8      1822           16
29     289.386  109.620  12     ``spare_29_SDFHx1``  8      1413           21
30     324.162  109.890  12     ``spare_30_SDFHx1``  9      1736           21
31     358.074  109.620  12     ``spare_31_SDFHx1``  9      1590           19
32     391.932  100.170  12     ``spare_32_SDFHx1``  9      1240           22
33     425.250  104.490  12     ``spare_33_SDFHx1``  9      1366           9
34     457.974  110.160  12     ``spare_34_SDFHx1``  9      1387           3
35     498.636  110.160  12     ``spare_35_SDFHx1``  9      2854           0
36     535.410  110.160  12     ``spare_36_SDFHx1``  9      1386           0
37     559.440  110.160  12     ``spare_37_SDFHx1``  9      2855           0
38     17.712   141.210  12     ``spare_38_SDFHx1``  8      4094           0
39     41.904   141.210  12     ``spare_39_SDFHx1``  8      4093           0
40     78.678   141.210  12     ``spare_40_SDFHx1``  8      4092           0
41     119.340  141.210  12     ``spare_41_SDFHx1``  8      4091           0
42     153.198  141.210  12     ``spare_42_SDFHx1``  8      4090           0
43     186.084  141.210  12     ``spare_43_SDFHx1``  8      4088           0
44     220.914  141.210  12     ``spare_44_SDFHx1``  8      4060           21
45     256.446  140.400  12     ``spare_45_SDFHx1``  8      3903           19
46     289.548  140.940  12     ``spare_46_SDFHx1``  8      3402           27
47     324.432  140.940  12     ``spare_47_SDFHx1``  9      3320           17
48     356.400  141.210  12     ``spare_48_SDFHx1``  9      2612           10
49     393.336  140.670  12     ``spare_49_SDFHx1``  9      2810           21
50     422.604  140.670  12     ``spare_50_SDFHx1``  9      2858           0
51     457.974  141.210  12     ``spare_51_SDFHx1``  9      4179           0
52     498.636  141.210  12     ``spare_52_SDFHx1``  9      2853           0
53     535.410  141.210  12     ``spare_53_SDFHx1``  9      2857           0
54     559.548  141.210  12     ``spare_54_SDFHx1``  9      2856           0
55     17.658   172.260  12     ``spare_55_SDFHx1``  8      4095           0
56     51.462   177.390  12     ``spare_56_SDFHx1``  8      4096           0
57     85.482   177.390  12     ``spare_57_SDFHx1``  8      4097           0
58     119.286  172.260  12     ``spare_58_SDFHx1``  8      4098           0
59     153.144  172.260  12     ``spare_59_SDFHx1``  8      4099           0
60     186.030  172.260  12     ``spare_60_SDFHx1``  8      4089           0
61     220.860  172.260  12     ``spare_61_SDFHx1``  8      4100           6
62     254.556  171.990  12     ``spare_62_SDFHx1``  8      4325           21
63     288.630  172.260  12     ``spare_63_SDFHx1``  8      4706           23
64     323.298  171.990  12     ``spare_64_SDFHx1``  9      3816           19
65     356.076  171.990  12     ``spare_65_SDFHx1``  9      4359           16
66     391.176  172.260  12     ``spare_66_SDFHx1``  9      4185           2
67     424.116  172.260  12     ``spare_67_SDFHx1``  9      4184           2
68     457.974  172.260  12     ``spare_68_SDFHx1``  9      4180           0
69     491.238  177.390  12     ``spare_69_SDFHx1``  9      4183           0
70     525.474  177.390  12     ``spare_70_SDFHx1``  9      4182           0
71     559.440  172.260  12     ``spare_71_SDFHx1``  9      4181           0
=====  =======  =======  =====  ===================  =====  =============  =======================

4 Supply and power
==================

4.1 Supply grid
---------------

The block has one supply pair, VDD and VSS, at 0.7 V typical and 0.63 V at
the slow corner. The chip's bumps land on the top's supply pins, which are
M9 straps running from the south to the north core edge. The supply pins
of both levels in release 3.1 are listed below. The top's M7 straps
join the partitions' M6 pins, which is the only feed of a partition's
grid.

=========  ========  =====  ==============  =========  ==========  ================
Level      Nets      Layer  Straps per net  Direction  Width (um)  Least pitch (um)
=========  ========  =====  ==============  =========  ==========  ================
top        VDD, VSS  M9     27              upright    1.600       21.600
partition  VDD, VSS  M6     13              level      0.288       2.700
=========  ========  =====  ==============  =========  ==========  ================

Each VSS strap of the top runs 3.2 um west of a VDD strap. The partition's
straps leave out the M6 bands, so its pitch is wider across each band.

The grid layers of both levels are listed below, as the supply grid
scripts of each level draw them. The top keeps its M5 and M6 straps off
the partitions.

==========  ===========================================  ===========================================
Layer       Top                                          Partition
==========  ===========================================  ===========================================
M1, M2      rails of 0.018 um on every row               rails of 0.018 um on every row
M5          0.120 um straps, pairs at 5.4 um, and at     0.120 um straps, pairs at 5.4 um, and at
            2.7 um over the bank supply pins on M4       2.7 um over the FIFO macro pins on M4
M6          0.288 um straps, pairs at 5.4 um             0.288 um straps, pairs at 2.7 um, the
                                                         supply pins
M7          0.544 um straps, pairs at 10.8 um over the   none
            whole top
M8, M9      1.6 um straps, pairs at 21.6 um              none
==========  ===========================================  ===========================================

4.2 IR drop and power
---------------------

Static IR drop is judged at the workload's power, with each level fed at
its supply pins on its top supply layer, the top on M9 and the partition
on M6. The drop in the chip's bumps and package is therefore not part of
these figures. The limit of 3% per rail is shared as 1.0% for the
partition and 2.0% for the top, because the partition's grid is fed from
the top's and their drops add (*Dongying-SRE specification*, section
8.10). The figures are listed below (release run of release 1.0).

=========  ===========  ===========================  ==================================
Level      Limit        Static IR drop               Power, workload at TT
=========  ===========  ===========================  ==================================
partition  1.0%, 7 mV   0.69%, worst rail            16.4 mW
top        2.0%, 14 mV  1.57%, worst rail            137.6 mW, the four partitions at
                                                     16.4 mW each included
sum        3% per rail  2.27% on VDD, 2.00% on VSS   -
                        (own check ``ir_sum``)
=========  ===========  ===========================  ==================================

The power is that of the workload run, the testbench's full load of
25,600 MB/s, with the parasitics of the routed layout. Each bank is taken
at 6 mW and each FIFO macro at 2 mW, by adding 2.9 mW and 0.7 mW to the
power of their Liberty views (*Dongying-SRE specification*, section 8.11).
Those views are typical-only, so the power and the IR drop are estimates.

5 What was not checked
======================

The sign-off and the project's own checks leave out the items below.

==================================  ==============================================================
Item                                State
==================================  ==============================================================
DRC                                 The kit has no sign-off deck. The deck runs on the windows
                                    that sign-off draws, which in the release run of release
                                    1.0 were 36 of the partition's 91 and 236 of the top's
                                    1,180. Markers in rules that stock blocks break too are not
                                    judged (15,076 and 146,098 in that run). The SRAM macros
                                    have no layout and enter DRC as their LEF pins.
SRAM views                          Typical only. The macros are timed with 10% derate at every
                                    corner, and their power rests on the ``macro_mw`` estimates.
Capture                             No capture mode is timed. Test mode with ``scan_en`` low is
                                    simulated only, and the reset bypass of test mode is timed
                                    in no mode.
Test-mode logic in the testbench    The testbench's test_mode run drives test mode with
                                    ``scan_en`` low on ``scan_clk`` alone. The asynchronous test
                                    term of a lane's write-side reset bypass, stuck on, is caught
                                    in functional mode, where a lane reset shorter than one lane
                                    period then brings the first credit toggle into the first
                                    four lane edges after the reset (*Dongying-SRE
                                    specification*, section 10).
Clock trees at FF                   The core tree was measured flat at SS only, and the lane
                                    trees at SS and FF. The FF figures of the core tree in
                                    section 2.1 come from the layout flow's report, which ends
                                    at the partitions' clock pins.
Crosstalk                           Not included in the project's own timing checks.
Release 3.1                         The tables of sections 1, 2.3, 3.2, 3.3 and 4.1 come from
                                    the routed layouts of the release 3.1 sources and the layout
                                    flow's own reports. The offsets of section 3.2, the flat
                                    clock figures of section 2.1 and the lane report figures of
                                    section 6.3 were measured on the netlists and parasitics of
                                    the sign-off run of those layouts. The flat timing check,
                                    the scan shift check and the view check were not run for
                                    the notes, and the figures of section 6.2 are release 3.0's.
                                    The run record of the release run gives the sign-off
                                    figures in both grades.
Spare cells                         No spare cell of release 3.1 has been used. Release 2.1
                                    used six cells of top group 45 on the base of release 2.0.
Chip supply                         The IR figures start at the top's M9 pins, and the two
                                    levels' drops are added, not solved as one grid.
Antenna                             ASAP7 has no antenna rules, so the check had nothing to judge.
Rebuild queued behind the other     A rebuilt chunk that waits for the other slot's rebuild
slot                                left the drain 1,207 core cycles after its slot's close in
                                    the conflict run. The rebuild itself takes 517 to 518
                                    cycles against its 1,000. The *Dongying-SRE specification*
                                    derives about 1,284 cycles for the worst latency from a
                                    close and bounds it at 1,300 (section 8.6).
==================================  ==============================================================

6 Hand-off views
================

``make handoff`` collects the hand-off database in ``build/handoff/`` from
the routed levels in ``build/``, which on the main line are those of
release 3.1, and so of release 3.2, built from this checkout at 1.2 GHz. The one database serves
both grades, so the constraints and the view check cover both. The hand-off of an earlier release
is built from a checkout of its commit. ``make handoff`` builds each level
to GDS and its views first where they are out of date, writes the
constraints of both modes and both grades with ``make handoff-sdc``, runs the view check
and the lane window check, and writes the manifest. A failing check does
not stop the later steps, so the folder is complete, and the target then
fails at the end.

The files in the folder of each level (``sre_channel/``, ``sre_top/``) are
listed below.

=======  =========================================  =========================  ======================
View     Content                                    File                       Corners and modes
=======  =========================================  =========================  ======================
GDS      routed layout with the cell layouts        ``final.gds``              -
         merged
DEF      routed layout                              ``final.def``              -
Netlist  routed Verilog without taps and fillers    ``final.v``                -
SPEF     parasitics of the flow's extraction        ``final.spef``             one file for every
                                                                               corner
LEF      abstract, with the partition's M6 bands    ``LEVEL.lef``              -
         open
Liberty  timing view                                ``LEVEL_SS.lib``,          SS, FF and TT, func
                                                    ``LEVEL_FF.lib``,
                                                    ``LEVEL_TT.lib``
Liberty  timing view                                ``LEVEL_shift_SS.lib``,    SS and FF, shift
                                                    ``LEVEL_shift_FF.lib``
SDC      stand-alone constraints                    ``LEVEL_func_1062.sdc``,   func and shift, both
                                                    ``LEVEL_func_1200.sdc``,   grades, every corner
                                                    ``LEVEL_shift_1062.sdc``,
                                                    ``LEVEL_shift_1200.sdc``
=======  =========================================  =========================  ======================

Beside the two folders lie ``sdc_check.txt``, the read-back of the
constraints (*Dongying-SRE timing constraints*, section 9),
``views_check.txt`` (section 6.2), ``lane_report.txt`` (section 6.3) and
``MANIFEST`` (section 6.4). The kit's SRAM macros have no layout, so they
stay empty cells in the GDS. Each level is extracted once with the kit's
RC rules, and that one SPEF serves every corner, as in sign-off.

6.1 Timing views
----------------

Each view is written from the routed level in a session with one corner
loaded, because with several corners loaded the fast view took the slow
clock-to-output. The constraints are those of the mode without port
drivers, since a driver's delay would otherwise enter every arc. The
session keeps the constraints that it applied beside the view, and it
stops if any input has a driving cell.

The functional views hold ``test_mode`` low and leave ``scan_en`` free, so
the scan inputs keep their arcs. The top's flow and its sign-off read the
partition's functional views in both modes. The shift views take the shift
constraints. In the partition's shift view the scan clock at ``core_clk``
is a clock of its own, because the view writer relates every arc of a
clock to the first of its source pins and would otherwise give the core
chains' arcs to ``scan_clk``. The top's shift view reads the partition's
shift views, since its functional ones have no lane chain arcs.

6.2 Views against flat timing
-----------------------------

``make views-check`` compares each timing view of both levels with flat
timing of the top, in which the partition's netlist and parasitics stand
in each instance, in both grades at every corner of the view. Both sides
read the same routed levels, so the difference is that of the view alone.
The views compared are listed below.

=======================  =====  =======  ==========================================
View                     Mode   Corners  Compared on
=======================  =====  =======  ==========================================
Partition, functional    func   SS, FF,  five paths through the partition pins of
                                TT       the top (below)
Partition, shift         shift  SS, FF   the same paths and the scan inputs and
                                         outputs of both chains of ``u_channel2``
Top, functional          func   SS, FF,  every port of the top, with the top's view
                                TT       alone in a wrapper
Top, shift               shift  SS, FF   every port of the top, with the top's view
                                         alone in a wrapper
=======================  =====  =======  ==========================================

For each setup and hold check the view may give at most 5 ps more slack
than flat timing, and at most 15 ps less, in each grade and corner.
Ports of one bus, and the same port of every lane, are judged as one
group by their worst difference. An optimistic view can hide a miss at
the chip level, and a pessimistic one only costs margin, so the bound on
pessimism is set by its one known cause (below). The faults that the
check is meant to catch are far larger. The slow view read at FF, as a
view written with several corners loaded behaves, moved eight of the ten
rows of the partition's functional view at FF by 27 to 212 ps and made
hold optimistic by up to 178 ps in release 2.0 (``make views-check-bad``).
The check writes ``views_check.txt`` with the worst differences of each
view, grade and corner.

The paths through the partition pins are listed below.

=================  ================================================================
Path               Course
=================  ================================================================
``lane5_data47``   ``lane5_data[47]`` to its capture register in ``u_channel1``
``write_valid2``   ``u_channel2/wr_valid`` to the top's source queue
``write_data2_2``  ``u_channel2/wr_data[2]`` to the allocator
``write_credit2``  the top's credit register to ``u_channel2/wr_credit``
``lane14_credit``  lane-clock register in ``u_channel3`` to ``lane14_credit``
=================  ================================================================

In the hand-off of the release run of release 3.0 the check failed in
both grades on one group: the top's fast shift view is 5.1 ps optimistic
on lane data hold at FF (flat +4,755.6 ps, view +4,760.7 ps), against the
bound of 5 ps. Every other view and group lay within its bounds. On an
earlier development build the same group read +4.9 ps. The view gives
each lane port one lumped load, where flat timing sees the long lane wire
spread over its segments, which is the likely cause. The functional views of both
levels are pessimistic by 3 to 15 ps wherever the early arrival of a lane
clock inside the partition counts, which is lane input setup and credit
hold. The lane clock mux has a term that both ``scan_clk`` and the lane
clock pass, and with ``scan_clk`` free in the view the early lane clock
takes that faster term. The top's functional mode holds ``scan_clk`` low,
so flat timing does not. A functional view written with ``scan_clk`` held
low matched flat timing within 0.3 ps on both paths at SS. It was not
adopted, because sign-off reads one view of each corner in both modes, and
the top's shift mode would then lose the scan clock arcs of the lane pins
and of the lane chain's scan pins. The lane margins exceed 200 ps, so the
pessimism costs nothing there. In release 2.0 the partition's functional
view was at most 0.5 ps optimistic and 11.3 ps pessimistic, and the other
views were not compared.

6.3 Lane report
---------------

The lane window check (*Dongying-SRE own checks*, section 2.1) writes
``lane_report.txt`` into its output folder, one row for each lane and
corner with the setup and hold margin, the insertion of the lane clock and
the skew over the lane's capture registers. ``make handoff`` runs the
check on the netlists and parasitics of the sign-off run, copies the
report and gives the check's verdict in the manifest. The lane window
does not depend on the core period, so one report serves both grades. For
release 3.1 the check was run for these notes, outside ``make handoff``,
on the netlists and parasitics of the sign-off run of the release 3.1
layouts, and it passed. Its worst figures are listed below with those of
the release runs of releases 1.0 and 2.0, in which the check also passed.
Release 3.0 has no figures here.

==========================  ==========  =================  ==========  =================  ==========  =================
Figure                      1.0         Lanes              2.0         Lanes              3.1         Lanes
==========================  ==========  =================  ==========  =================  ==========  =================
Setup margin at SS          190.2 ps    12                 221.8 ps    6                  194.0 ps    6
Hold margin at SS           260.8 ps    0                  235.3 ps    8                  248.1 ps    0
Hold margin at FF           308.3 ps    0                  295.0 ps    8                  302.1 ps    0
Lane clock insertion at SS  247.3 ps    5                  255.4 ps    8                  252.7 ps    8
Skew within a lane at SS    3.8 ps      0, 3, 4, 7, 8,     2.4 ps      3, 7, 11, 15       2.7 ps      1, 5, 9, 13
                                        11, 12, 15
==========================  ==========  =================  ==========  =================  ==========  =================

6.4 Manifest
------------

``MANIFEST`` lists every file with its level, kind, corner, mode, size and
the start of its SHA-256. It gives the commit, with ``-dirty`` where the
work tree differs from it, the verdict and time of each level's sign-off
report in ``build/signoff`` and whether that run read the handed-off
``final.def`` and ``final.gds``, and the verdicts of the view and lane
checks. Its script fails when a file is missing or the lane report lacks a
lane at SS or FF (``make handoff-manifest-bad``). The manifest of release
3.0 names the release and both grades, and compares the partition's DEF
and GDS with those that ``sre_channel`` read and the top's with those
that ``sre_top_1200`` read. In the release runs of releases 1.0 and 2.0
``make handoff`` ran on the build of a clean checkout after ``make
signoff``, and each manifest gave the commit as dirty, because
``--record`` had renewed ``runs/signoff.csv`` in that tree.

7 Release 1.1
=============

This section is the record of release 1.1, built from a checkout of its
commit. From release 2.0 the register is part of the RTL, and the hand-off is built from the RTL, so the ECO
stage, its cells and the chain order of sections 7.2 and 7.3 belong to
release 1.1 alone.

7.1 Register and function
-------------------------

Release 1.1 adds CONFIG_WRITE register 0x02 EVENT_MASK. Bit n masks event
code n for the codes 1, 2, 4, 5 and 6 (HDR_SLOT, HDR_TAG, LATE, DISCARD and
CMD_REJECT). FRAMING can never be masked. A masked event is neither queued
nor counted as lost, and result words are never masked. The core reset
clears the mask. Register 0x03 and above are still rejected, so firmware
that wrote 0x02 as an unknown register to provoke a CMD_REJECT must take
0x03. The timing of a mask change and the free outcome for events already
on their way from a partition are given in section 5.2 of the
*Dongying-SRE interface definition*. Ports, pins, clocks, constraints and
every other function are those of release 1.0.

7.2 Physical change
-------------------

The ECO stage, a script of release 1.1 at commit ``614d314``, starts from
the routed, signed-off top database of release 1.0 and adds the logic of
the change on the existing nets. No cell of release 1.0 is moved, resized
or removed, as the sign-off command's frozen check confirms. The added
cells are listed below, with their places after legalization.

==================================  =====  ================================  ===================
Function                            Cells  Kind                              Place (um)
==================================  =====  ================================  ===================
Mask write decode                       6  AND5, AND4, NOR3, AND4, 2 INV     257 to 268, 148
                                                                             to 185
Mask flops                              5  SDFHx1 (scan), RVT                266 to 272, 144
                                                                             to 154
Mask next state                         5  AOI221                            265 to 267, 153
                                                                             to 154
CMD_REJECT gate                         1  AND3                              267, 152
Record gate                            14  3 AND5, NOR3, AO22, AND2, 8 INV   270 to 284, 125
                                                                             to 147
==================================  =====  ================================  ===================

The 31 cells take 4.6 um2 of cell area. Each was legalized within 1.6 um
of the centre of the cells that it joins. The mask flops are clocked from
the nearest leaf buffers of the core tree (three leaves, which gained one
or three sinks each), take scan enable from the scan enable net of the
flop ahead of which they are stitched, and their synchronous reset from
the buffered core reset nearest to the command register. The D pins of
``u_scoreboard.record_event_valid`` and ``u_scoreboard.command_event_valid``
now take the gated next state. The stage touched 62 nets, and the frozen
check counts 70 nets rerouted. The router found no marker after the
incremental route, and no timing repair was needed, because no path
through the new cells missed (section 7.4).

7.3 Scan chain 8
----------------

The five mask flops are stitched into chain 8, the chain of the top's west
half, ahead of ``u_drain.chunk_rebuilt``, the scan flop of release 1.0
nearest to them. Only that flop's scan input changed. The chain now holds
4,299 flops and, with an odd count of SDFH flops, inverts the pattern. The
mask flops are its flops 3,345 to 3,349 counted from ``scan_in[8]``, in the
order HDR_TAG, LATE, HDR_SLOT, CMD_REJECT, DISCARD, west to east by their
first places. The other nine chains are unchanged.

7.4 Timing of the change
------------------------

The sign-off figures of both releases are listed in ``runs/release_1.1.rst``.
Through the new cells, the layout tool's timing on the flow's extraction
(``make eco-paths`` at commit ``92c2536``) gave a worst setup slack of
+61.4 ps at SS (from ``u_allocator.record_slot`` to
``u_scoreboard.command_event_valid``) and a worst hold slack of +31.4 ps at
FF, on a scan link between two mask flops.

7.5 Hand-off of release 1.1
---------------------------

In a checkout of release 1.1 ``make handoff`` builds the hand-off of
release 1.1. The top's GDS, DEF, netlist, SPEF, LEF, timing views and
stand-alone constraints come from the ECO database, and the partition's
from release 1.0. The manifest names the release and compares each
level's DEF and GDS with those that its sign-off run (``sre_channel`` and
``sre_top_eco``) read. From release 2.0 ``make handoff`` builds both
levels' files from the build of the RTL of the checkout (section 6).

8 Release 2.1
=============

This section is the record of release 2.1, built from a checkout of
``432c96e``. From release 3.0 EVENT_MASK bit 8 is part of the RTL and the
model, and the ECO stage, its patches and ``sre_top_eco`` have left the
main line, so the cells of sections 8.2 and 8.3 belong to release 2.1
alone. Release 2.1 is release 2.0 with EVENT_MASK bit 8, made as a
metal-only change on the routed top of release 2.0. The partition, every placed cell
of the top, fill included, the ports, the pins, the outline and the clock
tree are those of release 2.0. Only the metal and via layers from M1 to M4
differ.

8.1 Register and function
-------------------------

EVENT_MASK bit 8 masks the DISCARD events of reason 2 (fragment already
good), which the repeats of a read retry raise, and no other event. Bit 5
still masks every DISCARD. Bits 31:9 are reserved and must be written as
zero: a host of release 2.0 that wrote ones to ignored mask bits hides
reason 2 DISCARDs on release 2.1. The timing of a change and the free
outcomes of repeats on their way are given in sections 4.2, 5.2 and 7.3 of
the *Dongying-SRE interface definition*, and its release notes list the
difference from release 2.0.

8.2 Physical change
-------------------

The ECO stage takes six cells of spare group 45 of the top, at (257.0,
141.6) um, and leaves every other spare as it was. The cells used are
listed below (*Dongying-SRE specification*, section 14.2).

======================  ===================  ========================================
Instance                Master               Use
======================  ===================  ========================================
``spare_45_SDFHx1``     SDFHx1_ASAP7_75t_R   mask bit 8, on its clock leaf and chain
                                             as in release 2.0
``spare_45_OAI22x1``    OAI22x1_ASAP7_75t_R  next state of the mask flop
``spare_45_NAND2x1_0``  NAND2x1_ASAP7_75t_R  inverter of value bit 8 with reset
``spare_45_INVx2_1``    INVx2_ASAP7_75t_R    mask bit 8, true
``spare_45_INVx2_0``    INVx2_ASAP7_75t_R    old next state of ``record_event_valid``,
                                             inverted
``spare_45_AOI22x1``    AOI22x1_ASAP7_75t_R  next state of ``record_event_valid``
======================  ===================  ========================================

The D pin of ``u_scoreboard.record_event_valid`` now takes the AOI22's
output. The spare flop keeps its place in chain 8, so the chain lengths of
section 3.2 are unchanged, and its ``QN`` still drives the next scan input
beside its two new loads. Twelve nets changed: seven nets of release 2.0
that gain or lose pins, among them the group's tie net, and five new ones.
They were routed on M2 to M4 with the wiring around them held, and spliced
into the layout of release 2.0.

The masks are listed below.

=======  ===========================================================
Masks    Layers
=======  ===========================================================
Changed  M1, V1, M2, V2, M3, V3, M4
Held     V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, and the base layers
=======  ===========================================================

8.3 Spare inventory after the change
------------------------------------

The spares left in the block after release 2.1 are listed below. The
partition is unchanged, so its four instances keep all 32 of their groups.

===================  ==========  ==========  =====  ===========
Master               Top, built  Top, used   Top    Block left
                                             left
===================  ==========  ==========  =====  ===========
INVx2_ASAP7_75t_R    144         2           142    206
NAND2x1_ASAP7_75t_R  144         1           143    207
NOR2x1_ASAP7_75t_R   144         0           144    208
AOI22x1_ASAP7_75t_R  72          1           71     103
OAI22x1_ASAP7_75t_R  72          1           71     103
XOR2x1_ASAP7_75t_R   72          0           72     104
BUFx4_ASAP7_75t_R    72          0           72     104
SDFHx1_ASAP7_75t_R   72          1           71     103
===================  ==========  ==========  =====  ===========

Group 45 keeps one NAND2x1, two NOR2x1, its XOR2x1 and its BUFx4 on its
tie net. Every other group of both levels is whole. The hand-off's
``change.txt`` lists the spares used and left as the ECO stage counted
them.

8.4 Hand-off of release 2.1
---------------------------

In a checkout of release 2.1 ``make handoff`` builds the hand-off of
release 2.1 (``HANDOFF_RELEASE=2.0`` builds that of release 2.0 from the
same checkout). The top's GDS, DEF,
netlist, SPEF, LEF, timing views and stand-alone constraints come from the
ECO database, and the partition's files are those of release 2.0. The
manifest names the release, compares each level's DEF and GDS with those
that its sign-off run (``sre_channel`` and ``sre_top_eco``) read, and
repeats ``change.txt``, with the spares used and left and the layers
changed and held.
