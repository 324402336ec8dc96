..  ===========================================================================
..  spec.rst: specification of the stripe reassembly engine
..  ===========================================================================

==========================
Dongying-SRE specification
==========================

The stripe reassembly engine (SRE) of the 16-channel SSD controller takes
LDPC-decoded fragments from sixteen channel lanes, writes them into a
stripe buffer of ``BANKS`` single-port banks, marks chunks that failed
decode, CRC or tag checks as erasures, rebuilds a single erased chunk from
the other seven by XOR and drains every chunk on a 256-bit AXI4-Stream
port. The controller holds one instance. It is built in ASAP7 for a core
clock of 1.2 GHz (833 ps) and signed off on the same layout at 1.0625 GHz
(941 ps) as well. This document describes release 3.1, which release 3.2
keeps but for the partition's shift constraints: the layout plan
of release 3.0 (section 15), with the drain's pacing, the lane header
check, the status queue's event room and the FRAMING report repaired as
sections 4, 7 and 8 and the *Dongying-SRE interface definition* state
them. Its function is otherwise that of release 2.1, which added
EVENT_MASK bit 8 (section 14) to the event mask of release 1.1 (section
11), and both are part of the RTL.

Port formats, register fields, ordering rules and the outcome of colliding
requests are given in the *Dongying-SRE interface definition*, which is
binding where the two documents differ.

1 Design
========

1.1 Levels and instances
------------------------

The design has two levels, listed below with their planned and built cell
counts. The module and instance names are fixed, because the sign-off
limits refer to them.

=========  ===============  ================================  =======  ============  ==============================
Level      Module           Instances                         Planned  Built cells   Macros
                                                              cells    (synthesis)
=========  ===============  ================================  =======  ============  ==============================
Partition  ``sre_channel``  ``u_channel0`` to ``u_channel3``  22,000   about 15,450  4 ``fakeregfile_64x64``
Top        ``sre_top``      one                               19,000   about 32,000  8 ``fakeram_256x128``
=========  ===============  ================================  =======  ============  ==============================

The planned counts are placed cells, and the top's counts are its own
cells without the partitions. The plan took the whole design at about
107,000 placed cells and 24 SRAM macros. As built it holds 16 FIFO macros
and 8 banks, the planned 24 SRAM macros. Top lane 4p + k is lane k of
``u_channelp``. The top drives the core reset of every partition from its
own ``core_rst_n`` port and the lane ports straight from its lane ports.

The parameter ``BANKS`` (legal 8 to 12, default 8) sets the number of
stripe buffer banks. It is the only sizing parameter. Every bank mapping is
written modulo ``BANKS``, so nothing else in this document changes with it.
Its value was chosen from placed cell counts (section 8.9).

1.2 Fragments, chunks and stripes
---------------------------------

A fragment is 66 words of 64 bits on one lane: a header word, 64 data words
(512 bytes) and a CRC word. A chunk is 2 KiB and holds four fragments. The
LBA tag in the header addresses a 512-byte sector, so its two low bits give
the fragment number within the chunk. A stripe holds eight chunks, seven
data chunks and one XOR parity chunk (chunk 7). Every copy of a fragment
returns on the lane of the channel that stores it, so all copies of one
fragment arrive on one lane, in order.

The stripe buffer holds two stripes (slots 0 and 1). A chunk occupies 128
buffer beats of 128 bits. A stripe is opened with a base LBA B, and chunk c
holds sectors B + 4c to B + 4c + 3, the parity chunk included. A header
therefore passes the tag check when tag[31:2] equals B[31:2] + c, modulo
2^30.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed below. Each clock has one entry port, where a scan
clock mux (``sre_clock_mux``, selected by ``test_mode``) puts ``scan_clk``
in its place.

=========  =============  =========  ===================  ===================================
Clock      Port           Period     Uncertainty          Scan clock mux
                                     (setup / hold)
=========  =============  =========  ===================  ===================================
Core       ``core_clk``   833 ps     30 / 8 ps            top, at the ``core_clk`` port
Lane N     ``laneN_clk``  5.0 ns     100 / 8 ps           partition, at the lane clock pin
Scan       ``scan_clk``   10.0 ns    100 / 8 ps           feeds every mux
=========  =============  =========  ===================  ===================================

The core period is that of the 1.2 GHz grade. The 1.0625 GHz grade of
releases 1.0 to 2.1 runs it at 941 ps, with the other clocks unchanged
(section 15.1). The sixteen lane clocks are forwarded with their data. Their phases are
unrelated to one another and to the core clock. The read clock of each lane
FIFO macro is the core clock gated to read cycles through
``sre_clock_gate`` (section 8.11).

2.2 Modes and corners
---------------------

The two modes are listed below.

=========  =============  ===========  =========================================
Mode       ``test_mode``  ``scan_en``  Clocking
=========  =============  ===========  =========================================
func       0              0            core and lane clocks
shift      1              1            every register on ``scan_clk``
=========  =============  ===========  =========================================

With ``test_mode`` high and ``scan_en`` low the engine works as in
functional mode, but every register, the FIFO macros and the bank macros
are clocked by ``scan_clk``, and the lane and core clock ports are not
used. The lane ports are then sampled on the rising edge of ``scan_clk``
and the credit toggles change on it. The reset synchronizers are bypassed,
so each reset port holds its registers in reset while it is low (the
synchronous ones at each ``scan_clk`` edge) and releases them at once. A
tester can therefore load or unload the chains with ``scan_en`` high and
run functional cycles at the scan clock's rate with it low. In test mode a
reset pulse must hold at least one rising edge of ``scan_clk``. A shorter
pulse clears the lane-side registers alone, and the lane then returns a
credit toggle too many. This state is used in simulation only; the clocks
of a capture at speed are not defined, and no timing mode covers it.

Both modes are timed at SS (0.63 V, 100 C, maximum RC) for setup and hold
and at FF (minimum RC) for hold. On-chip variation is 5% on cells and nets
and 10% on the SRAM macros, which have a typical view only.

2.3 Reset synchronizers
-----------------------

The resets ``core_rst_n`` and ``laneN_rst_n`` are asynchronous and active
low. Each level synchronizes each reset into every clock domain that uses
it with ``sre_reset_sync``. Its two outputs are used as follows.

==================  =============================================  ==================================================
Output              Behaviour                                      Used by
==================  =============================================  ==================================================
``rst_async_n``     asserts at once, releases after two flops      lane-domain flops of a lane group, which clear
                                                                   asynchronously and are non-scan
``rst_sync_n``      ``rst_async_n`` delayed by two plain flops     every synchronous reset
==================  =============================================  ==================================================

Most registers use a synchronous reset because no ASAP7 scan flop has an
asynchronous one. The two plain flops after the synchronizer are needed
because an asynchronous assertion can fall anywhere in a cycle. Fed
straight into synchronous resets, it can be taken by some flops of a
counter at one edge and by the rest at the next, which misaligns a lane's
word counter or corrupts the FIFO empty flag. After the two flops it
changes only on a clock edge. In test mode both outputs follow the reset
port, so the reset ports reach the registers directly. While the scan
chains shift, every reset is held inactive.

2.4 Reset groups
----------------

The registers fall into the reset groups listed below. The lane group of a
lane holds every register that must agree across that lane's FIFO
crossing.

==========  ======  ==============================================  =====================================
Group       Domain  Registers                                       Cleared by
==========  ======  ==============================================  =====================================
Lane        lane    capture state, write pointer, credit register   lane reset, asynchronously
Lane        core    read pointer, word counter (0 to 65),           lane reset, through a core-domain
                    write-pointer synchronizer, empty flag          synchronizer
Core        core    everything else in the partition and the top    core reset
==========  ======  ==============================================  =====================================

The write-pointer synchronizer has three stages. A lane reset clears the
lane-side write pointer at once, so several Gray bits can change together
and the core side can sample a false pointer value. The same reset reaches
the core side through the reset synchronizer and its two plain flops.
Both paths start at the same reset and each is bounded to 900 ps, so a
false pointer leads the core-side lane reset by at most one core edge. It
can make the FIFO look non-empty for a cycle, but the FIFO read is gated by
the core-side lane reset in that cycle, so no word is read.

2.5 Reset of one domain alone
-----------------------------

A reset of one domain alone has the effects listed below.

============  ==============================================================
Reset         Effect
============  ==============================================================
Core          Clears the top and the core group of every partition. Every
              slot becomes free and every partition loses its write port
              credits. The lane groups keep their state, so the lanes keep
              capturing until their FIFOs fill and credits stop. After the
              reset each lane's core side discards the rest of a fragment
              that was in progress and resumes at the next header, which
              its word counter locates. Stripes that were open are lost and
              are opened again by the host.
Lane N        Clears the lane group of lane N on both sides. The fragment in
              progress is abandoned and never reported complete. Beats of
              it already written stay in the buffer, and the fragment counts
              as missing. Other lanes and the core group are not affected.
============  ==============================================================

No port accepts a transfer while the logic behind it is in reset. The
ports are held as listed below.

=========================  ===============================================================
Port                       Held while in reset
=========================  ===============================================================
Lane N                     no word is accepted during the lane reset, the engine holds no
                           credit after it, and the eight initial toggles start only once
                           both sides of the FIFO are out of reset
Command                    ``cmd_ready`` low from the first core clock edge after
                           ``core_rst_n`` falls until the release has passed the reset
                           synchronizer, at most six core cycles after ``core_rst_n`` rises
Status, drain              ``sts_valid`` and ``m_axis_tvalid`` low over the same cycles
Partition write port       the partition sends nothing until it holds a credit
=========================  ===============================================================

The top returns four credits to each partition on four consecutive
cycles, starting four core cycles after the top's own reset ends. The
credits pass the pin registers on both sides of the boundary before they
reach the partition's counter, and a partition counts ``wr_credit`` only
after its own reset synchronizer has released. A partition that leaves
reset a cycle after the top therefore still counts all four.

The core side of a lane leaves a lane reset before the lane side can
write. The core-side release takes four core cycles (3.8 ns), the
lane-side release at least two lane cycles (10 ns), and the lane gives no
credit until it has seen the core side out of reset through its own
synchronizer.

3 Interfaces
============

3.1 Top
-------

The top interfaces are listed below. Word formats and the stream rules are
in sections 1 to 6 of the *Dongying-SRE interface definition*. The lane
window and the credit delay are given against the lane clock at its pin.

=========  ====================================================  ==========  =====================================  =========
Interface  Ports                                                 Clock       Budget                                 Edge
=========  ====================================================  ==========  =====================================  =========
Lane N     ``laneN_data[63:0]``, ``_valid``, ``_first``,         laneN_clk   data valid 400 ps before to 400 ps     south,
           ``_last``, ``_rst_n`` in, ``_credit`` out                         after the rising edge, credit          lane
                                                                             output delay 2.0 ns                    order
Command    ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_ready``      core        inputs 470 ps, outputs 425 ps          north
Status     ``sts_valid``, ``sts_data[31:0]``, ``sts_ready``      core        inputs 470 ps, outputs 425 ps          north
Drain      ``m_axis_tvalid``, ``_tdata[255:0]``, ``_tlast``,     core        inputs 470 ps, outputs 425 ps          north
           ``_tuser[7:0]``, ``_tready``
Test       ``scan_clk``, ``test_mode``, ``scan_en``,             scan        shift mode 5,000 ps in and out,        west
           ``scan_in[9:0]``, ``scan_out[9:0]``                               ``scan_out`` 100 ps in func mode
=========  ====================================================  ==========  =====================================  =========

Lanes are placed west to east in lane order. Scan chains are inserted after
synthesis. In the RTL ``scan_out`` is tied low and ``scan_in`` and
``scan_en`` are unread. In shift mode the scan ports take the tester's
budget of half the scan period. In functional mode a scan output shows the
last register of its chain and has no receiver, so it keeps a nominal
output delay of 100 ps (*Dongying-SRE timing constraints*, section 4.4).

3.2 Partition
-------------

The partition has the lane, clock, reset and test ports of its four lanes
and the core-clock ports below on its north edge.

==========================================  ==========================================
Ports                                       Use
==========================================  ==========================================
``wr_valid``, ``wr_kind[1:0]``,             write port, one word for each credit
``wr_addr[11:0]``, ``wr_data[127:0]``
``wr_credit``                               one credit returned with each pulse
``slot_open[1:0]``, ``slot_gen[1:0]``       slot filling, generation bit of each slot
``slot_tag0[31:0]``, ``slot_tag1[31:0]``    base LBA of each slot
``cfg_seed[31:0]``                          descrambler seed
==========================================  ==========================================

Every partition port on the core clock is registered next to its pin on
both sides of the boundary, except the write port. Its top-side registers
are the source queue entry above the partition and the allocator's address
copy at the centre (section 5.1). A core path that crosses the boundary is
given 40% of the period (376 ps) inside the partition and 60% (565 ps) at
the top. For the write port the top's share covers about 250 um of
repeated wire.

4 Partition data flow
=====================

4.1 Lane pipeline
-----------------

Each lane has the stages below, in order.

=====  ======  ===============================================================
Stage  Clock   Contents
=====  ======  ===============================================================
1      lane    capture registers next to the pins (data, valid, first, last)
2      lane    framing check, FIFO write, write pointer and its Gray code
3      both    ``fakeregfile_64x64`` behind ``sre_lane_fifo_ram``, 64 words
               of 64 bits, 7-bit Gray pointers
4      core    three-stage write-pointer synchronizer, empty flag, read
               pointer, word counter, FIFO read register
5      core    header checks, generation latch and slot watch
6      core    descrambler, 64 bits a cycle
7      core    CRC-32 over the 512 clear bytes
8      core    pairing of clear words into 128-bit beats, completion record
=====  ======  ===============================================================

The read pointer returns to the lane side through a two-stage synchronizer.
Only Gray codes cross. The read clock of the FIFO macro runs only in read
cycles, and a lane reads its FIFO only when its downstream stage has room.

4.2 Header checks and the slot watch
------------------------------------

A header is checked when it is read from the FIFO. It is dropped with all
of its words and without a completion record when its slot is not filling
(HDR_SLOT) or its tag fails the tag rule of section 1.2 (HDR_TAG). A
passing header latches ``slot_gen`` of its slot, and the keystream is seeded
from ``cfg_seed`` and the tag.

Until the CRC word is read the lane watches ``slot_open`` and ``slot_gen``
of that slot. If the slot closes or its generation bit changes, the lane
drops the rest of the fragment and sends a LATE event in place of the
completion record. A single generation bit cannot tell a stripe from the
one two opens later, so this watch is what keeps a paused fragment out of
a later stripe of its slot.

4.3 Records and the staging queue
---------------------------------

After the CRC word the lane appends a completion record (slot, chunk,
fragment, decode status, CRC result, framing flag) behind the fragment's
last data beat, so no completion can overtake its data. Events (HDR_SLOT,
HDR_TAG, FRAMING, LATE) travel as event records on the same port. A
staging queue of eight entries merges the four lanes round robin and feeds
the port register, which sends a word only while the partition holds a
credit.

4.4 Framing
-----------

The lane expects ``first`` only on word 0 and ``last`` only on word 65. A
framing fault stops the lane. It drops every later word, completes a
fragment in progress in its FIFO with filler words and a CRC word flagged
as a framing fault, and stays stopped until its lane reset. The stop is
also a level that reaches the core side through its own synchronizer, so
one FRAMING event is raised for each stop, also when no fragment was in
progress. The exceptions are given in section 2.7 of the *Dongying-SRE
interface definition*.

5 Top data flow
===============

5.1 Write path
--------------

The write path has the stages below. A beat reaches its SRAM write four
core cycles after the partition's port register when it meets no bank
conflict.

====  ===============================================================  =================================
Edge  Stage                                                            Place
====  ===============================================================  =================================
E0    partition port register                                          partition north edge
E1    source queue write (four entries, one queue for each partition   above each partition, allocator
      and one for the rebuild sequencer) and the allocator's copy of   copy at the centre
      the address fields, both loaded straight from E0
E2    allocator: bank decode and round robin over five sources for     centre
      each bank, registered grant, queue head advance, ``wr_credit``
E3    bank input register, loaded through the crossbar by the grant    beside each bank
E4    SRAM write                                                       bank
====  ===============================================================  =================================

The allocator is one cycle by architecture, from registered requests to
registered grants. The wide routes between E0, E1 and E3 cannot be given
more pipeline stages without missing the four cycles.

The bank of a beat is (chunk + fragment + beat) mod ``BANKS`` and its row
is {slot, chunk, fragment, beat[4:3]}. The eight chunks of one beat
therefore lie in eight different banks, and two consecutive buffer beats of
a chunk lie in two. A completion or event record takes a virtual ninth
bank, one record a cycle, and goes to the scoreboard.

The allocator decides whether a word counts, by its source. A partition's
beat or record counts only while its slot is filling, its generation bit
equals the slot's and its fragment has not yet been received good. A
rebuild beat counts only while its slot is rebuilding. Any other word is
granted with its write suppressed, and its fragment is reported once with a
DISCARD event.

5.2 Reads and the drain
-----------------------

Reads are claimed one stage ahead of the allocator. The read scheduler
registers a bank claim mask at E1, the allocator leaves claimed banks out
at E2, and the read loads the bank input register at E3. Read data is
registered beside each bank. The drain reads two banks a cycle, buffer
beats 2j and 2j+1 of a chunk, and sends a chunk as 64 beats of 256 bits.

Chunks leave in the order in which they become ready. A chunk whose four
fragments are received good is queued for the drain at once and is never
written again.

5.3 Scoreboard and rebuild
--------------------------

The scoreboard keeps, for each slot, its state (free, filling, rebuilding,
draining, reporting), the base LBA, the generation bit, a fill timer, and a
received bit and a bad bit for each of its 32 fragments. A slot leaves
filling when all 32 fragments are received, at STRIPE_CLOSE, or when its
fill timeout expires. Every fragment not yet received then counts as bad.

A single erased chunk, data or parity, is rebuilt and then drained with
the rebuilt flag. With two or more erased chunks each erased chunk is
drained with the erased flag. While it runs, the rebuild sequencer takes
one cycle in four, and the drain pauses in that cycle. It reads the seven
surviving chunks of one buffer beat, which lie in seven different banks,
XORs them and writes the result through its own source queue.

After the slot's last chunk its result word goes out on the status stream,
and the slot is free once that word is accepted.

One rebuild runs at a time. When both slots close with one erased chunk
each, the rebuild of the second slot starts once the first has finished
(section 8.6).

6 Floorplan and clocking
========================

6.1 Floorplans
--------------

The floorplans are given below. The outlines of the plan were starting
values. The partition's outline follows from 50% starting utilization at a
2:1 ratio and came to about 124.6 x 63.5 um, against 130 x 65 um
planned. The top keeps its planned 580 x 190 um.

=========  ================  ==============================================================
Level      Outline           Contents
=========  ================  ==============================================================
Partition  124.6 x 63.5 um,  lane k in the k-th quarter from the west, its pins at the
           2:1, 50% start    middle of that quarter's south edge with the clock pin at
           utilization       their centre, capture registers next to the pins, the FIFO
                             macros of lanes 0 and 1, and of lanes 2 and 3, back to back
                             at their shared quarter boundary, each in its own lane's
                             quarter with its pin edge towards the middle of that
                             quarter, core-side lane logic above, staging queue and port
                             register along the north edge, core clock pin at the north
                             edge centre, test pins on the west edge
Top        580 x 190 um      four partitions in a row on the south edge with 12 um
                             channels, raised a few rows for the lane port buffers,
                             allocator and scoreboard at the centre, eight banks in four
                             mirrored pairs 12 um below the north core edge, each pair
                             centred in its quarter of the width with the pin edges of
                             its two banks facing the crossbar logic in the 20 um gap
                             between them, drain, command and status on the north edge,
                             core clock entry at the north edge centre, test pins on the
                             west edge
=========  ================  ==============================================================

The plan placed each source queue above its partition. The queues are left
to the placer, which puts them near the allocator. Held above their
partitions, they made the credit path to the far partition fail and took
the worst setup slack at placement from -36.7 ps to -117.4 ps.

Partitions route on M1 to M6 and keep a third of the M6 tracks free, in
horizontal bands that their abstracts leave open, for top buses passing
over them. The top routes on M1 to M7 and takes its supply from bumps on
M9. SLVT cells are at most 28% of the cells of each level.

6.2 Clock trees
---------------

The clock trees have the targets below, at SS.

=====================  ========================  =====================================
Tree                   Insertion                 Skew
=====================  ========================  =====================================
Core, top root         at most 595 ps            80 ps in a partition, 100 ps across
                                                 the hierarchy
Core, in a partition   about 200 ps              80 ps
Lane N                 at most 350 ps, built to  80 ps within the lane
                       about 250 ps
=====================  ========================  =====================================

The partition's core insertion is held near 200 ps so that the top can
balance its own sinks to the partition's within 595 ps. Each lane tree
starts at its clock pin between the lane's data pins and reaches only that
lane's capture and lane-side registers (section 8.7).

7 Sizes
=======

The sizes that the plan set and the design as built has are listed below.

=================================  =======================  ==========================
Item                               Planned                  Built
=================================  =======================  ==========================
Placed cells, SRAM hold buffers    about 107,000            131,696 (section 8.9)
counted                            (4 x 22,000 + 19,000)
Stripe buffer banks (``BANKS``)    8                        8
SRAM macros                        24                       24 (16 FIFO macros,
                                                            8 banks)
Partition outline                  130 x 65 um              124.6 x 63.5 um
Top outline                        580 x 190 um             580 x 190 um
=================================  =======================  ==========================

The other sizes are listed below. The macro areas are those of the macros'
abstracts.

=============================  ===========================================
Item                           Size
=============================  ===========================================
Lane FIFO macro                64 x 64 bits, 8.36 x 28.0 um, 16 in all
Stripe buffer bank             256 x 128 bits, 16.72 x 84.0 um
Stripe buffer                  2 slots x 8 chunks x 128 beats of 128 bits
Staging queue                  8 entries of 128 bits in each partition
Source queue                   4 entries, 5 queues
Status queue                   8 event entries and 2 result entries
=============================  ===========================================

8 Derived sizes and margins
===========================

8.1 Throughput
--------------

The sixteen lanes deliver 16 x 8 bytes x 200 MHz = 25.6 GB/s. In 128-bit
beats this is 1.6 x 10^9 beats a second, or 1.506 beats a core cycle.
Header and CRC words are not written, so the payload is 64/66 of it, 1.460
beats a cycle. A stripe (1,024 payload beats) arrives in 701 core cycles at
full rate.

The throughput figure (``throughput_mb_per_s``) counts lane bytes accepted,
header and CRC words included, over a window of whole stripes, from integer
counts. Its goal is 25,600 MB/s, which means that no lane cycle is lost.
Full load is this traffic, which the workload run produces:

* every lane sends a word in every lane cycle that its credits allow,
* the 32 fragments of each stripe are spread two to a lane,
* stripes follow one another on every lane and use the two slots in turn,
* the host opens a slot within 100 core cycles of accepting its result
  word,
* every fragment decodes and passes its CRC, and
* ``m_axis_tready`` and ``sts_ready`` are held high.

Chunks drain as they become ready, at 64 cycles a chunk. With the
fragments of a stripe spread two to a lane, the lanes finish the stripe
together and all eight chunks can become ready at once. The slot is then
free about 530 cycles after its last fragment, and open again about 630
cycles after it with the host's reopen, within the 701 cycles in which the
other slot fills. A stripe with a rebuild needs about 750 cycles, which
does not fit. Full load is therefore defined with every fragment good.

8.2 Bank occupancy
------------------

The bank accesses per core cycle are given below for full traffic into one
slot with a rebuild running in the other, the busiest case.

=========================  ==================
Access                     Per core cycle
=========================  ==================
Partition writes           1.46
Drain reads                1.46
Rebuild reads              1.75 (7 in 4 cycles)
Rebuild writes             0.25
Total                      4.92
=========================  ==================

Eight banks offer eight accesses a cycle, so they are at most 62% busy,
or 58% without the rebuild writes. The drain needs 0.73 of its
256-bit port. During a rebuild the drain has three cycles in four, 1.5
buffer beats a cycle, against the 1.46 that full load needs.

8.3 Write port credits
----------------------

A partition sends 32 data beats and one completion record for each
fragment, that is 33 port words for each 66 lane words. Four lanes at full
rate need 4 x 200 MHz / 1.0625 GHz x 33/66 = 0.377 words a core cycle,
events aside.

A credit comes back after the round trip below.

=====  ===================================================
Cycle  Step
=====  ===================================================
0      word in the port register (E0), credit spent
1      source queue entry (E1)
2      grant and ``wr_credit`` registered (E2)
3      ``wr_credit`` in the partition's pin register
4      credit counter updated
5      next word in the port register, or 6 when it waits
=====  ===================================================

Four credits over a round trip of five or six cycles allow 0.67 to 0.8
words a cycle, about 0.7. This is 1.8 times the need, and the margin
covers bank conflicts, which lengthen the loop of the waiting word only.

8.4 Lane credits and FIFO depth
-------------------------------

A lane toggle returns eight FIFO entries, and the 64-entry FIFO gives eight
toggles. The loop from a word's write to the arrival of the words that its
credit allows is given below, in 5 ns lane cycles, for the first word of a
group of eight at full rate.

==============================================================  ===========
Step                                                            Lane cycles
==============================================================  ===========
pin to FIFO write (capture register, framing check)             2
write pointer to the core side (0.9 ns bus, three core          2
stages), empty flag and read
read pointer to the lane side (0.9 ns bus, two lane stages)     3
rest of the group of eight written and read                     7
credit toggle register                                          1
engine answer, 2.0 ns output delay included                     16
Total                                                           31
==============================================================  ===========

A lane at full rate therefore needs 31 words, four toggles, in flight. The
other 33 entries let the core side stop reading a lane for 33 lane cycles
(about 175 core cycles) before the lane loses a cycle. Such a hold-up can
come from the staging queue, from write port credits or from bank
conflicts.

8.5 Write path latency
----------------------

Without a conflict the write takes four cycles from E0 (section 5.1). A
fifth register at the top's side of the write port would push the SRAM
write to E5. The source queue entry and the allocator's copy are therefore
the top-side registers of the write port. The path from E0 to E1 has the
budget of section 3.2, and it is listed as an exception in the floorplan
check.

8.6 Rebuild time
----------------

The rebuild time of a chunk runs from the sequencer's first survivor read
to the write of its last rebuilt beat, and the target of at most 1,000
cycles applies to it. A chunk holds 128 buffer beats and the sequencer
handles one beat in four cycles, which takes 512 cycles. With the read,
the XOR and the write through the rebuild source queue, the sequencer needs
519 cycles from its start to the grant of the last rebuilt beat, plus one
cycle for each bank conflict that delays a survivor read.

One sequencer serves both slots, and the rules below set when a rebuild
starts.

=================================  ==========================================
Case                               Start of the rebuild
=================================  ==========================================
Sequencer idle at the slot's       the first cycle in which the slot is
close                              rebuilding
Other slot's rebuild running       within two cycles after the last rebuilt
                                   beat of the running rebuild is written
Both slots enter rebuilding in     slot 0 first, slot 1 as above
the same cycle
=================================  ==========================================

The rebuilt chunk is ready once its last beat is written, and drains behind
the chunks that became ready before it, at 64 cycles a chunk. While a
rebuild runs the drain has three cycles in four. The latency of a rebuilt
chunk from its slot's close (STRIPE_CLOSE accepted, the last fragment's CRC
word sent, or the edge C at which the fill timeout closes the slot, given
in section 4.2 of the *Dongying-SRE interface definition*) to its last beat
on the drain is therefore the wait for a running rebuild, the rebuild
itself and the drain queue ahead of it, with ``m_axis_tready`` high. The
worst case is both slots closing in the same cycle with one erased chunk
each and every good chunk still queued. Slot 1's rebuild then ends about
1,040 cycles after the close. Ahead of its rebuilt chunk stand 14 good
chunks and slot 0's rebuilt chunk, 960 drain cycles, of which 780 fit into
the three cycles in four of the two rebuilds. The remaining 180 cycles and
the 64 of the chunk itself give a latency of about 1,284 cycles, and at
most 1,300 is required of the design. A chunk queued behind the drain can
therefore leave it later than 1,000 cycles after its close, although its
rebuild takes about 519. No rebuild rate can bound that latency at 1,000,
since sixteen chunks take 1,024 drain cycles alone.

The testbench sees only the ports. It times ``rebuild_cycles`` for each
rebuild that found the sequencer idle and at most eight chunks ahead of it
in the drain, from the slot's close to the last rebuilt beat on the drain. That interval holds the rebuild, so the figure
is an upper bound of the rebuild time (788 cycles in the erasure run). It
prints the worst latency from the close of every rebuilt chunk, waits
included, as ``rebuild_close_latency`` (1,207 cycles in the conflict run),
and fails when either figure exceeds its bound. A simulation of the same
testbench with a checker bound to the sequencer (section 10) times each
rebuild from its first survivor read to its last write and checks the start
rules above. It measured 517 cycles, or 518 where a bank conflict delayed
the last write, and queued rebuilds that started one cycle after the last
write of the running one.

8.7 Lane capture window
-----------------------

The lane data is valid from 400 ps before to 400 ps after the rising edge
of its clock at the pin. Let I be the clock insertion at a capture
register and D the data delay from the pin to it. With setup uncertainty
of 100 ps and hold uncertainty of 8 ps the margins are::

    setup margin = 400 ps + I - D - 100 ps - t_setup - OCV
    hold margin  = 400 ps + D - I -   8 ps - t_hold  - OCV

Both must be at least 100 ps. Setup is easy to meet. With I = 250 ps and
a short data path its margin is close to 500 ps.
Hold needs I - D under about 280 ps at SS once the flop's hold time and 5%
OCV on the clock path are taken off. A tree of 340 ps would meet the
insertion limit of 350 ps and leave only about 51 ps of hold margin. The
lane tree is therefore built to about 250 ps at SS with the capture
registers next to the pins, or the data is delayed to match. Skew within a
lane is at most 80 ps over the 67 capture registers. The window margins are
reported for every lane at SS and FF.

8.8 Gray pointer bound
----------------------

Each Gray bus that crosses between a lane and the core is bounded to
900 ps (``set_max_delay 0.9 ns``), and its bit spread to 150 ps. A Gray
pointer changes one bit at each source edge, and the read pointer changes
at most once a core cycle. At most one bit is in flight because the bit
spread is held to 150 ps, well under the core period, so every sampled
value is the old or the new pointer. The 900 ps bound is longer than the
833 ps core period. It sets the bus delay that the credit loop of section
8.4 counts and limits the lead of a false pointer after a lane reset
(section 2.4).

8.9 Cell count and BANKS
------------------------

``BANKS`` is set from the placed cell count, with the hold buffers that the
SRAM inputs will need counted in. Those inputs need about 50 ps of hold at
every corner, taken as five buffers for each switching input: 690 for a bank
(138 inputs) and 390 for a FIFO macro (78 inputs). The bank count that
comes nearest 107,000 placed cells is chosen, and it stays 8 once eight
banks already reach that count.

The first placements, with the partition at 10,857 placed cells, gave
design totals of 104,498 at twelve banks and 93,473 at eight, and chose
twelve. The partition then grew to 16,990 placed cells (about 15,450
synthesized) with its timing fixes, and the count was made again from new
placements at eight and twelve banks. The figures are listed below.

=====  ===============  ==========  ==========  ============  ============
BANKS  Top synthesized  Top placed  Partitions  Hold buffers  Design total
=====  ===============  ==========  ==========  ============  ============
8      32,002           51,976      67,960      11,760        131,696
12     34,798           60,713      67,960      14,520        143,193
=====  ===============  ==========  ==========  ============  ============

Eight banks already exceed 107,000 placed cells, so ``BANKS`` is 8, the RTL
default, and the flow builds the top with the same value. The design is 23%
over the planned count at the smallest accepted bank count. Nothing was
added to or removed from the design to reach a size. The partition places
16,990 cells against the 22,000 of the plan, and the top's own cells at
eight banks are 32,002 synthesized and 51,976 placed against 19,000. The
hold buffers are estimates, not placed cells. As routed and signed off,
the design places 123,323 cells (18,503 in each partition and 49,311 in the
top), 15% over the plan.

8.10 IR drop
------------

The drops of the two levels add, because the partition's grid is fed from
the top's grid. The static IR limit of 3% per rail is shared out as 1.0%
for the partition and 2.0% for the top, which are 7 mV and 14 mV of the
0.7 V typical supply.

8.11 Macro power
----------------

The power check takes 6 mW for each bank and 2 mW for each FIFO macro. The
sign-off power adds ``macro_mw`` to the power of the macro's Liberty view.
``macro_mw`` is therefore the figure above less the Liberty power at full
load, and never below zero.

The Liberty views charge 1.345 pJ for each clock edge, 2.69 pJ a cycle,
about 0.13 mW of leakage and little for the other pins. The powers at full
load are listed below. They are estimates, because they rest on the
typical-only SRAM views.

======================  ===============================  =============  ============
Macro                   Clocks                           Liberty power  ``macro_mw``
======================  ===============================  =============  ============
Bank                    core clock every cycle, 2.86 mW  about 3.1 mW   2.9 mW
FIFO, free read clock   core clock, 2.86 mW, and lane    about 3.5 mW   0
                        clock, 0.54 mW
FIFO, gated read clock  core clock in 19% of cycles,     about 1.3 mW   0.7 mW
                        0.54 mW, and lane clock,
                        0.54 mW
======================  ===============================  =============  ============

With a free-running read clock the Liberty power of a FIFO macro alone
would exceed the 2 mW taken for it. Its read clock is therefore gated to
read cycles, which at full load are 200 MHz / 1.0625 GHz = 19% of the core
cycles. The sign-off configuration holds the ``macro_mw`` figures of the
table, and they are to be replaced by those of the workload run's power
report.

9 Timing targets
================

The targets are listed below. Those that the sign-off command does not
measure are measured by the project's own scripts.

===============================  ===============================  ==========================
Target                           Figure                           Measured by
===============================  ===============================  ==========================
Lane capture window margin,      at least 100 ps                  per-lane window report
setup at SS, hold at SS and FF
Lane clock insertion, skew       at most 350 ps, 80 ps            own script
Core insertion from top root     at most 595 ps                   own script, flat timing
Core skew per partition,         at most 80 ps, 100 ps            own script, flat timing
across the hierarchy
Gray bus bit spread, each bit    at most 150 ps, 900 ps           own script, sign-off
Throughput                       25,600 MB/s                      ``throughput_mb_per_s``
Rebuild time per chunk           at most 1,000 cycles             ``rebuild_cycles``, sequencer
                                                                  checker
Rebuilt chunk from its close     at most 1,300 cycles             ``rebuild_close_latency``
Static IR drop                   partition 1.0%, top 2.0%         sign-off
===============================  ===============================  ==========================

10 Verification
===============

The reference model and the self-checking testbench are written from this
document and the interface definition, by an author other than the RTL's.
The testbench has the runs below, selected by name.

=================  ===================================================================
Run                Content
=================  ===================================================================
workload           at least ten stripes at full load (section 8.1), prints
                   ``throughput_mb_per_s`` and the lane cycles lost to missing
                   credits, and gives the activity for power
erasure            single data, parity-only and double erasures by failed decode and
                   bad CRC, two rebuilds at once, both slots entering
                   rebuilding in one cycle on the fill timeout, where slot 0's
                   rebuilt chunk must drain first, and slot 1 closing one cycle
                   ahead of slot 0, where slot 1's must
conflict           completion bursts of several lanes onto the same banks, and both
                   slots closing together with a rebuild each
backpressure       drain and status back-pressure; eight ready chunks draining back
                   to back in 512 cycles, full load with each slot reopened 100
                   cycles after its result word, both slots closed by a fill
                   timeout write with one erased chunk each; result words
                   waiting beside eight events, then one event more
header_errors      HDR_SLOT, HDR_TAG with the tag rule for every chunk, CMD_REJECT,
                   failed decode and bad CRC
repeats            repeats of good and bad fragments, old generations, a repeat that
                   straddles a drain and the reopen of its slot, and a fragment
                   paused while its slot closes and reopens twice with the same
                   generation bit, dropped with a LATE event; a late copy of a
                   fragment with its header read at every offset around its
                   slot's reopen, and the new stripe's headers around it
framing            framing faults at words 0, 40 and 65 and inside a dropped fragment,
                   and a stripe that completes from fragments cut by a fault on every
                   lane, with no close; a stop while the event entries are full,
                   and a stop whose FRAMING word is still offered at a core reset
config             SCRAMBLE_SEED, FILL_TIMEOUT and EVENT_MASK changes under traffic
core_reset         a core reset alone in mid-traffic, idle and busy lanes, a reset
                   that begins and ends while the core clock is stopped, and a
                   transfer in the first cycle after it ends
lane_reset         each lane reset alone in mid-traffic, a pulse shorter than one lane
                   period, a stopped lane clock, a fragment abandoned and closed by the
                   timeout and by STRIPE_CLOSE, a transfer in the first cycle after
uneven             an uneven spread of fragments over lanes, every stripe delivered
test_mode          test mode with ``scan_en`` low (section 2.2), the lane clocks
                   stopped and the core clock at its own rate: resets through the
                   bypass, a stripe with a rebuild beside a good one, a lane reset
                   across one ``scan_clk`` edge and one across two inside a fragment,
                   and a core reset while eight lanes pause inside a fragment
=================  ===================================================================

Every run that drains a rebuilt chunk with ``m_axis_tready`` held high
since its close prints ``rebuild_cycles`` and ``rebuild_close_latency``
and fails when either exceeds its bound (section 8.6), except test_mode,
whose lanes run at the core's rate, so a fragment can wait in its FIFO
long after its last word was sent.

The masking cases are part of the config run, among them a partition
event in flight across a mask write and a framing fault with every mask
bit set. The config run also prints ``unmasked_events_lost``, the number
of events of unmasked codes lost at the status queue in those cases. The
header_errors run takes register 0x03 as its unknown register, because
0x02 is EVENT_MASK. The model applies the mask where the event word is
formed and accepts either outcome for a partition event in flight across
a mask write (*Dongying-SRE interface definition*, section 5.2). In
release 1.1 these cases and the mask of the model were patches of the
testbench and model of release 1.0. Release 2.0 carries them as released.

Every run sends the fragments of a chunk out of order and checks the
result against the model. Scan is inserted after synthesis with SDFH
flops. Each chain stays within one clock tree, with a lockup latch where a
chain passes between lane trees, and no chain ends on a synchronizer's
first stage. Besides the testbench, a scan shift simulation runs through
every chain, and a four-state simulation checks that no control output is
unknown after reset.

Outside test mode every run also checks each lane's credit after each lane
reset. The lane-side registers leave the reset two lane edges after its
release and the synchronous ones two edges after that (*Dongying-SRE
interface definition*, section 8.4), so ``laneN_credit`` must stay low over
the first four lane edges after ``laneN_rst_n`` rises. The release is taken
from the reset port itself, so a pulse that falls between two lane edges
is checked too. The lane_reset run gives lanes 0 and 6 such a pulse in
mid-fragment.

10.1 Mutants that no port test catches
--------------------------------------

Sign-off draws mutants from the RTL of each level and runs this testbench
on each one. A mutant of the partition is placed in ``u_channel0``, so it
is seen only through the top's ports. The mutants below survive the
testbench. Mutant 31 of the top changes the ports only after a slot has
filled for 2^27 core cycles, and none of the others changes what the
specification fixes at those ports. The numbers are those of sign-off's
draw on the RTL of release 3.1 at the level given. Sign-off sets mutant
109 of the partition aside by its rule for scan mode, idle pins and
unused reads in some runs of the draw and runs it in others; in the
1.2 GHz grade's run of release 3.2 it survived.

=========  ======  ========================================  ==============================================
Level      Number  Mutant                                    Reason
=========  ======  ========================================  ==============================================
Partition  24      ``send_valid`` stuck at 1 as the load     In a cycle without a write port credit the
                   condition of the staging queue's          pointer moves on to the lane that it would
                   round-robin pointer (``last_lane``)       have sent, so another waiting lane may go
                                                             first once a credit returns. Every send still
                                                             takes a lane that holds a word, and no word is
                                                             lost or changed. The order of words from
                                                             different lanes of one partition depends on
                                                             when each crosses its FIFO, which the ports do
                                                             not fix to the cycle, so no check at the top's
                                                             ports can expect one order. The workload run
                                                             keeps 25,600 MB/s with no lane cycle lost.
Partition  26      bit 9 of lane 3's event records stuck at  Bits 63 to 8 of an event record are reserved.
                   1 (``item_data`` after the header event   The top reads bits 3 to 0 and 7 to 6 of a
                   select)                                   record and sends the record to the scoreboard,
                                                             never to a bank, so the bit reaches no top
                                                             port. It shows only at the partition's
                                                             ``wr_data``, which a testbench of the top
                                                             cannot see.
Partition  109     ``!s3_beat`` stuck at 1 in lane 2's       ``low`` is read only by a beat item, in a
                   ``low_load``, so ``low`` also loads at    cycle with ``s3_beat``. Words reach stage 3 in
                   the end of a beat cycle                   the order of the word counter, so between two
                                                             beats the first word of the second pair passes
                                                             stage 3 and loads ``low`` in both designs. The
                                                             extra load comes after the beat has taken
                                                             ``low`` and is overwritten before the next
                                                             beat. Only a core reset drops words from
                                                             stages 1 to 3, and it clears ``active`` and
                                                             ``passed``, so no beat item is formed until a
                                                             header has passed again. A lane reset
                                                             restarts the counter at a header and keeps
                                                             the stages in order.
Top        96      the load condition of slot 0's close      ``received`` and ``bad`` change only at a
                   result inverted for ``erased``, so it     counting record, which needs the slot filling,
                   loads in every cycle but the close        at STRIPE_OPEN and at the core reset. From the
                                                             close to the next STRIPE_OPEN they hold, with
                                                             the record taken at the close included, so
                                                             ``erased_next`` equals the value that the RTL
                                                             loads at the close, and the mutant loads it at
                                                             the next edge. ``erased`` is read only in the
                                                             result word, which the status queue takes only
                                                             while ``pending`` is set, at the earliest from
                                                             that edge until the result is accepted.
Top        106     the constant of ``active <= 1'b0`` at     The mutant differs only from a CRC word in
                   the CRC word inverted in                  stage 3 to the next header in stage 2, which
                   ``u_channel0.u_lane3``, so ``active``     sets ``active`` in both designs. Words leave
                   stays set until the next header or reset  stage 2 in the order of the word counter, so
                                                             that window holds no data word, no CRC word
                                                             and no header check (``check2`` follows a
                                                             header by two cycles), and every item that
                                                             reads ``active`` is off. A ``late`` that the
                                                             mutant sets in the window, when the slot
                                                             changes while ``passed`` is still set, is
                                                             cleared by the next header before an item
                                                             reads it.
Top        31      ``span[3][26]`` of slot 1's fill timer    The span feeds only the carry into timer bit
                   stuck at 0 (bit 122 of ``span``)          27, so the timer returns to zero after 2^27 - 1
                                                             cycles of filling instead of counting on. The
                                                             ports differ only for a FILL_TIMEOUT of 2^27
                                                             or more, or one written after the slot has
                                                             filled that long, which takes at least 126 ms
                                                             of simulated time at the 1.0625 GHz clock and
                                                             is beyond any run of the testbench. The timer
                                                             is proven equal to that of release 2.1 by the
                                                             equivalence checker (section 15.3).
=========  ======  ========================================  ==============================================

The lockstep benches run as extra benches in the draw of the top.

11 Release 1.1: event mask
==========================

Release 1.1 lets the host mask event codes. A slot that closes early, by
STRIPE_CLOSE or its fill timeout, turns every fragment still on its way
into a LATE event at the partition and a DISCARD event at the top, and
every later header of that slot into HDR_SLOT, up to 32 of each. Such a
burst fills the eight event entries of the status queue and pushes out the
HDR_TAG and CMD_REJECT events that firmware must act on. With the codes
of the burst masked, those events keep their place in the queue. The
register, its effect and the timing of a change are given in sections
4.2 and 5.2 of the *Dongying-SRE interface definition*.

Release 1.1 was built as a functional ECO on the routed, signed-off top
database of release 1.0, and left the sources of release 1.0 as they were.
From release 2.0 the mask is part of the RTL, the model and the testbench,
as released, and both levels are built from them (section 11.3).

The releases are listed below.

=======  ======================================================================
Release  Contents
=======  ======================================================================
1.0      The engine as specified in sections 1 to 10: both levels built from
         the RTL to GDS, with the registers FILL_TIMEOUT and SCRAMBLE_SEED
1.1      Release 1.0 with the event mask (EVENT_MASK, register 0x02), added by
         a functional ECO on the routed top of release 1.0; the partition,
         outline, pins and every placed cell of release 1.0 unchanged
2.0      The function of release 1.1, with the event mask in the RTL, and both
         levels built anew from the RTL with clock gating, scan chains
         stitched by clock leaf and spare cells
2.1      Release 2.0 with EVENT_MASK bit 8, which masks the DISCARDs of reason
         2, made from spare cells by a metal-only change on the routed top of
         release 2.0 (section 14); the partition of release 2.0 unchanged
=======  ======================================================================

11.1 RTL change
---------------

The change is listed below by module.

====================  ===========================================================
Module                Change
====================  ===========================================================
``sre_command``       holds EVENT_MASK and decodes register 0x02, which is no
                      longer rejected
``sre_scoreboard``    gates the next state of ``record_event_valid`` and
                      ``command_event_valid`` by the mask bit of the event's
                      code, ahead of the existing event registers
``sre_top``           connects the mask from ``sre_command`` to
                      ``sre_scoreboard``
``sre_status_queue``  unchanged
``sre_channel``       unchanged
====================  ===========================================================

A DISCARD takes mask bit 5 and a partition event the bit of its own code.
Bits 0 and 3 of the mask are constant zero, so FRAMING passes in every
case. The event words themselves are registered as in release 1.0, and
only their valid bits are gated. A masked event therefore never reaches
the status queue, which neither queues it nor counts it as lost.

The gate sits where the event word is formed, not where the event is
raised, so that the mask acts at one point for every event and the
reference model can mask at the same point. A gate in the status queue
would lengthen its push logic, which already waits on the late
``sts_ready`` input, so the queue is left as it is. The partition, every
port and the pin plan are unchanged.

The mask write follows the path of the other configuration registers. The
command is registered at the edge E where it is accepted, the mask loads
at E+1, and the event registers take the new mask at E+2. A CMD_REJECT is
formed one cycle after its command is accepted, so only partition events
and the completion records behind DISCARD events, which wait for credits
and grants on their way to the scoreboard, can straddle a mask write.

11.2 New state
--------------

The change adds five mask flops on the core clock, one for each maskable
code (1, 2, 4, 5 and 6). The plan counted six mask flops, but EVENT_MASK
defines five maskable codes, so five are built. They have a synchronous
reset to zero from the core reset, like the other configuration
registers, and are scan flops like every core register. In release 1.1
they joined chain 8 (``scan_in[8]``), the chain of the top's west half,
which grew from 4,294 to 4,299 flops. Each SDFH flop passes its scan input
to ``QN``, so the chain's output changed polarity (*Dongying-SRE
integration notes*, section 7.3). From release 2.0 the flow stitches them
like every other scan flop of the top.

11.3 Build
----------

From release 2.0 the mask is built like any other logic of the top.
``make signoff`` builds both levels from the RTL, runs the sign-off
command on the partition and then on the top, and then runs the
project's own checks. ``make handoff`` builds the hand-off from that build.

Release 1.1 is built from a checkout of its commit. Its RTL, model and
testbench changes were patches, which ``make`` applied to a copy of the
released sources. The patched top was synthesized as the reference for
equivalence, and a scripted ECO stage then changed the routed top database
of release 1.0 in the steps below.

====  =======================================================================
Step  Action
====  =======================================================================
1     Read the routed, signed-off top database of release 1.0.
2     Apply the netlist change: the mask flops, the register decode, the
      gating and any gate that they replace. New gates are added on the
      existing nets. A replaced instance is named in ``frozen.except`` with
      its reason.
3     Legalize the new cells into free sites next to the logic that they
      join. No placed cell of release 1.0 moves or is removed.
4     Clock the mask flops from the nearest leaf buffer of the core tree.
5     Stitch the mask flops into the nearest scan chain by a local
      re-stitch.
6     Route the touched nets incrementally.
7     Repair timing by sizing and buffering, only on the nets that the
      change touched.
8     Insert fill and write the database and GDS.
====  =======================================================================

In release 1.1 ``make signoff`` built both levels of release 1.0 and then
the ECO, and ran the sign-off command on the partition, the top and the
ECO top. The project's own checks ran on the design that shipped, the ECO
top with its partitions. The hand-off of release 1.1 was built from the
ECO database, and the partition's views were those of release 1.0.

11.4 Sign-off of the ECO
------------------------

The ECO of release 1.1 had its own sign-off configuration,
``sre_top_eco``, which the main line no longer holds. It included the
locked limits of the top unchanged and added a ``[frozen]`` table, whose
items are listed below.

=============  ================================================================
Item           Setting
=============  ================================================================
start          routed top database of release 1.0
keep           ports, pins, pin order, outline and placement
except         replaced instances, each with its reason
=============  ================================================================

Its own targets were the number of cells added and the number of nets
rerouted (``cells_added`` and ``nets_rerouted`` of the frozen check),
each derived in section 11.5 before the first run, and the bench figure
``unmasked_events_lost`` of the config run (section 10). Every target of
the top also held for the ECO database: flat timing, clock insertion and
skew, lane capture windows, Gray buses, IR drop, and scan shift through
the changed chain. From release 2.0 ``unmasked_events_lost`` is no
sign-off goal, and the config run fails by itself when a masked burst
loses an event.

11.5 ECO size
-------------

The size of the ECO of release 1.1 follows from the change of section
11.1, gate by gate, in the kit's cells with ``QN`` outputs only, so each
register is read as its complement. The cells are listed below.

=================================================  =====  ==================================
Function                                           Cells  Kind
=================================================  =====  ==================================
Mask write: registered CONFIG_WRITE of 0x02            6  AND5, AND4, NOR3, AND4, 2 INV
Mask flops and their next state                       10  5 scan flops, 5 AOI221
CMD_REJECT gate                                        1  AND3
Record gate: code match, kind select, event gate      14  3 AND5, NOR3, AO22, AND2, 8 INV
Logic of the change                                   31
Timing repair on the touched nets, at most            10  buffers
=================================================  =====  ==================================

``cells_added`` may therefore reach 41. Fillers are not counted. The
repair allowance covers a hold buffer on each of the five scan links and
on each of the five mask flops' inputs.

Each new cell drives one new net, 31 in all. The existing nets that gain
or lose a pin are the command valid register, four opcode bits, eight
register number bits, five value bits, four record code bits, bit 1 of
the record kind, one copy of the core reset, the old next-state nets of
the two event registers, the scan enable net, the scan link ahead of the
re-stitched flop and at most five clock leaf nets, 34 at most. The change
touches at most 65 nets. The router may rip up one neighbour for each
touched net while it fits the new wires in, so ``nets_rerouted`` may
reach 130.

12 Clock gating
===============

Register groups of the core domain that load together and then hold their
value for several cycles take their clock from a clock gate and are
clocked only in the cycles in which they load. Each gate is an instance of
``sre_clock_gate``, the wrapper of the kit's integrated clock gate
``ICGx2_ASAP7_75t_R`` (a latch and an AND), and covers one enable group of
at least 16 flops. A smaller group keeps its feedback gate. The function
is unchanged, so the testbench of release 1.1 applies as it is, and
equivalence takes each gate as a load enable. The FIFO read clock gate of
each lane (``u_read_gate``) is older than this release and is not counted
here.

12.1 Rules
----------

Every gate follows the rules listed below.

===========  ==================================================================
Item         Rule
===========  ==================================================================
Enable       The load condition of the group, formed from registers through a
             few gates. The gate's setup time is about 58 ps at SS, against
             25 to 36 ps at a flop's D pin. An enable that waits for an input
             port or for a decision late in the cycle is therefore not used.
Reset        A group with a synchronous reset has the reset of its group in
             its enable, which lets the reset reach the flops with the clock
             running.
Next state   The outputs of the design are the same as before in every
             cycle. Where the enable is the load condition itself, registers
             without reset lose their enable mux.
Test enable  ``scan_en``. Every gated register is clocked in scan shift, and
             ``scan_en`` is low in functional mode and in capture.
===========  ==================================================================

12.2 Gated groups
-----------------

The gated groups are listed below. Flops are counted for one gate, and n,
p, e and s stand for the lane, partition, entry and slot. The enable duty
is the share of the 9,522 core cycles of the workload run, the core reset
at its start included, in which the enable is high. It is the same in
every partition to within 0.3 points.

=========  =====================  ============================  =====  ==========================  ===================================================  ================  ================
Level      Module                 Register group                Flops  Enable                      Gate instance                                        Enable duty       Gate drive
=========  =====================  ============================  =====  ==========================  ===================================================  ================  ================
Partition  ``sre_stage_queue``    head entry of lane n          142    dequeue of lane n, or an    ``u_stage_queue.g_lane[n].u_head_gate``              16.6%             ICGx2 and the   
                                  (``head_entry``)                     item while its head is                                                                             subtree (13.1)
                                                                       empty
Partition  ``sre_stage_queue``    tail entry of lane n          142    dequeue of lane n, or an    ``u_stage_queue.g_lane[n].u_tail_gate``              8.3%              ICGx2 and the   
                                  (``tail_entry``)                     item while its head is                                                                             subtree (13.1)
                                                                       full
Partition  ``sre_lane_read``      read pointer, next pointer,   21     FIFO read (``fifo_read``)   ``u_lane<n>.u_read.u_pointer_gate``                  17.1% to 17.4%    ICGx2 and the   
                                  word count and reservation           or lane reset                                                                                      subtree (13.1)
                                  (``read_pointer``,
                                  ``read_next``,
                                  ``word_count``,
                                  ``reserves``)
Partition  ``sre_lane_fragment``  header word (``header``)      64     header word in stage 2      ``u_lane<n>.u_fragment.u_header_gate``               0.25%             ICGx2 and the   
                                                                                                                                                                          subtree (13.1)
Partition  ``sre_lane_fragment``  first word of a beat          64     first data word of a pair   ``u_lane<n>.u_fragment.u_low_gate``                  8.1%              ICGx2 and the   
                                  (``low``)                            in stage 3                                                                                         subtree (13.1)
Partition  ``sre_descrambler``    keystream (``state``)         64     header or data word in      ``u_lane<n>.u_fragment.u_descrambler.u_state_gate``  16.4%             ICGx2 and the   
                                                                       stage 2                                                                                            subtree (13.1)
Partition  ``sre_crc32``          CRC state (``state``)         32     header in stage 2, or data  ``u_lane<n>.u_fragment.u_crc32.u_state_gate``        16.4%             ICGx2 and the   
                                                                       word in stage 3                                                                                    subtree (13.1)
Top        ``sre_source_queue``   entry e of the source queue   136    ``wr_valid`` of partition   ``u_source_queue<p>.g_entry[e].u_entry_gate``        8.3%              ICGx2 and the   
                                  of partition p                       p, at write pointer e                                                                              subtree (13.1)
                                  (``row_entry``,
                                  ``data_entry``)
Top        ``sre_source_queue``   entry e of the rebuild queue  136    rebuild port valid, at      ``u_rebuild_queue.g_entry[e].u_entry_gate``          0 (no rebuild in  ICGx2 and the   
                                  (``row_entry``,                      write pointer e                                                                  the run)          subtree (13.1)
                                  ``data_entry``)
Top        ``sre_drain``          store entry e                 264    word at the end of the      ``u_drain.g_store[e].u_store_gate``                  64.5% for e = 0,  ICGx2 and the   
                                  (``store_data``,                     read pipeline, at write                                                          0 for the others  subtree (13.1)
                                  ``store_user``,                      pointer e
                                  ``store_last``)
Top        ``sre_status_queue``   all eight entries             144    queue not empty, or a       ``u_status_queue.u_entry_gate``                      0.25%             ICGx2 and the   
                                  (``entry_type``,                     result or event offered                                                                            subtree (13.1)
                                  ``entry_bits``)
Top        ``sre_command``        FILL_TIMEOUT                  32     CONFIG_WRITE of register    ``u_command.u_fill_timeout_gate``                    0.91%             ICGx2 and the   
                                  (``fill_timeout``)                   0x00, or core reset                                                                                subtree (13.1)
Top        ``sre_command``        SCRAMBLE_SEED                 32     CONFIG_WRITE of register    ``u_command.u_scramble_seed_gate``                   0.91%             ICGx2 and the   
                                  (``scramble_seed``)                  0x01, or core reset                                                                                subtree (13.1)
Top        ``sre_scoreboard``     stripe base of slot s         32     STRIPE_OPEN of slot s, or   ``u_scoreboard.g_slot[s].u_base_gate``               0.98%             ICGx2 and the   
                                  (``base``)                           core reset                                                                                         subtree (13.1)
Top        ``sre_scoreboard``     fragment bits of slot s       64     counted completion of slot  ``u_scoreboard.g_slot[s].u_fragment_gate``           3.0%              ICGx2 and the   
                                  (``received``, ``bad``)              s, STRIPE_OPEN of slot s,                                                                          subtree (13.1)
                                                                       or core reset
=========  =====================  ============================  =====  ==========================  ===================================================  ================  ================

A partition contains 28 gates over 2,116 flops, and the top 32 gates over
4,440 flops.

The head entry of a staging queue lane takes the tail entry when the tail
is full and the new item otherwise. A full tail implies a full head, and a
full head loads only at a dequeue. The choice is therefore the one that
the dequeue made before. The dequeue, the deepest signal of the staging queue,
then reaches only the two gates of its lane and no data select.

Two groups are gated by an enable wider than their load condition,
because the load condition waits for a handshake input that arrives 470 ps
into the cycle. The status queue shifts on ``sts_ready``. Its entries are
clocked while the queue holds a word or a word is offered, and their next
state still picks between both outcomes of the handshake. An empty queue
with nothing offered holds every entry in any case, and the gated entries
change in the same cycles as before. The drain store takes a word only when the output
register cannot, which depends on ``m_axis_tready``. The store entry at
the write pointer is clocked for every word at the end of the read
pipeline. When the word goes to the output register instead, the store is
empty. The entry that takes the copy is then free and is written again
before it is read. With the drain always ready, as in the workload run,
entry 0 is therefore clocked in 64.5% of the cycles.

12.3 Groups left ungated
------------------------

The candidates that keep their clock are listed below with the reason.

=========  =====================  ====================================  ============  ============================================
Level      Module                 Registers                             Flops         Reason
=========  =====================  ====================================  ============  ============================================
Partition  ``sre_lane_write``     lane capture registers                67 per lane   pin window, on the lane clock
                                  (``capture_data``,
                                  ``async_capture_valid``,
                                  ``async_capture_first``,
                                  ``async_capture_last``)
Partition  ``sre_lane_write``     write pointer in Gray code            7 per lane    Gray pointer
                                  (``async_write_gray``)
Partition  ``sre_lane_read``      read pointer in Gray code             7 per lane    Gray pointer, which loads with the pointer
                                  (``read_gray_q``)                                   group but keeps the free clock
Partition  ``sre_lane_write``     word count, write pointer, credit     19 per lane   on the lane clock, fewer than 16 flops for
                                  count and stop flag (``async_*``)                   each enable
Partition  ``sre_sync``           stages of ``u_write_sync``,           39 per lane   synchronizer
                                  ``u_stop_sync``, ``u_read_sync`` and
                                  ``u_ready_sync``
Partition  ``sre_reset_sync``     ``u_core_reset``, ``u_write_reset``,  4 each        reset synchronizer
                                  ``u_group_reset``
Partition  ``sre_channel``        write port register (``wr_valid``,    143           registered partition port
                                  ``wr_kind``, ``wr_addr``,
                                  ``wr_data``)
Partition  ``sre_stage_queue``,   flags and small fields                1 to 2 each   fewer than 16 flops
           ``sre_lane_read``,     (``head_full``, ``tail_full``,
           ``sre_lane_fragment``  ``last_lane``, ``framing_done``,
                                  ``generation``, ``active``,
                                  ``passed``, ``late``)
Top        ``sre_allocator``      address copy of each source queue     400           late enable (an entry shifts on the grant of
                                  (``word_reg``)                                      its source, the result of the one-cycle
                                                                                      allocation)
Top        ``sre_command``        command register (``opcode``,         45            late enable (``cmd_valid``, an input that
                                  ``register_number``, ``slot``,                      arrives 470 ps into the cycle)
                                  ``value``)
Top        ``sre_drain``          output register (``m_axis_tdata``,    264           late enable (``m_axis_tready``, an input
                                  ``output_user``, ``m_axis_tlast``)                  that arrives 470 ps into the cycle)
Top        ``sre_drain``          chunk group entry (``group_slot``,    11 per entry  fewer than 16 flops
                                  ``group_mask``, ``group_rebuilt``,
                                  ``group_erased``)
Top        ``sre_drain``          current chunk (``chunk_*``,           20 under      fewer than 16 flops for each enable
                                  ``beat_index``)                       three
                                                                        enables
Top        ``sre_scoreboard``     close result of slot s (``erased``,   15            fewer than 16 flops
                                  ``cause``, ``uncorrectable``,
                                  ``rebuilt``, ``erased_chunk``)
Top        ``sre_scoreboard``     fill timer of slot s (``timer``)      32            a counter that changes in every cycle of a
                                                                                      filling slot, not a held value
Top        ``sre_command``        EVENT_MASK (``mask_*``)               5             fewer than 16 flops
Top        ``sre_rebuild``        ``request_slot``, ``request_chunk``   4             fewer than 16 flops
Top        ``sre_reset_sync``     ``u_core_reset_sync``                 4             reset synchronizer
=========  =====================  ====================================  ============  ============================================

13 Physical build of release 2.0
================================

Release 2.0 is built anew from the RTL at both levels. The floorplan
rules, pins, bank count, constraints and sign-off limits of release 1.0 are
kept. The partition's outline is sized from its synthesized cell area at
50% utilization, as before, and the gated RTL needs less: the partition
measures 120.906 x 61.560 um against 124.632 x 63.450 um, and the top
steps its partitions by whole sites with channels of just under 12 um.
Three steps of the flow change: the clock tree takes the gates of section
12, the scan chains are stitched by clock leaf once the tree is built,
and spare cells are placed for later metal-only changes. The budgets below
were derived from the release 1.1 figures and a trial of the partition up
to the clock tree, before the first routed top. One trial of the top up to
the tree, with the partition views of release 1.1, came before them and
gave the same picture (gated and free registers within 33 ps of each
other).

13.1 Clock tree with gates
--------------------------

The tree builder takes each gate as a sink of the core tree and builds a
subtree below it, and it balances a gated branch against the free leaves
by the level at which the gate is tapped. In the partition trial (gated
RTL, placed, tree built, estimated parasitics at SS) every gate was tapped
from the first or second level below the root and drove one clock buffer,
and the gated and free registers arrived together. The trial's figures
are listed below.

===================================  ============  ==============
Figure                               Release 1.1   Trial
===================================  ============  ==============
Core registers, gated / free         0 / 3,665     2,116 / 1,553
Latency and skew, tree builder       163 - 172 ps  171 - 183 ps
                                     8.8 ps        12.2 ps
Arrival of gated registers           none          179 - 192 ps
Arrival of free registers            163 - 172 ps  183 - 190 ps
===================================  ============  ==============

The last two rows come from the flow's report of gated and free
registers, which reads the latest arrival at each clock pin.

The method is therefore the tree builder's own balancing, with the gate
tapped high in the tree. Delay cells on the free branches were not
needed. An ``ICGx2_ASAP7_75t_R`` driving one clock buffer takes 32 to 34 ps
at SS, about as long as a level of the tree (32 to 38 ps), so every gate
keeps the kit cell of its RTL wrapper and the buffers below it carry the
group's load. The clock stage stops when the core skew of a partition
exceeds 80 ps.

The budgets are derived as follows, at SS.

* Insertion (595 ps). A gate adds at most one level to its branch, and the
  free branches are brought to the same arrival, so each level of the
  hierarchy may grow by one level of the tree, about 40 ps. The top
  balances its registers against the partition's, so both add:
  472.7 + 2 x 40 = 553 ps, which leaves 42 ps under the target.
* Skew (80 ps in a partition, 100 ps across the hierarchy). A gate tapped
  at the wrong level would move its group by one tree level, 32 to 38 ps.
  The partition therefore keeps 9.4 + 38 = 48 ps as its worst case, and
  the hierarchy 57.9 + 38 = 96 ps, both within the targets.
* Hold. The flow repairs hold with 20 ps of margin at both corners after
  the stitch, on the built tree, so a gated group's offset is repaired
  like any other skew. What sign-off sees beyond the flow is the change of
  the tree from placement to routing, which in release 1.1 kept hold at
  +19 ps.
* Enable setup. A gate's enable comes from registers through a few gates
  (section 12.1), and is timed with the gate's setup of about 58 ps.

13.2 Scan chains by clock leaf
------------------------------

The chains are stitched after the tree is built. The flops of one leaf
net, a gate's net included, run together in a serpentine, and the leaves
follow each other in a serpentine over the area from the chain's scan
input. The chain count, the lockup latches at each change of lane clock,
the synchronizer stages kept in order, and the scan ports are those of
release 1.0. At the top, chains 8 and 9 are split between whole leaves,
west and east, at the cut that makes their lengths nearest equal. Hold
is then repaired on the stitched database. The chain lengths are given in
section 3 of the *Dongying-SRE integration notes*.

13.3 Spare cells
----------------

A spare group holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one
OAI22x1, one XOR2x1, one BUFx4 and one SDFHx1, and one TIELOx1 that ties
every input of the group, 12 cells in the RVT flavor. The gate outputs are
open. The spare flop's data input is tied low, its scan enable is
``scan_en``, its clock is taken from the nearest core leaf by the tree
builder, and the re-stitch puts it on the nearest core chain. Every spare
cell's name starts with ``spare_``.

The groups stand at the centres of a square grid over the core, and each
is moved to the nearest place in the square where two rows hold it clear
of macros, halos and blockages. Every point of a square of pitch p lies
within p / sqrt(2) of its centre, so a pitch of 35 um keeps every logic
cell within 24.7 um of a group. The counts are listed below.

=========  ==================  ===========  ======  ===========
Level      Core                Grid         Groups  Spare cells
=========  ==================  ===========  ======  ===========
Partition  118.5 x 59.4 um     4 x 2        8       96
Top        575.7 x 185.8 um    17 x 6       72      864
=========  ==================  ===========  ======  ===========

At the top, 30 squares lie over the partitions and the channels between
them and get no group. The design holds 4 x 8 + 72 = 104 groups, with
1,248 spare cells and 104 spare flops.

13.4 Cell count
---------------

The placed cells of each level, spare cells counted apart, are listed
below against release 1.1 and the plan. The figures are sign-off's placed
cells of each release run (``a4de394`` for release 2.0), less the spare
cells.

=======================  ===============  ===============  ==========
Count                    Release 1.1      Release 2.0      Plan
=======================  ===============  ===============  ==========
Partition, each          18,503           16,549           22,000
Top's own cells          49,342           38,704           19,000
Design                   123,354          104,900          107,000
Spare cells, design      none             1,248            none
=======================  ===============  ===============  ==========

Most of the saving is in hold buffers and feedback gates. At the top the
chains of hold buffers that end on a scan input fell from 3,622 (3,841
buffers) to 363 (706 buffers) once the chains ran by clock leaf and the
scan inputs were repaired with a margin of their own, and the flops that
hold their value through a feedback gate fell from 4,855 to 689. The
partition's fell from 161 chains to 28 and from 1,591 flops to 296. The
chains of hold buffers that remain, counted by the pins that they end on
(``scripts/hold_buffers.py``; a chain that ends on pins of several kinds
counts under each), end at the top's 3,408 on logic gates (1,829), flop
data inputs (718), output ports (492), scan inputs (363) and macro pins
(6), and in the partition's 482 on logic gates (314), flop data inputs
(122), scan inputs (28), output ports (17) and macro pins (1). The SRAM
and FIFO macro inputs, counted at five buffers each in section 8.9, took
almost none. The design is now 2.0% under the planned 107,000 cells, or
0.8% under with the spare cells.

14 Release 2.1: DISCARD mask bit 8
==================================

A read retry makes a channel engine send every fragment of the retried
chunk again. The fragments that were already good arrive as completion
records of a filling slot with the right generation, and each is
discarded at the top with a DISCARD of reason 2. Retries on several lanes
at once fill the eight event entries of the status queue and push out
the DISCARDs of reasons 0 and 1, which show stale data. EVENT_MASK bit 5
masks every DISCARD, so it cannot keep those. Release 2.1 adds bit 8,
which masks the DISCARDs of reason 2 and no other event (*Dongying-SRE
interface definition*, sections 4.2, 5.2 and 7.3, and its release notes).

Release 2.1 is the first change made after the masks of release 2.0, so
it changes metal and vias only. Every cell of release 2.0 keeps its place
and master, fill included, and the new logic is built from the spare
cells of section 13.3. The sources, flow and constraints of release 2.0
stay as they are and still build its database. The RTL, model and
testbench changes of release 2.1 are patches in ``eco/discard_mask/``,
which ``make`` applies to a copy.

14.1 RTL change
---------------

The change is listed below by module.

====================  ===========================================================
Module                Change
====================  ===========================================================
``sre_command``       one more mask flop, ``mask_discard_good``, loaded from bit
                      8 of the value with the other mask bits and cleared by
                      the core reset; ``event_mask`` widens to nine bits, bit
                      7 constant zero
``sre_scoreboard``    the DISCARD branch of the mask select becomes bit 5, or
                      bit 8 with the slot filling and the generation matching,
                      which is reason 2 of a discarded record
``sre_top``           the wider ``event_mask``
====================  ===========================================================

Bit 8 is loaded at E+1, as the other mask bits are, and the event
registers take it at E+2. A reason 2 DISCARD is decided where its record
meets the scoreboard, so it follows the mask-change rule of every DISCARD.

14.2 Netlist change
-------------------

The RVT gates of one spare group carry the change. The ECO stage finds
every object by query on the routed 2.0 top: the flop of mask bit 5 and
the select on its next state, which gives the load (load or reset) and
its complement; the next state of FILL_TIMEOUT bit 8, which is value bit
8 with the reset folded in; the next state of bit 15 of the record event
word, which is high exactly for a DISCARD of reason 2; and the next state
of ``record_event_valid``. Of the groups whose needed cells are all
unused, it takes the one with the least Manhattan distance to the cells
that drive those nets and to ``record_event_valid``. That is group 45,
at (257.0, 141.6) um, 142.6 um from them in all.

The spare flop holds bit 8 true and gives it inverted, since SDFHx1 has
only ``QN``. Its next state is load ? (value & !reset) : mask, one OAI22
on the load, its complement, the inverted value and ``QN``. The mask
select keeps a record event unless bit 8 meets reason 2, one AOI22 behind
the old next state of ``record_event_valid``, which moves to the AOI22's
output. A NAND2 with both inputs joined serves as the third inverter. The
cells are listed below with the nets that they join.

====================  =======  ========================================  ===========================
Instance              Cell     Inputs                                    Output net
====================  =======  ========================================  ===========================
spare_45_NAND2x1_0    NAND2x1  value bit 8 with reset (``_14484_``) on   ``eco_value8_n``
                               both inputs
spare_45_OAI22x1      OAI22x1  load complement (``_26083_``),            ``eco_discard_good_next``
                               ``eco_value8_n``, load (``_26081_``),
                               ``spare_45_SDFHx1_QN``
spare_45_SDFHx1       SDFHx1   D: ``eco_discard_good_next``; clock,      ``spare_45_SDFHx1_QN``
                               SE and SI as in release 2.0                (its chain link)
spare_45_INVx2_1      INVx2    ``spare_45_SDFHx1_QN``                    ``eco_discard_good``
spare_45_INVx2_0      INVx2    old next state of ``record_event_valid``  ``eco_record_event_n``
                               (``_25920_``)
spare_45_AOI22x1      AOI22x1  ``eco_discard_good``, reason 2            ``eco_record_event_kept``,
                               (``_14772_``), ``eco_record_event_n``     to ``record_event_valid``/D
                               on both
====================  =======  ========================================  ===========================

The distances from the group to the joined cells are 6.6 um (the load's
AO21), 6.2 um (its inverter), 23.5 um (value bit 8), 38.9 um (reason 2),
31.8 um (the old next state) and 35.6 um (``record_event_valid``). The
spare flop keeps its clock leaf, its scan enable and its place in its
chain, whose link now also feeds the OAI22 and an inverter. No cell is
added, removed, moved or resized, and the group's BUFx4 stays free for a
hold repair.

14.3 Timing of the joined paths
-------------------------------

The paths that the change joins were timed on the routed 2.0 top before
the first routed run, and again with the netlist change in place and the
new wires estimated from placement (``joined_before.rpt`` and
``joined_estimate.rpt`` of the ECO stage). The worst setup slack at SS
and hold slack at FF through each joined net are listed below, in ps.

=================================  ==========  ==========  ==========  ==========
Net                                2.0 setup   2.0 hold    Est. setup  Est. hold
=================================  ==========  ==========  ==========  ==========
load (``_26081_``)                 343.5       101.5       295.1       100.4
load complement (``_26083_``)      343.5       114.5       295.1       125.5
value bit 8 with reset             410.4       75.5        341.5       89.4
reason 2 (``_14772_``)             473.1       70.1        362.1       82.2
old next state (``_25920_``)       463.9       61.9        301.3       115.5
spare flop link                    741.0       44.5        632.9       41.7
``eco_discard_good_next``          new                     317.2       41.7
``eco_record_event_kept``          new                     301.3       64.5
=================================  ==========  ==========  ==========  ==========

The change adds up to 162.6 ps to the path into ``record_event_valid``
(two gates and about 65 um of wire to the group and back) and 48.4 ps to
the paths behind the load, whose AO21 drives one more branch. Every
joined path keeps more than 290 ps of setup slack at SS, against the top's
worst of +39.8 ps in release 2.0, and more than 40 ps of hold slack at FF,
so no repair is planned. A hold shortfall would take the group's BUFx4,
and an antenna fault a layer jumper, never a diode.

14.4 Wiring and masks
---------------------

Seven nets of release 2.0 gain or lose pins: the group's tie net, which
loses the 13 inputs of the used cells, the load and its complement, value
bit 8 with reset, reason 2, the old next state and the spare flop's
link. With the five new nets, 12 nets are routed. Each of the seven old
nets lies on M1 to M4 in release 2.0, so it is routed again whole on M2 to
M4, with pin access on M1.

The router moves neighbours to make way when it routes on a routed
database: in a trial with the whole design loaded, two nets that the
change does not join were moved on M2 to M4. The ECO stage therefore turns
the wiring of every other net within 10 um of a changed net into fixed
wiring for its own session, routes the 12 nets there, and splices only
their wiring into the 2.0 layout. The spliced layout is then checked
against every wire of the design (DRC, opens and antennas) before it is
saved. ``nets_rerouted`` is therefore at most 12.

The masks are listed below. A via onto a cell pin changes M1, so M1 is
always changed.

=======  ===========================================================
Masks    Layers
=======  ===========================================================
Changed  M1, V1, M2, V2, M3, V3, M4
Held     V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, and the base layers
=======  ===========================================================

14.5 Build and sign-off
-----------------------

``make signoff`` builds both levels of release 2.0 from the RTL, applies
the patches to a copy of the sources and synthesizes the patched top as
the reference for equivalence, runs the ECO stage on the routed 2.0 top,
and then signs off the partition, the top of release 2.0 and the ECO top
of release 2.1, one after another. The project's own checks run on both
releases. The ECO stage has the steps below.

====  =======================================================================
Step  Action
====  =======================================================================
1     Read the routed top database of release 2.0 and time the joined
      paths.
2     Find the nets of the change and the spare group by query, cut the
      used spares' inputs from the group's tie net and connect them.
3     Time the joined paths with the new wires estimated.
4     Fix the wiring of every other net near the change, route the 12
      changed nets on M2 to M4, and write them out.
5     Splice the changed nets into the DEF of release 2.0, read it back,
      check DRC, wiring and antennas, time the joined paths extracted, and
      save the database. The final stage and the GDS merge follow as for
      any level.
====  =======================================================================

The sign-off configuration ``sre_top_eco`` includes the locked limits of
the top unchanged and adds the ``[frozen]`` table below. Its own targets
are ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` of 0, ``nets_rerouted`` of at most 12 (section 14.4),
and ``bench_discard_mask_mismatches`` of 0.

==========  ====================================================================
Item        Setting
==========  ====================================================================
start       routed top DEF of release 2.0
keep        ports, pins, pin order, outline, clock tree, base layers
layers      V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
==========  ====================================================================

The hand-off of release 2.1 is the ECO top with the partition views of
release 2.0, and lists the changed masks and the spares used and left.

15 Release 3.0: the 1.2 GHz grade
=================================

Release 3.0 is a new base built from the RTL. One layout of both levels
serves two speed grades: it is built and repaired at 1.2 GHz and signed
off at 1.2 GHz and at the 1.0625 GHz of sections 1 to 9. The function is
that of release 2.1, whose EVENT_MASK bit 8 is now part of the RTL and the
model. Every target of sections 8 and 9 holds in both grades.

15.1 Grades
-----------

The two grades are listed below. Only the core period and the power goals
differ.

===========================  =====================  =====================
Item                         1.0625 GHz grade       1.2 GHz grade
===========================  =====================  =====================
Core period                  941 ps                 833 ps
Core setup / hold            30 / 8 ps              30 / 8 ps
uncertainty
Stream input / output delay  470 / 425 ps           470 / 425 ps
Left inside for a stream     441 / 486 ps           333 / 378 ps
input / output path
Partition core port budget   565 ps outside,        500 ps outside,
(60% of the period)          376 ps inside          333 ps inside
Sign-off configurations      ``sre_channel``,       ``sre_channel_1200``,
                             ``sre_top``            ``sre_top_1200``
Power goal, partition / all  15.0 / 124 mW          14.2 / 125.3 mW
===========================  =====================  =====================

The time left inside for a stream path is the period less the stated
delay and the 30 ps of setup uncertainty. The neighbours' delays at the
stream ports do not shrink with this block's clock, so the stated budgets
stand in both grades and the block absorbs the whole 108 ps. The lane
clocks, the lane window, the credit delay, the scan clock and every clock
and IR target are the same in both grades.

The constraints take the core period from the grade setting
``SRE_GRADE`` (1062 or 1200), which each sign-off mode sets and the flow
sets to 1200. A session that names no grade stops. Each configuration's
design description gives its core clock, so the testbench runs at 833 ps
in the 1.2 GHz configurations, where a lane cycle is 6.0 core cycles, and
at 941 ps in the others.

The 1.2 GHz power goals take every macro at its specified figure and
scale only the logic power of release 2.1 by 941 / 833: 8 + 5.51 x 1.13 =
14.2 mW for the partition, and 48 + 4 x 14.2 + 18.09 x 1.13 = 125.3 mW for
the whole design.

15.2 Path classes
-----------------

The path classes of the 1.2 GHz plan were timed flat, with the
partition's netlist and parasitics in each instance, at SS in functional
mode (``scripts/path_classes.tcl``). The table below gives each class's
worst slack at 833 ps on the layouts of release 2.1 rebuilt, with the
layout tool's extraction, the fix, and the worst slack at 833 ps on the
release 3.0 layout of its release run, with sign-off's parasitics. A class
counts an endpoint once, under the first class that matches.

==============================  =========  ============================================  =========
Class                           2.1 at     Fix                                           3.0 at
                                833 ps                                                   833 ps
==============================  =========  ============================================  =========
Allocator loop                  -69.7      bank target decoded one-hot as the            +36.9
                                           allocator's copy is loaded
``cmd_*`` inputs to             -66.4      command fields captured raw at the pins,      +10.4
``u_command``                              accept condition in a register of its own
``m_axis_tready`` to the        -65.5      two-entry output buffer (section 15.3)        +1.7
drain
``sts_ready`` to the status     -57.9      placement and repair only                     +1.8
queue
Scoreboard push to drain        -53.9      push ranks and one-hot group write pointer    +113.9
``group_count``                            precomputed
Drain outputs to the ports      -36.5      launch from buffer entries beside the pins    +71.7
Slot timer                      -32.6      fill timer increment and timeout compare as   +212.9
                                           trees, in the same cycle
Drain internal                  -14.8      decoded bank select and counter updates       +101.9
                                           chosen among precomputed values
Source queue to bank input      -12.1      head register in each source queue            +112.1
registers
Partition ``tag_sum``           +10.3      none                                          +103.3
Design, worst endpoint          -69.7                                                    +1.7
==============================  =========  ============================================  =========

The two ready inputs limit the 1.2 GHz grade. Through one select each
(section 15.4), ``sts_ready`` reaches 159 registers and ``m_axis_tready``
17 within the 333 ps that the stream budget leaves inside, with under
2 ps to spare.

The allocator stays one cycle from registered requests to registered
grants, and a beat still reaches its SRAM write four cycles after the
partition's port register without a bank conflict. No cycle-level
behaviour that the interface definition fixes has moved.

15.3 Changes across a register and lockstep benches
---------------------------------------------------

The RTL changes are listed below. A change inside a cycle is proven equal
to release 2.1 by the equivalence checker. A change that moves logic
across a register is compared cycle by cycle at its unit's outputs with
the unit of release 2.1 in a lockstep bench (``tests/lockstep``), whose
reference copies of the release 2.1 modules are generated by
``tests/lockstep/reference.sh``. The drain's copy carries the two pacing
changes of release 3.1 (seven credits and words, and the next chunk group
taken in the cycle of the last claim), which the generator applies from
``tests/lockstep/drain/r21.sed``. Each bench runs in the sign-off
configurations of both tops as an extra bench and in the project's own
checks, and each is seen to fail on its wrong copies.

===================  ==================================================  ========================
Unit                 Change                                              Covered by
===================  ==================================================  ========================
Allocator and        one-hot bank target of each copy entry, decoded     write crossbar lockstep
source queues        from the address as the entry is loaded; a head     bench (two allocators of
                     register in each queue that loads the next head     8 and 12 banks, five
                     word, so the crossbar starts at a flop              queues, 94 resets)
Drain                two-entry output buffer loaded from registered      drain lockstep bench
                     state; ``m_axis_tready`` on the read pointer and    (60,000 cycles, stalls,
                     valid flops only; push ranks and one-hot group      full rate, 12 resets)
                     write pointer; decoded bank select
Command              every command field captured raw at its pin each    command lockstep bench
                     cycle, accept condition registered apart            (26,289 commands, 3,631
                                                                         timeout writes, 26
                                                                         resets)
Scoreboard           fill timer increment as a prefix tree and its       equivalence proof
                     timeout compare as a tree, in the same cycle
Status queue         push positions decoded from the count and the       equivalence proof
                     cycle's offers
===================  ==================================================  ========================

The drain's lockstep bench compares ``request``, ``m_axis_tvalid`` and
``drained_valid`` in every cycle, the request fields while ``request`` is
high, TDATA, TLAST and TUSER while ``m_axis_tvalid`` is high and
``drained_slot`` while ``drained_valid`` is high, since the buffer shows
another entry than the old output register while nothing is offered. It
checks on its own that a chunk is drained exactly one cycle after the
handshake of its last beat. The drain has no configuration register.

The fill timer keeps its compare against ``fill_timeout`` in the cycle
that reads it, so a CONFIG_WRITE of a longer timeout in any cycle acts as
in release 2.1. The command lockstep bench writes the fill timeout back to
back and in the first cycle after ``cmd_ready`` rises.

15.4 Stream ports
-----------------

Every command input is captured by a register with no logic ahead of it,
and every stream output leaves a register or a two-way select on
registered pointers. The registers are held in the north-edge port
regions of section 6.1. The two ready inputs cannot be captured raw:
a transfer in one cycle must show in the next cycle's outputs, so
``sts_ready`` and ``m_axis_tready`` reach the status queue's and the
drain's state through one select each.

15.5 Scan clock offset
----------------------

In shift mode the scan clock reaches each partition at two pins, the core
clock pin through the top's core tree and the scan clock pin straight
from the port. The partition's shift and layout constraints budget an
offset of up to 50 ps either way between the two: the first stages of the
synchronizers between the core and lane trees carry 50 ps of hold
uncertainty above the clock's own, so the partition's own hold repair
covers the paths between its trees. The offset of each
instance is given in the *Dongying-SRE integration notes*.

15.6 Macro power
----------------

Sign-off adds ``macro_mw`` to each macro's Liberty power in the workload
run, so that each bank is taken at 6 mW and each FIFO macro at 2 mW in
power and IR drop. The Liberty power of the bank follows the core clock,
and that of the FIFO macro follows the lane traffic, so the figures are
derived for each grade from its run. They are listed below.

==============  ========  =============  ============  ==========
Macro           Grade     Liberty power  ``macro_mw``  Taken at
==============  ========  =============  ============  ==========
Bank            1.0625    3.04 mW        2.96 mW       6.00 mW
Bank            1.2       3.41 mW        2.59 mW       6.00 mW
FIFO macro      1.0625    1.15 mW        0.844 mW      1.99 mW
FIFO macro      1.2       1.16 mW        0.844 mW      2.00 mW
==============  ========  =============  ============  ==========

The figures are those of the sign-off runs of the development build of
release 3.0, whose macro power was 47.99 and 48.01 mW for the eight banks
and 7.98 and 8.00 mW for the four FIFO macros of a partition.

15.7 Spare cells
----------------

The spare groups are those of section 13.3, on the same grid. The
partition's outline, sized from its cell area, is one site wider and one
row taller in release 3.1. A spare flop with a core flip-flop of its
clock within 10 um is held off the tree while it is built and then takes
that flip-flop's leaf. Hung on its nearest flip-flop's leaf however far,
every spare flop of the top shared a leaf, but 80 clock pins broke the
clock slew limit of 60 ps (126 ps at TT), so the others are left to the
tree builder. At the top 29 spare flops still hang on 17 leaves that
clock only spare flops in release 3.0, and 39 on 24 in release 3.1 (42 on
27 in release 2.1). In the partition every
spare flop shares its leaf. The inventory is given in the
*Dongying-SRE integration notes*.
