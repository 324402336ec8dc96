..  ===========================================================================
..  release_1.0.rst: release run from a clean checkout of 628be50
..  ===========================================================================

=============================================
Release 1.0: sign-off from a clean checkout
=============================================

The release run was made in a fresh clone of commit ``628be50`` with an
empty ``build/``, at the locked limits that carry the outline goals of both
levels and the partition's lane window and credit budgets. The commands
were:

* ``make signoff THREADS=8 SIGNOFF_TOP_CORES=8 SIGNOFF_ARGS=--record``,
  which rebuilt both levels from the RTL to GDS, ECO stage included, ran the
  sign-off command on each level and then the project's own checks, in
  5,525 s (92 minutes),
* ``signoff run signoff/sre_channel.toml --release -j 4`` and
  ``signoff run signoff/sre_top.toml --release -j 10``, each with its own
  ``--out``, on that build, the partition's beside the top's first run (34
  minutes) and the top's after it (49 minutes),
* ``make handoff THREADS=4`` on the same build, in 5 minutes.

Continuous integration (``.ci/run`` with an empty ``HOME``) passed in a
further fresh clone of ``628be50`` in 1,320 s.

Verdicts
--------

The verdict lines of the four sign-off runs were::

    SIGNOFF PASS sre_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release:  SIGNOFF PASS sre_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release:  SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` is not applicable in the first runs because ``--record`` renews
``runs/signoff.csv`` instead of comparing with it. The release runs
compared with the renewed figures and passed. The new goals
``die_area_um2`` passed at 7,907.9 um2 (at most 7,908) and 110,249.1 um2
(at most 110,250).

Main figures
------------

The figures of this run against the last clean-checkout run at ``5798185``
are listed below. The layout of both levels is the same as then (equal
wire length and cell counts), so only the bench and the mutant figures
moved.

==================================  ====================  ====================
Figure                              5798185               628be50 (release)
==================================  ====================  ====================
Setup slack, SS, func, partition    +71.3 ps              +71.3 ps
Setup slack, SS, func, top          +47.8 ps              +47.8 ps
Hold slack, FF, both levels         +19.3 ps              +19.3 ps
Placed cells, partition / top       18,503 / 49,311       18,503 / 49,311
Die area, partition / top (um2)     7,907.9 / 110,249.1   7,907.9 / 110,249.1
Power, workload, TT                 16.4 / 137.6 mW       16.4 / 137.6 mW
IR drop, worst rail                 0.69% / 1.57%         0.69% / 1.57%
Lines, branches, partition          100%, 97.0%           100%, 100%
Lines, branches, top                99.7%, 98.7%          99.7%, 99.7%
Mutants, all and control, part.     86.7%, 95.0%          90.0%, 100%
Mutants, all and control, top       90.0%, 90.0%          96.7%, 90.0%
``rebuild_cycles``                  815                   788
``rebuild_close_latency``           not printed           1,123 (erasure),
                                                          1,207 worst (conflict)
DRC markers judged                  0                     0
==================================  ====================  ====================

``rebuild_cycles`` now leaves out rebuilds that waited for the other
slot's, and times the rest from the slot's close to the last rebuilt beat
on the drain (*Dongying-SRE specification*, section 8.6). The sign-off
figure ``bench_rebuild_close_latency`` is the erasure run's, and
``bench_max_rebuild_close_latency`` gives the conflict run's 1,207 against
the bound of 1,300.

Own checks
----------

Every own check passed. The figures are listed below.

=================  ==========================================================
Check              Figures
=================  ==========================================================
flat_timing        func: setup +46.8 ps SS, hold +19.3 ps FF; shift: setup
                   +4,034.9 ps SS, hold +4.7 ps FF
lane_window        top: setup 190.2 ps (lane 12, SS), hold 260.8 ps SS and
                   308.3 ps FF, insertion 247.3 ps, skew 3.8 ps
core_clock         insertion 472.7 ps, skew 9.4 ps a partition, 57.9 ps
                   across the hierarchy (SS)
gray_buses         slowest bit 250.4 ps, widest spread 58.9 ps (SS)
slvt               0.2% partition, 4.9% top
ir_sum             2.27% VDD, 2.00% VSS
reset_sim          0 unknown control outputs after reset, both levels
scan_shift         ten chains, 24,505 flops, flushed at both levels
rebuild            25 rebuilds, 517 to 518 cycles, queued starts 1 cycle
                   after the last write, no tie of both slots
=================  ==========================================================

Bench and mutants
-----------------

The bench gained a test-mode run (``test_mode`` high, ``scan_en`` low,
everything on ``scan_clk``, resets through the bypass, a stripe with a
rebuild, lane resets across one and two scan clock edges) and a core reset
while the core clock is stopped. The late run was merged into repeats to
keep twelve runs. All twelve took 11.2 s in the simulator of the sign-off
command. The new runs catch the top's mutants 2 and 16 and the partition's
17 and 101 of the run at ``5798185``.

The mutants that survived this run are listed below, with what was tried.

=====  ======  ================================================================
Level  Number  Change, reason and what was tried
=====  ======  ================================================================
part.  4       ``test_mode`` stuck at 1 in the ``rst_sync_n`` branch of lane
               0's write-side reset synchronizer. The test-mode run cannot
               see it, since ``test_mode`` is already 1 there. In functional
               mode the lane-side registers stay in their asynchronous reset
               while the unbypassed stages still hold old values, so the only
               effect is a first credit toggle 5 lane edges after the reset
               instead of 9, measured with a lane reset under a stopped
               clock. The interface sets no bound on that time
part.  25      the stage queue's round-robin pointer moves without a send. The
               interface defines no order between the lanes of a partition,
               and throughput stays at 25,600 MB/s
part.  27      bit 9 of a header event record, a reserved bit that the top
               never reads; it shows only at the partition's own ports
top    14      reset value of ``slot_open_in`` in ``u_channel2``. The mutant
               run of the bench's author found it equivalent by proof; here
               the proof did not end within the command's time and it counts
               as a survivor
top    96      slot 0's erased flags load in every cycle but the close. They
               reload from bits that hold until the slot is free and are read
               only in the result word after the drain
top    106     ``active`` of ``u_channel0.u_lane3`` stays set at the CRC word;
               it gates only items between a CRC word and the next header,
               where none are formed
=====  ======  ================================================================

The release runs of both levels drew the same mutants and left the same
survivors. The reasons come from reading the RTL and from scratch copies of
it with the mutant, on which every run passed. None of them is proved.

Hand-off
--------

``make handoff`` wrote both levels' GDS, DEF, netlist, SPEF, LEF, timing
views (func at SS, FF and TT, shift at SS and FF) and stand-alone
constraints of both modes, and its three checks passed:

* the constraints read back with the same worst setup and hold slack as the
  project's own at SS and FF, 0.00 ps apart in all eight cases,
* the partition's views against flat timing of the top on five paths at
  SS, FF and TT: 5 ps optimistic at most allowed, +2.9 ps seen; 15 ps
  pessimistic at most allowed, -11.3 ps seen on ``lane5_data47`` setup at SS,
* the lane window check on the signed-off netlists and parasitics.

The manifest gives the commit as ``628be50...-dirty``. The only change in
the clone's tree was ``runs/signoff.csv``, which ``--record`` renewed, and
the renewed file is committed beside this record. Its lines on sign-off
read::

    sre_channel  PASS, report written 2026-12-21 07:54 UTC; against the hand-off: final.def the same, final.gds the same
    sre_top      PASS, report written 2026-12-21 09:03 UTC; against the hand-off: final.def the same, final.gds the same

The lane report of the release run is listed below (margins, insertion and
skew in ps).

====  ======  ======  =====  =====  ======  ======  =====  =====
Lane  Setup   Hold    Ins.   Skew   Setup   Hold    Ins.   Skew
      SS      SS      SS     SS     FF      FF      FF     FF
====  ======  ======  =====  =====  ======  ======  =====  =====
0     265.4   260.8   185.2  3.8    302.2   308.3   108.3  3.1
1     239.8   272.5   228.7  1.7    294.8   316.6   130.4  2.3
2     223.9   278.1   237.5  2.9    290.2   315.7   137.1  2.3
3     211.4   287.3   238.3  3.8    284.5   320.9   137.9  3.2
4     205.7   283.0   236.6  3.8    280.0   321.2   135.8  3.1
5     226.9   272.8   247.3  1.7    291.9   312.5   143.0  2.3
6     214.0   275.2   233.5  2.9    285.9   314.8   134.5  2.3
7     193.9   290.0   231.3  3.8    278.6   323.3   134.8  3.2
8     207.3   283.6   230.9  3.8    278.9   320.1   132.4  3.1
9     223.3   268.7   244.9  1.7    289.1   313.1   139.6  2.3
10    223.1   282.0   230.3  2.9    289.8   318.6   132.2  2.3
11    220.2   288.5   238.8  3.8    287.4   323.1   138.5  3.2
12    190.2   294.4   228.3  3.8    273.9   325.8   132.0  3.1
13    230.2   284.6   235.9  1.7    291.6   319.4   135.4  2.3
14    238.1   280.7   220.1  2.9    294.4   319.0   126.1  2.3
15    268.3   276.2   187.9  3.8    303.4   317.0   109.8  3.2
====  ======  ======  =====  =====  ======  ======  =====  =====

Not run or not judged
---------------------

* DRC covers the windows that the sign-off command draws, 36 of the
  partition's 91 and 236 of the top's 1,180, not the whole die. Markers in
  rules that stock blocks break too are counted apart (15,076 in the
  partition, 146,098 at the top) and not judged.
* No bench run has both slots enter rebuilding in the same cycle, so the
  rebuild check asserts the slot 0 first rule without seeing it fire.
* The macro power rests on typical-only SRAM views, and is an estimate.
* No capture mode is timed; test mode with ``scan_en`` low is simulated
  only.
* Only the partition's functional views were compared with flat timing.
  The shift views and the top's own views were written by the hand-off
  steps and are not compared with flat timing.
