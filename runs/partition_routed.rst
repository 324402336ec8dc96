..  ===========================================================================
..  partition_routed.rst: first routed channel partitions
..  ===========================================================================

==============================
First routed channel partition
==============================

The partition was taken from placement through scan stitching, clock tree
synthesis, global and detailed routing, the ECO stage and the GDS merge,
and checked with the sign-off groups slack, electrical and clocks. The RTL
was that of the working tree at the time, with the partition's units still
changing, so the cell counts of the two runs differ.

Cause
-----

The first routed partition met setup and hold at every corner in both
modes, and failed two electrical and clock items::

    fail port_buffers: 276 ports meet logic with no buffer or pad between:
         core_rst_n, lane0_data[0], lane0_data[10], ... and 271 more
    fail slew/func/TT: 60.213 ps (at most 60),
         u_lane1.u_write.async_word_count[5]$_DFFE_PP0P_/CLK; 4 of 4120 pins over

Only the scan ports had buffers, which the stitching stage adds. The slow
clock pins shared a leaf of the lane 1 tree with the FIFO write clock,
which the clock stage had joined to the nearest register's leaf net after
the tree was built, so that leaf drove the macro's clock pin on top of the
registers it was sized for.

Fix
---

The placement stage now puts a buffer on every input and output port
before global placement (372 inputs and 147 outputs). A macro clock pin
now gets a clock buffer of its own, of the same cell as the nearest
register's leaf buffer and driven from the same parent net, so the macro
is clocked at the registers' level without loading their leaf.

The figures of both runs are listed below, from the sign-off run (slack and
clock figures) and the flow's final stage (cells, area, DRC).

============================  ================  ================
Figure                        First run         Fixed run
============================  ================  ================
Setup slack, SS               +51.8 ps          +100.5 ps
Hold slack, FF                +17.8 ps          +18.0 ps
Hold slack, SS                +44.8 ps          +48.0 ps
Clock slew, TT                60.2 ps           26.4 ps
Core insertion, SS            156 ps            151 ps
Clock skew                    55.2 ps           37.8 ps
Ports without a buffer        276               0
Cells                         17,336            18,092
Cell area                     3,047.7 um2       3,064.6 um2
Router violations             0                 0
Global route overflow         0                 0
============================  ================  ================

The setup gain is mostly the RTL's, whose core paths were shortened
between the runs. Each lane tree reached its registers at 133 to 141 ps at
SS, under the 250 ps that the lane window allows.

Not checked
-----------

Only the slack, electrical and clocks groups were run. The flow's own final
report, which extracts with coupling capacitance kept, read -18.6 ps of hold
at FF on the FIFO read addresses where sign-off read +18.0 ps; the final
stage now reports from the same extraction mode as the ECO stage. The
1,340 hold buffers of the clock stage are mostly on the FIFO macro inputs,
as the macro views ask for 50 ps of hold.
