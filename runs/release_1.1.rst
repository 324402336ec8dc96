..  ===========================================================================
..  release_1.1.rst: runs of release 1.1 from clean checkouts
..  ===========================================================================

=====================================================
Release 1.1: the event mask ECO from a clean checkout
=====================================================

Release 1.1 adds EVENT_MASK (CONFIG_WRITE register 0x02) as a functional
ECO on the routed top of release 1.0. The release run was made in a fresh
clone of commit ``614d314`` with an empty ``build/``. The commands were:

* ``make signoff THREADS=8 SIGNOFF_TOP_CORES=5 SIGNOFF_ARGS=--record``,
  which rebuilt both levels of release 1.0 from the RTL to GDS, then the
  ECO (patched sources, reference synthesis, ECO stage, final checks and
  GDS), ran the sign-off command on the partition and then on the 1.0 top
  and the ECO top side by side, and then the own checks of both releases,
* ``signoff run signoff/sre_top_eco.toml --release -j 4`` with its own
  ``--out`` on that build, started once the partition had passed,
* ``make handoff THREADS=4`` on the same build.

The ``make signoff`` of that run did not reach a verdict on the ECO top.
A later ``make signoff`` from a clean checkout of ``92c2536`` did, at every
level (below).

``make signoff`` ran for 9,152 s (2 hours 33 minutes). The sign-off of
the partition passed, and the two tops then ran side by side. The release-
bar run of ``sre_top_eco`` was started beside them as soon as the partition
had passed. With three top-level runs on the machine's 47 GB, the kernel's
out-of-memory killer stopped the run of ``sre_top_eco`` inside ``make
signoff`` after 1,033 s, when 14 of its checks had passed (lock, size,
structure, placement, design, equiv, frozen, parasitics, electrical,
slack, corners, grid, rtl, and antenna and rebuilt as not applicable)::

    Out of memory: Killed process 13113 (python3) total-vm:16766528kB, anon-rss:11853404kB

``make signoff`` therefore ended with status 2. The release-bar run of the
same configuration on the same build is a superset of that run, and
stands as the ECO top's sign-off of this build. No third top-level run
should be started beside the two of ``make signoff`` on this machine. An
earlier whole run of ``sre_top_eco`` on the development build, whose ECO
DEF is the same file, had passed with ``--record`` (30 passed).

Continuous integration (``.ci/run`` with an empty ``HOME``) ran in a
further fresh clone of ``464879e``: its nine steps passed (``ci: 9 passed,
0 failed``) in 1,845 s, while the release-bar run and the hand-off shared
the machine. The ECO steps (patches applied, lock, design and bench of
``sre_top_eco``) are new. Unloaded, the release 1.0 steps took 1,320 s.

Verdicts
--------

The verdict lines of the sign-off runs were::

    SIGNOFF PASS sre_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    sre_top_eco: stopped by the out-of-memory killer at 1,033 s, no verdict
    release:  SIGNOFF PASS sre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` is not applicable in the first two because ``--record`` renewed
``runs/signoff.csv``. The release-bar run compared its figures with the
rows of ``sre_top_eco`` from the earlier development run and passed (20 of
20). Its goals passed: ``cells_added`` 31 (at most 41), ``nets_rerouted``
70 (at most 130), ``bench_unmasked_events_lost`` 0 (at most 0), and the
locked goals of the top. The release-bar run took 9,288 s at ``-j 4``
beside the two tops.

ECO stage
---------

The ECO stage read the routed top database of release 1.0 and the register
difference of the reference netlist (the patched top, synthesized with the
settings of the 1.0 top), which added the five mask registers and removed
none. It wrote the change as 31 new cells on the existing nets. Its log
reads::

    ECO: core reset taken from net11891
    ECO: 31 cells added
    ECO: u_command.mask_hdr_slot$_DFFE_PP_ clocked from clknet_leaf_169__10195_
    ECO: u_command.mask_hdr_tag$_DFFE_PP_ clocked from clknet_leaf_169__10195_
    ECO: u_command.mask_late$_DFFE_PP_ clocked from clknet_leaf_169__10195_
    ECO: u_command.mask_discard$_DFFE_PP_ clocked from clknet_leaf_167__10195_
    ECO: u_command.mask_cmd_reject$_DFFE_PP_ clocked from clknet_leaf_171__10195_
    ECO: mask flops stitched ahead of u_drain.chunk_rebuilt$_DFFE_PP_, scan enable net6113
    ECO: 62 nets touched
    ECO: worst setup 37.8 ps, hold 21.0 ps
    ECO: 31 cells added, 62 nets touched, 0 wiring faults, 0 antenna violations

The incremental route left no marker, and the worst slack of the layout
tool after it equalled that before the change (setup +37.8 ps at SS, hold
+21.0 ps at FF, on the flow's own extraction), so no repair round ran. The
stage took under a minute. The final stage found 0 DRC markers, 0 wiring
faults and 0 antenna violations. The ECO database of this run is byte for
byte the DEF of the development run before it.

The frozen and equivalence items of the sign-off read::

    PASS  frozen       5 of 5 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0
    figures: cells_added=31 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=70

The goals derived in section 11.5 of the *Dongying-SRE specification*
before the first ECO run were 41 cells added and 130 nets rerouted at
most. The derivation first counted 30 cells. The first ECO stage added 31,
because the record gate needs eight inverters, not seven, and the table
was corrected to 31 cells (41 with the repair allowance) before any
sign-off run of the ECO.

Before and after
----------------

The top's figures before (release 1.0, ``sre_top``) and after the ECO
(release 1.1, ``sre_top_eco``) are listed below, both from this run.

==========================  ======================  ======================
Figure                      Release 1.0 (sre_top)   Release 1.1 (ECO)     
==========================  ======================  ======================
Setup, func, SS             +47.8 ps                +47.5 ps              
Setup, func, FF             +213.9 ps               +213.9 ps             
Hold, func, SS              +57.9 ps                +57.9 ps              
Hold, func, FF              +19.3 ps                +19.4 ps              
Setup, shift, SS            +4095.0 ps              +4094.4 ps            
Hold, shift, FF             +19.3 ps                +19.4 ps              
Placed cells                49,311                  49,342                
Cell area                   6,864.0 um2             6,868.6 um2           
Registers                   8,597                   8,602                 
Wire length                 963,583 um              964,355 um            
Power, workload, TT         137.6 mW                137.6 mW              
IR drop, worst rail         1.57%                   1.57%                 
Clock skew at port regs     +8.7 ps                 +8.7 ps               
Lines, branches             99.7%, 99.7%            99.7%, 99.7%          
Mutants, all and control    96.7%, 90.0%            96.7%, 90.0%          
DRC markers judged          0                       0                     
Cells added, removed        -                       31, 0                 
Cells resized, moved        -                       0, 0                  
Nets rerouted               -                       70                    
unmasked_events_lost        -                       0                     
==========================  ======================  ======================

Scan chain 8 grew by the five mask flops, from 4,294 to 4,299 flops, and
now inverts the pattern. The other nine chains kept their lengths (3,651
on each partition core chain, 328 on each lane chain, 4,295 on chain 9).
Through the new cells the layout tool's timing on the flow's extraction
(``make eco-paths``, on the development build whose ECO DEF equals this
run's) gave setup +61.4 ps at SS and hold +31.4 ps at FF.

Own checks
----------

The own checks of both releases ran side by side after the sign-off
runs, on the netlists and parasitics of each release's sign-off. Every
check of release 1.0 passed, and every check of release 1.1 passed but
``ir_sum``, which found no report of the killed run of ``sre_top_eco``
(see above). It passed once pointed at the report of the release-bar run
of the same build, and it passed on its own run's report in the later run
(below). The figures that differ between the releases are listed below,
and the rest are equal to the last digit.

=================  ==============================  ==============================
Figure             Release 1.0 (``sre_top``)       Release 1.1 (``sre_top_eco``)
=================  ==============================  ==============================
Flat setup, func   +46.8 ps SS, +214.0 ps FF       +46.5 ps SS, +214.1 ps FF
Flat hold, func    +49.5 ps SS, +19.3 ps FF        +49.5 ps SS, +19.3 ps FF
Flat shift         setup +4,034.9 ps SS, hold      setup +4,035.2 ps SS, hold
                   +4.7 ps FF                      +4.7 ps FF
Scan chain 8       4,294 flops, not inverted       4,299 flops, inverted
Scan flops         24,505 in ten chains            24,510 in ten chains
Top cells (SLVT)   49,311 (4.9% SLVT)              49,342 (4.9% SLVT)
IR drop, summed    2.27% VDD, 2.00% VSS            2.27% VDD, 2.00% VSS
=================  ==============================  ==============================

Lane windows (setup 190.2 ps SS, hold 260.8 ps SS and 308.3 ps FF,
insertion 247.3 ps, skew 3.8 ps), core insertion (472.7 ps) and skew
(57.9 ps across the hierarchy), the Gray buses (slowest bit 250.4 ps,
widest spread 58.9 ps) and the reset simulations are the same in both
releases. The rebuild check ran on each release's RTL and bench: 29
rebuilds of 517 to 518 cycles in release 1.1, queued starts 1 cycle after
the last write, and one tie of both slots, which started slot 0 first.

Hand-off
--------

``make handoff`` was run in the release clone after a fast-forward to
``464879e``, which changes only documents, the ECO path report and the
manifest script (the layout folder had been shadowed there, so the DEF
and GDS were not compared). The top's files came from the ECO database,
its views were written from it one corner a session, and the partition's
files are those of release 1.0. ``HANDOFF_TOP_SIGNOFF`` named the
release-bar run's folder, since the run inside ``make signoff`` had been
stopped. Its checks passed:

* the constraints of both levels and modes read back with the same worst
  slacks as the project's own, 0.00 ps apart at SS and FF,
* the partition's views against flat timing of the ECO top on five paths
  at SS, FF and TT: +2.9 ps at most optimistic (5 ps allowed), -11.3 ps at
  most pessimistic (15 ps allowed), the same figures as in release 1.0,
* the lane window check on the signed-off netlists and parasitics of the
  ECO top, whose lane report equals that of release 1.0 to the last digit.

The manifest names release 1.1 and reads::

    Dongying-SRE hand-off, release 1.1
    Commit: 464879e9fe4979d6388b08281a28a001ea5af575-dirty
    sre_channel  build/signoff/sre_channel   PASS, report written 2026-12-21 15:21 UTC; against the hand-off: final.def the same, final.gds the same
    sre_top      /var/cache/sre-rel-release/sre_top_eco  PASS, report written 2026-12-21 18:06 UTC; against the hand-off: final.def the same, final.gds the same
    Partition views against flat timing: PASS
    Lane window check on the handed-off layout: PASS

The commit is given as dirty because ``--record`` had renewed
``runs/signoff.csv`` in the clone. The renewed file is committed beside
this record. It moves ``bench_rebuild_close_latency`` of both 1.0 levels
from 1,123 to 1,125 cycles, since the erasure run now holds the rebuild
tie; the worst latency from a close stays 1,207 in the conflict run.

Later run from a clean checkout
-------------------------------

A ``make signoff THREADS=8`` was made later in a clean checkout of
``92c2536`` on an otherwise idle machine. That commit differs from
``614d314`` only in documents, the run tables, the ECO path report and the
hand-off manifest script, so it builds the same design. At that commit
the two tops run side by side at ``-j 4`` each, and no other run shared
the machine. The run took 100 minutes and ended with status 0.

Its verdicts are listed below.

===============  ============  =============
Level            Verdict       Checks passed
===============  ============  =============
``sre_channel``  SIGNOFF PASS  28
``sre_top``      SIGNOFF PASS  29
``sre_top_eco``  SIGNOFF PASS  30
===============  ============  =============

The frozen check of ``sre_top_eco`` passed 5 of 5 items, with
``cells_added`` 31 and ``nets_rerouted`` 70. The own checks of both
releases passed, thirteen of thirteen in each, and ``ir_sum`` of release
1.1 read the report of ``sre_top_eco`` from the same run.

The figures of both runs are listed below. They are equal to the last
digit.

==============================  =========================  ========================
Figure                          Release run (``614d314``)  Later run (``92c2536``)
==============================  =========================  ========================
Top setup, func, SS             +47.5 ps                   +47.5 ps
Top hold, func, FF              +19.4 ps                   +19.4 ps
Power, workload, TT             137.6 mW                   137.6 mW
Flat setup, func, SS            +46.5 ps                   +46.5 ps
Flat hold, func, FF             +19.3 ps                   +19.3 ps
Flat hold, shift, FF            +4.7 ps                    +4.7 ps
Core insertion, SS              472.7 ps                   472.7 ps
Core skew, partition and all    9.4 ps, 57.9 ps            9.4 ps, 57.9 ps
IR drop, summed (VDD)           2.27%                      2.27%
Scan chains 8 and 9             4,299 and 4,295 flops      4,299 and 4,295 flops
Scan flops                      24,510                     24,510
Cells added, nets rerouted      31, 70                     31, 70
==============================  =========================  ========================

The later run made no release-bar run, so the ``--release`` verdict of
``sre_top_eco`` is still that of the release run. ``make handoff`` was not
run on its build, and the hand-off of release 1.1 is the one described
above.

Not run or not judged
---------------------

* DRC covers the windows that the sign-off command draws, 236 of the top's
  1,180, not the whole die. Markers in rules that stock blocks break too
  are counted apart and not judged.
* A partition event or a DISCARD raised before a mask write may meet
  either mask. The bench accepts both outcomes there and checks every
  event raised after the change exactly.
* The surviving mutants of release 1.0 (partition 4, 25 and 27, top 14,
  96 and 106) survive in release 1.1 too, and none is proved harmless. Of
  the top's mutants, two fell in the new logic of ``sre_command`` (the
  decode of register 0x02 and the load of ``mask_cmd_reject``), and the
  header_errors run caught both.
* No capture mode is timed, as in release 1.0.
