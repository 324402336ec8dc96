..  ===========================================================================
..  checks.rst: the project's own checks beside sign-off
..  ===========================================================================

=========================
Dongying-SRE own checks
=========================

The sign-off command measures timing per level, layout, power, IR drop,
DRC and LVS. The targets of the *Dongying-SRE specification* (section 9)
that it does not measure, and the flat and simulated views that it does not
take, are covered by ten short checks of the project. Each prints its
figures as ``FIGURE name value`` lines, writes them with its verdict to
``build/checks/NAME.figures``, and exits with status 1 when a target is
missed or an input is missing or unreadable. A check that cannot run fails.
The floorplan check of section 3 holds each placed level to the floorplan,
scan and spare cell rules of its flow settings, and runs on the partition
in continuous integration.

1 Running the checks
====================

``make own-checks`` runs every check, goes on past a failure, and fails if
any check failed. Each check also has its own target. The inputs are chosen
by ``CHECK_STAGE``, as listed below.

===========  ==================================================  ==========================
Stage        Netlists and parasitics                             Clocks
===========  ==================================================  ==========================
``final``    each level's ``layout/final.v`` and                 propagated through the
(default)    ``parasitics/SS.spef`` and ``FF.spef`` from its     built trees
             sign-off run under ``build/signoff/NAME/``
``place``    netlist and parasitics estimated from each          ideal
             level's placed database (``check-standins``),
             synthesized netlists for the reset simulation
===========  ==================================================  ==========================

Every input can also be named on the command line, for example
``CHANNEL_NETLIST``, ``TOP_NETLIST``, ``CHANNEL_SPEF_SS``, ``TOP_SPEF_FF``,
``CHANNEL_REPORT`` and ``TOP_REPORT``. The timing checks run one corner in
each session of the layout tool with four threads (``CHECK_THREADS``). The
simulations need the simulator command ``run_simulation`` of the tool
commands, and fail while it is not defined.

Figures taken at the ``place`` stage rest on estimated parasitics and ideal
clocks and are estimates. The checks of clock trees fail there by design.

The checks run on the design of this checkout. ``make signoff`` runs them
after the sign-off command has judged both levels.

2 Checks
========

The checks, their inputs and their targets are listed below.

====  ======================  ===============================  =======================================
No.   Target                  Inputs                           Pass figures
====  ======================  ===============================  =======================================
1     ``check-lane-window``   partition alone (4 lanes), top   setup margin at SS and hold margin at
                              flat (16 lanes), SS and FF       SS and FF at least 100 ps, lane
                                                               insertion at most 350 ps and skew
                                                               within a lane at most 80 ps at SS
2     ``check-core-clock``    top flat, SS                     insertion at most 595 ps, skew at most
                                                               80 ps in each partition and 100 ps
                                                               across the hierarchy
3     ``check-gray-buses``    partition alone, SS              each bit at most 900 ps, bit spread at
                                                               most 150 ps, both buses of every lane
4     ``check-flat-timing``   top flat, func and shift, SS     no negative setup or hold slack, in
                              and FF                           each speed grade
5     ``check-slvt``          netlist of each level            SLVT at most 28% of the cells
6     ``check-ir-sum``        sign-off reports of both levels  partition and top drops at most 3% on
                                                               every rail together
7     ``check-reset-sim``     netlist of each level            no control output unknown after reset
8     ``check-scan-shift``    stitched netlist of each level   every chain shifts the pattern over
                                                               its traced length, the chains hold
                                                               every scan flop, and every spare flop
                                                               is on a chain
9     ``check-rebuild``       RTL testbench, the nine runs     each rebuild at most 1,000 cycles from
                              that rebuild, checker bound      its first survivor read to its last
                              into the top                     write, and the start rules of a rebuild
10    ``check-lockstep``      lockstep benches of the units    each bench passes, and each wrong copy
                              changed across a register        of its unit fails it
====  ======================  ===============================  =======================================

The checks run in the grade that ``GRADE`` names, 1200 by default. Only
flat timing depends on the core period, so ``make own-checks-1062`` runs it
again in the 1.0625 GHz grade into ``build/checks_1062``, and ``make
signoff`` runs both.

2.1 Lane capture window
-----------------------

The margins are the slacks of the paths from each lane's data, valid, first
and last pins to its capture registers, under the sign-off constraints of
functional mode. Those set the window of 400 ps on each side of the rising
edge at the pin as input delays of 4.6 ns and 0.4 ns, with 100 ps of setup
and 8 ps of hold uncertainty and 5% derates, so a slack is the margin of
the *Dongying-SRE specification*, section 8.7. Setup is judged at SS and
hold at SS and FF. Insertion is the latest arrival, late derate included,
over every register of the lane clock. Skew is the spread of those arrivals
over the lane's capture registers. The table gives one row for each lane
and corner, and the check writes it as ``lane_report.txt`` into its output
folder, from which the hand-off takes it. A register whose clock net is driven by the clock mux or a pin
instead of a clock buffer means that no tree is built, which fails.

The aim of about 250 ps of insertion is noted, not judged.

2.2 Core clock
--------------

The top is timed flat, with the partition's netlist and parasitics read
into ``u_channel0`` to ``u_channel3``. Insertion and skew are taken as for
the lanes, over every register clocked by ``core_clk``, from the top's
clock pin. Skew is reported for the top's own registers, for each
partition and for all of them together. Macro clock pins are left out.
Registers behind a clock gate count like any other, since the timer
carries ``core_clk`` through the gates in functional mode, and so do the
spare flops.

2.3 Gray pointer buses
----------------------

For each lane the write pointer (``async_write_gray`` to the first stage
of ``u_write_sync``) and the read pointer (``read_gray_q`` to the first
stage of ``u_read_sync``) are found by register name. The delay of a bit is
the arrival at the first synchronizer stage on the path of its
``set_max_delay -ignore_clock_latency`` bound, so it runs from the
launching clock pin. The spread is the slowest bit less the fastest. The
sign-off timing check also holds every bit to the bound.

2.4 Flat timing
---------------

Both netlists are linked with the hierarchy kept, and each level's
parasitics are read (the partition's with ``-path`` for each instance).
The top's constraints of each mode are read, followed by the partition
lines that a flat design needs (``scripts/checks/flat_common.sdc``, and in
functional mode ``flat_crossings.sdc``). These add the FIFO macro derates,
the lane reset bounds and the lane to core crossing bounds of the
partition, with the same reasons as in the partition's own constraints.
Worst slack, total negative slack and the count of failing endpoints are
reported for setup and hold, and the five worst paths of each side are
written beside the table.

Shift mode holds ``scan_en`` at 1, which reaches the test enable of every
clock gate. A timer that passed no edge through a gate so held would leave
the gated registers untimed in that mode. On the netlists and FF
parasitics of the release run of ``a4de394``, in shift mode, the check's
timer was asked for the hold path to the scan input and from the clock pin
of three gated registers (``u_drain.g_store[0].store_data[187]``,
``u_source_queue0.g_entry[0].data_entry[5]`` and
``u_channel0/u_lane0.u_fragment.low[24]``). It reported each with the
scan clock through the gate's ``GCLK`` (slack +23.4 to +30.4 ps), so the
gated registers are timed in shift mode.

2.5 SLVT share
--------------

Cells are counted in the module of the level from its netlist or DEF.
Taps, fillers and decaps are not counted, and macros and partitions are
listed apart.

2.6 IR drop across the levels
-----------------------------

The partition's grid is fed from the top's, so their drops add. The check
reads ``ir_drop_pct`` from the ``report.json`` of each level's sign-off run
and adds the two for each rail. Where a report gives only its worst rail,
that figure is taken for every rail. A report of an early run, or one
without the figure, fails.

2.7 Reset simulation
--------------------

The netlist of the level runs in four states with the kit's cell models
and the macro models. All data inputs are held at 0. Core and lane clocks
run at unrelated phases, the resets are asserted for 40 core cycles and
released, the core first and each lane on its own edge, and the run goes on
for 400 core cycles. The control outputs listed below are sampled on every
falling core clock edge from the 20th cycle of reset on, and one unknown
sample fails.

=========  =====================================================================
Level      Control outputs
=========  =====================================================================
Partition  ``lane0_credit`` to ``lane3_credit``, ``wr_valid``
Top        ``lane0_credit`` to ``lane15_credit``, ``cmd_ready``, ``sts_valid``,
           ``m_axis_tvalid``, ``m_axis_tlast``
=========  =====================================================================

2.8 Scan shift
--------------

Before the simulation the check traces every chain through the netlists.
From each bit of ``scan_out`` it follows the net back through buffers,
inverters, lockup latches and assignments to the flop that drives it, and
on from each flop's scan input, until it reaches a bit of ``scan_in``. At
the top the trace enters a partition instance at its ``scan_out`` pin,
takes the partition's own traced chain, and leaves at the matching
``scan_in`` pin. It counts the flops of each chain and the spare flops
among them, which are the flops whose names start with ``spare_``. A
chain that reaches an undriven net or any other cell is open. The check
also counts the scan flops of the netlists, the partition's four times at
the top, and those whose scan input is on a net rather than a constant or
open. A netlist with no scan flop, or with none whose scan input is
connected, fails before the simulation.

The run holds ``test_mode``, ``scan_en`` and every reset high and the
functional clocks low, as shift mode's constraints do, and shifts a
pseudo-random pattern into every ``scan_in`` on the scan clock. All
registers start unknown, so the first known bit at a ``scan_out`` gives
the length of its chain. The next 64 bits must follow the input delayed
by that length. The inversion through the chain (each SDFH flop passes its
scan input to ``QN``) is found from the first bit and reported.

The check fails when any of the following holds.

* A chain's output stays unknown, is known before any input can reach it,
  or leaves the pattern.
* A traced chain is open, or a chain shifts through another number of
  flops than its traced chain holds.
* The chain lengths do not add up to the scan flops of the netlists.
* A scan flop has no scan input.
* The traced chains hold fewer spare flops than the netlists, so a spare
  flop is on no chain.

The figures give the length, inversion and spare flops of every chain
(``scan_chainN_length``, ``scan_chainN_inverted``, ``scan_chainN_spares``)
and the spare flops of the level (``scan_spare_flops``).

In the release run of release 2.0 at commit ``a4de394`` the check passed
at both levels with the figures below.

=========  ==========  ============================  ==================================
Level      Scan flops  Chain lengths                 Spare flops
=========  ==========  ============================  ==================================
Partition  3,987       3,659 (chain 0), 328          8, all on chain 0
Top        24,614      3,659 (chains 0, 2, 4, 6),    104, of which 8 on each of chains
                       328 (1, 3, 5, 7), 4,332 (8),  0, 2, 4 and 6, 38 on chain 8 and
                       4,334 (9)                     34 on chain 9
=========  ==========  ============================  ==================================

2.9 Rebuild time and start order
--------------------------------

The testbench sees only the ports, so it cannot time a rebuild from its
first survivor read. This check simulates the RTL testbench again with the
checker ``scripts/checks/rebuild_checker.sv`` bound into ``sre_top``, where
it watches the nets between the scoreboard, the rebuild sequencer, the read
scheduler and the allocator. The design and testbench files are those of
``design.json``. The nine runs that rebuild (erasure, conflict,
backpressure, header_errors, repeats, framing, config, lane_reset and
test_mode) are simulated one by one. Each must end normally with ``BENCH PASS`` as the
testbench's last line, pass the checker and check at least one rebuild. The
workload, core_reset and uneven runs have no rebuild and are not simulated
here.

The checker takes the cycles of a rebuild as listed below.

===================  ========================================================
Event                Cycle
===================  ========================================================
Start                ``rebuild_start_accept`` is high
First survivor read  the first ``rebuild_claim`` after the start
Write of a beat      the bank input register holds a rebuilt beat whose
                     registered grant (``bank_grant``) counted as a write
                     (``bank_write``), two cycles after the rebuild queue's
                     grant, and the SRAM takes it at the next edge (E4)
Last write           the 128th write after the start
===================  ========================================================

A rebuild runs from its start to its last write. The checker asserts the
rules of the *Dongying-SRE specification*, section 8.6.

* A rebuild takes at most 1,000 cycles from its first survivor read to its
  last write. A rebuild without its last write 1,000 cycles after its first
  survivor read fails in that cycle.
* A slot that enters rebuilding while no rebuild runs starts in that cycle.
* A slot still waiting at the running rebuild's last write starts one or
  two cycles after it.
* When both slots enter rebuilding in the same cycle, slot 0 starts.

It also fails a start while a rebuild runs, a start with no slot waiting, a
rebuilt beat granted with its write suppressed, and a rebuild that has not
started or ended when the run ends. A core reset ends the running rebuild
without timing it.

The check on the RTL with the testbench of commit d564924 gave the figures
below, over the nine runs.

==========================  =====  ========================================
Figure                      Value  Limit
==========================  =====  ========================================
``rebuilds_checked``        25     at least one in each run
``rebuilds_queued``         2
``rebuild_time_max``        518    1,000
``rebuild_time_min``        517
``idle_start_delay_max``    0      0, from entering rebuilding
``queued_start_delay_max``  1      2, from the running rebuild's last write
``rebuild_ties``            0
==========================  =====  ========================================

The erasure run checks six rebuilds and the conflict run three, one of them
queued in each. Without a conflict a rebuild takes 517 cycles. The 128
survivor reads lie four cycles apart (508 cycles), and the last beat is
written nine cycles after its read. In two rebuilds a bank conflict delayed
the grant of the last beat by one cycle, which gives 518.

On the faulty copies of section 4 the slowed sequencer takes 1,533 cycles
for every rebuild, and the held start comes four cycles after the last
write. The testbench ends with ``BENCH PASS`` on both copies, and only the
checker fails them.

2.10 Lockstep benches
---------------------

Each unit whose logic moved across a register in release 3.0 has a
lockstep bench under ``tests/lockstep/UNIT``, which runs the unit beside
its module of release 2.1 and compares their outputs in every cycle
(*Dongying-SRE specification*, section 15.3). The drain's reference is
that module with the two pacing changes of release 3.1 applied by the
reference generator (``tests/lockstep/drain/r21.sed``: seven credits and
words, and the next chunk group taken in the cycle of the last claim), so
that the bench compares the queue structure. The check runs each bench
with the simulator and then each of the unit's wrong copies, which must
end in BENCH FAIL. A bench that does not end in BENCH PASS, or a wrong
copy that is not rejected, fails the check. The wrong copies are those of
the table below.

==================  ==================================================================
Unit                Wrong copies
==================  ==================================================================
write crossbar      the bank target decoded from the chunk bits in place of the
                    fragment bits, and a head register that misses a word pushed
                    into the entry it moves to
drain               a chunk counted as drained when its last beat enters the output
                    buffer, and a pipeline word that passes words waiting in the
                    store
command             the accept flag loaded in the cycle before ``cmd_ready`` rises
==================  ==================================================================

3 Floorplan check
=================

``scripts/check_floorplan.py`` reads a placed DEF with the LEF views and
the flow settings of its level. ``make check-floorplan LEVEL=NAME`` runs
it on ``place/place.def``, the layout after placement and before the clock
tree and the scan stitch, and writes ``reports/check_floorplan.txt``. In
continuous integration ``make ci-flow`` places the partition and runs the
check and its faulty case. Each rule prints one ``PASS``, ``FAIL`` or
``SKIP`` line, and the check exits with status 1 when a rule fails.

The rules are listed below with the figures of the flow settings.

=====================  =========  ===============================================================
Rule                   Levels     Pass condition
=====================  =========  ===============================================================
views, placed          both       every component has a LEF view and a place
macro placement        both       every macro inside the die, fixed and clear of the others
keep-outs              both       no standard cell within 2.0 um of a macro
rows beside macros     both       no row under a macro or its keep-out, and no row piece beside
                                  a macro shorter than 14 um
taps                   both       a tap cell in every row piece
routing layers         both       signal wires and pins up to M6 in the partition and M7 at the
                                  top, supply wires up to M6 and M9
pin spacing            both       pins on one edge and layer at least 0.096 um apart
utilization            both       cells and macros cover at most 70% of the core, and in the
                                  partition at least 45%, the starting 50% less 5 points
outline                partition  width over height within 5% of 2.0
pin sides              partition  each lane's pins on the south edge in its quarter, the lane
                                  clock within 1 um of the group's centre, the core ports on
                                  the north edge with ``core_clk`` within 1% of the width from
                                  the centre, the test pins on the west edge
pin sides              top        each lane's pins on the south edge under its partition, the
                                  lanes in order from west to east, the stream and core ports
                                  on the north edge with ``core_clk`` at the centre, the test
                                  pins on the west edge
partitions             top        four partitions on the south edge, none turned, channels of
                                  at most 12.0 um
macro orientation      partition  one FIFO macro in each lane's quarter, pin edge towards the
                                  middle of the quarter
macro orientation      top        the banks in mirrored pairs with their pin edges facing each
                                  other, and the north edge of each bank above the partitions'
M6 bands               partition  M6 blockages across the whole width over at least a third of
                                  the height (less one point)
port registers         partition  every registered port reaches its register through at most
                                  three buffers or inverters within 20 um of its pin (skipped
                                  at the top)
scan enable            both       ``SE`` connected on every SDFH flop
scan chains            both       every scan input driven by a flop output, a lockup latch or a
                                  ``scan_in`` pin (skipped while no scan input is connected, as
                                  on the placed layout)
spare groups           both       as many groups as the settings give (8 and 72), each with the
                                  tie cell and the cells of the settings
spare names            both       every spare named ``spare_<group>_<cell>`` with an optional
                                  ``_<n>``, and no other cell whose inputs are all tied and whose
                                  outputs drive nothing
spare gates            both       every gate input on a tie net, no gate output with a load
spare flops            both       at least one spare flop, and on each ``SE`` on a net that is
                                  not tied, ``D`` on a tie net and ``CLK`` on a net shared with
                                  the clock pin of a design cell or with a clock port
spare reach            both       every logic cell within 25 um of the centre of a spare group
=====================  =========  ===============================================================

On the placed layouts of the release run of ``a4de394`` both levels
passed every rule, with every logic cell within 20.9 um of a spare group
in the partition and within 22.9 um at the top. An earlier build had
failed the partitions rule at the top with a channel of 12.03 um, which
the floorplan's stepping of partitions by whole 432 nm has removed.

The faulty case ``tests/cases/floorplan_bad/bad.def`` is a partition of 130
x 65 um with four FIFO macros, two rows with their taps, a lane capture
flop, an inverter and two spare groups. Its faults and the rules that
reject them are listed below.

=================================================  ==================
Fault                                              Rule
=================================================  ==================
lane 0's FIFO macro mirrored, its pins away from   macro orientation
the lane logic
an inverter in the keep-out of lane 1's FIFO       keep-outs
macro
a row under lane 0's FIFO macro                    rows beside macros
``lane0_clk`` on the north edge                    pin sides
``core_clk`` and ``wr_valid`` 0.048 um apart       pin spacing
no M6 blockage                                     M6 bands
the capture flop and a spare flop without ``SE``   scan enable
one spare flop without ``SE``, one with ``D``      spare flops
open
two spare groups instead of eight, short of most   spare groups
of their cells
=================================================  ==================

``make check-floorplan-bad`` passes only if the check exits with status 1,
fails the first eight rules of the table, and counts one spare flop
without scan enable and one with ``D`` not tied. At commit ``6aae2ee`` the
check failed eleven rules on the case: those of the table, the
utilization (77.2%) and the spare reach (55.2 um), which follow from its
small size.

4 Faulty cases
==============

Each check is shown to reject a small faulty input from
``tests/cases/checks/``. ``make checks-bad`` runs them all, and each target
passes only if its check fails and names every fault listed below.

============================  ================================================================
Target                        Faults named
============================  ================================================================
``check-lane-window-bad``     hold margin, insertion and skew of a slow lane tree, setup
                              margin of late data, a lane with no tree
``check-core-clock-bad``      insertion, partition skew and hierarchy skew of a slow trunk, a
                              top register on the clock pin
``check-gray-buses-bad``      a bit over 900 ps, a spread over 150 ps, a missing read pointer
``check-flat-timing-bad``     a partition path longer than the period, missing parasitics
``check-slvt-bad``            40% SLVT cells
``check-ir-sum-bad``          drops adding to 3.3% on one rail, a report of an early run
``check-reset-sim-bad``       a credit output from a flop without reset
``check-scan-shift-bad``      a chain open after its first flop, seen as an output that stays
                              unknown, an open traced chain and two scan flops without a scan
                              input, and a spare flop on no chain
``check-rebuild-bad``         a sequencer slowed to one credit of its source queue, a queued
                              start held three cycles after each rebuild, each in the erasure
                              and conflict runs on a patched copy of the RTL
============================  ================================================================

5 Limits
========

The checks do not cover the following.

* Timing is taken one corner at a time, with the sign-off constraints. The
  lane and core trees are judged at SS only. Crosstalk is not included.
* The core clock check leaves out macro clock pins, whose latency the
  sign-off clock checks judge at each level.
* The Gray bus check finds its registers by name, so renamed registers
  fail the check rather than pass it.
* The reset simulation holds every data input at 0 and runs without
  timing. It shows only that the control outputs are known, not that they
  hold the values of the *Dongying-SRE interface definition*.
* The scan shift simulation runs without timing. It finds no hold fault on
  a shift path, which the sign-off timing of shift mode covers, and it
  tests no capture cycle. Its trace passes only buffers, inverters, lockup
  latches and assignments, so a chain through any other cell is reported
  open, and it tells a spare flop by its name.
* The floorplan check reads the placed layout, before the clock tree and
  the stitch. It sees no chain, and it sees each spare flop on the clock
  net that placement gave it, not on its leaf. The reach of the spare
  groups is measured from the centres of their placed cells. Continuous
  integration runs it on the partition only.
* The IR check adds the two reported drops. It does not analyze the
  combined grid.
* In the own checks of release 1.1 the rebuild check saw both slots enter
  rebuilding in the same cycle once (the tie of the erasure run), and slot
  0 started, so the slot order of a tie is seen in one case. It runs on
  the RTL only, and it finds the top's nets by name, so a renamed net stops
  the simulation rather than passing it.
