..  ===========================================================================
..  top_queue_regions.rst: source queues held above their partitions
..  ===========================================================================

==========================================
Source queues above their partitions
==========================================

The plan puts each partition's source queue right above the partition. The
top's placer, left free, gathers the queues, the allocator and the drain
around the middle of the die (the queue of ``u_channel0`` landed at x 201 to
213 um, over ``u_channel1``). A trial held each ``u_source_queue<p>`` and
``u_channel_port<p>`` (650 cells each) in an inclusive region 30 um deep
above partition p, with the same RTL, constraints and 12 banks.

Result
------

The trial and the run without regions are compared below (slack in ps,
levels).

================================================  ==========  ==========
Figure                                            Free        Regions
================================================  ==========  ==========
Worst setup slack                                 -36.7       -117.4
Total negative slack                              -1,838      -927
``core_rst_n`` to ``u_channel0/core_rst_n``       -17.3, 7    -117.4, 8
``m_axis_tready`` to ``u_drain.m_axis_tdata``     -36.7, 15   -66.2, 11
``u_allocator`` copy to ``u_channel_port3``       met         -33.5, 19
Placed cells                                      46,111      46,301
================================================  ==========  ==========

The credit path from the allocator's address copy to the far partition's
port logic (19 levels) misses once the port logic moves out to its
partition, and the reset and drain paths both got worse. The regions were
not kept: the flow leaves the queues to the placer, which meets the -47 ps
target. The trial is in the run table as ``top_queue_regions``, made from
the flow of its commit with the regions added in the working tree.

Not checked
-----------

The comparison rests on one placement each, and the drain path alone has
moved by 40 ps between placements of the same RTL.
