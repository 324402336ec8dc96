..  ===========================================================================
..  integration.rst: notes for chip integration of the engine
..  ===========================================================================

==============================
Dongying-SRE integration notes
==============================

The stripe reassembly engine is delivered as one hardened block,
``sre_top``, which holds four placed copies of the hardened partition
``sre_channel`` and eight stripe buffer banks. It is built in ASAP7 for a
core clock of 1.0625 GHz (941 ps). The controller holds one instance,
placed with its south edge facing the sixteen channel engines. Its function
is given in the *Dongying-SRE specification* and its ports and word formats
in the *Dongying-SRE interface definition*.

This document describes release 1.1, which adds the event mask of the
*Dongying-SRE interface definition* (sections 4.2 and 5.2) as a functional
ECO on the routed top of release 1.0. The partition, the outline, the pins
and every placed cell of release 1.0 are unchanged, and the changes of the
top are given in section 7. Release 1.0 is commit ``628be50``. Its release
run, a ``make signoff`` from a clean checkout that gave SIGNOFF PASS for
both levels with every own check passing and the release bars met, gave
the figures of sections 1 to 6 unless the text names release 1.1. Its
layouts are the same as those of the earlier run at ``5798185``, whose
figures it repeated. The release run of release 1.1 is recorded in
``runs/release_1.1.rst``.

The main line carries release 2.0, whose ports and function are those of
release 1.1 with the event mask in the RTL. Both of its levels are built
anew from the RTL, and clock gating, scan chains stitched by clock leaf
and spare cells are being added. Its figures are not yet measured, so the
figures given here are those of releases 1.0 and 1.1.

1 Outline and pins
==================

1.1 Outline
-----------

The two levels are listed below. Positions in this section were read from
the routed layouts of the release run by
``scripts/integration_tables.py``, which prints the placement, pin and M6
band tables of this section, the chain lengths of section 3.2 and the
supply pins of section 4.1.

===============  =================  ===========  ==============  ===========  =================================
Level            Die (um)           Core margin  Signal routing  Supply pins  Macros
                                    (um)
===============  =================  ===========  ==============  ===========  =================================
``sre_top``      580.014 x 190.080  2.160        M2 to M7        M9           4 ``sre_channel``,
                                                                              8 ``fakeram_256x128``
``sre_channel``  124.632 x 63.450   1.080        M2 to M6        M6           4 ``fakeregfile_64x64``
===============  =================  ===========  ==============  ===========  =================================

M1 carries only the cell rails at both levels. The top's abstract blocks
every layer from M1 to M9 over its whole outline, so no chip wiring can
pass over the block.

The macros of the top are placed as listed below, each at the lower left
corner of its placed outline. The partitions stand in channel order from
the west, in a row along the south edge with channels of 12.024 um, raised
by eleven rows that hold the top's lane port buffers. The banks stand in
four mirrored pairs about 12.8 um below the north core edge. The west bank
of each pair is mirrored (``FN``), so that the pin edges of both banks face
the crossbar logic in the 20 um gap between them.

==================================  ===============  =======  ======  ===========
Instance                            Master           x (um)   y (um)  Orientation
==================================  ===============  =======  ======  ===========
u_channel0                          sre_channel      25.248   5.136   N
u_channel1                          sre_channel      161.904  5.136   N
u_channel2                          sre_channel      298.512  5.136   N
u_channel3                          sre_channel      435.168  5.136   N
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
Lane 0      70     south  M5     35.004     48.252   0.192       clock at 41.724
Lane 1      70     south  M5     65.628     78.876   0.192       clock at 72.348
Lane 2      70     south  M5     96.252     109.500  0.192       clock at 102.972
Lane 3      70     south  M5     126.876    140.124  0.192       clock at 133.596
Lane 4      70     south  M5     171.660    184.908  0.192       clock at 178.380
Lane 5      70     south  M5     202.284    215.532  0.192       clock at 209.004
Lane 6      70     south  M5     232.908    246.156  0.192       clock at 239.628
Lane 7      70     south  M5     263.532    276.780  0.192       clock at 270.252
Lane 8      70     south  M5     308.268    321.516  0.192       clock at 314.988
Lane 9      70     south  M5     338.892    352.140  0.192       clock at 345.612
Lane 10     70     south  M5     369.516    382.764  0.192       clock at 376.236
Lane 11     70     south  M5     400.140    413.388  0.192       clock at 406.860
Lane 12     70     south  M5     444.924    458.172  0.192       clock at 451.644
Lane 13     70     south  M5     475.548    488.796  0.192       clock at 482.268
Lane 14     70     south  M5     506.172    519.420  0.192       clock at 512.892
Lane 15     70     south  M5     536.796    550.044  0.192       clock at 543.516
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
Lane 0              70     south  M5     9.756      23.004   0.192       clock at 16.476
Lane 1              70     south  M5     40.380     53.628   0.192       clock at 47.100
Lane 2              70     south  M5     71.004     84.252   0.192       clock at 77.724
Lane 3              70     south  M5     101.628    114.876  0.192       clock at 108.348
Core reset          1      north  M5     23.532     23.532   -
Slot state, seed    100    north  M5     23.916     61.932   0.384
Core clock          1      north  M5     62.316     62.316   -
Write port, credit  144    north  M5     62.700     117.612  0.384
Test                7      west   M4     30.396     32.700   0.384
==================  =====  =====  =====  =========  =======  ==========  ================

1.4 M6 bands over the partitions
--------------------------------

The partition's abstract blocks M6 except in three horizontal bands
across its whole width, which are kept free of the partition's wiring and
supply straps for the top's buses. They hold 334 of the partition's 991 M6
tracks (33.7%). The bands and the top's own M6 wiring in them, summed over
the four partitions, are listed below. The track use is that wire length
over the length of all band tracks.

================  ================  ======  ================  =========
Partition y (um)  Top y (um)        Tracks  Top M6 wire (um)  Track use
================  ================  ======  ================  =========
6.893 to 14.100   12.029 to 19.236  113     4,266             7.6%
28.200 to 35.250  33.336 to 40.386  110     920               1.7%
49.350 to 56.400  54.486 to 61.536  111     2,733             4.9%
================  ================  ======  ================  =========

The bands belong to the top's routing. The chip cannot use them, because
the top's abstract blocks M6 over the whole block.

2 Clocks and port budgets
=========================

2.1 Clocks
----------

Each clock enters at one pin, where a scan clock mux puts ``scan_clk`` in
its place while ``test_mode`` is high. The clocks are listed below with the
insertion and skew that the project's own checks measured on the flat top
at SS (release run). Insertion is the latest arrival at a register,
with the late derate, and skew is the spread of the arrivals. Macro clock
pins are left out.

=============  =================  ========  ==========================  ============================
Clock          Entry pin          Period    Insertion at SS             Skew at SS
=============  =================  ========  ==========================  ============================
``core_clk``   north at 290.028   941 ps    414.8 to 472.7 ps over all  9.4 ps within a partition,
               um, mux at the               registers (own check        57.9 ps across the hierarchy
               top's pin                    ``core_clock``)
``laneN_clk``  south at the       5.0 ns    at most 247.3 ps, worst of  at most 3.8 ps within a lane
               centre of lane               16 (own check
               N's pins, mux in             ``lane_window``)
               the partition
``scan_clk``   west at 90.636 um  10.0 ns   not measured flat           not measured flat
=============  =================  ========  ==========================  ============================

The earliest core arrival, 414.8 ps, is the latest less the skew across
the hierarchy. Neither tree was measured flat at FF. The layout flow's
clock report of the same routed top, which ends at the partitions' clock
pins and takes the bank clock pins in, gives the ranges below.

=============  ===================  ===================
Clock          SS                   FF
=============  ===================  ===================
``core_clk``   338.7 to 466.3 ps    203.4 to 295.0 ps
``scan_clk``   436.0 to 576.4 ps    271.0 to 371.5 ps
=============  ===================  ===================

At chip level the registers that face the stream ports should be clocked
with the block's port registers, because the stream budgets of section 2.2
count from the mean core clock arrival at those registers. The top's
sign-off run gave that mean arrival (its figure ``clock_arrival_core_clk``)
as 390.8 ps at SS, 290.0 ps at TT and 234.4 ps at FF. The
lane clocks need no balancing, since the lane window and the credit budget
are set against the lane clock at the block's pin and each lane tree is
inside the block. The scan ports take half the scan period each way, so
the scan clock needs no balancing either.

2.2 Port budgets
----------------

The functional budgets that the block is timed to are listed below. They
are the locked limits of both levels and the constraints (*Dongying-SRE
timing constraints*, section 4). A budget given against the mean clock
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

The measured margins at the ports are listed below (release run).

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
outside the partition, 565 ps against its mean core clock arrival, and its
lane ports have the same budgets as the top's. The top meets them with
the partition's views.

3 Reset and test
================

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

Scan flops (SDFH) are swapped in after the floorplan, and the chains are
stitched by location after global placement. The ten chains of the top are
listed below. Flop and latch counts come from the stitch lists of the
routed layouts. The scan shift check of the release run shifted a pattern
through all ten and counted the same 24,505 scan flops. Release 1.1 adds
five flops to chain 8 (section 7.3), 24,510 in all.

===========  ===============================  =====  =======  ============
Chains       Clock tree while shifting        Flops  Lockup   Output
                                                     latches
===========  ===============================  =====  =======  ============
0, 2, 4, 6   core tree of ``u_channelp``,     3,651  0        inverted
             chain 2p
1, 3, 5, 7   lane trees of ``u_channelp``,    328    3        not inverted
             chain 2p+1, lanes 0 to 3 in
             order, 82 flops each
8            core tree of the top, the west   4,294  0        not inverted
             half of its own flops; 4,299
             flops, inverted, in release 1.1
9            core tree of the top, the east   4,295  0        inverted
             half of its own flops
===========  ===============================  =====  =======  ============

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each SDFH flop passes
its scan input to ``QN``, so a chain with an odd number of flops inverts
the pattern, as the scan shift check also reports. A lockup latch
(``DLLx1_ASAP7_75t_R``, clocked by the tree before it) joins each lane to
the next in chains 2p+1, twelve in all. No chain ends on the first stage of
a synchronizer. The lane-side registers of each lane reset group clear
asynchronously and are not scan flops, and neither are the release flops of
the reset synchronizers.

The chains are shifted with the ports set as listed below. A full load
takes 4,295 scan clock cycles in release 1.0 and 4,299 in release 1.1,
43.0 us at 100 MHz.

=================================  ===============================================
Port                               While shifting
=================================  ===============================================
``test_mode``, ``scan_en``         high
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
and +4,641.6 ps in the partition (release run). In functional mode a
scan output shows the last register of its chain and has no receiver, and
it keeps a nominal output delay of 100 ps (*Dongying-SRE timing
constraints*, section 4.4).

With ``test_mode`` high and ``scan_en`` low the block works as in
functional mode, with every register and macro on ``scan_clk`` and the
lane and core clock pins unused (*Dongying-SRE specification*, section
2.2). The lane pins are then sampled on the rising edge of ``scan_clk``,
the credit toggles change on it, and each reset pin holds its registers in
reset while it is low and releases them at once. A tester can therefore
run functional cycles at the scan clock's rate between loads. This state
is used in simulation only. No timing mode covers it, and the clocks of a
capture at speed are not defined.

4 Supply and power
==================

4.1 Supply grid
---------------

The block has one supply pair, VDD and VSS, at 0.7 V typical and 0.63 V at
the slow corner. The chip's bumps land on the top's supply pins, which are
M9 straps running from the south to the north core edge. The supply pins
of both levels are listed below. The top's M7 straps join the partitions'
M6 pins, which is the only feed of a partition's grid.

=========  ========  =====  ==============  =========  ==========  ================
Level      Nets      Layer  Straps per net  Direction  Width (um)  Least pitch (um)
=========  ========  =====  ==============  =========  ==========  ================
top        VDD, VSS  M9     27              upright    1.600       21.600
partition  VDD, VSS  M6     14              level      0.288       2.700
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
8.10). The figures are listed below (release run).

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
                                    that sign-off draws, 36 of the partition's 91 and 236 of the
                                    top's 1,180. Markers in rules that stock blocks break too are
                                    not judged (15,076 and 146,098 in the release run). The SRAM
                                    macros have no layout and enter DRC as their LEF pins.
SRAM views                          Typical only. The macros are timed with 10% derate at every
                                    corner, and their power rests on the ``macro_mw`` estimates.
Capture                             No capture mode is timed. Test mode with ``scan_en`` low is
                                    simulated only, and the reset bypass of test mode is timed
                                    in no mode.
Test-mode logic in the testbench    The testbench's test_mode run drives test mode with
                                    ``scan_en`` low on ``scan_clk`` alone. One mutant of a reset
                                    bypass survives, since in test mode its select is already
                                    high and in functional mode it only brings the first credit
                                    toggle earlier.
Clock trees at FF                   Core and lane trees were measured flat at SS only. The FF
                                    figures of section 2.1 come from the layout flow's report,
                                    which ends at the partitions' clock pins.
Crosstalk                           Not included in the project's own timing checks.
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
release 2.0 built from this checkout. The hand-off of an earlier release
is built from a checkout of its commit. ``make handoff`` builds each level
to GDS and its views first where they are out of date, writes the
constraints of both modes with ``make handoff-sdc``, runs the view check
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
SDC      stand-alone constraints                    ``LEVEL_func.sdc``,        func and shift, every
                                                    ``LEVEL_shift.sdc``        corner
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

``make views-check`` times five paths through the partition pins on the
top, once flat with the partition's netlist and parasitics in each
instance, and once with the partition's view, at SS, FF and TT. Only the
functional views are compared; the shift views and the top's own views
were not checked against flat timing. Both read
the same routed levels, so the difference is that of the view alone. The
view may give at most 5 ps more slack than flat timing, and at most 15 ps
less. An optimistic view can hide a miss at the chip level, a pessimistic
one only costs margin, so the bound on pessimism is set by its one known
cause (below). The paths on the core clock came within 3 ps, the size expected from the
interpolation of the view's slew and load tables and from the split of a
net's parasitics at the partition pin. The faults that the check is meant
to catch are far larger. The slow view read at FF, as a view written with
several corners loaded behaves, moved eight of the ten rows at FF by 27
to 212 ps and made hold optimistic by up to 178 ps
(``make views-check-bad``).

The paths are listed below.

=================  ================================================================
Path               Course
=================  ================================================================
``lane5_data47``   ``lane5_data[47]`` to its capture register in ``u_channel1``
``write_valid2``   ``u_channel2/wr_valid`` to the top's source queue
``write_data2_2``  ``u_channel2/wr_data[2]`` to the allocator
``write_credit2``  the top's credit register to ``u_channel2/wr_credit``
``lane14_credit``  lane-clock register in ``u_channel3`` to ``lane14_credit``
=================  ================================================================

The differences measured on the routed levels are listed below, in ps
(view slack less flat slack).

=================  =====  =====  =====  =====
Path               Check  SS     FF     TT
=================  =====  =====  =====  =====
``lane5_data47``   setup  -11.3  -7.3   -9.1
``lane5_data47``   hold   -0.1   0.0    0.0
``write_valid2``   setup  -1.0   -0.6   -0.7
``write_valid2``   hold   +0.6   +0.2   +0.2
``write_data2_2``  setup  +0.5   +2.9   +2.3
``write_data2_2``  hold   +0.4   -1.8   -0.9
``write_credit2``  setup  +0.1   +0.1   +0.1
``write_credit2``  hold   -0.1   -0.1   -0.1
``lane14_credit``  setup  -1.0   -0.5   -0.6
``lane14_credit``  hold   -10.8  -7.2   -8.8
=================  =====  =====  =====  =====

The views are pessimistic by 7 to 11 ps wherever the early arrival of a
lane clock inside the partition counts, which is lane input setup and
credit hold. The lane clock mux has a term that both ``scan_clk`` and the
lane clock pass, and with ``scan_clk`` free in the view the early lane
clock takes that faster term. The top's functional mode holds ``scan_clk``
low, so flat timing does not. A functional view written with ``scan_clk``
held low matched flat timing within 0.3 ps on both paths at SS. It was not
adopted, because sign-off reads one view of each corner in both modes, and
the top's shift mode would then lose the scan clock arcs of the lane pins
and of the lane chain's scan pins. The lane margins exceed 200 ps, so the
pessimism costs nothing there, and the check allows up to 15 ps of it.

6.3 Lane report
---------------

The lane window check (*Dongying-SRE own checks*, section 2.1) writes
``lane_report.txt`` into its output folder, one row for each lane and
corner with the setup and hold margin, the insertion of the lane clock and
the skew over the lane's capture registers. ``make handoff`` runs the
check on the netlists and parasitics of the sign-off run, copies the
report and gives the check's verdict in the manifest. In the release run
the check passed with the worst figures below.

==========================  ==========  =================
Figure                      Value       Lanes
==========================  ==========  =================
Setup margin at SS          190.2 ps    12
Hold margin at SS           260.8 ps    0
Hold margin at FF           308.3 ps    0
Lane clock insertion at SS  247.3 ps    5
Skew within a lane at SS    3.8 ps      0, 3, 4, 7, 8, 11, 12, 15
==========================  ==========  =================

6.4 Manifest
------------

``MANIFEST`` lists every file with its level, kind, corner, mode, size and
the start of its SHA-256. It gives the commit, with ``-dirty`` where the
work tree differs from it, the verdict and time of each level's sign-off
report in ``build/signoff`` and whether that run read the handed-off
``final.def`` and ``final.gds``, and the verdicts of the view and lane
checks. Its script fails when a file is missing or the lane report lacks a
lane at SS or FF (``make handoff-manifest-bad``). In the release run
``make handoff`` ran on the build of a clean checkout, after ``make
signoff``. Its manifest gives the commit as dirty, because ``--record``
had renewed ``runs/signoff.csv`` in that tree, and gives both levels' GDS
and DEF as the ones that sign-off read.

7 Release 1.1
=============

This section is the record of release 1.1. From release 2.0 the register
is part of the RTL, and the hand-off is built from the RTL, so the ECO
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
