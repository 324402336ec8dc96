..  ===========================================================================
..  release_2.0.rst: release run of release 2.0
..  ===========================================================================

======================================
Release 2.0: release run of 0d6a93c
======================================

Release 2.0 carries the function of release 1.1 in the RTL and is built
anew from it, with clock gating of the core register groups, scan chains
stitched by clock leaf after the tree, and spare cells for later
metal-only changes (*Dongying-SRE specification*, sections 12 and 13).
The release run was made in a fresh clone of commit ``0d6a93c`` with an
empty ``build/``, on an otherwise idle machine, with the command
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt both levels
from the RTL to GDS, ran the sign-off command on the partition and then on
the top, and then the own checks. It ran for 5,109 s (85 minutes) and ended
with status 2, because one own check failed (below).

The release-bar runs (``signoff run ... --release`` on both levels of this
build) and ``make handoff`` had not been made when this record was
written. Release 2.0 is declared only once they pass.

Verdicts
--------

The verdict lines of the sign-off runs were::

    SIGNOFF PASS sre_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` renewed
``runs/signoff.csv`` with this run's figures. Coverage was 100% of lines
and branches in the partition and 99.7% of both at the top. Mutants were
90.0% of all and 90.0% of control in the partition, with survivors 23, 25
and 30 (all) and 104 and 108 (control), and 100% and 90.0% at the top,
with survivors 96 and 106 (control). Survivor 108 is in the new enable of
the first-word register (``low_load``), which also loads in a beat cycle
after the beat has taken the old word, and 104 is in the kept test term of
the reset bypass, which releases the reset at once instead of two clocks
later. The bench is locked in this release, so both are listed and not
proved harmless. The other survivors are those of release 1.1, renumbered.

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
Workload power (top: whole design)      16.4 mW         12.9 mW         137.6 mW        117.3 mW
Register power (sequential)             5.26 mW         2.94 mW         11.91 mW        7.61 mW
Clock tree power                        2.11 mW         1.25 mW         5.23 mW         3.82 mW
Placed cells (spares counted in)        18,503          16,645          49,342          38,867
Spare cells                             0               96              0               864
Flops holding through a feedback gate   1,591 of 4,113  296 of 4,121    4,855 of 8,602  732 of 8,674
Hold buffers                            1,278           1,264           8,234           5,289
Hold buffer chains on scan inputs       161             28              3,622           322
======================================  ==============  ==============  ==============  ==============

The top's power of 117.3 mW is 14.8% below release 1.1 and meets the goal
of 124 mW, and the partition's 12.9 mW is 21.4% below and meets 15.0 mW.
The top's placed cells are its own, the partitions' aside. The power of
each group, from sign-off's power of each instance summed by
``scripts/power_groups.py``, is listed below in mW. The whole design is
the top's own cells and banks and four partitions.

============  ===========  ===========  ===========  ===========  ===========  ===========
Group         Part. 1.1    Part. 2.0    Top own 1.1  Top own 2.0  Design 1.1   Design 2.0
============  ===========  ===========  ===========  ===========  ===========  ===========
Registers     5.26         2.93         11.91        7.51         32.95        19.23
Clock tree    2.11         1.25         5.24         3.83         13.68        8.83
Logic         1.57         1.23         6.46         5.98         12.74        10.90
Hold buffers  0.08         0.08         0.81         0.70         1.13         1.02
Spare cells   0            0.01         0            0.09         0            0.13
Macros        7.40         7.40         47.51        47.53        77.11        77.13
Total         16.42        12.91        71.93        65.65        137.60       117.30
============  ===========  ===========  ===========  ===========  ===========  ===========

The macros of the top are its eight banks, and of the partition its four
FIFO macros, each with the ``macro_mw`` of section 8.11 of the
specification. Registers and the clock tree gave 18.6 of the 20.3 mW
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
func   SS      +123.5          +38.5           +47.6           +48.1
func   TT      +210.6          +26.4           +158.8          +28.4
func   FF      +244.6          +13.0           +216.4          +15.3
shift  SS      +4,575.3        +38.5           +4,210.5        +48.1
shift  TT      +4,681.8        +26.4           +4,405.5        +28.4
shift  FF      +4,741.5        +13.0           +4,516.0        +15.3
=====  ======  ==============  ==============  ==============  ==============

Release 1.1 had +71.3 and +47.5 ps of setup at SS and +19.3 and +19.4 ps
of hold at FF at the two levels. The worst hold endpoint of each level is
now a scan input (``u_lane3.u_fragment.low[24]`` in the partition,
``u_drain.g_store[0].store_data[184]`` at the top), since the scan inputs
are repaired to 5 ps of margin where they took a buffer each before. The
worst setup path of the top runs from the ``m_axis_tready`` port budget to
the drain's output register.
IR drop was 0.28% in the partition and 1.35% at the top (0.69% and 1.57%
in release 1.1).

Clock tree
----------

The flow's report of gated and free registers on the final databases
(latest arrival at each clock pin, flow extraction, SS) is listed below.
Every gate is the ``ICGx2_ASAP7_75t_R`` of its wrapper. Below it the tree
builder placed one clock buffer, two below five partition gates and one
gate at the top.

=========  =====  =======  ===============  ===============  ======
Level      Gates  Gated    Gated arrival    Free arrival     Skew
=========  =====  =======  ===============  ===============  ======
Partition  28     2,116    170.8 - 193.0    173.6 - 186.0    22.2
Top        32     4,440    515.3 - 540.7    497.3 - 534.7    43.4
=========  =====  =======  ===============  ===============  ======

Arrivals and skew are in ps. The own core clock check times the whole
design flat from the top's clock pin over every core register, gated
ones and spare flops included (section Own checks).

At the top, the scan clock pin of each partition ended 2.6 ps late to
12.6 ps early against its core clock pin, with no delay cell, since a
cell would have left each pin further apart.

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
Top, all                                   8,234            5,289
Top, chains ending on scan inputs          3,622 (3,841)    322 (575)
=========================================  ===============  ===============

Most hold buffers that remain stand before the SRAM inputs. The spare
groups are 8 in each partition and 72 at the top (17 x 6 grid of 35 um,
30 squares over the partitions and channels without room), 104 groups and
1,248 cells in the design, each legalized within 0.8 um of its site.

Own checks
----------

The own checks ran after both sign-off runs, on their netlists and
parasitics. Twelve of the thirteen passed, and flat timing failed::

    Own checks, stage final:
      core_clock                 PASS
      flat_timing                FAIL  hold slack -0.6 ps in mode shift at FF, 3 endpoints negative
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

The three failing endpoints are the first stages of the write pointer
synchronizer of lane 0 in ``u_channel0``, from ``async_write_gray[4]``,
``[2]`` and ``[3]`` (-0.6, -0.4 and -0.1 ps). In shift mode both sides run
on the scan clock, which reaches the partition at its scan clock pin (lane
side) and through the top's core tree at its core clock pin (core side).
The tree stage found that partition's scan clock pin 11.1 ps early, and
the one delay cell it could add (a BUFx2 of about 26 ps) would have left
the pin later by more than that, so it added none. The lane side then
launches early against the core side's capture. The miss stands in
``signoff/pending``.

Commit ``280d6e9`` lets the tree stage try a BUFx2 of each Vt flavor in
each round and keep the one that brings the pins nearest together. On a
development build of the top at that commit, with the release run's
partition, ``u_channel0`` took an SLVT cell and its scan clock pin ended
8.9 ps late, and ``u_channel2`` and ``u_channel3`` ended 4.7 and 5.2 ps
late. The own flat timing check, run on that build's sign-off parasitics
and the release run's partition, then passed: shift hold +3.8 ps at FF,
func setup +42.7 ps at SS and hold +13.0 ps at FF. That build has not been
through a release run, so the pending row stays until one passes. A
whole sign-off run of that development top (``-j 8``, with the release
run's partition report for the partitions) had passed 25 groups when
this record was written (slack, clocks, crossings, equiv, power, gatesim,
mutants and the rest), with the workload power of the design at 117.2 mW.
Its DRC, levels, goals and record had not ended, and the run stops with
this landing, so it gives no verdict.

The other figures are listed below.

===========================  ==================================================
Check                        Figures
===========================  ==================================================
Flat timing                  func setup +48.0 ps SS, hold +13.0 ps FF; shift
                             setup +4,162.2 ps SS, hold +27.8 ps SS and -0.6 ps
                             FF
Core clock                   insertion 451.2 ps, skew 23.1 ps in a partition
                             and 41.6 ps across the hierarchy (472.7, 9.4 and
                             57.9 ps in release 1.1), over 23,374 registers,
                             gated ones and spare flops included
Lane windows                 setup 223.6 ps SS, hold 247.9 ps SS and 302.7 ps
                             FF, insertion 255.1 ps, skew 2.4 ps (worst of 16)
Gray buses                   widest spread 23.8 ps, slowest bit 216.8 ps
SLVT share                   0.6% partition, 3.5% top
IR drop, summed              1.63% VDD, 1.46% VSS
Scan shift                   every chain shifts, 24,614 flops with 104 spares
Reset simulation             no unknown sample at either level
Rebuild                      29 rebuilds of 517 to 518 cycles, one slot tie
===========================  ==================================================

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``bb726e2`` with an empty ``HOME``, on an
otherwise idle machine, passed its seven steps (``ci: 7 passed, 0
failed``) in 1,085 s. The steps after it change only the flow's layout
stages, which continuous integration does not reach past placement, and
documents.

Fixes found on the way
----------------------

Three faults were found by trial builds of this release and fixed before
the release run.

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
  routed again too, which cleared it in the release run.

What was not run
----------------

* The release-bar runs of both levels and the hand-off of release 2.0.
* A release run of ``280d6e9``, the fix of the flat shift hold miss.
* DRC covers the windows that sign-off draws, as in earlier releases.
* The mutant of the new enable logic that survives (partition mutant on
  ``low_load`` in ``sre_lane_fragment``) is listed, not proved harmless,
  since the bench is locked in this release.
