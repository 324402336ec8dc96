..  ===========================================================================
..  top_routed.rst: first routed tops at twelve banks
..  ===========================================================================

=======================
First routed top levels
=======================

The top at twelve banks was taken from placement to GDS on the routed
partition's views: a LEF with the M6 bands open and Liberty of SS, FF and
TT, each corner written in its own session with ``test_mode`` at 0. The RTL
was that of the working tree at the time.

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
sign-off judges no coupling. The runs are compared below.

============================  ================  ================
Figure                        Cures on          Cures off
============================  ================  ================
Buffers of electrical repair  26,068            209
Setup slack at route, SS      +1.6 ps           +12.7 ps
Hold slack at route, FF       +27.3 ps          +19.5 ps
Cells                         85,892            58,772
Cell area                     10,875 um2        8,221 um2
Router violations             0                 0
============================  ================  ================

The partition pins were reached at 281 to 295 ps and the top's registers
at 433 to 474 ps (SS, after the tree, placement estimates), so with the
partition's 151 ps of insertion the two levels met within about 40 ps.
The bank clock pins, each driven by a buffer of its own, came 80 to 110 ps
after the registers, because every bank's clock pin sits at its top corner,
about 100 um from the nearest register.

Not checked
-----------

Flat timing across the levels and the own checks were not run. The
partition's views are functional, with ``test_mode`` at 0, so their lane
chains are related to the lane clock pins, which shift mode holds low: the
top's shift mode does not time the partitions' lane chains.
