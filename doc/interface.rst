..  ===========================================================================
..  interface.rst: ports, formats, registers and ordering rules
..  ===========================================================================

=================================
Dongying-SRE interface definition
=================================

The stripe reassembly engine (SRE) takes fragments from sixteen channel
lanes, reassembles them into stripes of eight 2 KiB chunks, rebuilds a
single erased chunk by XOR and drains every chunk on a 256-bit AXI4-Stream
port. This document gives what is seen at the ports of both levels, the
formats of every word, the configuration registers and the outcome wherever
two requests meet on one address or resource. It is the reference for the
reference model and the testbench. It describes release 2.1, which adds
one bit to the event mask of release 2.0 (sections 9 and 10).

Bit fields are given as ``[msb:lsb]``. Reserved fields are driven as zero
and ignored on input.

1 Top level ports
=================

1.1 Clocks and resets
---------------------

The clock and reset ports of ``sre_top`` are listed below. All resets are
asynchronous and active low. Each is synchronized inside the level that
uses it, so it may be asserted and released at any time.

=================  =====  =============================================
Port               Dir    Description
=================  =====  =============================================
``core_clk``       in     Core clock, 1.0625 GHz (0.941 ns)
``core_rst_n``     in     Core reset
``laneN_clk``      in     Forwarded clock of lane N (N = 0 to 15), 200 MHz
``laneN_rst_n``    in     Reset of lane N
``scan_clk``       in     Scan shift clock, 100 MHz
``test_mode``      in     Selects ``scan_clk`` at every clock entry and
                          bypasses the reset synchronizers
``scan_en``        in     Scan shift enable
``scan_in[9:0]``   in     Scan chain inputs
``scan_out[9:0]``  out    Scan chain outputs
=================  =====  =============================================

In functional mode ``test_mode`` and ``scan_en`` are held low. Scan chains
``[2p+1:2p]`` belong to partition ``u_channelp`` (p = 0 to 3) and chains
``[9:8]`` to the top level's own registers.

1.2 Lanes
---------

Each lane N (0 to 15) has the ports below, all timed by ``laneN_clk``.

====================  =====  ==========================================
Port                  Dir    Description
====================  =====  ==========================================
``laneN_data[63:0]``  in     Fragment word
``laneN_valid``       in     Word is valid
``laneN_first``       in     First word of a fragment (header)
``laneN_last``        in     Last word of a fragment (CRC word)
``laneN_credit``      out    Credit toggle, from a lane-clock register
====================  =====  ==========================================

Lane N is served by partition ``u_channel(N/4)`` as its lane ``N mod 4``.

1.3 Command, status and drain
-----------------------------

The core-clock stream ports are listed below. Every stream uses the
AXI4-Stream rule: a word moves in a cycle where valid and ready are both
high, and a source that raised valid keeps valid and its data until the
word moves.

=========================  =====  =====================================
Port                       Dir    Description
=========================  =====  =====================================
``cmd_valid``              in     Command word valid
``cmd_data[63:0]``         in     Command word (section 4)
``cmd_ready``              out    Engine accepts a command
``sts_valid``              out    Status word valid
``sts_data[31:0]``         out    Status word (section 5)
``sts_ready``              in     Host accepts a status word
``m_axis_tvalid``          out    Drain beat valid
``m_axis_tdata[255:0]``    out    Drain beat, two buffer beats
``m_axis_tlast``           out    Last beat of a chunk
``m_axis_tuser[7:0]``      out    Chunk descriptor (section 6)
``m_axis_tready``          in     Drain beat accepted
=========================  =====  =====================================

All outputs of this group are driven from registers. ``cmd_ready``,
``sts_valid`` and ``m_axis_tvalid`` are low from the first core clock edge
after ``core_rst_n`` falls, while the core reset is asserted and until the released reset has passed the synchronizer of
section 8.4, at most six core cycles after ``core_rst_n`` rises. A host
must therefore wait for ``cmd_ready`` after a reset, as at any other time.

2 Fragments on a lane
=====================

2.1 Framing
-----------

A fragment is 66 words on one lane: a header word, 64 data words
(512 bytes) and a CRC word. ``laneN_first`` is high on the header word only
and ``laneN_last`` on the CRC word only. Words of one fragment may be
separated by idle cycles (``laneN_valid`` low). Fragments never interleave
on one lane.

The header word is laid out as follows.

===========  ================================================================
Bits         Field
===========  ================================================================
``[2:0]``    Chunk number (0 to 6 data, 7 parity)
``[3]``      Stripe slot (0 or 1)
``[5:4]``    Decode status: 0 clean, 1 corrected, 2 and 3 failed
``[31:6]``   Reserved
``[63:32]``  LBA tag of the 512-byte sector that the fragment carries
===========  ================================================================

The fragment number within its chunk is ``tag[1:0]``. Data word j (0 to 63)
of a fragment carries bytes 8j to 8j+7 of its sector, byte 8j+i in bits
``[8i+7:8i]``.

2.2 Tag rule
------------

A stripe is opened with a base LBA ``B`` (section 4). Chunk c of the stripe
holds sectors ``B + 4c`` to ``B + 4c + 3``, the parity chunk included
(c = 7). A header passes the tag check when::

    tag[31:2] == (B[31:2] + c) mod 2^30

``B[1:0]`` is ignored.

2.3 Scrambling
--------------

Data words arrive scrambled by an additive keystream and are descrambled in
the partition. The keystream of a fragment starts from a 64-bit state::

    S0   = {cfg_seed[31:0], tag[31:0]}
    S1+j = xs(Sj)
    xs(x): x ^= x << 13 ; x ^= x >> 7 ; x ^= x << 17   (64-bit, logical shifts)

Clear data word j is the received word XOR ``Sj``. ``cfg_seed`` is the
SCRAMBLE_SEED register (section 4.2), sampled when the header is read out
of the lane FIFO.

2.4 CRC word
------------

Bits ``[31:0]`` of the CRC word hold the CRC-32 of the 512 clear bytes in
order: polynomial 0x04C11DB7, bit-reflected, initial value 0xFFFFFFFF and
final XOR 0xFFFFFFFF (the CRC of IEEE 802.3 and zlib). Bits ``[63:32]`` are
ignored.

2.5 Verdict
-----------

A fragment that passes its header checks is written to the stripe buffer
and ends with a completion record. It is good when its decode status is
clean or corrected, its CRC matches, no framing fault ended it and its slot
stayed open for the whole fragment. Otherwise it is bad.

2.6 Credits
-----------

``laneN_credit`` is a level that toggles once for every eight FIFO entries
that the lane returns to the channel engine, at most once in a lane cycle.
After a lane reset the engine holds no credit. Once both sides of the lane
FIFO are out of reset the lane makes eight toggles, one for each free
group of eight entries in the 64-entry FIFO, and afterwards one for each
eight words read from the FIFO. The engine sends at most eight words for
each toggle that it has seen since the lane reset, and answers a toggle
within 16 lane cycles. A core reset alone leaves the credits as they are.

2.7 Framing faults
------------------

The lane capture expects ``first`` exactly on word 0 and ``last`` exactly
on word 65 of every fragment. Any other pattern is a framing fault. The
lane then stops: it drops every later word, completes a fragment that was
in progress in its FIFO with filler words and a CRC word flagged as a
framing fault, and stays stopped until its lane reset. Exactly one FRAMING
event is reported for each stop, whether or not a fragment was in progress,
except in the three cases below. A lane reset asserted within two lane cycles
after the faulty word may clear the stop before it is reported, and then no
FRAMING event is raised. A stop stays owed until its FRAMING word is queued,
and a core reset makes every lane that is still stopped report FRAMING once
more, so a stop reported before a core reset is reported again after it. A
stop whose FRAMING event finds the event entries full while a FRAMING word
of its lane still waits (section 5.2) adds no word: the waiting word, queued
after both stops, reports both.

3 Partition ports
=================

``sre_channel`` has the lane, clock, reset and test ports of four lanes
(``lane0`` to ``lane3``, ``scan_in[1:0]``, ``scan_out[1:0]``, where chain 0
holds core-clock registers and chain 1 lane-clock registers), and the
core-clock ports below on its north edge.

=====================  =====  ==============================================
Port                   Dir    Description
=====================  =====  ==============================================
``core_clk``           in     Core clock, from the top's clock mux
``core_rst_n``         in     Core reset
``wr_valid``           out    Write port word valid
``wr_kind[1:0]``       out    0 data beat, 1 completion, 2 event, 3 unused
``wr_addr[11:0]``      out    Buffer address (3.1)
``wr_data[127:0]``     out    Beat data or record (3.2)
``wr_credit``          in     One-cycle pulse: one write port credit returned
``slot_open[1:0]``     in     Slot is filling, one bit per slot
``slot_gen[1:0]``      in     Generation bit per slot, flipped at each
                              STRIPE_OPEN of that slot
``slot_tag0[31:0]``    in     Base LBA of slot 0
``slot_tag1[31:0]``    in     Base LBA of slot 1
``cfg_seed[31:0]``     in     SCRAMBLE_SEED register
=====================  =====  ==============================================

The partition starts with no write port credit. It sends a word only while
it holds a credit, and each word uses one. The top returns four credits
after its core reset ends, and one for each word that its allocator takes
from that partition's source queue.

3.1 Write address
-----------------

=========  ======================================================
Bits       Field
=========  ======================================================
``[4:0]``  Beat within the fragment (0 to 31); zero in records
``[6:5]``  Fragment (tag[1:0])
``[9:7]``  Chunk
``[10]``   Slot
``[11]``   Generation bit latched from ``slot_gen`` at the header
=========  ======================================================

3.2 Write data
--------------

A data beat carries clear words 2b and 2b+1 of the fragment in bits
``[63:0]`` and ``[127:64]``. A completion record follows the fragment's
last data beat on the same port, and is laid out as follows.

===========  ==================================================
Bits         Field
===========  ==================================================
``[0]``      Good (2.5)
``[1]``      CRC matched
``[3:2]``    Decode status from the header
``[4]``      Framing fault
``[5]``      Slot closed or changed generation during the fragment
``[7:6]``    Lane within the partition
===========  ==================================================

An event record carries the event code in ``[3:0]``, the lane within the
partition in ``[7:6]``, and the header word in ``[127:64]`` where the event
concerns a fragment. Its address holds the header's slot, chunk and
fragment. Partition events are HDR_SLOT, HDR_TAG, FRAMING and LATE
(section 5.2).

3.3 Header checks in the partition
----------------------------------

A header is checked when it is read from the lane FIFO. A header sent on
its lane after the accept edge of its slot's STRIPE_OPEN finds the slot
open unless the slot has closed since, and one sent before that edge may
find it open or not. The check takes ``slot_open``, ``slot_gen`` and
``slot_tagS`` of the slot from one and the same cycle. A header is dropped,
with all of its words and without a completion record, when its slot's
``slot_open`` bit is low (event HDR_SLOT) or when its tag fails the rule of
2.2 against ``slot_tagS`` (event HDR_TAG). A passing header latches
``slot_gen`` of its slot. If ``slot_open`` of that slot falls, or its
``slot_gen`` changes, before the fragment's CRC word is read, the rest of
the fragment is dropped and its completion record is replaced by a LATE
event.

4 Commands and configuration
============================

4.1 Command word
----------------

Each command is one word on the command stream. Its opcode is in
``cmd_data[63:60]``.

======  ===============  ====================================================
Opcode  Command          Fields
======  ===============  ====================================================
1       STRIPE_OPEN      ``[32]`` slot, ``[31:0]`` base LBA B
2       STRIPE_CLOSE     ``[32]`` slot
3       CONFIG_WRITE     ``[47:40]`` register, ``[31:0]`` value
======  ===============  ====================================================

STRIPE_OPEN of a free slot sets its base LBA, flips its generation bit
(cleared by the core reset, so a slot's first stripe has generation 1),
clears its fill timer and fragment bits and starts filling. STRIPE_CLOSE of
a filling slot closes it at once. A command that cannot be carried out
(another opcode, STRIPE_OPEN of a slot that is not free, STRIPE_CLOSE of a
slot that is not filling, CONFIG_WRITE of an unknown register) changes
nothing and is reported by a CMD_REJECT event. The known registers are
0x00 to 0x02 (section 4.2), so a CONFIG_WRITE of register 0x03 or above is
rejected.

4.2 Configuration registers
---------------------------

The registers are written by CONFIG_WRITE and cleared by the core reset.

========  ================  ============================================
Register  Name              Use
========  ================  ============================================
0x00      FILL_TIMEOUT      Fill timeout of a filling slot (below); 0
                            disables the timeout
0x01      SCRAMBLE_SEED     ``cfg_seed`` of the descrambler (2.3)
0x02      EVENT_MASK        Event codes kept off the status stream (5.2)
========  ================  ============================================

The fields of EVENT_MASK are listed below. Bits 1 to 6 mask the event
code of their number, and bit 8 masks the DISCARD events of reason 2
alone.

============  ================================================
Bits          Field
============  ================================================
``[0]``       Ignored
``[1]``       Mask HDR_SLOT (code 1)
``[2]``       Mask HDR_TAG (code 2)
``[3]``       Ignored, because FRAMING (code 3) is never masked
``[4]``       Mask LATE (code 4)
``[5]``       Mask DISCARD (code 5) of every reason
``[6]``       Mask CMD_REJECT (code 6)
``[7]``       Ignored
``[8]``       Mask DISCARD (code 5) of reason 2, fragment
              already good
``[31:9]``    Reserved, written as zero
============  ================================================

A read retry makes a channel engine send every fragment of the retried
chunk again, and the repeats of fragments already received good end as
DISCARD events of reason 2. Bit 8 keeps such bursts off the status stream
while DISCARD events of reasons 0 and 1, which show stale data, are still
reported. A DISCARD is masked when bit 5 is set, or when bit 8 is set and
its reason is 2.

Cycles after a command are counted from the core clock edge E at which it
is accepted, the n-th cycle after it ending at edge E+n. A new
SCRAMBLE_SEED applies to every header read from a lane FIFO from the
fourth core cycle after the command is accepted. A header read within those
four cycles may take either value, so the host changes the seed only while
no header is waiting in a lane FIFO. A new EVENT_MASK applies as given in
section 5.2.

The timeout closes a filling slot at the first edge C at which C - E - 2 is
at least the FILL_TIMEOUT accepted at or before edge C - 2, E being the
accept edge of the slot's STRIPE_OPEN. The slot then closes as if a
STRIPE_CLOSE were accepted at C. A STRIPE_CLOSE accepted at C or earlier
closes the slot itself (close cause 1), and one accepted later is rejected.

5 Status stream
===============

5.1 Stripe result
-----------------

When the last chunk of a slot has left the drain, the slot's result word is
queued on the status stream, and the slot becomes free when that word is
accepted. ``sts_data[31:28]`` holds the word type: 0 for a stripe result
and 1 for an event.

===========  =========================================================
Bits         Field (stripe result)
===========  =========================================================
``[0]``      Slot
``[1]``      Uncorrectable: two or more chunks erased
``[2]``      One chunk was rebuilt
``[5:3]``    Rebuilt chunk, 0 when bit 2 is clear
``[7:6]``    Close cause: 0 all fragments received, 1 STRIPE_CLOSE,
             2 fill timeout
``[15:8]``   Erased chunks, one bit per chunk, before any rebuild
``[16]``     Generation bit of the stripe
``[27:17]``  Reserved
``[31:28]``  0
===========  =========================================================

5.2 Events
----------

Events are reported by event words.

===========  =========================================================
Bits         Field (event)
===========  =========================================================
``[3:0]``    Event code
``[7:4]``    Lane (0 to 15) for HDR_SLOT, HDR_TAG, FRAMING, LATE and
             DISCARD, else 0
``[8]``      Slot of the header for HDR_SLOT, HDR_TAG, LATE and
             DISCARD, of the command for a rejected STRIPE_OPEN or
             STRIPE_CLOSE, else 0
``[11:9]``   Chunk of the header for HDR_SLOT, HDR_TAG, LATE and
             DISCARD, else 0
``[13:12]``  Fragment of the header for HDR_SLOT, HDR_TAG, LATE and
             DISCARD, else 0
``[15:14]``  Discard reason for DISCARD: 0 slot not filling,
             whatever its generation, 1 generation mismatch,
             2 fragment already good; for CMD_REJECT the command
             opcode's low two bits, else 0
``[16]``     Events were lost before this one
``[27:17]``  Reserved
``[31:28]``  1
===========  =========================================================

The event codes are listed below.

====  ============  =======================================================
Code  Name          Raised when
====  ============  =======================================================
1     HDR_SLOT      A header names a slot that is not filling
2     HDR_TAG       A header fails the tag rule
3     FRAMING       A lane stopped on a framing fault
4     LATE          A fragment's slot closed or changed generation before
                    its CRC word
5     DISCARD       A completion record was discarded at the top, once for
                    each fragment
6     CMD_REJECT    A command could not be carried out
====  ============  =======================================================

The status queue holds eight event words beside the result words, of
which at most two wait. Result words are never lost and never take an
event entry. An event other than FRAMING that finds the eight event
entries full is dropped and sets bit 16 of the next event word. An event
that reaches a full queue in the cycle in which an event word leaves it is
queued. FRAMING is never dropped. A FRAMING event that finds the event
entries full waits, one for each lane, and is queued later once an entry
is free.

An event whose code is masked by EVENT_MASK (section 4.2), or a DISCARD
of reason 2 with bit 8 set, is neither queued nor counted as lost, so it
never sets bit 16 of a later event word.
A loss recorded before it is still reported by the next event word that
is queued. Result words are never masked. FRAMING cannot be masked,
because its lane stays stopped until its lane reset and nothing else would
report the stop. Masking changes nothing else. The write port, the
scoreboard state, the drain, the ports and the pins are as in release 1.0.

The mask acts where the event word is formed, in the scoreboard's event
registers, from which the status queue takes the event. The timing of a
mask change, bit 8 included, is listed below, for a CONFIG_WRITE of
EVENT_MASK accepted at core clock edge E (``cmd_valid`` and ``cmd_ready``
both high at E).

=====  ==============================================================
Edge   Step
=====  ==============================================================
E      Command accepted and registered
E+1    Mask registers loaded
E+2    First event word formed under the new mask
=====  ==============================================================

Every event word formed at edge E+2 or later meets the new mask, and every
word formed at E+1 or earlier meets the old one. In the counting of
section 4.2 the new mask applies from the second cycle after the command
is accepted. A CMD_REJECT word is formed one cycle after its command is
accepted, so the CMD_REJECT of a command accepted after the mask write
always meets the new mask, and that of a command accepted before it the
old one.

An event raised in a partition (HDR_SLOT, HDR_TAG or LATE) waits in the
partition's staging queue and the top's source queue for a credit and a
grant. So does the completion record behind a DISCARD, which the top
raises when the record reaches the scoreboard. Such an event, raised or
sent before the mask write, can reach the scoreboard after it and meet
either mask, and which one it meets is free. The reason of a DISCARD is
also decided at the scoreboard, so a repeat of a good fragment whose record
is on its way when bit 8 is written may be hidden or reported. An event
caused by a command accepted after the mask write meets the new mask.
Examples are the LATE and DISCARD events of fragments cut off when a later
STRIPE_CLOSE closes their slot, and the HDR_SLOT events of the slot's later
headers. A host that needs a definite outcome for every event writes the
mask only while no fragment is in flight.

6 Drain stream
==============

Each chunk leaves as 64 beats of 256 bits. Beat j carries buffer beats
2j and 2j+1 of the chunk, where buffer beat k is data beat ``k mod 32`` of
fragment ``k / 32``: ``tdata[127:0]`` holds buffer beat 2j and
``tdata[255:128]`` buffer beat 2j+1. ``m_axis_tlast`` marks beat 63.
``m_axis_tuser`` is constant over a chunk.

=========  ====================================================
Bits       Field
=========  ====================================================
``[2:0]``  Chunk
``[3]``    Parity chunk (chunk 7)
``[4]``    Rebuilt
``[5]``    Erased: uncorrectable, the data is not valid
``[6]``    Slot
``[7]``    Reserved
=========  ====================================================

A chunk whose four fragments are received good is queued for the drain at
once, even while its slot is filling. When a slot closes, a single erased
chunk, data or parity, is rebuilt from the other seven and then drained
with the rebuilt flag. With two or more erased chunks each erased chunk is
drained with the erased flag. Chunks leave in the order in which they
become ready, so chunks of the two slots can alternate; the order of
chunks that become ready in the same cycle is free. Beats of one chunk are
never interleaved with beats of another. The result word of a slot follows
its last chunk.

7 Stripe buffer rules
=====================

7.1 Which writes count
----------------------

A write port word counts by its source.

* A partition's data beat or completion record counts only while its slot
  is filling, its generation bit equals the slot's, and its fragment has
  not yet been received good.
* A rebuild beat counts only while its slot is rebuilding.

A word that does not count is granted and discarded. A discarded
completion record raises one DISCARD event, so each discarded fragment is
reported once.

A counting completion record sets the fragment's received bit, and sets or
clears its bad bit by the record's verdict. A repeat of a bad fragment
therefore replaces it, data and verdict. A repeat of a good fragment is
discarded whole.

7.2 Slot life
-------------

A slot is free, filling, rebuilding, draining or reporting. It leaves
filling when all 32 fragments are received good or bad, or at STRIPE_CLOSE,
or when its fill timeout expires; every fragment not yet received then
counts as bad, and a chunk is erased when any of its fragments is bad.
With one erased chunk the slot rebuilds it, with none or more it drains
what remains. The slot reports once its last chunk has been drained, and is
free when its result word has been accepted. A STRIPE_OPEN accepted at the
same edge as the result word finds the slot free.

One rebuild runs at a time. A rebuild takes at most 1,000 cycles from its
first survivor read to the write of its last rebuilt beat (519 without bank
conflicts). It starts in the first cycle that its slot is rebuilding when
no other rebuild runs, or within two cycles after the running rebuild's
last write; when both slots enter rebuilding together, slot 0 goes first.
The rebuilt chunk then drains behind the chunks that became ready before
it. With ``m_axis_tready`` held high, its last beat leaves the drain at most
1,300 cycles after its slot's close, which for a slot closed by its fill
timeout is the edge C of section 4.2. The worst case is both slots
closing together with one erased chunk each (about 1,284 cycles by the
derivation in the specification, section 8.6).

7.3 Requests that meet
----------------------

The outcome where requests meet on one address or resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two or more sources request one bank in a cycle
     - One is granted, round robin over the five sources of that bank; the
       others wait in their source queues in order
   * - A read and a write want one bank in a cycle
     - The read wins; its claim is made a cycle ahead
   * - Several completion records in one cycle
     - One is taken a cycle, round robin; order between partitions is free
   * - Completion of the last fragment and STRIPE_CLOSE or the timeout in one
       cycle
     - The completion is applied first; a close that then finds the slot not
       filling is rejected (CMD_REJECT), the timeout does nothing
   * - Repeat of a good fragment
     - Discarded, one DISCARD event of reason 2
   * - STRIPE_CLOSE or the timeout and a repeat of a good fragment whose CRC
       word has been read
     - DISCARD of reason 2 if the record reaches the scoreboard before the
       close, else of reason 0, and which one is free. With bit 8 set and bit
       5 clear the repeat is then hidden or reported
   * - Repeat of a bad fragment
     - Replaces the first copy
   * - Beat for a slot that is not filling
     - Discarded; DISCARD at its record
   * - Beat with an old generation
     - Discarded; DISCARD at its record
   * - STRIPE_OPEN of a slot that is not free
     - Rejected, CMD_REJECT
   * - A header read while its slot is not filling
     - Dropped, HDR_SLOT
   * - A slot that closes during a fragment
     - The lane drops the rest, LATE; beats already written are discarded at
       the top if they arrive after the close
   * - EVENT_MASK write and an event or completion record sent by a partition
       before it
     - Either mask applies to the event (5.2), for bit 8 as for the other bits
   * - EVENT_MASK write and a CMD_REJECT
     - Old mask for a command accepted before the write, new mask after it
       (5.2)

8 Resets
========

8.1 Core reset
--------------

``core_rst_n`` clears the top level and the core group of every partition:
all slots become free, the source queues, allocator, drain, status queue,
command decoder and configuration registers are cleared (EVENT_MASK
included, so every event is reported after the reset), and every
partition loses its write port credits until the top returns four. The
lane groups are not touched, so the lane FIFOs keep their contents and
their pointers, and the lanes keep capturing until their FIFOs fill and
credits stop. After the reset each lane's core side discards the rest of a
fragment that was in progress and resumes at the next header. Stripes that
were open are lost, and the host opens them again. No command is accepted
and no status or drain word is offered while the reset is asserted.

8.2 Lane reset
--------------

``laneN_rst_n`` clears the lane group of lane N: its capture registers,
write pointer and credit register in the lane domain, and its read
pointer, word counter, write pointer synchronizer and empty flag in the
core domain. The fragment in progress on that lane is abandoned and never
reported complete; beats of it already written stay in the buffer and the
fragment counts as missing. The lane accepts no word while the lane reset
is asserted, and makes its eight initial credit toggles once both sides of
its FIFO are out of reset.

8.3 Test mode
-------------

With ``test_mode`` high every register and macro is clocked by
``scan_clk`` and the reset synchronizers are bypassed, so the reset ports
reach the registers directly. Scan shift uses ``scan_en`` with
``test_mode`` high. With ``scan_en`` low the engine works as in functional
mode at the rate of ``scan_clk``: the lane ports are sampled and the credit
toggles change on its rising edge, the stream ports move on it, and the
lane and core clock ports are not used. This state has no timing mode and
is checked in simulation only.

In test mode a reset pulse must hold at least one rising edge of
``scan_clk``. A shorter pulse clears the lane-side registers alone, and the
lane then returns a credit toggle too many.

8.4 Reset synchronizers
-----------------------

Each reset is synchronized into every clock domain that uses it. The
synchronizer asserts its output asynchronously and releases it after two
flops of the receiving clock. Registers with an asynchronous clear (the
lane-side registers of the lane group) take that output. Synchronous
resets take it after two more plain flops, so that the assertion, which
can fall anywhere in a cycle, reaches synchronous logic on a clock edge.

The lane's write pointer crosses into the core domain through a
three-stage synchronizer. A lane reset clears the write pointer at once,
so the core side can sample a false pointer value. It leads the core-side
lane reset by at most one core edge and can make the FIFO look non-empty
for a cycle, but the FIFO read is gated by the core-side lane reset in
that cycle, so no word is read.

9 Release history
=================

The releases of the interface are listed below.

=======  ====================================================================
Release  Contents
=======  ====================================================================
1.0      First release. Ports, formats, commands and ordering rules as in
         sections 1 to 8, with the registers FILL_TIMEOUT and SCRAMBLE_SEED.
         A CONFIG_WRITE of register 0x02 is rejected.
1.1      Adds the event mask, register 0x02 EVENT_MASK (sections 4.2 and
         5.2). Built as a functional ECO on the top of release 1.0, with
         the partition, the ports and the pins unchanged.
2.0      Ports, formats, registers and ordering rules as in release 1.1.
         The event mask is part of the RTL, and both levels are built anew
         from it.
2.1      Adds bit 8 of EVENT_MASK, which masks the DISCARD events of reason
         2 (section 10). Made as a metal-only change on the top of release
         2.0, with the partition, the ports and the pins unchanged.
=======  ====================================================================

10 Release 2.1 notes
====================

Release 2.1 changes the fields of EVENT_MASK against release 2.0 as listed
below. Formats, commands, the other mask bits, the timing of a mask change,
the ports and the pins are as in release 2.0.

============  ========================  ==================================
Bits          Release 2.0               Release 2.1
============  ========================  ==================================
``[7]``       Ignored                   Ignored
``[8]``       Ignored                   Mask DISCARD of reason 2
``[31:9]``    Ignored                   Reserved, written as zero
============  ========================  ==================================

A host written for release 2.0 that writes ones to the ignored bits of
EVENT_MASK sets bit 8 on release 2.1, and every DISCARD of reason 2 is
then hidden. For example, 0xFFFF_FFDF masks every event but DISCARD and
FRAMING on release 2.0, and on release 2.1 it masks the DISCARD events of
reason 2 as well. A host must therefore write zeros to bits 31:9, and set
bit 8 only where the repeats of good fragments are to be hidden.
