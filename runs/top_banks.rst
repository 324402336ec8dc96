..  ===========================================================================
..  top_banks.rst: bank count from the placed cell counts
..  ===========================================================================

======================================
Bank count and first top placements
======================================

The bank count ``BANKS`` (8 to 12) is set so that the whole design comes
nearest 107,000 placed cells once the hold buffers of the SRAM inputs are
counted. The top was synthesized and placed at 8, 10 and 12 banks, with the
partition placed as above and read as its abstract.

Counts
------

Each SRAM input is taken to need five hold buffers, which is what ASAP7's
SRAM views have needed at every corner. A bank has 138 inputs that switch
(128 data, 8 address, enable and write enable), so 690 buffers. A FIFO macro
has 78 (64 data, two 6-bit addresses and two enables; its write mask is tied),
so 390, and 6,240 for the sixteen.

The counts are listed below. The partition places 10,857 cells, so four give
43,428.

=====  ============  ============  =============  ============
BANKS  Top synth     Top placed    Hold buffers   Design total
=====  ============  ============  =============  ============
8      31,215        38,285        11,760         93,473
10     34,306        42,977        13,140         99,545
12     36,174        46,550        14,520         104,498
=====  ============  ============  =============  ============

Twelve banks come nearest 107,000 (2,502 under), so the flow sets
``BANKS = 12``. The RTL's own default is 8, so the testbench and sign-off must
build the top with the same value.

The partition is well under its planned 22,000 cells and the top's own cells
over their planned 19,000. If the partition grows, this choice is made again.

Recount after the RTL's timing fixes
------------------------------------

The partition grew from 10,857 to 16,990 placed cells (15,450 synthesized)
once its core paths were shortened for 941 ps at SS and its registers kept
by name, and the top's own logic grew with the stream port copies. The
choice was made again from placements of the same commit (3793ede), with
the same five hold buffers for each SRAM input.

=====  ============  ============  ============  =============  ============
BANKS  Top synth     Top placed    Partitions    Hold buffers   Design total
=====  ============  ============  ============  =============  ============
8      32,002        51,976        67,960        11,760         131,696
12     34,798        60,713        67,960        14,520         143,193
=====  ============  ============  ============  =============  ============

Eight banks already reach 107,000 placed cells, so ``BANKS`` is 8 again, in
the RTL and in the flow. The design is 23% over the planned count at the
smallest accepted bank count. Nothing was removed to come nearer to it.
Placed at eight banks, the top's worst setup slack was -3.4 ps (TNS
-3.4 ps), and -42.8 ps (TNS -371.9 ps) at twelve.

Timing at SS, functional mode
-----------------------------

The worst paths of the placed top are listed below (slack in ps).

=====  ======  ====================================================  ======
BANKS  Slack   Path                                                  Levels
=====  ======  ====================================================  ======
8      -231.6  ``core_rst_n`` to ``u_channel0/core_rst_n``           10
8      -25.8   ``sts_ready`` to ``u_status_queue.entry_type[6]``     15
12     -181.2  ``core_rst_n`` to ``u_channel0/core_rst_n``           10
12     -78.1   ``m_axis_tready`` to ``u_drain.m_axis_tdata[26]``     14
=====  ======  ====================================================  ======

The reset path is not a functional one. The partition's timing views are
written from its layout constraints, in which ``test_mode`` is free, so they
charge ``core_rst_n`` with the test-mode bypass of the reset synchronizer,
which reaches the synchronous reset of every core-group register::

    setup_rising on core_rst_n against core_clk: 810.13 ps (view at SS)
                      900.0  900.0   max_delay
                     -664.5  235.5   library setup time   (an earlier view)

With ``test_mode`` at 0 that path does not exist. A scratch view written
from the same constraints with ``set_case_analysis 0`` on ``test_mode``
confirmed it (12 banks, the same placed top):

==============================  ===============  ===============
Figure                          View as written  Functional view
==============================  ===============  ===============
Setup of ``core_rst_n`` (SS)    810.1 ps         138.8 ps
``core_rst_n`` into partitions  -181.2 ps        +490.2 ps
Worst setup slack of the top    -181.2 ps        -78.1 ps
==============================  ===============  ===============

Views written per mode (functional views with ``test_mode`` at 0), or an
exception on the bypass in the view constraints, would remove it.

The drain path misses at 12 banks. ``m_axis_tready`` arrives 470 ps into the
cycle and selects the data of every output bit of ``sre_drain``, through a
buffer tree of fanout 39 (80 ps) and five levels of AO and OA multiplexers::

     39   33.6   58.3   80.2  738.4 v rebuffer12306/Y (BUFx6f_ASAP7_75t_SL)
      1    0.6   21.4   95.0  833.4 v _45802_/Y (OA332x1_ASAP7_75t_L)
                             -78.1   slack (VIOLATED)

At 8 banks the same path met (-3 ps in the first run). A skid register on
``m_axis_tready``, so that it only enables the output register and no longer
steers the data multiplexer, would take it off the path. The status queue
path from ``sts_ready`` (15 levels, -26 ps) is within the -47 ps target.

Later run
---------

After the partition's north pin row was refitted to its outline (its last
pins had been packed at the corner) and the top constraints bounded the
partition reset pins, the top at 12 banks placed as listed below. The RTL
was the same.

================================================  ==========  ==========
Worst paths (slack in ps, levels)                 First run   Later run
================================================  ==========  ==========
``m_axis_tready`` to ``u_drain.m_axis_tdata``     -78.1, 14   -36.7, 15
``sts_ready`` to ``u_status_queue.entry_bits``    (not in      -28.4, 17
                                                  the 20)
``core_rst_n`` to ``u_channel0/core_rst_n``       -181.2, 10  -17.3, 7
Worst setup slack of the top                      -181.2      -36.7
Placed cells                                      46,550      46,111
================================================  ==========  ==========

The top now meets the -47 ps target at placement. The drain path moved by
41 ps between two placements of the same RTL, so it stays the one to watch:
its select tree from ``m_axis_tready`` is still the case for a skid register.
The partition's view now charges ``core_rst_n`` with 697 ps of setup.

Not checked
-----------

The figures use placement-estimated wires and ideal clocks, before any
timing repair. The hold buffer counts are estimates, not placed cells. The
top's ``scan_out`` ports have no functional constraint, so 8 endpoints are
unconstrained there.
