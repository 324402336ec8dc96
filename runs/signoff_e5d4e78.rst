..  ===========================================================================
..  signoff_e5d4e78.rst: make signoff from a clean checkout, both levels pass
..  ===========================================================================

===========================================
Sign-off from a clean checkout at e5d4e78
===========================================

``make signoff THREADS=8 SIGNOFF_TOP_CORES=8 SIGNOFF_ARGS=--record`` was
run in a fresh clone of commit ``e5d4e78``, with eight banks and an empty
``build/``. It rebuilt both levels from the RTL to GDS, ECO stage
included, ran the sign-off command on the partition and then on the top,
and ran the project's own checks. The whole run took 102 minutes, of
which the top's DRC check took 74. ``runs/signoff.csv`` holds the figures
that ``--record`` wrote. Both levels passed::

    SIGNOFF PASS sre_channel: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Changes since the run at e240de6
--------------------------------

The top run at ``e240de6`` failed ``structure`` and ``crossings`` on
listings that its configuration lacked, and flat timing failed in shift
mode. Three changes followed:

* The reserved fields and the internal copies of the stream valids are
  listed in the top's configuration (``9492036``).
* The top's clock stage balances each partition's scan clock pin to its
  core clock pin in shift mode (``a4da2db``), which mended the flat hold
  miss on the write-pointer Gray bits of ``u_channel0``.
* Shift mode holds every reset inactive by case analysis, as the scan
  protocol does (``bf63467``). The reset bypass of test mode was timed
  against the functional bound of 900 ps and missed it by 261 ps flat.

Main figures
------------

The main figures of both levels are listed below.

============================  ==================  ==================
Figure                        sre_channel         sre_top
============================  ==================  ==================
Setup slack, SS, func         +71.3 ps            +47.8 ps
Setup slack, SS, shift        +4,641.6 ps         +4,095.0 ps
Hold slack, FF                +19.3 ps            +19.3 ps
Placed cells                  18,503              49,311
Die                           124.632 x 63.450    580.014 x 190.080
Power, workload, TT           16.4 mW             137.6 mW
IR drop, worst rail           0.69% (limit 1.0)   1.57% (limit 2.0)
Lines, branches               100%, 97.0%         99.7%, 98.7%
Mutants, all and control      86.7%, 95.0%        90.0%, 85.0%
DRC markers judged            0                   0
============================  ==================  ==================

The top's power counts each partition at the 16.42 mW of its own run.
The DRC deck ran on 236 of the top's 1,180 windows, as the command draws
them, and 146,098 markers there lie in the 16 rules that stock blocks
break too, which sign-off does not judge. The surviving mutants of both levels are listed below (``mutants.csv`` of
each run). The partition's mutant 3 hung the framing run, which counts as
caught.

=====  ======  ==============================================================
Level  Number  Change and reason it survived
=====  ======  ==============================================================
both   4, 2,   ``test_mode`` stuck at 1, or the reset input inverted, in the
       101     test-mode branch of a reset synchronizer: the functional bench
               never sets ``test_mode``
top    16      ``scan_clk`` stuck at 1 in a lane clock mux, test mode only
part.  17      the write-pointer synchronizer of lane 3 is not cleared by the
               lane reset; not analysed further
part.  25      the round-robin pointer of the stage queue moves without a
               send, which changes only the order of equal-priority lanes
part.  27      bit 9 of a header event record, a reserved bit that the bench
               does not compare
top    14      reset value of ``slot_open_in`` in ``u_channel2``, seen only
               while the core reset is asserted
top    96      the close result of slot 0 loads in every cycle but the
               close, which delays it by one cycle
top    100     no filler completion in ``u_channel3.u_lane0``: the slot is
               closed by command in the framing run, so the missing record
               gives the same result
top    106     reset value of ``active`` in ``u_channel0.u_lane3``, cleared
               by the next CRC word before it matters
=====  ======  ==============================================================

The reasons for 25, 96, 100 and 106 come from reading the RTL, not from a
proof. None of them has a better test yet.

Own checks
----------

The project's checks passed on the sign-off netlists and parasitics of
both levels, with the figures below.

================  ========  ==============================================
Check             Verdict   Figures
================  ========  ==============================================
flat_timing       pass      func: setup +46.8 ps SS, hold +19.3 ps FF;
                            shift: setup +4,034.9 ps SS, hold +4.7 ps FF
lane_window       pass      top, worst of 16: setup 190.2 ps SS, hold
                            260.8 ps SS and 308.3 ps FF, insertion
                            247.3 ps, skew 3.8 ps
core_clock        pass      insertion 472.7 ps, skew 9.4 ps per
                            partition, 57.9 ps across the hierarchy
gray_buses        pass      spread 58.9 ps, slowest bit 250.4 ps
slvt              pass      0.2% partition, 4.9% top
ir_sum            pass      2.27% VDD, 2.00% VSS (limit 3% per rail)
reset (both)      pass      no control output unknown after reset
scan (both)       pass      10 chains at the top, 24,505 scan flops
================  ========  ==============================================

The shift-mode hold of +4.7 ps at FF is the write-pointer Gray bits of
``u_channel0`` into their first synchronizer stage, which the partition
alone meets by +19.3 ps.

Not run
-------

``--release`` was not run. The DRC deck covers the windows that the
command draws, not the whole die. The rebuild wait of a slot queued
behind the other slot stays open in ``signoff/pending``
(``runs/rebuild_queue.rst``).
