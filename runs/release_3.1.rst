..  ===========================================================================
..  release_3.1.rst: release run of release 3.1
..  ===========================================================================

====================================
Release 3.1: release run of 3a7d9f4
====================================

Release 3.1 keeps the layout plan of release 3.0 and repairs four faults
that release 3.0 showed at its ports. Both levels were laid out again
once, at 833 ps, and signed off in both grades. The release run was made
in a fresh clone of commit ``3a7d9f4`` with an empty ``build/``, with the
command ``make signoff THREADS=10 SIGNOFF_PARTITION_CORES=7
SIGNOFF_TOP_CORES=7 SIGNOFF_ARGS=--release``. It built both
levels once from the RTL to GDS, signed off both partition configurations
side by side and then both top configurations side by side with the
release bars, and ran the own checks of the 1.2 GHz grade and flat timing
of the 1.0625 GHz grade. It ended with status 2 after 3,469 s, because
``sre_top_1200`` failed its one open item, and left the tree clean. The
layouts of both levels were byte for byte those of the development build
of the same sources. The clone lay outside the project's own checkout, where
the sign-off command found no locked limits to compare, so it counted the
lock check as not applicable; run with ``--only lock`` in the project's
checkout at the same sources, the lock check passed for all four
configurations. All fourteen own checks of the 1.2 GHz grade and flat
timing of the 1.0625 GHz grade passed. ``make handoff THREADS=6`` then built the
hand-off of release 3.1 in 200 s with every file, the constraint
read-back, the lane report and the manifest, but its view check failed on
the top's shift views: the views are 6.0 ps (SS) and 5.6 ps (FF)
optimistic on the hold of two of the 1,024 lane data inputs (worst
``lane2_data[30]``) against a bound of 5 ps, in both grades; the other
views lie within their bounds.

The verdict lines were::

    SIGNOFF PASS sre_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_channel_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL sre_top_1200 (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The failing item of ``sre_top_1200`` is ``goals:power_mw``, 125.45 mW
against at most 125.3 mW, which ``tb/pending`` lists as open.

1 Repairs and their checks
--------------------------

Each repair has a check in an existing run of the testbench (the plan
allows twelve runs), and each check was run on the RTL of release 3.0
(``rtl/`` at ``5c290d6``) and on the repaired
RTL with the simulator at 0.941 and 0.833 ns.

========================  ==============================  ================================  =====================
Repair                    Release 3.0 RTL                 Release 3.1 RTL                   Run
========================  ==============================  ================================  =====================
Drain credits and group   eight ready chunks in 599       512 cycles; 0 lane cycles lost;   ``backpressure``
pop                       cycles; 380 lane cycles lost    rebuilt chunks within 1,272
                          at full load with the slowest   cycles of the close
                          reopen; rebuilt chunks 1,309
                          to 1,319 cycles after the
                          close
Header check from one     late copy counted for the new   every offset ends in HDR_SLOT     ``repeats``
cycle                     stripe (its own copy a          or HDR_TAG; no good header
                          DISCARD of reason 2, stale      dropped
                          data drained); good headers
                          dropped with HDR_TAG
Eight event entries       a reject dropped and a lost     result word, eight rejects and    ``backpressure``
beside the results        flag with nothing lost          the ninth, no lost flag
FRAMING owed              no FRAMING word after a full    one FRAMING word in each case     ``framing``
                          queue, nor after a core reset
========================  ==============================  ================================  =====================

With the credits alone at seven, the chunks still took 519 cycles, one
idle cycle a chunk group, so the drain also takes the next group in the
cycle of the last claim. The drain's lockstep bench compares it with the
drain of release 2.1 carrying both pacing changes (the reference
generator applies ``tests/lockstep/drain/r21.sed``); it passes cycle by
cycle and both wrong copies fail.

The new draw of mutants left three survivors that port tests can catch
(top 18, 98 and 99). Checks added to the framing, erasure and
header_errors runs catch each of them, placed as the draw places it, at
both periods; the others are listed with their reasons in the
specification, section 10.1.

2 Timing of both grades
-----------------------

The worst slack of each level, mode and corner from the sign-off runs is
listed below in ps. Hold and shift mode do not depend on the core period
and are the same in both grades. Figures of paths that start or end at an
SRAM macro are estimates: both macros have a typical view only, timed at
SS and FF with a 10% derate.

===============  =====  ======  =============  =============  ======
Level            Mode   Corner  Setup, 833 ps  Setup, 941 ps  Hold
===============  =====  ======  =============  =============  ======
``sre_channel``  func   SS      +96.6          +140.3         +21.7
``sre_channel``  func   TT      +172.9         +216.0         +17.3
``sre_channel``  func   FF      +204.7         +247.7         +10.6
``sre_channel``  shift  SS      +4,611.6       +4,611.6       +21.7
``sre_channel``  shift  TT      +4,707.5       +4,707.5       +17.3
``sre_channel``  shift  FF      +4,762.9       +4,762.9       +6.9
``sre_top``      func   SS      +11.9          +119.9         +20.5
``sre_top``      func   TT      +107.2         +215.2         +15.1
``sre_top``      func   FF      +150.2         +258.2         +9.8
``sre_top``      shift  SS      +4,145.1       +4,145.1       +37.3
``sre_top``      shift  TT      +4,375.9       +4,375.9       +21.3
``sre_top``      shift  FF      +4,503.5       +4,503.5       +9.8
===============  =====  ======  =============  =============  ======

The flat timing check gave, at 833 ps (941 ps): functional setup +8.6 ps
(+116.6) at SS, hold +15.0 ps at SS and +9.0 ps at FF; shift setup
+4,084.5 ps at SS, hold +9.9 ps at FF.

The two stream ready classes, timed flat with sign-off's SS parasitics of
both levels (``scripts/path_classes.tcl``, on the development build, whose
layouts equal the release run's), in ps at 833 ps (941 ps):

==============================  ================  ================
Class                           Release 3.0       Release 3.1
==============================  ================  ================
``m_axis_tready`` to the drain  +1.7 (+109.7)      +8.6 (+116.6)
``sts_ready`` to the status     +1.8 (+109.8)      +18.6 (+126.6)
queue
==============================  ================  ================

3 Power
-------

Workload power at TT from the sign-off runs, in mW at 833 ps (941 ps):
whole design 125.45 (122.33), partition 13.98 (13.56). Release 3.0 gave
126.29 (123.16) and 14.03 (13.60). The goal of the 1.2 GHz grade, 125.3 mW,
is missed by 0.15 mW; no attempt to recover it was made.

4 Not run
---------

- The survivor 99 of the top's draw (a record written into entry 3 in
  place of a reject when a header event, a reject and a pop meet) was
  caught by the header_errors check in the simulator with the mutant
  placed by hand, but survived in the sign-off runs of both tops; the
  check's window rests on the header's crossing time and does not reach
  the drawn mutant there. It stays a listed miss.
- The top's line and branch coverage fell from 99.8% and 99.7% to 98.6%
  and 96.6%; no run was added for the uncovered lines.
- The integration notes' figures of the core tree at FF, the view check
  and sections 2.2 and 4.2 were not measured again.
