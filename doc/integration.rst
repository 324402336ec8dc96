..  ===========================================================================
..  integration.rst: notes for chip integration of the engine
..  ===========================================================================

==============================
Dongying-SRE integration notes
==============================

The stripe reassembly engine is delivered as one hardened block,
``sre_top``, which holds four placed copies of the hardened partition
``sre_channel``. It is built in ASAP7 for a core clock of 1.0625 GHz. The
controller holds one instance, placed facing the sixteen channel engines.
Its function and sizes are given in the *Dongying-SRE specification* and
its ports and formats in the *Dongying-SRE interface definition*.

The stripe buffer has eight banks (``BANKS`` = 8). Both levels have been
routed to GDS and checked with the slack, electrical and clocks groups of
the sign-off command, the top on the routed partition's views. Those routed
tops were built at twelve banks, the count first chosen. The top at eight
banks has been placed but not yet routed. Neither level is signed off. The
run records hold what was run and its figures, and the README of the
repository gives the sign-off figures.

1 Deliverables
==============

The deliverables are listed below with their state.

=========================================  ===========  ================================
Deliverable                                Levels       State
=========================================  ===========  ================================
GDS                                        top,         routed and merged, not signed
                                           partition    off
Partition abstract (LEF) with the M6       partition    built from the routed partition
bands open for top buses                                and read by the top's flow
Partition timing views at SS, TT and FF    partition    built from the routed partition,
                                                        functional mode only
Constraints for the func and shift modes   top,         in place
                                           partition
Per-lane report of window margin and       top          written by the project's lane
lane skew at SS and FF                                  window check, not yet run on
                                                        the routed levels
=========================================  ===========  ================================

2 Pins
======

The pin sides of the top are listed below. The outline is about 580 x 190
um.

=====  ======================================================================
Edge   Pins
=====  ======================================================================
South  lanes 0 to 15 in order from west to east, each under its partition,
       with the lane clock at the centre of the lane's pins
North  command, status and drain streams, ``core_clk`` at the centre,
       ``core_rst_n``
West   ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
=====  ======================================================================

The supplies come from bumps on M9. The top routes signals on M1 to M7.
The partition (about 124.6 x 63.5 um) has its lane pins on the south edge,
its core-clock ports on the north edge and its test pins on the west edge.
It routes on M1 to M6 and leaves a third of the M6 tracks free in
horizontal bands for top buses.

3 Clocks and resets
===================

The clocks are listed below. Each enters through a scan clock mux that
selects ``scan_clk`` while ``test_mode`` is high.

==============  ===========  ============================================================
Clock           Frequency    Source
==============  ===========  ============================================================
``core_clk``    1.0625 GHz   core PLL, mux at the top's port, insertion at most 595 ps
``laneN_clk``   200 MHz      forwarded by channel engine N with its data, phase unrelated
                             to the core and to other lanes, mux at the partition's pin
``scan_clk``    100 MHz      tester, shift mode only
==============  ===========  ============================================================

The lane data must be valid from 400 ps before to 400 ps after the rising
edge of its lane clock at the pin. The credit toggle leaves a lane-clock
register and is timed with an output delay of 2.0 ns. The core-clock
streams have input delays of 470 ps and output delays of 425 ps.

The resets are listed below. All are asynchronous and active low, and may
be asserted and released at any time and in any order.

===============  ==================================================================
Reset            Synchronized into
===============  ==================================================================
``core_rst_n``   the core domain of the top and of each partition
``laneN_rst_n``  the lane domain of lane N and the core domain of its partition
===============  ==================================================================

Each synchronizer asserts at once and releases after two flops, and drives
the synchronous resets through two more flops. In test mode the
synchronizers are bypassed. A core reset alone and a lane reset alone are
both legal in operation, with the effects given in section 2.5 of the
specification. After a lane reset the channel engine must hold no credit,
and it must answer every credit toggle within 16 lane cycles.

4 Test
======

Scan chains are inserted after synthesis with SDFH flops. The scan modes
are listed below.

=====  =============  ===========  =======================================
Mode   ``test_mode``  ``scan_en``  Use
=====  =============  ===========  =======================================
func   0              0            operation
shift  1              1            scan shift, every register on
                                   ``scan_clk`` at 100 MHz
=====  =============  ===========  =======================================

Only these two modes are timed. Capture with ``scan_en`` low and
``test_mode`` high is not timed yet. The tester must hold
``core_rst_n`` and every ``laneN_rst_n`` high while the chains shift,
because shift mode is timed with the resets held inactive and the test-mode
reset bypass is timed in no mode. In shift mode the scan inputs and
outputs have the tester's budget of 5,000 ps. In functional mode a scan
output has no receiver and keeps a nominal output delay of 100 ps (section
4.4 of the *Dongying-SRE timing constraints*).

The chains are listed below.

==================  ============================================================
Chain               Registers
==================  ============================================================
``2p``              core-clock registers of partition ``u_channelp`` (p = 0 to 3)
``2p+1``            lane-clock registers of partition ``u_channelp``, with a
                    lockup latch where the chain passes between lane trees
``8``, ``9``        registers of the top
==================  ============================================================

The lane-domain registers of each lane reset group clear asynchronously
and are left out of the chains, as are the release flops of the reset
synchronizers. No chain ends on the first stage of a synchronizer. Chain
lengths are known only after scan insertion.

5 Power
=======

The block has one supply pair, VDD and VSS, at 0.7 V typical and 0.63 V
at the slow corner. The static IR limit of 3% per rail is shared as 1.0%
for the partition and 2.0% for the top. The partition's grid is fed from
the top's grid on M6, and the top's grid from the bumps on M9. The power
check takes 6 mW for each of the eight banks and 2 mW for each of the
sixteen FIFO macros. To reach those figures the sign-off configuration adds
2.9 mW to the Liberty power of each bank and 0.7 mW to that of each FIFO
macro. These are estimates from the typical-only SRAM views, derived in
section 8.11 of the specification, until the workload run gives the
macros' power. The block's total power has not been measured yet.

6 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff/``, one folder
for each level (``sre_channel`` and ``sre_top``), and builds a level to GDS
first where it needs to. ``make signoff`` rebuilds both levels to GDS, the
ECO stage included, runs the sign-off command on each level and then the
project's own checks. No run record covers either target yet.

=========  ==============================================  =====================================
View       Content                                         Files in each level's folder
=========  ==============================================  =====================================
GDS        routed layout with the cell layouts merged      ``final.gds``
DEF        routed layout                                   ``final.def``
LEF        abstract                                        ``LEVEL.lef``
Liberty    timing model at SS, FF and TT, functional mode  ``LEVEL_SS.lib``, ``LEVEL_FF.lib``,
                                                           ``LEVEL_TT.lib``
Netlist    routed gate-level Verilog without taps and      ``final.v``
           fillers
SPEF       parasitics of the routed level, from the        ``final.spef``
           flow's extraction for timing
SDC        constraints of the func and shift modes and     ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``,
           the shared files that they read                 ``LEVEL_common.sdc``,
                                                           ``LEVEL_interfaces.sdc``
=========  ==============================================  =====================================

The kit's SRAM macros have no layout, so they stay empty cells in the GDS.
The Liberty views are written with ``test_mode`` at 0. The top's shift mode
therefore does not time the lane-clock chains inside the partitions, which
the partition's own shift mode times.
