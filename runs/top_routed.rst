..  ===========================================================================
..  top_routed.rst: first routed tops
..  ===========================================================================

=======================
First routed top levels
=======================

The top was taken from placement to GDS on the routed partition's views: a LEF with the M6 bands open and Liberty of SS, FF and
TT, each corner written in its own session with ``test_mode`` at 0. The RTL
was that of the working tree at the time. Every run below had twelve banks
but the last, which had eight, since ``BANKS`` was set back to 8 from a
recount of the placed cells between the two runs of the last table.

Electrical repair at global route
---------------------------------

The first run reached -29.8 ps of setup at SS on global-route estimates,
before any repair. Electrical repair on every net then added 23,984
buffers and resized 17,175 cells::

    [INFO RSZ-0037] Found 8705 long wires.
    [INFO RSZ-9972] Found 20209 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 23984 buffers in 22200 nets.

No slew, capacitance or fanout limit was broken at that point. The router's
repair sharpens the edges of nets that pass over a hardened block against
coupling, which no limit of the specification asks for. Setup repair after
it ended at -60.4 ps (TNS -7,669 ps), and the run was stopped before
detailed routing. Electrical repair at global route now runs only where a
limit is broken.

============================  ================  ================
Figure at global route, SS    Repair on all     Repair on limits
============================  ================  ================
Setup slack                   -60.4 ps          +29.6 ps
Total negative slack          -7,669 ps         0
Hold slack, FF                +21.7 ps          +24.7 ps
Cells                         91,352            68,432
Cell area                     11,149 um2        9,557 um2
Overflow                      0                 0
============================  ================  ================

Routed top
----------

The second run routed in 81 s with no violation, 1,265 mm of wire, and
went to GDS with no DRC marker, wiring fault or antenna violation. The ECO
stage found nothing to repair. Sign-off's slack, electrical and clocks
groups gave the figures below.

============================  ================
Figure                        Routed top
============================  ================
Setup slack, SS, func         -190.0 ps
Setup slack, TT, func         +108.9 ps
Setup slack, SS, shift        +201.6 ps
Hold slack, FF                +16.4 ps
Hold slack, SS                +40.2 ps
Core insertion, SS            461 ps
Core clock skew               30.5 ps
Port register skew            10.4 ps
Clock slew, TT                28.5 ps
============================  ================

The one miss was the functional budget of ``scan_out[6]``, the end of chain
0 in ``u_channel3``, whose port stands on the west edge 450 um away::

    u_channel3/scan_out[0] (sre_channel)      0.3127  0.5859 v
    rebuffer37731/Y (BUFx3_ASAP7_75t_R)        0.0417  0.6276 v
    ... 13 more buffers ...
    scan_out[6] (out)                          0.0023  1.4030 v
    output external delay                              -0.1000
    slack (VIOLATED)                                   -0.1900

The layout constraints timed the scan outputs against ``scan_clk`` alone,
so repair never saw the functional budget of 100 ps against ``core_clk``.
A trial with that budget added to a copy of the layout constraints, the
flow otherwise the same, repaired the path: the flow's own timing of the
routed trial with the functional constraints gave ``scan_out[6]`` +207 ps
against -239 ps for the run above, and the layout constraints now carry
the budget. Sign-off's slack check of the trial then found one new miss::

    fail setup/func/SS: -0.005111 ns (at least 0), lane0_data[0] to
         u_channel0/lane0_data[0]; 1 of 22728 endpoints miss

Lane pins lie under their partition, which stood flush with the south
core edge, so no row was near them. The top's port buffers went to the
channels between the partitions, up to 50 um from their pins, behind
chains of slew buffers (eight on that path, 330 ps). The partitions now
stand 11 rows above the core edge, the macro halo and three rows in which
the lane port buffers are placed beside their pins.

Coupling cures
--------------

With the partitions raised, one slew violation at global route let
electrical repair run again, and it sharpened 21,065 nets over the
partitions with 26,068 buffers. The layout tool's own setting for these
cures is now off from the floorplan on (the tools' hook file), since
sign-off judges no coupling. The runs are compared below. The second had
eight banks against twelve, so only the repair counts compare directly.

==================================  ================  ================
Figure                              Cures on, 12      Cures off, 8
==================================  ================  ================
Limit violations at global route    1                 85
Buffers of electrical repair        26,068            209
Cells before and after repair       61,029 / 84,646   53,393 / 58,772
Setup slack at route, SS            +1.6 ps           +12.7 ps
Hold slack at route, FF             +27.3 ps          +19.5 ps
Router violations                   0                 0
==================================  ================  ================

Sign-off's slack and electrical groups passed on the second run, at
+27.9 ps setup (SS, func) and +20.3 ps hold (FF). Its placement, grid,
macros, LVS and routing checks passed too.

Scan clock at the partitions
----------------------------

Flat timing of the whole design in shift mode found -6.5 ps of hold at FF
on the write-pointer Gray bits of ``u_channel0`` into their first
synchronizer stage, where the partition alone has +19.3 ps. In shift mode
the routed top brought the scan clock to each partition's scan clock pin,
which feeds the lane trees, 35 to 45 ps before its core clock pin, which
it reaches through the top's scan clock mux and core tree (SS, mean of
early and late)::

    u_channel0/core_clk: (scan_clk ^) r 328.7:382.9
    u_channel0/scan_clk: (scan_clk ^) r 293.1:333.8

The clock stage now puts delay buffers ahead of each scan clock pin after
the tree until the two arrivals are within 8 ps. On the placed top one
BUFx2 a partition left them 7.4 ps apart at most.

Flat timing on the routed top built with it (commit ``bf63467``, sign-off
netlists and parasitics of a run with ``--only`` into
``build/signoff_try/sre_top``) passed in both modes, with shift mode
holding every reset inactive::

    mode   corner  setup_worst_ps  hold_worst_ps
    func   SS      46.8            49.5
    func   FF      214.0           19.3
    shift  SS      4034.9          34.9
    shift  FF      4460.6          4.7

The hold paths of ``u_channel0``'s write-pointer Gray bits went from
-6.5 ps to +4.7 ps at FF.

Not checked
-----------

Flat timing across the levels and the own checks were not run. The DRC
deck of the second run was stopped at 192 of about 220 windows by the
time limit of the run, so DRC is unchecked at the top. Outside the stock
rules its windows held 430 M4.S.2 and 7 M2.A.1 markers, which sign-off
had not judged yet; the first ones looked at end 24 nm from M4 wires that
stop at x = 252.056 um, with no shape at the other edge. The
clocks group was last run on the first routed top, where it passed. The
partition's views are functional, with ``test_mode`` at 0, so their lane
chains are related to the lane clock pins, which shift mode holds low: the
top's shift mode does not time the partitions' lane chains.
