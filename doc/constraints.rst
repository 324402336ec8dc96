..  ===========================================================================
..  constraints.rst: timing budgets and exceptions of both levels
..  ===========================================================================

===============================
Dongying-SRE timing constraints
===============================

Both levels are timed in functional mode and in scan shift mode, at the
slow and fast corners with 5% on-chip variation. The core clock runs at
1.2 GHz (833 ps) in the 1.2 GHz grade and at 1.0625 GHz (941 ps) in the
1.0625 GHz grade, the sixteen lane clocks at 200 MHz with unrelated
phases, and the scan clock at 100 MHz. This note derives the budgets that
the constraint files state and gives the reason for every exception. Times
in the files are in ps and loads in fF.

1 Constraint files
==================

Each level has one file for each timed mode, one for synthesis and layout,
and shared parts that these read. The files are listed below.

==============================  =========  ===================================================
File                            Level      Use
==============================  =========  ===================================================
``sre_channel_func.sdc``        partition  functional mode
``sre_channel_shift.sdc``       partition  shift mode
``sre_channel_flow.sdc``        partition  synthesis and layout, both modes at once
``sre_channel_views.sdc``       partition  timing views, the layout set without port drivers
``sre_channel_common.sdc``      partition  drivers, loads, derates, reset bounds (shared)
``sre_channel_interfaces.sdc``  partition  functional port budgets, crossings (shared)
``sre_top_func.sdc``            top        functional mode
``sre_top_shift.sdc``           top        shift mode
``sre_top_flow.sdc``            top        synthesis and layout, both modes at once
``sre_top_common.sdc``          top        drivers, loads, derates, reset bounds (shared)
``sre_top_interfaces.sdc``      top        functional port budgets (shared)
``sre_grade.sdc``               both       core period of the speed grade (shared)
==============================  =========  ===================================================

Every set that defines the core clock reads its period from
``sre_grade.sdc``, which maps the grade setting ``SRE_GRADE`` to 941 ps
(1062) or 833 ps (1200). Each sign-off mode sets the grade as a Tcl and
environment variable, and the layout flow and the project's checks take
it from ``GRADE`` in the Makefile, 1200 by default. A set read without a
grade stops with an error.

The layout sets leave ``test_mode`` and ``scan_en`` free, so the scan
clock and the functional clocks reach the registers together and shift
paths are repaired for hold with the functional ones. The two clock kinds
are then logically exclusive behind the clock muxes. Port budgets that
count from the mean clock arrival take their reference register from the
sign-off helper, so the layout flow reads its set again once the clock
tree is built.

2 Clocks
========

The clocks are listed below with their entry points.

=============  ===========  ==============  ==================================================
Clock          Period (ps)  Uncertainty     Entry
                            setup / hold
=============  ===========  ==============  ==================================================
``core_clk``   833 or 941   30 / 8          top port, through the top's scan clock mux
``laneN_clk``  5,000        100 / 8         lane clock pin of the partition, through the
                                            partition's scan clock mux
``scan_clk``   10,000       100 / 8         every scan clock mux
=============  ===========  ==============  ==================================================

In shift mode the top's mux drives the scan clock into the partition's
``core_clk`` pin. The partition's shift set therefore defines ``scan_clk``
on both its ``scan_clk`` and ``core_clk`` pins. The top's tree may deliver
it to the two pins up to 50 ps apart either way. The first stages of the
synchronizers between the core and lane trees (write pointer, stop flag,
read pointer and ready flag of each lane, 64 registers) therefore carry
58 ps of hold uncertainty in the partition's shift and layout sets, 50 ps
above the clock's own, so the partition's hold repair covers the offset.
A source latency window on the scan clock would have taken the same 50 ps
from the tester's output hold at every port, and a second scan clock has
no limits in the specification.

An uncertainty set on a pin replaces that of its clocks there, for setup
as well as hold, so the shift set gives the 64 registers the scan clock's
100 ps of setup uncertainty too. The layout set still gives them the hold
uncertainty alone. The router, whose timing reports show each clock's own
setup uncertainty at these registers (30 ps for the core clock, 100 ps for
the lane and scan clocks), lays them out as intended, but a timer that
follows the SDC strictly, such as OpenSTA 3.1, times their setup with
none. A pin takes one value for all of its clocks, and the core-side
registers carry both the core clock (30 ps) and the scan clock (100 ps)
in layout, so no setup value keeps the layout of release 3.1: either one
moved the partition's placement and every stage after it in trial
layouts (*Release 3.2: release run of a1ee8f8*, section 1). The layout
set keeps its form until the levels are laid out again, and is listed
among the known weaknesses (*Dongying-SRE*, section 1).

3 Modes
=======

Each mode is set by case analysis on the test ports. Clock and scan ports
that a mode's muxes leave unused are held low, so that every input is
either timed or constant. The settings are listed below.

=====  ================  ===============  =====================================
Mode   ``test_mode``     ``scan_en``      Also held low
=====  ================  ===============  =====================================
func   0                 0                ``scan_clk``, ``scan_in``
shift  1                 1                ``laneN_clk`` (both levels),
                                          ``core_clk`` (top)
=====  ================  ===============  =====================================

4 Port budgets
==============

4.1 Lanes
---------

Lane data, valid, first and last are valid from 400 ps before to 400 ps
after the rising edge of the lane clock at the pin. Against that clock the
input delay is therefore 5,000 - 400 = 4,600 ps at most and 400 ps at
least. The credit toggle has an output delay of 2,000 ps, which leaves
2,900 ps after the setup uncertainty for the credit flop and its wire.
Both are counted from the lane clock at its pin, not from the mean clock
arrival, because the clock is forwarded with the data.

4.2 Command, status and drain
-----------------------------

The stream ports of the top are counted from the mean core clock arrival
at the registers. The budgets are derived below.

======================  ============  ==============================
Ports                   Outside (ps)  Inside, after 30 ps uncertainty
                                      (ps), 833 / 941 ps period
======================  ============  ==============================
inputs (``cmd_valid``,  470           333 / 441, port to register
``cmd_data``,                         setup
``sts_ready``,
``m_axis_tready``)
outputs                 425           378 / 486, register clock to
                                      port
======================  ============  ==============================

The minimum delays are 0 ps in both directions. The budgets outside are
the same in both grades, because the neighbours' delays do not shrink
with this block's clock.

4.3 Partition core ports
------------------------

A core path that crosses the partition boundary gets 40% of the period
inside the partition and 60% at the top. With 833 ps these are 333.2 ps
and 499.8 ps, and with 941 ps 376.4 ps and 564.6 ps. The partition's input
and output delays are set to 60% of the grade's period, rounded (500 or
565 ps), against the mean core clock arrival. Every partition port
is registered next to its pin on both sides except the write port
(``wr_valid``, ``wr_kind``, ``wr_addr``, ``wr_data``), whose top-side
registers are the source queue entry above the partition and the
allocator's address copy at the centre. The top's 500 ps at 833 ps, less
30 ps of uncertainty and the register setup, therefore covers about
250 um of repeated wire to the allocator. The minimum delays are 0 ps.

4.4 Scan ports
--------------

In shift mode the tester drives every input at the middle of the scan
period and strobes every output at its end, so every input has a delay of
5,000 ps and every output 5,000 ps at most and 0 ps at least, against the
mean scan clock arrival. In functional mode the scan inputs are held low.
A scan output then shows the last register of its chain and has no
receiver. It keeps a nominal output delay of 100 ps against the clock of
that register, which is the core clock for chains 2p, 8 and 9 and the
clock of lane 3 of the partition for chain 2p+1.

5 Crossings and resets
======================

Every lane clock is asynchronous to the core clock and to every other
lane. Each path between them ends on a synchronizer and keeps a bound of
900 ps (``set_max_delay -ignore_clock_latency``) with its hold check
removed. The bound is the specification's limit for every crossing, and
it is longer than the 833 ps core period of the 1.2 GHz grade. At most one
Gray bit is in flight when the destination samples because the bit spread
of each bus is held to 150 ps. The framing stop and the lane ready flag
are single bits, so a longer delay only makes them arrive later.

The resets are asynchronous inputs. They take the same bound from the port
to every register they reach, and no hold check. After a lane reset the
core side can sample a false write pointer up to one core edge ahead of its
own lane reset, which causes no read, because the core side's FIFO read is
gated by its lane reset. At the top the lane resets only pass to the
partitions, so they are bounded up to the partition reset pins. In test
mode the reset synchronizers are bypassed. Shift mode holds every reset
inactive by case analysis, as the scan protocol does and the scan shift
simulation drives them: with the scan enable high no flop takes its
functional input, so a reset during shift could only upset the chains. The
bypass paths from the reset ports are therefore timed in no mode. A capture
mode that pulses a reset would need them timed against the tester, and has
not been defined.

6 Drivers, loads and derates
============================

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``.
Outputs carry 5 fF at the partition and 10 fF at the top. The timing
views of the partition are written without port drivers, because the
driver's delay would otherwise enter every arc of the view.

Cell and net delays are derated by 5% early and late. The SRAM macros
(``fakeram_256x128``, ``fakeregfile_64x64``) have a typical view only and
are derated by 10%. The partition is timed at the top by its own views of
each corner, so it takes the 5% of other cells.

7 Exceptions
============

Every exception in the constraint files is listed below with its reason.
Each also has its reason in a comment beside it.

============================================  =========  ===============================================
Exception                                     Modes      Reason
============================================  =========  ===============================================
case analysis on ``test_mode``,               func,      selects the mode
``scan_en``                                   shift
case analysis on ``scan_clk``, ``scan_in``    func       unused behind the clock muxes and ``scan_en``
case analysis on ``laneN_clk``,               shift      unused behind the clock muxes
``core_clk`` (top)
case analysis 1 on ``core_rst_n``,            shift      the scan protocol holds every reset inactive
``laneN_rst_n``                                          while the chains shift (section 5)
``set_max_delay 900`` and hold cut between    func,      asynchronous clocks, every path ends on a
each lane clock and the core clock            layout     synchronizer (section 5)
``set_max_delay 900`` and hold cut from the   func,      asynchronous inputs into reset synchronizers,
resets, and at the top to the partition       layout     or straight to the registers in test mode
reset pins                                               while the layout leaves ``test_mode`` free
``set_max_delay 900`` and hold cut from the   func,      with ``scan_en`` low the next lane ignores
lockup latches to the lane clocks             layout     its scan input, so the hop is a lane to lane
                                                         crossing that carries no data
logically exclusive scan and functional       layout     the muxes pass one clock kind at a time
clock groups
============================================  =========  ===============================================

The lockup latch bound applies only where the netlist holds the stitched
chains. Every bound is 900 ps, the longest ``set_max_delay`` that the
specification allows. No path has a full false path, a multicycle path or
an asynchronous clock group.

8 Checks run
============

An early sign-off run passes the sdc, constrained and exceptions checks in
both modes on the synthesized netlist of each level, and on the partition
after clock tree synthesis with its chains stitched, where the lockup
latch bounds match their paths and the taps pass too. The crossings check
passes on that partition and, with the partition's placed views, on a
synthesized top, except for the partition scan outputs, which the views
written before stitching do not yet time. The routed database of either
level has not been checked against these constraints yet.

9 Hand-off constraints
======================

The constraint files above source the sign-off helper for the mean clock
arrival, which an integrator does not have. ``make handoff-sdc`` therefore
writes one stand-alone file for each level and mode,
``build/handoff/LEVEL/LEVEL_MODE.sdc``, from a timing session of the routed
level (``build/LEVEL/final.v`` and ``final.spef``, with SS and FF loaded
together). The top is timed with the partition's timing views of each
corner, as sign-off times it. Every constraint that the project's file runs
is written with its values as resolved, in ps and fF, under the section
titles and with the reason comments of the project's files. A budget
against the mean clock arrival is written with the register clock pin that
the helper picked (``-reference_pin``), which is the register nearest the
mean at both corners. The files name registers of the routed netlists, so
they are written again for every new layout.

9.1 Read-back check
-------------------

Each file is read back in a fresh session of the same kind, and so is the
project's own file of that level and mode. The two sessions must give the
same worst setup and hold slack at SS and FF within 0.1 ps. The constraints
that the timer writes back from each session must be the same lines, and
the hand-off file must add no warning to those of the project's file. A
session that stops or leaves a table that cannot be read fails the check.
The comparison is written to ``build/handoff/sdc_check.txt``. On the
routed databases of both levels the check passed. Both files gave the
worst slacks below, with a difference of 0.00 ps in every row.

===========  =====  ======  ================  ===============
Level        Mode   Corner  Setup slack (ps)  Hold slack (ps)
===========  =====  ======  ================  ===============
sre_channel  func   SS                 66.70            50.15
sre_channel  func   FF                223.63            19.45
sre_channel  shift  SS               4607.47            50.15
sre_channel  shift  FF               4756.52            19.45
sre_top      func   SS                 38.26            59.55
sre_top      func   FF                211.50            20.96
sre_top      shift  SS               4016.20            59.55
sre_top      shift  FF               4456.73            20.96
===========  =====  ======  ================  ===============

The constraints written back were the same 1,665, 1,237, 4,576 and 3,406
lines for the four files in the order above. ``make handoff-sdc-bad``
shows the check failing on two faulty copies of the partition's functional
file. With the input budget of the core ports raised from 565 to 700 ps,
setup slack falls by 47.88 ps at SS and 106.37 ps at FF and 101 lines of the
written-back constraints differ. A copy cut short inside a command cannot
be read, and the check fails for want of a table.

9.2 Limits of the comparison
----------------------------

Sign-off reads each corner in a session of its own, where the helper picks
the register nearest that corner's mean, which is not always the register
of the hand-off file. The common clock path to a different register moves
the slack of port paths. Read in sessions of one corner, the two files gave
the same worst hold slack, worst setup slack within 0.24 ps (on port paths
with more than 200 ps of slack) and port path slack within 3.9 ps. These
figures were taken once and are not part of the check.

A flat session of the top, with the partition's netlist and parasitics in
each instance, averages the core clock over the partitions' registers as
well, so the project's top files pick a partition register there. Flat
worst setup at FF in functional mode was then 213.4 ps with the project's
file against 211.5 ps with the hand-off file. The top has no register on a
lane clock, so the scan outputs of chains 2p+1 count from the lane clock
pin in sign-off and in the hand-off file alike.
