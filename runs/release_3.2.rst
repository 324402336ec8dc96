..  ===========================================================================
..  release_3.2.rst: release run of release 3.2
..  ===========================================================================

====================================
Release 3.2: release run of a1ee8f8
====================================

Release 3.2 is release 3.1 with one fault of the partition's shift
constraints repaired. They gave the 64 first-stage registers of the
synchronizers between the core and lane trees (write pointer, stop flag,
read pointer and ready flag of each lane) a hold uncertainty of 58 ps
alone. An uncertainty set on a pin replaces that of its clock, so a timer
that follows SDC strictly times the setup of those registers with none:
OpenSTA 3.1, given the hold value alone on the clock pin of
``u_lane0.u_read.u_write_sync.stage[0][0]`` of the routed partition,
reported its setup check with no clock uncertainty. The shift constraints
of both grades now give the scan clock's 100 ps of setup uncertainty as
well (commit ``14aacf3``). The hand-off's stand-alone shift constraints
of the partition, written from them, and the partition's shift views'
constraints carry the setup value too. RTL, layout flow and layout
constraints are those of release 3.1, and the layouts of both levels are
release 3.1's: the DEF, netlist and SPEF of both levels in the
development build of ``14aacf3`` equal those of ``f791a63`` byte for
byte, and their GDS files differ only in the dates of their records.

The release run was made in a fresh clone of commit ``a1ee8f8`` under the
project's working folder, with an empty ``build/``, with the command
``make signoff THREADS=10 SIGNOFF_PARTITION_CORES=7 SIGNOFF_TOP_CORES=7
SIGNOFF_ARGS=--release``, followed by ``make handoff THREADS=8``.
It built both levels once from the RTL to GDS, signed off both partition
configurations side by side and then both top configurations side by side
with the release bars, and ran the own checks of the 1.2 GHz grade and
flat timing of the 1.0625 GHz grade. It ended with status 2 after 4,126 s,
because ``sre_top_1200`` failed its one open item. The DEF, netlist and
SPEF of both levels equal those of the development build of ``14aacf3``
byte for byte,
and their GDS files differ only in the dates of their records. The clone
lay under the project's working folder, where the sign-off command finds
the locked limits, and the lock check passed in all four configurations.
All fourteen own checks of the 1.2 GHz grade and flat timing of the
1.0625 GHz grade passed. ``make handoff THREADS=8`` then built the
hand-off of release 3.2 in 187 s with every file, the constraint
read-back (passed, within 0.1 ps), the lane report and the manifest, but
its view check failed as in release 3.1: the top's shift views are 6.0 ps
(SS) and 5.6 ps (FF) optimistic on the hold of two of the 1,024 lane data
inputs (worst ``lane2_data[30]``) against a bound of 5 ps, in both
grades; the other views lie within their bounds.

The verdict lines were::

    SIGNOFF PASS sre_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_channel_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL sre_top_1200 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The failing item of ``sre_top_1200`` is ``goals:power_mw``, 125.45 mW
against at most 125.3 mW, which ``tb/pending`` lists as open.

An earlier release run, of ``14aacf3`` in the same way, gave the same
verdicts and the same timing and power figures; it named its hand-off
release 3.1, which ``a1ee8f8`` corrects.

1 Layout constraints
--------------------

The layout constraints still give those registers the hold uncertainty
alone. In layout a register carries its functional clock as well as the
scan clock, and a pin takes one setup value for all of its clocks: the
core-side registers have the core clock (30 ps) and the scan clock
(100 ps). The router times each clock's own setup uncertainty there, as
its reports of the core clock's clear path and the scan paths into
``u_lane0.u_read.u_write_sync.stage[0][0]`` show (30 ps and 100 ps), so
the layouts were built with the intended values. Two trial layouts were
made at ``14aacf3`` with ``make signoff-build THREADS=10``, each with one
change to ``constraints/sre_channel_flow.sdc`` that was not committed:

- 30 ps of setup uncertainty on the 32 core-side registers and 100 ps on
  the 32 lane-side ones, beside the 58 ps of hold on all 64. The
  partition's placement changed, and every stage after it. A full
  ``make signoff THREADS=10 SIGNOFF_PARTITION_CORES=7
  SIGNOFF_TOP_CORES=7`` on it gave setup at SS +62.0 ps at 833 ps
  (release 3.1: +96.6) and +141.2 ps at 941 ps in the partition, +13.1 ps
  and +121.1 ps at the top, hold +8.4 ps in the partition and +20.9 ps at
  the top, and whole-design power of 125.71 mW at 833 ps (release 3.1:
  125.45) with the partition at 14.01 mW (13.98). ``sre_channel`` and
  ``sre_top`` passed; ``sre_channel_1200`` failed its record check on the
  partition's setup slack and ``sre_top_1200`` the power goal and, through
  the partition's run, its levels check.
- 100 ps of setup uncertainty on all 64 registers. The partition's
  placement changed too; this trial was not signed off.

Neither trial gives a better layout, and the one that was signed off
raised the open power item by 0.26 mW, so release 3.2 keeps the layouts of
release 3.1 and the layout constraints keep their form until the levels
are laid out again. The README lists this among the known weaknesses
(*Dongying-SRE*, section 1).

2 Figures
---------

Every figure of the four sign-off runs equals that of the release run of
release 3.1 but the simulator's run time and one mutant count (section
3). The worst slack of each level, mode and corner, in ps (figures of
paths at an SRAM macro are estimates, both macros having a typical view
only):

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

Workload power at TT, in mW at 833 ps (941 ps): whole design 125.45
(122.33), partition 13.98 (13.56).

3 Mutants
---------

Both grades of a level draw the same mutants. In the partition's control
draw, mutant 109 (``!s3_beat`` stuck at 1 in lane 2's ``low_load``) was
set aside by the sign-off command's rule for mutants that change only
idle pins, unused reads, the order of words or scan mode, and redrawn, in
``sre_channel``, and in both partition configurations of the release run
of ``14aacf3``; in ``sre_channel_1200`` it was run and survived. The control share there is 95% (19 of 20), 100%
in ``sre_channel``, against the bar of 70%. No port test can catch the
mutant: the *Dongying-SRE specification*, section 10.1, gives the reason,
and it is listed there. The other survivors are those of release 3.1.

4 Not run
---------

- The trial layouts of section 1 were not run through the view check or
  the hand-off.
- The integration notes' figures of the core tree at FF and of their
  sections 2.2 and 4.2 were not measured again; the layouts are those of
  release 3.1.
