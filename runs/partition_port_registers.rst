..  ===========================================================================
..  partition_port_registers.rst: first placements of the channel partition
..  ===========================================================================

==========================================
Partition placement and its port registers
==========================================

The partition RTL was synthesized at SS (10,099 cells, 9.7% SLVT) and placed
in an outline of 106.38 x 54.27 um, sized for 50% utilization with every flop
counted at the size of its scan twin. Both runs below meet the 941 ps clock
at SS in functional mode with placement-estimated wires.

Cause
-----

The first placement left some write-port registers far from their pins. The
floorplan check measured the distance from each core port on the north edge
to the nearest register behind it, through buffers and inverters::

    FAIL port registers: 509 ports measured, 16 with no register within 20 um:
    slot_tag0[2] 20.1 um, slot_tag0[3] 22.5 um, wr_data[100] 31.4 um, ...

The 128 port registers of ``wr_data`` feed pins spread over 55 um, and with
slack to spare the timing-driven placer left some of them between the pins
and the staging queue. One band along the whole north edge did not help,
since a register could still sit 50 um along the band from its pin.

Fix
---

The placement stage now holds the registers of each run of 16 neighbouring
north-edge pins in an inclusive region 6 um deep, spanning those pins and
3 um on either side. Other cells may share the regions.

The results of both runs are listed below (distances in um, ports over 20 um
counted).

======================  ==================  ==================
Figure                  Without regions     With regions
======================  ==================  ==================
Worst setup slack       +31.2 ps            +41.6 ps
Hold slack (ideal)      -5.5 ps             -5.2 ps
Placed cells            10,826              10,857
Cell area               1,841.2 um2         1,841.8 um2
``wr_data`` farthest    47.8 (14 over 20)   9.7 (none)
``slot_tag0`` farthest  22.5 (2 over 20)    6.9 (none)
``cfg_seed`` farthest   15.8                7.2
======================  ==================  ==================

The run without regions was made with ``port_register_band`` set to 0 in a
scratch build folder; it is otherwise the same flow and RTL.

Not checked
-----------

Hold is shown with ideal clocks before the clock tree and before hold repair,
so the -5 ps figures are not a result. The scan chains are not stitched yet:
the 2,533 SI pins are open and are counted apart from the unconstrained
endpoints. Routing, extraction and the FF corner were not run.
