.. ============================================================================
.. 41_egress_pick.rst  egress pick of two completions a cycle, run 41
.. ============================================================================

Run 41: two completions picked a cycle
======================================

1 Cause
-------

After the port defect mends, the egress picked one completion a cycle,
the lowest DONE entry first, and left a read out of the pick while a beat
of it waited in the read buffer's hold queue. Such a read became pickable
some cycles after its last beat, together with the completions of that
later cycle. In the command window of the workload (specification, section
11.3) completions arrive at one a cycle, as many as the pick takes, so
every such cycle left one more entry in DONE until the load ended. The
lowest-first pick served the low entries and left the top ones waiting.

2 Mend and cases
----------------

The egress now registers the lowest and the highest done entry and packs
both in one cycle, the highest in the slot after the lowest. It is held
for a later cycle when the open header holds three, so that it is decided
from registers as the first pick is. The tracker has a second read port
for the second pick's opcode, size, tag and status (commit b7b78ce).
Entries are still released at one a cycle, so a backlog of write
completions still leaves one header in four cycles (Port Interface,
section 3.3, rule 1).

The workload run now prints ``completion_wait_cycles``, the longest wait
from the edge T of a completion on ``fab_rsp`` to its header on ``lnk_tx``,
and fails above the specification's 16 cycles. ``make bench-rate`` runs the
command window after 1,000 cycles of warm-up on 200 streams to eight pages
and 200 to one page, each held to exactly 2,000 commands. The figures
below are from the bench of commit 865b09e on both RTL sets; the last
column was repeated with the bench of commit 79e170c.

=================================  =========================  ===========================
Check                              One pick a cycle           Two picks (b7b78ce)
=================================  =========================  ===========================
``make bench-rate``, 44 entries    400 of 400 windows fail;   0 of 400 fail; longest
                                   51 issue 1,999 commands;   wait 15 cycles (79e170c:
                                   longest wait 2,041 cycles  0 of 400, 15 cycles)
20 seeds each, 64 entries          40 of 40 fail, longest     0 of 40 fail, longest
                                   wait 1,460 cycles          wait 14 cycles
sign-off ``workload`` run          fails, wait 242 cycles on  passes, wait 11 cycles
                                   entry 43 (1.000 commands)
=================================  =========================  ===========================

Sign-off's mutant draw put a mutant in the second read port (the select
of entry 29 in the status), which survived the bench of 865b09e. The
``credits`` run's ``+packed_status`` case leaves entries free with an error
status while the others leave two a cycle, and catches it. On commit
609330d the function checks give bench 16 of 16, mutants 28 of 30 and 17
of 20 (survivors 6, 13, 90, 108 and 109, as before). Coverage was run on
b7b78ce with the earlier bench and passed.

3 Layout
--------

Run 41 builds commit b7b78ce from an empty build folder with
``make signoff THREADS=8`` (later commits change the bench and documents
only, so its stages hold for them). The stage figures so far:

==========================  ================================================
Stage                       Result
==========================  ================================================
synthesis                   31,546.0 um2 (run 39: 31,402.8 um2)
legal placement             92,713 cells, 53.5% utilization
tree                        strip branch of 8,220 flops, 4 delay buffers;
                            setup -0.3 ps at SS, hold +9.0 ps at FF,
                            2,693 hold cells (run 40: 3,073)
global route                0 overflow; setup +0.2 ps at SS, hold +5.1 ps
                            at FF
detailed route              0 markers after six passes (42,172, 6,565,
                            4,839, 126, 2, 0), about two hours beside a
                            sign-off and the integration run
swap                        +1.1 ps of setup at SS, +2.4 ps of hold at FF
fix                         running at the time of writing
==========================  ================================================

4 Not run
---------

Run 41 has not finished its fix stage, and has not reached its limits stage or sign-off. Run 40
failed sign-off's slew check on a 97 um scan link whose driver was already
SLVT (Runs 38 and 39 record, section 9), and the limits stage cannot mend
such a link, so run 41 can meet the same miss.
