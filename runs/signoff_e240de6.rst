..  ===========================================================================
..  signoff_e240de6.rst: first make signoff from a clean checkout
..  ===========================================================================

==========================================
Sign-off from a clean checkout at e240de6
==========================================

``make signoff THREADS=8 SIGNOFF_TOP_CORES=6 SIGNOFF_ARGS=--record`` was
run in a fresh clone of commit ``e240de6``, with eight banks. It rebuilt
both levels from the RTL to GDS, ECO stage included, in about 25 minutes,
then ran the sign-off command on the partition and on the top, and the
project's own checks. ``runs/signoff.csv`` holds the figures that
``--record`` wrote.

Partition
---------

The partition ended in SIGNOFF PASS::

    SIGNOFF PASS sre_channel: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its main figures are listed below.

============================  ================
Figure                        Value
============================  ================
Setup slack, SS, func         +71.3 ps
Setup slack, SS, shift        +175.0 ps
Hold slack, FF                +19.3 ps
Placed cells                  18,503
Die                           124.632 x 63.450 um
Power, workload               16.4 mW
IR drop                       0.69% (limit 1.0%)
Lines, branches               100%, 97.0%
Mutants, all and control      86.7%, 95.0%
============================  ================

The run before it, on the working tree's partition, had failed
``placement`` and ``structure``: 393 port registers lay outside their
placement regions, and the stitched scan ports stood on nets of other
names, so sign-off read the scan_in buffers as undriven and scan_out as
driven twice. The stitching stage now keeps each scan port on a net of its
own name and drops the regions after placement.

Top
---

The top's whole run passed lock, size, placement, design, grid, equiv,
parasitics, electrical, slack, corners, rtl, lvs, coverage, bench, power,
routing, ir, macros, gatesim, exceptions, clocks, constrained and sdc, and
failed two checks on listings that the configuration lacked::

    fail constant_output: 15 constant outputs not listed under [[allow]] ...
         m_axis_tuser[7], sts_data[17], ...
    fail unread_input: 19 unread inputs not listed under [[allow]] ...
         cmd_data[33], ...
    fail unlisted/func: 3 crossings with no [[crossing]] entry: core_rst_n
         (asynchronous) to u_status_queue.queue_valid (core_clk) ...

The outputs and inputs are the reserved fields of the interface
definition, and the three registers are internal copies of the stream
valids, cleared with them. Both are listed in the configuration since
``9492036``. The DRC and mutant checks of the top ended after this record
was first written, and both passed::

    PASS  drc      ran 258 rules on 236 of the die's 1180 windows; 144,819
                   markers lie in 16 rules that stock blocks break too
    PASS  mutants  90 % (at least 85), 27 of 30 caught; control 85 %,
                   17 of 20 caught

The top's verdict was SIGNOFF FAIL on ``structure`` and ``crossings``
alone. Its IR drop was 1.57% on VDD and 1.39% on VSS (limit 2.0%).

Own checks
----------

The project's checks gave the figures below, on the sign-off netlists and
parasitics of both levels.

================  ========  ==============================================
Check             Verdict   Figures
================  ========  ==============================================
lane_window       pass      worst setup 206.8 ps, hold 262.4 ps SS and
                            307.3 ps FF, insertion 252.2 ps, skew 3.8 ps
core_clock        pass      insertion 476.3 ps, skew 9.4 ps per partition,
                            65.7 ps across the hierarchy
gray_buses        pass      spread 58.9 ps, slowest bit 250.4 ps
flat_timing       fail      func clean; shift -261.0 ps setup at SS,
                            -6.5 ps hold at FF
slvt              pass      0.2% partition, 1.9% top
ir_sum            fail      the top's report.json did not exist yet
reset (both)      pass      no control output unknown after reset
scan (both)       pass      10 chains at the top, 24,505 scan flops
================  ========  ==============================================

The shift-mode setup miss is the reset bound. In test mode the reset
synchronizers are bypassed, so ``core_rst_n`` reaches every synchronous
reset of the partitions, and its path of 1,125 ps misses the 0.9 ns bound
that every asynchronous input keeps. Each level alone meets its share. The
hold miss is on the write-pointer Gray bits of ``u_channel0`` at their
first synchronizer stage, where both ends run on the scan clock. Both stand
in ``signoff/pending``.
