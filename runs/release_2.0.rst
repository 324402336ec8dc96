..  ===========================================================================
..  release_2.0.rst: release runs of release 2.0
..  ===========================================================================

======================================
Release 2.0: release run of a4de394
======================================

Release 2.0 carries the function of release 1.1 in the RTL and is built
anew from it, with clock gating of the core register groups, scan chains
stitched by clock leaf after the tree, and spare cells for later
metal-only changes (*Dongying-SRE specification*, sections 12 and 13).
The release run was made in a fresh clone of commit ``a4de394`` with an
empty ``build/``, on an otherwise idle machine, with the command
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both levels
from the RTL to GDS, ran the sign-off command on the partition and then on
the top, and then the own checks. It ran for 4,986 s (83 minutes) and
ended with status 0: both levels passed sign-off and all thirteen own
checks passed.

After it, on the same build and with nothing else running, the release
bars were run on both levels side by side, each with its own output
folder::

    signoff run signoff/sre_channel.toml --release -j 4 --out build/release/sre_channel
    signoff run signoff/sre_top.toml --release -j 8 --out build/release/sre_top

They ran for 29 and 59 minutes and gave::

    SIGNOFF PASS sre_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels against the ``runs/signoff.csv`` that
``--record`` had renewed. Then ``make handoff THREADS=8`` built the
hand-off of release 2.0 from the same build in 7 minutes and ended with
status 0. Its manifest begins::

    Dongying-SRE hand-off, release 2.0

    Commit: a4de394b0f466c904d68bf02953525fe034fac15-dirty

    Sign-off run of each level:

      sre_channel  build/signoff/sre_channel   PASS, report written 2026-12-22 02:33 UTC; against the hand-off: final.def the same, final.gds the same
      sre_top      build/signoff/sre_top       PASS, report written 2026-12-22 03:32 UTC; against the hand-off: final.def the same, final.gds the same

    Partition views against flat timing: PASS
    Lane window check on the handed-off layout: PASS

The commit is given as dirty because ``--record`` had renewed
``runs/signoff.csv`` in that tree; the renewed file is committed after
this run. The view check found the partition's functional views at most
0.5 ps optimistic and 11.3 ps pessimistic against flat timing, and the
read-back of the hand-off constraints matched the project's within 0.1 ps
in both modes at both levels.

Release 2.0 is declared on these runs. ``runs/runs.csv`` gives them as
``release_2.0_channel_run2`` and ``release_2.0_top_run2``; the rows
``release_2.0_channel`` and ``release_2.0_top`` are the first run's.

A later run of the plain command ``make signoff THREADS=8`` from a clean
checkout of ``08cc791`` (the same sources, flow and constraints as
``a4de394``), with an empty ``build/`` and nothing else on the machine,
ran for 4,844 s and ended with status 0: SIGNOFF PASS for ``sre_channel``
(28 passed) and ``sre_top`` (29 passed), with ``record`` passing at both
against the committed ``runs/signoff.csv``, and all thirteen own checks
passed. It gave every figure of the tables below again, among them setup
+123.5 and +39.8 ps at SS, hold +13.0 and +13.3 ps at FF, flat functional
setup +42.7 ps, flat shift hold +3.8 ps at FF, core insertion 458.4 ps
with skew 23.1 and 48.6 ps, a lane setup margin of 221.8 ps, a Gray spread
of 23.8 ps with the slowest bit at 216.8 ps, a summed IR drop of 1.63% of
VDD, SLVT shares of 0.6% and 3.4%, power of 12.91 and 117.24 mW, chains 8
and 9 at 4,332 and 4,334 of 24,614 flops, and rebuilds of 517 to 518
cycles. That plain command, which leaves the tree clean, is the one that
reproduces the release; ``--record`` was the step that renewed
``runs/signoff.csv``.

An earlier release run, of ``0d6a93c``, failed one own check by 0.6 ps;
it and its fix are described in section First release run. Commits
between ``0d6a93c`` and ``a4de394`` change the top's clock tree stage and
its settings (``280d6e9``), the picture script, the pending list and
documents only, so the partition of this run is the same
layout as that of the first run (its routed DEF and its placement are
byte for byte the same) and the top differs from its clock tree on.

Verdicts
--------

The verdict lines of the sign-off runs of ``make signoff`` were::

    SIGNOFF PASS sre_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable there because ``--record`` renewed
``runs/signoff.csv`` with this run's figures; the release-bar runs then
compared it. Coverage was 100% of lines and branches in the partition and
99.7% of both at the top. Mutants were 90.0% of all and 90.0% of control
in the partition, with survivors 23, 25 and 30 (all) and 104 and 108
(control), and 100% and 90.0% at the top, with survivors 96 and 106
(control). Survivor 108 is in the new enable of the first-word register
(``low_load``), which also loads in a beat cycle after the beat has taken
the old word, and 104 is in the kept test term of the reset bypass, which
releases the reset at once instead of two clocks later. The bench is
locked in this release, so both are listed and not proved harmless. The
other survivors are those of release 1.1, renumbered.

Why the RTL changed
-------------------

The power and netlist reports of release 1.1 (its release run at
``614d314``) showed where the power of the block went. Registers and
their clock tree took 7.4 of the partition's 16.4 mW and 17.2 of the
top's own 24.4 mW, and 1,591 of the partition's 4,113 flops and 4,855 of
the top's 8,602 held their value through a feedback gate. Of the top's
8,234 hold buffers, 3,841 stood in 3,622 chains that end on a scan input,
because the chains were stitched by placement before the tree was built.
The locked limits of this release ask for 15.0 mW in the partition and
124 mW for the whole design, about 10% below release 1.1.

Partition trial
---------------

Before the top was routed, the gated partition was taken to the clock
tree (placement parasitics, SS), from the partition's gated RTL as first
written, before it was committed with the top's gates in ``10eaf78``. The tree builder tapped each of the 28
gates from the first or second level below the root, and each gate drove
one clock buffer. The core registers came out as below, and the method
was kept (*Dongying-SRE specification*, section 13.1).

=============================  ==============  ==============
Registers                      Count           Arrival, SS
=============================  ==============  ==============
Gated                          2,116           179.1 - 191.9 ps
Free                           1,553           182.8 - 190.3 ps
All (skew 12.8 ps)             3,669           179.1 - 191.9 ps
=============================  ==============  ==============

Before and after
----------------

The figures of release 1.1 (its release run at ``614d314``, the ECO top
``sre_top_eco``) and of this run are listed below. Power is the workload
power at TT of sign-off, and the whole design's is the top's figure, in
which each partition counts with its own run. Flops and hold buffers are
counted on the routed netlists by ``scripts/feedback_flops.py`` and
``scripts/hold_buffers.py``.

======================================  ==============  ==============  ==============  ==============
Figure                                  Partition 1.1   Partition 2.0   Top 1.1         Top 2.0
======================================  ==============  ==============  ==============  ==============
Workload power (top: whole design)      16.4 mW         12.9 mW         137.6 mW        117.2 mW
Register power (sequential)             5.26 mW         2.94 mW         11.91 mW        7.60 mW
Clock tree power                        2.11 mW         1.25 mW         5.23 mW         3.82 mW
Placed cells (spares counted in)        18,503          16,645          49,342          39,568
Spare cells                             0               96              0               864
Flops holding through a feedback gate   1,591 of 4,113  296 of 4,121    4,855 of 8,602  689 of 8,674
Hold buffers                            1,278           1,264           8,234           6,038
Hold buffer chains on scan inputs       161             28              3,622           363
======================================  ==============  ==============  ==============  ==============

The top's power of 117.2 mW is 14.8% below release 1.1 and meets the goal
of 124 mW, and the partition's 12.9 mW is 21.4% below and meets 15.0 mW.
The top's placed cells are its own, the partitions' aside. The power of
each group, from sign-off's power of each instance summed by
``scripts/power_groups.py``, is listed below in mW. The whole design is
the top's own cells and banks and four partitions.

============  ===========  ===========  ===========  ===========  ===========  ===========
Group         Part. 1.1    Part. 2.0    Top own 1.1  Top own 2.0  Design 1.1   Design 2.0
============  ===========  ===========  ===========  ===========  ===========  ===========
Registers     5.26         2.93         11.91        7.51         32.95        19.24
Clock tree    2.11         1.25         5.24         3.84         13.68        8.85
Logic         1.57         1.23         6.46         5.85         12.74        10.77
Hold buffers  0.08         0.08         0.81         0.80         1.13         1.14
Spare cells   0            0.01         0            0.09         0            0.13
Macros        7.40         7.40         47.51        47.50        77.11        77.11
Total         16.42        12.91        71.93        65.59        137.60       117.24
============  ===========  ===========  ===========  ===========  ===========  ===========

The macros of the top are its eight banks, and of the partition its four
FIFO macros, each with the ``macro_mw`` of section 8.11 of the
specification. Registers and the clock tree gave 18.5 of the 20.4 mW
saved. Sign-off's sequential figure and the registers' group are counted
differently and differ by up to 0.1 mW.

Timing
------

The worst slack of each level at every corner and mode, from sign-off,
is listed below in ps.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Partition       Partition       Top setup       Top hold
               setup           hold
=====  ======  ==============  ==============  ==============  ==============
func   SS      +123.5          +38.5           +39.8           +45.1
func   TT      +210.6          +26.4           +154.5          +25.0
func   FF      +244.6          +13.0           +214.3          +13.3
shift  SS      +4,575.3        +38.5           +4,158.8        +45.1
shift  TT      +4,681.8        +26.4           +4,380.1        +25.0
shift  FF      +4,741.5        +13.0           +4,503.8        +13.3
=====  ======  ==============  ==============  ==============  ==============

In shift mode the worst setup paths are output paths, as sign-off counts
them in ``setup_slack_shift_*``: the partition's ``lane1_credit`` and the
top's ``scan_out[7]`` from ``u_channel3``. The register and input paths
alone (the ``setup/shift`` items) give +4,686.2, +4,761.4 and +4,796.7 ps
in the partition and +4,226.6, +4,407.9 and +4,514.7 ps at the top. An
earlier version of this table gave those figures in the shift rows.

Release 1.1 had +71.3 and +47.5 ps of setup at SS and +19.3 and +19.4 ps
of hold at FF at the two levels; the first run of this release had +47.6
and +15.3 ps at the top. The worst hold endpoint of each level is a scan
input (``u_lane3.u_fragment.low[24]`` in the partition,
``u_scoreboard.g_slot[0].timer[12]`` at the top, fed by a bank's read data
register), since the scan inputs are repaired to 5 ps of margin where they
took a buffer each before. The worst setup path of
the top runs from the ``m_axis_tready`` port budget to the drain's output
register; it is 7.8 ps shorter of slack than in the first run, whose
clock tree differed. IR drop was 0.28% in the partition and 1.35% at the
top (0.69% and 1.57% in release 1.1).

Clock tree
----------

The flow's report of gated and free registers on the final databases
(latest arrival at each clock pin, flow extraction, SS) is listed below.
Every gate is the ``ICGx2_ASAP7_75t_R`` of its wrapper. Below it the tree
builder placed one clock buffer, and two below five partition gates.

=========  =====  =======  ===============  ===============  ======
Level      Gates  Gated    Gated arrival    Free arrival     Skew
=========  =====  =======  ===============  ===============  ======
Partition  28     2,116    170.8 - 193.0    173.6 - 186.0    22.2
Top        32     4,440    517.3 - 549.3    500.8 - 540.5    48.5
=========  =====  =======  ===============  ===============  ======

Arrivals and skew are in ps. The own core clock check times the whole
design flat from the top's clock pin over every core register, gated
ones and spare flops included (section Own checks).

At the top, the tree stage found the scan clock pins of ``u_channel0``,
``u_channel2`` and ``u_channel3`` 11.1, 12.6 and 12.1 ps early against
their core clock pins, and gave each an SLVT BUFx2, after which they ended
8.9, 4.7 and 5.2 ps late. ``u_channel1``'s ended 2.6 ps late with no
cell.

Scan chains and spares
----------------------

The chains after the re-stitch by clock leaf are listed below. The
partition's chains appear at the top as chains 0 to 7.

=====  =========  ======  =======  ======  ===========  ==============
Chain  Level      Flops   Spares   Leaves  Lockups      Release 1.1
=====  =========  ======  =======  ======  ===========  ==============
0      Partition  3,659   8        150     0            3,651
1      Partition  328     0        26      3            328
8      Top        4,332   38       312     0            4,299
9      Top        4,334   34       338     0            4,295
=====  =========  ======  =======  ======  ===========  ==============

The scan flops number 24,614 in ten chains (24,510 in release 1.1), of
which 104 are spare flops. Scan inputs fed by a flop of another leaf were
215 of 3,987 in the partition and 648 of 8,666 at the top. A trial of the
stitch by location on the same gated database, as in release 1.1, had
2,142 and 5,545. The hold buffers, counted on the routed netlists by
``scripts/hold_buffers.py``, are listed below.

=========================================  ===============  ===============
Hold buffers                               Release 1.1      Release 2.0
=========================================  ===============  ===============
Partition, all                             1,278            1,264
Partition, chains ending on scan inputs    161 (161 cells)  28 (28 cells)
Top, all                                   8,234            6,038
Top, chains ending on scan inputs          3,622 (3,841)    363 (706)
=========================================  ===============  ===============

By the pins that they end on, the top's 3,408 chains of hold buffers end
on logic gates (1,829), flop data inputs (718), output ports (492), scan
inputs (363) and macro pins (6), and the partition's 482 on logic gates
(314), flop data inputs (122), scan inputs (28), output ports (17) and
macro pins (1); a chain that ends on pins of several kinds counts under
each. The SRAM and FIFO inputs, for which the specification's cell count
(section 8.9) allowed five buffers each, took almost none, and the first
run's record was wrong to say that most remaining buffers stood before
them. The top took 6,038 hold buffers here against 5,289 in the first
run: the global-route stage's repair, which aims at a margin over the
bare hold, inserted 4,397 against 3,644, after a clock tree that differs
from the first run's by the scan clock delay cells and the setup repair
that follows the tree. Their power is 0.80 mW of the top's own 65.6 mW.

The spare groups are 8 in each partition and 72 at the top (17 x 6 grid
of 35 um, 30 squares over the partitions and channels without room), 104
groups and 1,248 cells in the design, each legalized within 0.8 um of its
site. The floorplan check, run on this build's placed databases, passed
with every logic cell within 20.9 um of a spare group in the partition and
22.9 um at the top.

Own checks
----------

The own checks ran after both sign-off runs, on their netlists and
parasitics, and all thirteen passed::

    Own checks, stage final:
      core_clock                 PASS
      flat_timing                PASS
      gray_buses                 PASS
      ir_sum                     PASS
      lane_window_sre_channel    PASS
      lane_window_sre_top        PASS
      rebuild                    PASS
      reset_sim_sre_channel      PASS
      reset_sim_sre_top          PASS
      scan_shift_sre_channel     PASS
      scan_shift_sre_top         PASS
      slvt_sre_channel           PASS
      slvt_sre_top               PASS

Their figures are listed below.

===========================  ==================================================
Check                        Figures
===========================  ==================================================
Flat timing                  func setup +42.7 ps SS, hold +38.5 ps SS and
                             +13.0 ps FF; shift setup +4,094.6 ps SS, hold
                             +35.3 ps SS and +3.8 ps FF
Core clock                   insertion 458.4 ps, skew 23.1 ps in a partition
                             and 48.6 ps across the hierarchy (472.7, 9.4 and
                             57.9 ps in release 1.1), over 23,374 registers,
                             gated ones and spare flops included
Lane windows                 setup 221.8 ps SS, hold 235.3 ps SS and 295.0 ps
                             FF, insertion 255.4 ps, skew 2.4 ps (worst of 16)
Gray buses                   widest spread 23.8 ps, slowest bit 216.8 ps
SLVT share                   0.6% partition, 3.4% top
IR drop, summed              1.63% VDD, 1.46% VSS
Scan shift                   every chain shifts, 24,614 flops with 104 spares
Reset simulation             no unknown sample at either level
Rebuild                      29 rebuilds of 517 to 518 cycles, one slot tie
===========================  ==================================================

The flat shift hold of +3.8 ps at FF is on the core-to-lane read pointer
synchronizer of lane 0 in ``u_channel3`` (``u_lane0.u_read.read_gray_q[0]``
to ``u_lane0.u_write.u_read_sync.stage[0][0]``). The lane-to-core
synchronizer inputs of ``u_channel0``, which failed in the first run
(section First release run), keep +9.0 ps. An earlier version of this
record placed the +3.8 ps on those inputs; a timing of the same layouts
rebuilt for release 2.1 found it on ``u_channel3`` (*Dongying-SRE
integration notes*, section 3.2).

First release run
-----------------

The first release run of release 2.0 was made the same way from a fresh
clone of ``0d6a93c`` and ran for 5,109 s. Both levels passed sign-off
(28 and 29 passed, the same verdict lines as above) with the top at +47.6
ps of setup at SS and +15.3 ps of hold at FF and the design's workload
power at 117.3 mW, but the own flat timing check failed, so
``make signoff`` ended with status 2::

      flat_timing                FAIL  hold slack -0.6 ps in mode shift at FF, 3 endpoints negative

The three failing endpoints were the first stages of the write pointer
synchronizer of lane 0 in ``u_channel0``, from ``async_write_gray[4]``,
``[2]`` and ``[3]`` (-0.6, -0.4 and -0.1 ps). In shift mode both sides run
on the scan clock, which reaches the partition at its scan clock pin (lane
side) and through the top's core tree at its core clock pin (core side).
The tree stage found that partition's scan clock pin 11.1 ps early, and
the one delay cell it could add (an RVT BUFx2 of about 26 ps) would have
left the pin later by more than that, so it added none. The lane side
then launched early against the core side's capture. Commit ``280d6e9``
lets the tree stage try a BUFx2 of each Vt flavor in each round and keep
the one that brings the pins nearest together; in this run it chose the
SLVT cell at three partitions (section Clock tree), and the check passed.

The first run's other own checks passed with figures close to those
above: flat func setup +48.0 ps at SS, core insertion 451.2 ps with skew
23.1 and 41.6 ps, lane windows no less than 223.6 ps. Its record gave the
partition's shift-mode setup as +4,575.3, +4,681.8 and +4,741.5 ps, the
same as this run's; these are sign-off's figures, with the output path of
``lane1_credit`` counted.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``70f333a``, the commit that declares
this release, with an empty ``HOME``, on an otherwise idle machine,
passed its seven steps (``ci: 7 passed, 0 failed``) in 994 s. An earlier
run on ``bb726e2`` took 1,085 s.

Fixes found on the way
----------------------

Four faults were found by trial builds and the first release run of this
release and fixed.

* The crossing check saw the raw lane and core resets reach 244 core
  registers in each partition and 622 at the top. Synthesis had built the
  test-mode bypass of each reset synchronizer with the consensus term of
  its two arms, an arc from the raw reset that case analysis on
  ``test_mode`` does not cut. The bypass is now built from kept AND terms,
  and the crossing entries that named the clean stages and the handshake
  outputs, which no crossing reaches any more, were removed.
* A scan clock delay cell at a partition pin overshot, turning the scan
  clock pin from 9.7 ps early to 16.4 ps late, and flat shift hold on the
  core-to-lane synchronizer paths fell to -3.4 ps at FF. A cell that
  leaves the pins further apart is now taken out again.
* One V6 cut spacing marker over a partition survived two rounds of
  rerouting its own net. From the second round the nets near a marker are
  routed again too, which cleared it.
* The flat shift hold miss of the first release run (above), fixed by the
  choice of delay cell flavors in ``280d6e9``.

What was not run
----------------

* The shift views and the top's own views were not checked against flat
  timing; the view check compares the partition's functional views only.
* DRC covers the windows that sign-off draws (36 of 91 in the partition,
  236 of 1,180 at the top), as in earlier releases.
* The mutants of the new logic that survive (partition 108 on ``low_load``
  in ``sre_lane_fragment`` and 104 on the kept test term of the reset
  bypass) are listed, not proved harmless, since the bench is locked in
  this release.
