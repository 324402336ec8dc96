..  ===========================================================================
..  release_2.1.rst: release run of release 2.1
..  ===========================================================================

======================================
Release 2.1: release run of 432c96e
======================================

Release 2.1 is release 2.0 with EVENT_MASK bit 8, which masks the DISCARD
events of reason 2, made as a metal-only change from the spare cells of
the routed top of release 2.0 (*Dongying-SRE specification*, section 14).
The release run was made in a fresh clone of commit ``432c96e`` with an
empty ``build/``, on a machine with nothing else running, with the command
``make signoff THREADS=8 SIGNOFF_TOP_CORES=14 SIGNOFF_ARGS=--release``,
so that each of the three sign-offs ran with the release bars, one
after another, each into its own folder (``build/signoff/NAME``). It
rebuilt both levels of
release 2.0 from the RTL to GDS, applied the patches of release 2.1 to a
copy of the sources, synthesized the patched top, ran the ECO stage on the
routed 2.0 top, signed off ``sre_channel``, ``sre_top`` and
``sre_top_eco`` one after another, and ran the own checks of both
releases. It ended with status 0 after 5,188 s and left the tree clean,
and ``make handoff THREADS=8`` then built the hand-off of release 2.1 in
187 s with its view, lane and constraint checks passing.

The verdict lines of the three sign-offs were::

    SIGNOFF PASS sre_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

and each list of own checks, of release 2.0 on ``sre_top`` and of
release 2.1 on ``sre_top_eco``, ended with all thirteen checks at PASS.
No item is pending in either release.

The netlist change
------------------

The ECO stage found the nets of the change by query on the routed 2.0 top
and took six cells of spare group 45, at (257.0, 141.6) um, the group
nearest to the joined cells (142.6 um in all) whose needed cells were
unused. Its log gives::

    ECO: bit 5 _26082_, load _26081_, load complement _26083_
    ECO: value bit 8 _14484_, reason 2 _14772_
    ECO: record event next state _25920_
    ECO: spare group 45 at (257.0, 141.6) um, 142.6 um from the joined cells in all
    ECO: 12 nets touched, 5 of them new
    ECO: wiring of 10404 nets near the change fixed for the route
    ECO: routing left 0 violations
    splice: 12 nets taken from .../change_routed.def, 5 of them new, 41953 kept from .../final.def
    ECO: 0 DRC markers, 0 wiring faults, 0 antenna violations

The cells and the nets that they join are listed below.

====================  ==============================================  ===========================
Instance              Inputs                                          Output
====================  ==============================================  ===========================
spare_45_NAND2x1_0    value bit 8 with reset (``_14484_``), twice     ``eco_value8_n``
spare_45_OAI22x1      load complement, ``eco_value8_n``, load,        ``eco_discard_good_next``
                      ``spare_45_SDFHx1_QN``
spare_45_SDFHx1       D from ``eco_discard_good_next``                ``spare_45_SDFHx1_QN``
spare_45_INVx2_1      ``spare_45_SDFHx1_QN``                          ``eco_discard_good``
spare_45_INVx2_0      old next state of ``record_event_valid``        ``eco_record_event_n``
spare_45_AOI22x1      ``eco_discard_good``, reason 2,                 ``eco_record_event_kept``
                      ``eco_record_event_n`` twice                    (``record_event_valid``/D)
====================  ==============================================  ===========================

Masks and wiring
----------------

The first trial of the route, with the whole routed design loaded and the
changed nets alone unrouted, closed with no marker but moved two nets that
the change does not join (``_11970_``, a jog taken from M4 to M2, and
``_12374_``, a patch on M4). Marking every other net do-not-touch did not
stop that. The stage therefore turns the wiring of every net within 10 um
of a changed net into fixed wiring in a session of its own, routes the 12
changed nets there on M2 to M4, and splices only their wiring into the DEF
of release 2.0. The spliced layout is read back and checked against every
wire. The frozen check of ``sre_top_eco`` then gave::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 12

with every kept item (ports, pins, pin order, outline, clock tree, base
layers) and every held layer passing. The masks are listed below.

=======  ===========================================================
Masks    Layers
=======  ===========================================================
Changed  M1, V1, M2, V2, M3, V3, M4
Held     V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, and the base layers
=======  ===========================================================

The 12 nets rerouted are the seven nets of release 2.0 that gain or lose
pins (the tie net of group 45, the load and its complement, value bit 8
with reset, reason 2, the old next state and the spare flop's chain link)
and the five new ones, as the specification derived before the first run.

Timing before and after
-----------------------

The worst setup at SS and hold at FF through each joined net, from the ECO
stage's own timing on extracted parasitics, are listed below in ps: on the
routed 2.0 top, with the change and its wires estimated, and on the
spliced layout.

=============================  ======  ======  ======  ======  ======  ======
Net                            2.0             Estimate        After
-----------------------------  --------------  --------------  --------------
\                              setup   hold    setup   hold    setup   hold
=============================  ======  ======  ======  ======  ======  ======
load (``_26081_``)             343.5   101.5   295.1   100.4   302.5   99.8
load complement (``_26083_``)  343.5   114.5   295.1   125.5   302.5   123.3
value bit 8 with reset         410.4   75.5    341.5   89.4    367.1   81.4
reason 2 (``_14772_``)         473.1   70.1    362.1   82.2    370.0   81.4
old next state (``_25920_``)   463.9   61.9    301.3   115.5   301.4   115.6
spare flop link                741.0   44.5    632.9   41.7    638.8   40.8
``eco_discard_good_next``      new             317.2   41.7    323.8   40.8
``eco_record_event_kept``      new             301.3   64.5    301.4   62.7
=============================  ======  ======  ======  ======  ======  ======

The worst slack of each configuration at every corner and mode, from
sign-off, is listed below in ps.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Top 2.0 setup   Top 2.0 hold    Top 2.1 setup   Top 2.1 hold
=====  ======  ==============  ==============  ==============  ==============
func   SS      +39.8           +45.1           +39.5           +45.1
func   TT      +154.5          +25.0           +155.5          +25.0
func   FF      +214.3          +13.3           +214.0          +13.3
shift  SS      +4,158.8        +45.1           +4,159.1        +45.1
shift  TT      +4,380.1        +25.0           +4,379.1        +25.0
shift  FF      +4,503.8        +13.3           +4,504.1        +13.3
=====  ======  ==============  ==============  ==============  ==============

The partition's figures are those of release 2.0: setup +123.5, +210.6
and +244.6 ps and hold +38.5, +26.4 and +13.0 ps at SS, TT and FF in the
functional mode, and shift setup +4,575.3, +4,681.8 and +4,741.5 ps with
the same hold. The flat timing of the own checks (both netlists and every
parasitic file, in ps) is listed below.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  2.0 setup       2.0 hold        2.1 setup       2.1 hold
=====  ======  ==============  ==============  ==============  ==============
func   SS      +42.7           +38.5           +42.7           +38.5
func   FF      +214.1          +13.0           +214.9          +13.0
shift  SS      +4,094.6        +35.3           +4,094.5        +35.3
shift  FF      +4,468.2        +3.8            +4,468.3        +3.8
=====  ======  ==============  ==============  ==============  ==============

The flat shift hold of +3.8 ps at FF, the thinnest figure of release 2.0,
did not fall. The change sets no worst path. Its joined paths keep more than 300 ps of
setup and 40 ps of hold, so no repair was needed, and the group's BUFx4
stays free.

Bench
-----

The bench patch of release 2.1 adds the cases below to the config run,
each checked against the patched model, whose free outcomes follow the
*Dongying-SRE interface definition*, section 7.3.

=================================================  ==========================================
Case                                               Result on the release 2.1 RTL
=================================================  ==========================================
Read retry burst: 24 repeats on six lanes and      8 events kept, 20 lost: the queue overflows
four HDR_TAG, status held, mask 0
The same burst with 0x100, then with 0x120         4 kept (the HDR_TAG), none lost, no lost
                                                   flag
Bit 8 set and cleared in turn with 8 repeats on    8, 7, 6, 3 and 0 repeats met the new mask;
their way, at 12 to 24 cycles                      a repeat sent after each write follows it
A repeat racing STRIPE_CLOSE with 0x100, at 15,    reason 0 reported twice, reason 2 hidden
17, 19 and 21 cycles                               twice; both outcomes must appear
A repeat racing STRIPE_CLOSE with 0x120            hidden
Core reset in mid-traffic with 0x102, then an      every event reported: the reset cleared
HDR_SLOT from the first lane edge after it         bit 8
=================================================  ==========================================

The header_errors run writes 0xFFFF_FF89 as the case of bit 8 set and bit
5 clear, and the case of ignored bits moves to 0xFFFF_FE89. The config run
prints ``FIGURE discard_mask_mismatches 0``, the goal of ``sre_top_eco``.
The twelve runs took 19.8 s against 16.4 s before. With the RTL patch left
out, in a scratch copy, the config run failed on unexpected reason 2
DISCARDs, a burst that kept 8 events and a false lost flag, and
header_errors on an unexpected reason 2 DISCARD.

The main-line bench gained one check and one case for the mutant
survivors of release 2.0 (``runs/mutant_survivors.rst``): after a lane
reset the lane's credit stays low for four lane edges, and the lane_reset
run gives lane 0 a 2 ns reset in mid-fragment. It kills partition mutant
104. The other six survivors change nothing that the specification fixes
at the top's ports (*Dongying-SRE specification*, section 10.1).

Sign-off's mutant figures (all mutants and control mutants) before, in
the release run of release 2.0, and after, in this run, are listed below.

==================  ==================  ==================
Configuration       Release 2.0         Release 2.1 run
==================  ==================  ==================
``sre_channel``     90.0% and 90.0%     90.0% and 95.0%
``sre_top``         100% and 90.0%      100% and 90.0%
``sre_top_eco``     (none)              100% and 90.0%
==================  ==================  ==================

The partition's survivors are now 23, 25, 30 and 108, and the top's 96
and 106, each with its reason in section 10.1 of the specification.
Coverage stays 100% of lines and branches in the partition and 99.7% and
99.7% at the top.

Own checks
----------

Both lists of own checks passed with the same figures, except where the
change reaches: core insertion 458.4 ps with skew 23.0 to 23.1 ps in each
partition and 48.6 ps over the hierarchy; lane setup margin 221.8 ps and
hold margin 214.8 ps at SS and 290.5 ps at FF; Gray spread 23.8 ps and
slowest bit 216.8 ps; summed IR drop 1.63% of VDD and 1.46% of VSS; SLVT
0.6% and 3.4% of cells; scan shift through every chain, with chains 8 and
9 at 4,332 and 4,334 flops as in release 2.0; no unknown output in the
reset simulation; rebuilds of 517 to 518 cycles.

Continuous integration (``.ci/run`` in a fresh clone of ``432c96e`` with
an empty ``HOME``, on an otherwise idle machine, just before the release
run) passed its nine steps in 1,002 s, with the function checks of
``sre_top_eco`` on the patched copy among them.

What was not run
----------------

* No DISCARD of reason 1 occurs in any run, so a change that dropped the
  generation term from the bit 8 select survived a hand-made mutant run
  of the new logic. A reason 1 DISCARD needs a record in flight across a
  close, a drain and a reopen, which takes more than 150 cycles. Sign-off's
  own draw put no mutant in the new logic.
* The proofs of section 10.1 of the specification are arguments from the
  logic; no formal tool was run on them.
* The shift views and the top's own views were not checked against flat
  timing; the view check compares the partition's functional views only.
* DRC covers the windows that sign-off draws, as in earlier releases.
* The offset window between the partition's scan and core clock pins was
  derived on the layouts of the development build of this release, not
  on those of the release run
  (*Dongying-SRE integration notes*, section 3.2); a later base should
  budget it in the partition's shift constraints.
