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

The layout is in progress. No level has been routed or signed off yet, and
this note gives no measured figure.

1 Deliverables
==============

The deliverables are listed below with their state.

=========================================  ===========  ==================
Deliverable                                Levels       State
=========================================  ===========  ==================
GDS                                        top,         not built yet
                                           partition
Partition abstract (LEF) with the M6       partition    not built yet
bands open for top buses
Partition timing views at SS, TT and FF    partition    not built yet
Constraints for the func and shift modes   top,         in progress
                                           partition
Per-lane report of window margin and       top          not built yet
lane skew at SS and FF
=========================================  ===========  ==================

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
The partition (about 130 x 65 um) has its lane pins on the south edge,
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
``test_mode`` high is not timed yet.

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
sixteen FIFO macros, as derived in section 8.11 of the specification. The
block's total power has not been measured yet.

6 Hand-off views
================

The views below are built by the Makefile for chip integration. The
targets that write them are not in place yet, and none of the views has
been built.

=========  ======================================  =====================
View       Content                                 Levels
=========  ======================================  =====================
GDS        layout, macros merged                   top, partition
LEF        abstract                                top, partition
Liberty    timing model at SS, TT and FF           top, partition
Netlist    routed gate-level Verilog               top, partition
SPEF       parasitics at maximum and minimum RC    top, partition
SDC        constraints of the func and shift       top, partition
           modes
=========  ======================================  =====================
