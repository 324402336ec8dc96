..  ===========================================================================
..  signoff_5798185.rst: make signoff from a clean checkout after the bench fix
..  ===========================================================================

===========================================
Sign-off from a clean checkout at 5798185
===========================================

``make signoff THREADS=8 SIGNOFF_TOP_CORES=8 SIGNOFF_ARGS=--record`` was
run in a fresh clone of commit ``5798185``, with an empty ``build/``. The
commit differs from ``e5d4e78`` (``runs/signoff_e5d4e78.rst``) in the
documents and the testbench only, so the layouts are the same. The whole
run took 85 minutes. ``runs/signoff.csv`` holds the figures that
``--record`` wrote. Both levels passed::

    SIGNOFF PASS sre_channel: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Bench change
------------

At ``e5d4e78`` the top's mutant 100 survived: with the filler condition
of ``u_channel3.u_lane0`` stuck at 0, a fragment cut by a framing fault
never completes. The framing run faulted a fragment on every lane and then
resent good copies after a lane reset, and the resend hid the missing
completion. The last stripe of the framing run now takes one good fragment
and the only copy of a second one from each lane, cut by a framing fault
at word 1 to 65, so the slot can complete without a close only if every
lane delivers its cut fragment's completion. On a scratch copy of the RTL
with that mutant, the framing run failed ("slot 1 gave no result within
6000 cycles"), and it passes on the RTL. Two cases left that part of the
run: a good repeat that replaces a fragment cut by a framing fault (the
repeats run replaces a fragment with a bad CRC instead), and a fault
inside a fragment whose header was dropped after it had been cut (lane 13
keeps a fault inside a dropped fragment).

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
Mutants, all and control      86.7%, 95.0%        90.0%, 90.0%
DRC markers judged            0                   0
============================  ==================  ==================

Surviving mutants
-----------------

The surviving mutants of both levels are listed below (``mutants.csv`` of
each run), with the reason that no bench check catches them.

=====  ======  ==============================================================
Level  Number  Change and reason it survived
=====  ======  ==============================================================
part.  4, 101  ``test_mode`` stuck at 1, or the reset input inverted, in the
               test-mode branch of a reset synchronizer: the functional bench
               never sets ``test_mode``
top    2       as partition 4, in ``u_channel3.u_core_reset``
top    16      ``scan_clk`` stuck at 1 in a lane clock mux, test mode only
part.  17      lane 3's write-pointer synchronizer is not cleared by the lane
               reset. The core side stays in reset until at least four edges
               after the lane reset ends, by which time the synchronizer has
               passed the cleared pointer
part.  25      the stage queue's round-robin pointer moves without a send. The
               interface defines no order between the lanes of a partition,
               and the workload run keeps 25,600 MB/s with it
part.  27      bit 9 of a header event record, a reserved bit that the top
               never reads
top    14      reset value of ``slot_open_in`` in ``u_channel2``. The register
               takes ``slot_open`` at the first edge after the reset, and a
               header reaches the slot check at least three edges later
top    96      slot 0's erased flags load in every cycle but the close. They
               reload from the received and bad bits, which hold until the
               slot is free, so they hold the close value one cycle later
top    106     ``active`` of ``u_channel0.u_lane3`` stays set at the CRC word.
               It matters only with a new header, which sets it again
=====  ======  ==============================================================

The reasons of 14, 17, 96 and 106 come from reading the RTL, and those of
25 and 96 also from a scratch copy of the RTL with the mutant, on which all
twelve runs passed. None is a proof. Mutant 27 can be seen only at the
partition's own ports, where the design has no bench of its own.

Own checks
----------

Every own check passed, with the same figures as at ``e5d4e78``: flat
timing +46.8 ps setup SS and +19.3 ps hold FF in functional mode, +4.7 ps
hold FF in shift mode; lane window 190.2 ps setup and 260.8 ps hold at SS;
core insertion 472.7 ps with 57.9 ps of skew across the hierarchy; Gray
spread 58.9 ps; SLVT 0.2% and 4.9%; IR drop summed 2.27% on VDD and 2.00%
on VSS. The figures of every sign-off check equal those recorded at
``e5d4e78`` in ``runs/signoff.csv``, which this run wrote again unchanged.

Not run
-------

``--release`` was not run. The DRC deck covers the windows that the
command draws, not the whole die. The rebuild wait of a slot queued
behind the other slot stays open in ``signoff/pending``
(``runs/rebuild_queue.rst``).
