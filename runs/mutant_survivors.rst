..  ===========================================================================
..  mutant_survivors.rst: bench tests for the mutant survivors of release 2.0
..  ===========================================================================

============================================
Mutant survivors of release 2.0 on the bench
============================================

Release 2.0 left seven mutants alive: 23, 25, 30, 104 and 108 in the
partition, and 96 and 106 at the top. The bench was locked in that
release. On the main line it may grow by added checks, with no run, case
or check removed and the workload run's stimulus unchanged.

Each mutant was simulated on all twelve runs, and its change was followed
to the top's ports. Mutant 104 holds the asynchronous test term of lane
0's write-side reset synchronizer on, so in functional mode the lane-side
registers leave a lane reset at once. A reset pulse that falls between two
lane edges then never reaches the synchronous resets, the ready
synchronizer keeps its old value, and the lane toggles its credit at the
first lane edge after the pulse. The interface definition (section 8.4)
holds the lane-side registers for two lane edges after the release and the
synchronous ones for two more, so the bench now checks on every lane,
outside test mode, that the credit stays low over the first four lane
edges after a lane reset. The lane_reset run gives lane 0 a 2 ns reset in
mid-fragment. On the mutant the run fails::

    ERROR at 12166000 ps, core cycle 12929: lane 0 toggled its credit before lane edge 2 after its reset
    BENCH FAIL: 2 errors in run lane_reset

Every run passes on the RTL. The other six
change nothing that the specification fixes at the top's ports. Their
reasons and proofs are in section 10.1 of the *Dongying-SRE
specification*. For mutant 30 the lane cycles lost were counted on every
run: they are the same as on the RTL in every functional run, and only
the test_mode run shows more (682 against 531 on lane 1).

The mutant and coverage checks of the sign-off command gave the figures
below. The mutant figures before the change come from runs on the bench
of ``17fa1fb``, and the coverage before it from the release run of 2.0.

==============================  ===================  ===================
Figure                          Before               After
==============================  ===================  ===================
Partition mutants, all          27 of 30, 90.0%      27 of 30, 90.0%
Partition mutants, control      18 of 20, 90.0%      19 of 20, 95.0%
Partition survivors             23, 25, 30, 104,     23, 25, 30, 108
                                108
Top mutants, all                30 of 30, 100%       30 of 30, 100%
Top mutants, control            18 of 20, 90.0%      18 of 20, 90.0%
Top survivors                   96, 106              96, 106
Twelve runs, top's bench check  19.7 s               19.5 s
Coverage, partition             100%, 100%           100%, 100%
(lines, branches)
Coverage, top                   99.7%, 99.7%         99.7%, 99.7%
(lines, branches)
==============================  ===================  ===================

The bench figures are unchanged: 25,600 MB/s with no lane cycle lost,
``rebuild_cycles`` 788 and ``rebuild_close_latency`` 1,125 (1,207 at most,
in the conflict run). The new check adds no stimulus, so the workload run
drives the ports as in release 2.0.

Not run here: gate-level simulation of the new check on the netlists,
which the sign-off runs of release 2.1 make (``runs/release_2.1.rst``).
The bench patch of release 2.1 was taken again against this bench, so it
applies without offsets.
