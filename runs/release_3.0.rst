..  ===========================================================================
..  release_3.0.rst: release run of release 3.0
..  ===========================================================================

====================================
Release 3.0: release run of 03cec01
====================================

Release 3.0 is a new base built from the RTL for the 1.2 GHz grade. One
layout of both levels is built and repaired at 833 ps and signed off at
833 ps (``sre_channel_1200``, ``sre_top_1200``) and at the 941 ps of the
1.0625 GHz grade (``sre_channel``, ``sre_top``), with the function of
release 2.1 (*Dongying-SRE specification*, section 15). The release run
was made in a fresh clone of commit ``03cec01`` with an empty ``build/``,
on a machine with nothing else running, with the command ``make signoff
THREADS=10 SIGNOFF_PARTITION_CORES=7 SIGNOFF_TOP_CORES=7
SIGNOFF_ARGS=--release``. It built both levels once from the RTL to GDS,
signed off both partition configurations side by side and then both top
configurations side by side, each with the release bars into its own
folder (``build/signoff/NAME``), and ran the own checks of the 1.2 GHz
grade and flat timing of the 1.0625 GHz grade. It ended with status 2 after 3,468 s, because ``sre_top_1200`` failed
its one open item, and left the tree clean. The layouts of both levels
were byte for byte those of the development build of the same sources.
Short timing sessions of the project (the path classes and the layout
picture) ran beside it. ``make handoff THREADS=8`` then built the
hand-off in 188 s with every file, the constraint read-back and the lane
report, and ended with status 2 because its view check failed on the
top's fast shift view (+5.1 ps optimistic on lane data hold against a
bound of 5 ps, in both grades).

The verdict lines were::

    SIGNOFF PASS sre_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_channel_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL sre_top_1200 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The failing item of ``sre_top_1200`` is ``goals:power_mw``, 126.29 mW
against at most 125.3 mW, which ``tb/pending`` lists as open. All
fourteen own checks of the 1.2 GHz grade and the flat timing check of the
1.0625 GHz grade passed.

1 Path classes
--------------

The path classes of the plan were timed flat at SS in functional mode
with ``scripts/path_classes.tcl``. Before is the rebuilt layout of release
2.1 at 833 ps and at 941 ps, with the layout tool's extraction. After is
the layout of this run at 833 ps and 941 ps, with sign-off's SS
parasitics of both levels. An endpoint counts under the first class that
matches it, and a class lists the endpoints within 130 ps of failing at
941 ps and within 22 ps at 833 ps before, and within 250 ps after.

The worst slack of each class is listed below in ps, with the fix that
moved it (*Dongying-SRE specification*, sections 15.2 and 15.3).

==============================  =======  =======  ========================================  =======  =======
Class                           2.1,     2.1,     Fix                                       3.0,     3.0,
                                941 ps   833 ps                                             833 ps   941 ps
==============================  =======  =======  ========================================  =======  =======
Allocator loop                  +38.3    -69.7    bank target decoded one-hot as the        +36.9    +144.9
                                                  allocator's copy is loaded
``cmd_*`` to ``u_command``      +41.6    -66.4    fields captured raw at the pins           +10.4    +118.4
``m_axis_tready`` to the drain  +42.5    -65.5    two-entry output buffer                   +1.7     +109.7
``sts_ready`` to the status     +50.1    -57.9    none (placement and repair)               +1.8     +109.8
queue
Scoreboard push to              +54.1    -53.9    push ranks and one-hot group write        +113.9   +221.9
``group_count``                                   pointer precomputed
Drain to the stream outputs     +71.5    -36.5    launch from the buffer entries            +71.7    +179.7
Slot timer                      +75.4    -32.6    prefix tree and compare tree              +212.9   over 250
Drain internal                  +93.2    -14.8    decoded bank select, counters chosen      +101.9   +209.9
                                                  among precomputed values
Source queue to bank input      +95.9    -12.1    head register in each source queue        +112.1   +220.1
registers
Partition ``tag_sum``           +118.3   +10.3    none                                      +103.3   +211.3
Whole design                    +38.3    -69.7                                              +1.7     +109.7
==============================  =======  =======  ========================================  =======  =======

2 Timing of both grades
-----------------------

The worst slack of each level, mode and corner from the sign-off runs is
listed below in ps. Hold and shift mode do not depend on the core period
and are the same in both grades.

===============  =====  ======  =============  =============  ======
Level            Mode   Corner  Setup, 833 ps  Setup, 941 ps  Hold
===============  =====  ======  =============  =============  ======
``sre_channel``  func   SS      +64.3          +149.7         +26.6
``sre_channel``  func   TT      +176.5         +219.5         +15.1
``sre_channel``  func   FF      +209.0         +252.0         +8.8
``sre_channel``  shift  SS      +4,591.0       +4,591.0       +26.6
``sre_channel``  shift  TT      +4,689.5       +4,689.5       +15.1
``sre_channel``  shift  FF      +4,742.6       +4,742.6       +8.8
``sre_top``      func   SS      +0.1           +108.1         +35.6
``sre_top``      func   TT      +98.6          +206.6         +23.1
``sre_top``      func   FF      +147.3         +255.3         +15.8
``sre_top``      shift  SS      +4,085.4       +4,085.4       +49.7
``sre_top``      shift  TT      +4,346.3       +4,346.3       +33.1
``sre_top``      shift  FF      +4,490.0       +4,490.0       +20.7
===============  =====  ======  =============  =============  ======

The figures of paths that start or end at an SRAM macro, here and in
sections 1 and 4, are estimates. Both macros (``fakeregfile_64x64`` and
``fakeram_256x128``) have a typical view only and are timed at SS and FF
with a 10% derate, while the kit's own cells scale by about 1.5 from TT to
SS and 0.7 from TT to FF, so such paths are optimistic at both corners.

3 Power
-------

Workload power at TT, summed by group with ``scripts/power_groups.py``
from sign-off's power of each instance, is listed below in mW against
release 2.1 (its partition and top of release 2.0). The top's figures are
its own cells and banks. The whole design adds four partitions.

============  ==========  ==========  ==========  ==========  ==========  ==========
Group         Part. 2.1   Part. 3.0   Part. 3.0   Top own     Top own     Top own
                          941 ps      833 ps      2.1         3.0, 941    3.0, 833
============  ==========  ==========  ==========  ==========  ==========  ==========
Registers     2.93        2.96        3.21        7.51        8.48        9.21
Clock tree    1.25        1.31        1.44        3.84        4.53        5.03
Logic         1.23        1.26        1.27        5.85        6.58        6.72
Hold buffers  0.08        0.09        0.09        0.80        1.08        1.12
Spare cells   0.01        0.01        0.01        0.09        0.09        0.11
Macros        7.40        7.98        8.00        47.50       47.99       48.01
Total         12.91       13.60       14.03       65.59       68.76       70.19
============  ==========  ==========  ==========  ==========  ==========  ==========

The whole design takes 123.2 mW at 941 ps against the goal of 124 mW and
126.3 mW at 833 ps against the goal of 125.3 mW, which is the release's
open item (``tb/pending``). The macros now take their specified 6 and 2 mW
(``macro_mw`` of 2.96 and 2.59 mW a bank, 0.844 mW a FIFO macro). The top's
own logic grew from 18.09 to 20.77 mW at 941 ps: registers +0.97 mW
(head registers of the source queues, bank targets of the allocator,
the drain's output buffer), clock tree +0.69 mW, logic +0.73 mW and hold
buffers +0.28 mW. At 833 ps the 22.18 mW exceed the 20.43 mW that the goal
allows by 1.75 mW, of which the partitions' margin (4 x 0.17 mW) covers
0.7 mW.

4 Clocks, SLVT, chains and spares
---------------------------------

The own checks gave the figures below. Flat timing at 833 ps kept +1.7
ps of setup at SS (+109.7 ps at 941 ps) and +8.8 ps of hold at FF, and in
shift mode +4,022.7 ps of setup and +8.8 ps of hold. The core tree's
insertion was 461.4 ps at SS, with 18.6 ps of skew in each partition and
48.5 ps across the hierarchy. The Gray pointer bits spread by 31.5 ps at
most, and the slowest took 319.4 ps. SLVT took 1.8% of the partition's
cells and 4.3% of the top's. The summed IR drop was 1.66% of VDD and
1.54% of VSS. The lane window kept at the partition pins 346.6 ps of
setup at SS and 232.9 ps (SS) and 297.7 ps (FF) of hold, and at the top's
pins 196.8, 249.3 and 304.1 ps. The ten scan chains hold 25,688 flops with
104 spare flops, chains 8 and 9 4,870 each.

The spare groups are those of release 2.0: 8 in each partition and 72 at
the top, 1,248 cells in the design. A spare flop with a core flip-flop
within 10 um shares its leaf (21 at the top, all 8 in the partition). At
the top 29 spare flops still hang on 17 leaves that clock only spare
flops (42 on 27 in release 2.1). Hanging every spare flop on its nearest
flip-flop's leaf, the build before this one failed the clock slew limit
of 60 ps at TT on 80 pins (126 ps).

5 Function, mutants and lockstep benches
----------------------------------------

The testbench ran its twelve runs at 941 ps in ``sre_channel`` and
``sre_top`` and at 833 ps in the 1.2 GHz configurations. Sign-off's mutants were 90.0% and 100% in the partition (90.0% and 95.0%
in release 2.1) and 96.7% and 85.0% at the top (100% and 90.0%), with
line and branch coverage of 100% and 100% in the partition and 99.8% and
99.7% at the top. The top's survivors are 31, 96, 100 and 108
(*Dongying-SRE specification*, section 10.1); 31 and 100 lie in new logic
that the equivalence proof covers.

The lockstep benches of the write crossbar, the drain and the command
unit ran as extra benches in a coverage and mutant run of ``sre_top`` on
these sources before the release run (a run with the release bars leaves
extra benches out), and in this run's own check ``lockstep``, which also
saw each wrong copy fail. The scoreboard's
fill timer and the status queue's push positions were proven equal to
release 2.1 by the equivalence checker, and deliberately wrong copies of
each were not proven. The drain's changes inside a cycle and the
allocator gave no answer in the equivalence checker and rest on their
lockstep benches.

The drain of release 2.1 already counted a chunk as drained only on the
handshake of its last beat, so the out-of-order case of finding R26 did
not occur in the released RTL. Its lockstep bench compares the drain with
that of release 2.1 in every cycle, with no added latency.

6 What was not run
------------------

- No attempt was made to recover the 1.0 mW of whole-design power at
  833 ps.
- The crossbar was not placed by queries in the floorplan script, and no
  useful skew was used.
- The figures of ``runs/signoff.csv`` were written by ``--record`` runs
  of selected checks on the development build of these sources, whose
  layout this run rebuilt byte for byte (same DEF of both levels). On
  that build the partitions' full runs passed; on the tops, DRC and the
  mutant runs were made only in this release run.
- The integration notes' tables and offsets were taken from the
  development build, whose DEFs equal this run's.
