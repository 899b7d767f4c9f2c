.. ============================================================================
.. 38_39_port_defects.rst  six port defects mended and laid out again
.. ============================================================================

Runs 38 and 39: six port defects mended and laid out again
==========================================================

1 Defects and directed cases
----------------------------

Six defects of revision 1.1 were mended in one pass of the RTL and the
constraints, and the block was laid out once more. Each has a directed case
in the testbench that fails on the RTL before the mend (commit 5f875c8) and
passes after it, with 44 entries in the sign-off bench and with 64 entries
in ``make bench-64``. The figures before come from the bench's own error
lines on the old RTL.

==  ===========================================  ==================================================  ==============================
#   Case (run, plusarg)                          Before the mend                                     After
==  ===========================================  ==================================================  ==============================
1   invalidation stream of another page          first miss walks 85 times, 55 of 361 commands        first miss walks once, longest
    (``inval``, ``+unrelated_inval``)            answered over 300 cycles late, longest 4,088         93 to 95 cycles
                                                 cycles (4,103 with 64 entries); a reply at R with
                                                 the invalidation at R - 1 to R + 1 walks twice
2   egress gaps (``credits``, ``+egress_gaps``,  a 32-byte read's data flit two cycles after its      no gap; a 32-byte read's
    ``+bank_conflict``)                          header; runs of 30 to 44 beats for one bank leave    header at T+6 and data at T+7
                                                 gaps of 2 to 18 cycles inside a response (up to
                                                 22 with 64 entries)
3   fault filter boundary (``fault``,            reads whose headers are sampled at F, F+1 and F+2    status 0 after one walk each
    ``+fault_boundary``)                         complete with status 1 and no walk
4   stray response (``regs``,                    the write is answered before its data leaves, and    beat dropped, ERR_STATUS bit 1
    ``+stray_response``, ``+stray_walk``)        ERR_STATUS reads 0 where 2 is expected; a walk       (bit 0 for a walk reply), one
                                                 reply before its request leaves is installed         answer from the real response
5   uncredited flit (``tracker_full``,           the RTL's own assertion that every flit has a        flit dropped, no credit for it,
    ``+lost_flit``)                              credit stops the run; the flit overwrote the         eight credits in the loop
                                                 oldest queued flit and left nine credits
6   ``scan_en`` in mode shift                    held at 1 by case analysis, so no path from it is   timed at SS and FF in mode
                                                 timed at sign-off                                    shift (section 4)
==  ===========================================  ==================================================  ==============================

The mends, in short:

* The walker marks a walk stale only when a held invalidation covers its
  page. Each acceptance queues the outstanding walks for a check through the
  tracker's key port, and the compare starts from a registered key.
* The fault filter takes the command queue's write pointer of the cycle in
  which the fault reply is accepted on ``fab_rsp``.
* Read, write and walk responses match only requests that ``fab_req`` has
  accepted (a registered transfer sets the tracker entry's ACCEPTED code,
  and the walker's own accepted flag).
* The ingress drops a flit that arrives while the port holds all eight
  credits.
* The egress sends a header with data in the cycle in which its first beat
  is read, picks a read only when none of its fills is held, and the read
  buffer's hold queue is ``TRACKER_ENTRIES`` / 4 + 2 deep. A fill waits only
  on the bank that is read or that holds the queue's head.
* The shift mode's constraints leave ``scan_en`` free, and the flow's own
  relaxation gives it five core cycles.

2 Run 38: placement with the first mends
----------------------------------------

Run 38 built commit 6d26454 from an empty build folder with
``make signoff THREADS=8`` and was stopped in the tree stage, because two
RTL faults had been found by then. Its placement read:

==============================  =======================
Figure                          Run 38 (placed)
==============================  =======================
synthesized cells               96,410      
placed cells                    91,395
utilization                     53.2%
setup before repair             -155.3 ps on 122 endpoints
setup after repair              -3.6 ps
hold                            -7.8 ps
==============================  =======================

Every endpoint before repair was a walk's stale flag (``u_walk.stale[5]``
worst, -155.3 ps, then -105.4 ps on 99 endpoints after the first repair
pass). The walk check read a key through the tracker's 44-way key mux and
compared it with six held invalidations in the same cycle. The key is now
registered and compared in the next cycle (commit bea4775). Static timing
of the synthesized netlist put the worst walk flag's arrival at 732.8 ps,
against 1,027.1 ps before.

The second fault came from sign-off's mutant step. Its bench, built on the
RTL as Yosys reads it, draws other random traffic for the same seed, and
with no mutant on the credits run failed on seed 1::

    ERROR [cycle 57395] egress: no flit for 1 cycles from cycle 57394 with data flit 2 of dtag 4359 owed
    ERROR [cycle 57478] bank run of 37 beats on bank 1: 1 cycles without an owed flit, longest gap 1

The read buffer's hold queue was full (13 of 13) from cycle 57370 to 57393,
so the head's bank was closed to reads and the owed beat lay on it. A fill
joined the queue whenever any held fill was on its bank, and once the held
fills covered all four banks every fill joined while the head drained one a
cycle. A fill now waits only on the bank that is read or that holds the
head (commit 19f5a9d). On 45 seeds the largest occupancy fell from 13 of 13
(full in 30 seeds) to 8 of 13, and the credits run passes seeds 1 to 200 on
both builds.

3 Run 39
--------

Run 39 builds commit bea4775 from an empty build folder with
``make signoff THREADS=10`` on a clean clone.
The table gives the flow's own figures of each stage (setup at SS, hold at
FF, on the flow's parasitic estimates), against run 36 of revision 1.1
before the mends (commit 4e98b9d).

=================================  ===================  ===================
Figure                             Run 36               Run 39
=================================  ===================  ===================
synthesized cells                  83,072               96,852
placed cells, utilization          76,509, 49.6%        90,406, 53.1%
placed setup, hold                 +40.8 ps             +28.8 ps, -7.6 ps
ungated flops at the tree stage    317.9 ps mean        302.6 ps mean
tree stage setup, hold             --                   -0.9 ps, +3.4 ps
hold cells after the tree stage    --                   3,758
global route overflow, usage       0, 30.8%             0, 32.4%
setup at global route, repaired    --                   +0.7 ps
=================================  ===================  ===================

The tree stage's hold repair found 2,521 endpoints, the worst at -124.1 ps,
and inserted 1,949 hold buffers. The flow's own hold repair now covers
``scan_en`` as well (its false path was removed with the shift mode's
change), which is one source of the larger count; the split by endpoint
was not read. The cells grew from 90,406 placed to 113,211 at the route
stage's last reroute.

Detailed routing left 43,071 violations after its first iteration, 23,817
to 14,230 during the second, 6,994 in the third and 5,060 in the fourth, 57 minutes
after it began, with ten threads beside CI and mutant runs. The run was
still routing when this record was written, so it has no routed figures,
clock report or sign-off yet.

4 Not run
---------

The ECO rounds at 937.5 MHz, both sign-offs, the clock report on a routed
database, the hand-off views and the integration figures of revision 1.1
wait for run 39. ``scan_en`` in mode ``shift`` was timed only on a placed
database of commit 5f875c8 with the new constraints (+3,146.1 ps of setup
at SS and +5.7 ps of hold at FF to the flops' scan enables, ideal clocks),
not yet on a routed one.
