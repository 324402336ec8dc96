..  ===========================================================================
..  design_review.rst: review findings, fixes and covering runs
..  ===========================================================================

==========================
Dongying-SRE design review
==========================

Before design work started, the plan of the block was reviewed by
reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it and reported only the
faults they could show. A second reading of the plan found four more cases.
The plan of release 1.1, the event mask, was reviewed in the same way
against the requirements, the released interface definition and the RTL,
and gave five findings (section 4). The plan of release 2.0 gave two
(section 5), that of release 2.1 four (section 6) and that of release 3.0,
the 1.2 GHz grade, five (section 7). Every fix is part of the
*Dongying-SRE specification* and the *Dongying-SRE interface definition*.

The covering runs are the testbench runs named in section 10 of the
specification, and the layout runs named below. For release 1.1 they were
the runs of the patched testbench and the sign-off run of the ECO at the
release's commit (*Dongying-SRE specification*, section 11.4). From
release 2.0 the testbench carries the masking cases itself.

1 Findings of the review
========================

The findings of the review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 0 closes with chunk 3 failed and starts its rebuild. The rebuilt
       beats arrive for a slot that is no longer filling and are discarded,
       and the failed data drains marked as rebuilt. A late completion
       record can also clear a bad bit after the slot has left filling.
     - high
     - A word counts by its source. A partition's word counts only while
       its slot fills, its generation matches and its fragment is not yet
       good. A rebuild beat counts only while its slot rebuilds.
     - erasure
   * - R2
     - A repeat passes its header check just before slot 0 finishes
       draining. Its later beats and record land after the host has
       reopened slot 0 with a new tag, and the new stripe drains data of
       two stripes.
     - medium
     - ``slot_open`` is high only while a slot fills. A generation bit per
       slot flips at each STRIPE_OPEN, is latched at the header, travels
       in ``wr_addr`` and is compared at the top.
     - repeats
   * - R3
     - With a whole stripe drained at once, a stripe sent as one fragment
       on lane 1 and three on lane 0 leaves lane 1 idle for at least 201
       cycles, which gives about 25,140 MB/s.
     - medium
     - A chunk drains as soon as its four fragments are good. The
       specification defines the full-load traffic, with every fragment
       good, because a stripe with a rebuild holds its slot for about 750
       cycles, longer than the 701 cycles in which a stripe arrives.
     - workload, uneven
   * - R4
     - The header carries no fragment number. The four fragments of a
       chunk have equal headers, write the same rows, and the slot never
       completes.
     - medium
     - The LBA tag addresses a 512-byte sector and ``tag[1:0]`` is the
       fragment number. The tag check uses ``tag[31:2]``.
     - every run, with the fragments of a chunk out of order and checked
       against the model
   * - R5
     - A core reset alone with both FIFO pointers of an idle lane at 20
       clears the write-pointer synchronizer but keeps the read pointer.
       The FIFO looks non-empty in the first cycle after the reset and the
       word counter stays out of phase.
     - high
     - The read pointer, word counter, write-pointer synchronizer and empty
       flag belong to the lane reset group and are not touched by the core
       reset.
     - core_reset
   * - R6
     - A lane reset at data word 30 abandons a fragment and nothing closes
       its slot. The lanes fall to about 57% of their rate, and stop once
       both slots hang.
     - high
     - A fill timeout set by CONFIG_WRITE and the STRIPE_CLOSE command
       close a slot. Missing fragments then count as bad and the slot
       rebuilds or drains flagged.
     - lane_reset
   * - R7
     - A repeat of a good fragment with a transfer error overwrites ten
       beats. The 32nd completion starts the drain, the repeat's bad record
       is dropped, and corrupt data drains as good.
     - high
     - A fragment received good is never written again. Every copy of a
       fragment comes on one lane in order, and the generation check
       applies.
     - repeats
   * - R8
     - A lane reset pulse of 3 ns, or a lane clock stopped during the
       reset, leaves the write pointer at 45 while the core side restarts
       at 0 and reads stale entries. The late clear of the credit register
       counts as a toggle.
     - medium
     - The lane-side write pointer and credit register clear
       asynchronously and are non-scan. The core-side write-pointer
       synchronizer is in the lane reset group.
     - lane_reset
   * - R9
     - A fragment of 67 words puts ``last`` on word 0 of the next one. No
       CRC word carries the flag and the lane stops without a report.
     - medium
     - The stop is a level synchronized into the core domain, which raises
       one FRAMING event in every case.
     - framing
   * - R10
     - Registering every partition port on both sides puts a top-side pin
       register ahead of the allocator's copy of the address. The SRAM
       write moves to E5 against the required four cycles.
     - high
     - The source queue entry and the allocator's copy are the top-side
       registers of the write port. The path has a budget of 40% of the
       period in the partition and about 250 um of repeated wire at the
       top, and is an exception in the floorplan check.
     - placed timing at SS, and the floorplan check
   * - R11
     - Two lane cycles lost in each stripe still give 25,527 MB/s, which
       passes a line at 25,500 MB/s but misses 25.6 GB/s.
     - medium
     - The goal is 25,600 MB/s from integer counts over whole stripes, and
       the run also prints the lane cycles lost.
     - workload
   * - R12
     - ``BANKS`` is chosen from the synthesized cell count while the target
       counts placed cells. The SRAM inputs need about 50 ps of hold at
       every corner, about 11,800 buffers, so 12 banks chosen after
       synthesis would place about 121,500 cells.
     - medium
     - ``BANKS`` is set from the placed count with the hold buffers counted,
       and stays 8 if eight banks already reach 107,000 cells.
     - cell counts of the first placements at 8, 10 and 12 banks, which
       chose 12, and of the recount at 8 and 12 banks after the partition's
       timing fixes, which set ``BANKS`` to 8 (131,696 placed cells)
   * - R13
     - The power check adds ``macro_mw`` to the Liberty power, about 3 mW
       for a bank and 3.5 mW for a FIFO macro with a free-running read
       clock. Taking 6 and 2 mW as ``macro_mw`` models 9 and 5.5 mW.
     - medium
     - ``macro_mw`` is the required figure less the Liberty power that the
       workload gives, never below zero. The FIFO read clock is gated to
       read cycles. Until the workload run gives the power, ``macro_mw`` is
       0.7 mW for a FIFO macro and 2.9 mW for a bank, estimates from the
       Liberty tables.
     - the power and IR checks
   * - R14
     - A lane tree of 340 ps meets the insertion limit of 350 ps but leaves
       about 51 ps of hold margin at SS, because the margin needs clock
       insertion less data delay under about 280 ps.
     - medium
     - The lane tree is kept to about 250 ps at SS, or the data is delayed
       to match.
     - the per-lane window report at SS and FF

2 Findings of the second reading
================================

The four cases found in the second reading of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A fragment pauses on its lane while its slot closes, drains, reopens,
       closes and reopens again. The single generation bit is then back at
       the value latched at the header, and the rest of the fragment writes
       into the later stripe.
     - high
     - The lane watches ``slot_open`` and ``slot_gen`` of the fragment's
       slot until its CRC word, and drops the rest of the fragment with a
       LATE event when either changes.
     - late
   * - N2
     - A reset that asserts asynchronously into the synchronous resets of
       running logic can be taken by some flops at one edge and by the
       rest at the next. A lane's word counter ends out of phase, or the
       empty flag takes a false write-pointer value.
     - high
     - Synchronous resets take the synchronizer output through two more
       plain flops. A false write-pointer value after a lane clear leads
       the core-side lane reset by at most one core edge, and the FIFO
       read is gated by that reset, so no word is read.
     - core_reset, lane_reset
   * - N3
     - The tag rule compares ``tag[31:2]`` with the slot's base LBA alone.
       Only chunk 0 passes, and every other chunk is dropped with HDR_TAG.
     - high
     - A header passes when ``tag[31:2]`` equals ``base[31:2]`` plus the
       chunk number, the parity chunk included.
     - header_errors, and every run
   * - N4
     - A stripe whose only erased chunk is the parity chunk has no defined
       outcome, because only the rebuild of a data chunk is described.
     - medium
     - A single erased chunk, data or parity, is rebuilt and drained with
       the rebuilt flag.
     - erasure

3 Known limitation
==================

The case below is not fixed. It is listed with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Slots 0 and 1 close with one erased chunk each. Only one rebuild
       runs at a time, so the second waits for the first, and its rebuilt
       chunk is drained about 1,122 cycles after its own close against the
       limit of 1,000 cycles per chunk.
     - medium
     - None in the RTL. The limit applies to the rebuild, from its first
       survivor read to its last write, which takes 517 to 518 cycles
       (sequencer check). The latency from the close, wait and drain queue
       included, has its own bound of 1,300 cycles, derived in the
       specification (section 8.6) at about 1,284. A double-rate rebuild
       while a second waits was tried (902 and 1,044 cycles from the
       close) and not kept, since the drain order still sets the conflict
       case.
     - erasure and conflict, which fail above either bound, and the
       rebuild check with its checker bound to the sequencer

4 Findings of the review of release 1.1
=======================================

The findings of the review of the event mask are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - An HDR_TAG record raised at cycle n waits in the staging queue for a
       credit. A mask write accepted at n+1 is in use from n+3, and the
       record reaches the scoreboard near n+20 and is masked, although it
       was raised before the write. A model that masks where an event is
       raised disagrees with the RTL, and the start of masking cannot be
       stated from the command.
     - high
     - The mask acts where the event word is formed at the scoreboard, from
       the second cycle after the command is accepted. An event already on
       its way from a partition may meet either mask, and that outcome is
       free (*Dongying-SRE interface definition*, section 5.2).
     - config, with a partition event in flight across a mask write,
       checked against the model's rule for the free outcome
   * - R16
     - With the mask at 0x7E a lane stops on a framing fault. Its only
       FRAMING event is gated without setting the lost flag, the mask is
       later cleared, and the lane stays stopped unreported until a lane
       reset. Every later stripe loses that lane's fragments without a
       report.
     - high
     - Bit 3 of EVENT_MASK is ignored, so FRAMING can never be masked.
     - config, with every mask bit set and a framing fault, which must
       report FRAMING
   * - R17
     - A run of its own for the masking cases would be a thirteenth bench
       run, against the twelve that the plan allows.
     - medium
     - The masking cases and their figure ``unmasked_events_lost`` go into
       the config run.
     - the testbench's run list, twelve runs with the masking cases in
       config (the patched testbench in release 1.1)
   * - R18
     - The header_errors run of release 1.0 writes register 0x02 as its
       unknown register and expects CMD_REJECT. On the patched RTL the
       write loads the mask, which hides HDR_TAG for the rest of the run.
     - medium
     - The patched testbench takes register 0x03 for the reject case and
       treats 0x02 as a mask write.
     - the header_errors run (patched in release 1.1), and config
   * - R19
     - The ECO replaces a decode gate. The gate is missing from the final
       database, and the frozen placement check reports it as removed.
     - medium
     - The ECO stage adds new gates on the existing nets, or names each
       replaced instance in ``frozen.except`` with its reason.
     - the frozen check of the sign-off run ``sre_top_eco``, with the ECO
       stage's rule on replaced instances. This covered release 1.1 at its
       commit ``614d314``. Release 2.0 has no functional ECO.

5 Findings of the review of release 2.0
=======================================

The plan of release 2.0 (clock gating, chains by clock leaf and spare
cells) was reviewed in the same way, and gave the two findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - A gate taken as a plain sink of the tree leaves its registers one
       gate delay (80 to 110 ps at SS) behind the free ones, which breaks
       the skew budgets of 80 ps in a partition and 100 ps across the
       hierarchy, costs hold at FF on every path into a late group, and
       lets hold repair add back the buffers that the release removes. A
       small gate into a wide group also breaks the 60 ps clock slew limit.
     - high
     - Every gated branch is balanced with the free leaves, the gate tapped
       high enough in the tree, and its drive chosen per group. The
       insertion, skew and hold budgets are derived with the gate delay
       counted, a partition trial up to the tree decides the method before
       the top is built, every core register counts in the own clock
       checks, and the clock stage stops on a partition skew over 80 ps.
     - the partition trial and budgets (*Dongying-SRE specification*,
       section 13.1), the flow's report of gated and free registers, the
       own core clock check, and the slack and clocks checks of sign-off
       at both levels
   * - R21
     - A spare flop that is tied but on no chain makes the scan-shift
       check count more scan flops in the netlist than on the chains, and
       the floorplan check in CI find scan inputs that no chain drives.
     - medium
     - Each spare flop is clocked from its nearest core leaf, has its data
       input tied low, and is stitched into the nearest core chain by the
       re-stitch, so it counts in the chain lengths.
     - the scan-shift check on every chain, whose faulty case holds a
       spare flop on no chain, and the floorplan check in CI, whose faulty
       case holds a spare flop without scan enable and one with its data
       input open

6 Findings of the review of release 2.1
=======================================

The plan of release 2.1 (EVENT_MASK bit 8 as a metal-only change on the
routed top of release 2.0) was reviewed in the same way, and gave the four
findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The frozen layer list named the layers that the change uses (V1, M2,
       V2, M3). The list names the layers that must stay as they were, so
       the first ECO sign-off run fails on every wire of the change, and
       M1, left out, goes unchecked. A new via onto an M1 pin changes M1
       too.
     - high
     - ``frozen.layers`` lists the held layers (V0, V4 to V8 and M5 to M9).
       M1 and the layers that the change uses are changed masks, named in
       the run record and the hand-off. The wiring around the change is
       fixed before the changed nets are routed, and only the changed nets
       are spliced into the 2.0 layout, since the router otherwise moves
       neighbours.
     - the frozen check of the sign-off run ``sre_top_eco``, with the
       changed masks listed in the run record of release 2.1
   * - R23
     - The plan called the outcome of a bit 8 write fixed. Repeats of a
       retried chunk pass the pins at cycle n, a mask write of 0x100 is
       accepted at n+5, and the repeats' records meet the scoreboard near
       n+20 one by one, so some are reported and some hidden. A repeat
       that races a STRIPE_CLOSE is a hidden reason 2 before the close or
       a reported reason 0 after it. A model that decides each DISCARD as
       its record leaves the lane reports a missing or an extra event.
     - high
     - A reason 2 DISCARD follows the rule of every DISCARD at a mask
       change. Both cases are free outcomes in the interface definition,
       and the patched model marks them free.
     - config run cases with repeats in flight across a bit 8 write and
       across a close, checked against the model
   * - R24
     - Survivors 104 and 108 are mutants of the partition, whose sign-off
       runs the main-line testbench, so tests in the ECO's bench patch
       cannot reach them and they stay listed.
     - medium
     - The main-line testbench is no longer locked after release 2.0 and
       gains the tests, by added checks only, with the workload run
       unchanged.
     - the partition's mutant report on the main line
   * - R25
     - The 2.0 testbench writes 0xFFFF_FF89 as a mask of ignored bits
       that hides nothing, and a 2.0 host that writes 0xFFFF_FFDF to hide
       everything but DISCARD loses every reason 2 DISCARD on 2.1.
     - medium
     - Bits 31:9 are reserved and written as zero from release 2.1, the
       interface definition's release notes state the difference, and the
       patched bench moves the case of ignored bits to 0xFFFF_FE89 and
       adds a case with bit 8 set and bit 5 clear.
     - the patched config run

7 Findings of the review of release 3.0
=======================================

The plan of release 3.0 (the 1.2 GHz grade, a new base signed off at
833 ps and at 941 ps on one database) was reviewed in the same way, and
gave the five findings below. The sign-off configurations named are
``sre_top_1200`` and ``sre_channel_1200`` for the 1.2 GHz grade, and
``sre_top`` and ``sre_channel`` for the 1.0625 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - A full-rate register slice on the drain output keeps
       ``m_axis_tready`` on every TDATA, TLAST and TUSER enable, about
       -84 ps at 833 ps. A slice that counts a beat as sent when it loads
       would accept a slot's result word while its last TLAST waits. The
       drain of release 2.1 already counted a chunk as drained only on the
       handshake of its last beat, so the second case concerns the slice
       that the draft proposed, not the released RTL.
     - high
     - The drain's output is a two-entry buffer whose entries load from
       registered state. ``m_axis_tready`` drives only the read pointer,
       the valid flops, the credit and the drained flag, and TDATA, TLAST
       and TUSER leave through a select on registered pointer copies. A
       chunk counts as drained only on the handshake of its last beat.
     - the testbench's back-pressure runs in both grades, the drain's
       lockstep bench against release 2.1 (with a wrong copy that counts
       a chunk when its last beat enters the buffer), and the stream
       output and ``m_axis_tready`` paths in the slack check of
       ``sre_top_1200``
   * - R27
     - The draft power goals scaled macro power, which does not scale,
       and sign-off took each bank at 5.94 mW and each FIFO macro at
       1.85 mW, from an older workload.
     - medium
     - The goals take every macro at 6 or 2 mW and scale only the logic
       of release 2.1 (14.2 and 125.3 mW), and ``macro_mw`` is derived
       again at each grade from the workload run's Liberty power.
     - the power goals of ``sre_channel_1200`` and ``sre_top_1200``, and
       the macro power figure of each sign-off run
   * - R28
     - The locked testbench cannot cover logic moved across a register,
       such as a flag computed a cycle early that misses a configuration
       write in that cycle.
     - medium
     - Each unit whose logic moved across a register is compared cycle by
       cycle at its outputs with the unit of release 2.1 in a lockstep
       bench of its own, with each reset, writes in the cycle that the
       moved logic reads and back-pressure. The fill timer kept its
       compare in the cycle that reads the timeout, so no flag moved.
     - the lockstep benches of the write crossbar, the drain and the
       command unit, run as extra benches of both tops and by the own
       check of the lockstep benches, each with its wrong copies
   * - R29
     - CI simulated only the 1.0625 GHz grade, where a lane cycle is 5.3
       core cycles against 6.0 at 1.2 GHz.
     - medium
     - CI runs the lock, design and bench checks of both 1.2 GHz
       configurations beside the full function checks of the others.
     - CI
   * - R30
     - The draft scaled the stream budgets to 416 and 376 ps, giving the
       block 54 and 49 ps that the stated environment does not allow.
     - medium
     - Both grades keep the input delay of 470 ps and the output delay of
       425 ps, which leaves 333 ps inside for an input path and 378 ps for
       an output path at 833 ps.
     - the sdc and slack checks of ``sre_top_1200``
