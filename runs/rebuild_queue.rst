..  ===========================================================================
..  rebuild_queue.rst: a double-rate rebuild tried against the queued wait
..  ===========================================================================

===========================================
Queued rebuild: double rate tried, not kept
===========================================

When both slots close with one erased chunk each, the second rebuild waits
for the first, and its rebuilt chunk drains long after its own close. The
bench's ``rebuild_cycles`` (the longest rebuild, from its start) is 815
cycles against the limit of 1,000, so the target as the bench measures it
is met. Counted from the slot's close, the queued chunk is late.

A change was tried on a branch from ``bf63467``: the sequencer claims two
cycles in four (phases 0 and 2) while the other slot's rebuild waits, and
for the whole run of a rebuild that had to wait. A single rebuild keeps
one cycle in four. It added two flops and one term in the read scheduler's
claim. The bench runs gave the figures below (bench check of the sign-off
command on the RTL, four runs).

=================================================  ========  ==========
Figure (cycles)                                    Before    Double rate
=================================================  ========  ==========
``rebuild_cycles``, erasure run                    815       815
Close to last rebuilt beat, erasure run, longest   1,123     902
Queued chunk, erasure run                          1,123     743
First and second rebuilt chunk, conflict run       879 and   969 and
                                                   1,207     1,044
Rebuild at double rate                             n/a       329 to 339
=================================================  ========  ==========

Throughput of the workload run stayed at 25,600 MB/s with no lane cycles
lost, and synthesis of the top moved by 76 cells.

The change was not kept. It changes the plan's rebuild rate, which calls
for a fresh design review, and it still leaves the conflict run's second
chunk 1,044 cycles after its close. There both slots end together with
most of their good chunks queued at the drain, which sends chunks in the
order in which they become ready, so the drain and not the rebuild sets
the time. Counting from the close, the item stays open in
``signoff/pending`` with the figures before the change.

Not run on the branch: mutants, coverage, gate-level simulation,
equivalence and layout. The bench has no check that fails when the time
from a close goes over 1,000 cycles, so a mutant that disabled the double
rate would not have been caught.
