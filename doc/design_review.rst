.. ============================================================================
.. design_review.rst  findings of the plan's review and their fixes
.. ============================================================================

===============================
Porthmadog-ALP Design Review
===============================

The plan was reviewed twice before design work began, each time by working
concrete cases through it step by step. The cases came from three sides:
ordinary operation, limits and errors (resets, faults, full queues), and the
budgets of area, pins, timing, clocks and power, which were recomputed from
the plan's own figures. A finding was kept only when a failing case showed
it. Findings R1 to R18 come from the first review and S1 to S4 from the
second. The plan was fixed for each of them before the RTL was written.

1. Findings
===========

The findings are given below with the bench run (``workload``, ``basic``,
``same_page``, ``inval``, ``fault``, ``credits``, ``backpressure``,
``tracker_full``, ``core_reset``, ``apb_reset``, ``regs``, ``random``) or the
flow run (trial placement, four-state reset simulation, model) that covers
each. The four-state reset simulation (``scripts/check_reset_x.sh``) runs the
RTL and the stitched netlist in Icarus and found every control output known
from the fourth cycle of reset. The trial placement's C3 and C4 paths and the
tracker's extent are in the record of run 07.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Invalidation I of page P arrives while command B (page P) is stalled in
       C4 and command C (page P) is in C3 reading the old translation. Only B
       was to be looked up again, so C issues with the old RA after
       ``fab_invdone``. Across a refill, a stale miss walks again and installs
       P twice in one set.
     - serious
     - Nothing is held in C3 or C4. A C4 drop rewinds the command queue and
       the lookup restarts from C2 in order, and every SRAM write flushes C3
       and C4.
     - ``inval``, ``same_page``, model
   * - R2
     - C4 compared with the previous command whether it hit or missed. Two
       hits to one page in one header then stall and replay, giving 10 cycles
       of latency and 0.25 commands a cycle on a one-page stream.
     - serious
     - C4 compares only with entries in WAIT_WALK or WOKEN. An issued hit is
       not compared.
     - ``same_page``, ``workload``
   * - R3
     - A command holds its entry for the round trip plus about 10 cycles. With
       the fabric answering in 20 to 100 cycles, 48 entries give 0.73
       commands a cycle, and no size up to 64 gives 1.0.
     - serious
     - The specification states the relation between tracker size and round
       trip. The command window runs at a round trip of 16 to 24 cycles,
       which holds at every size from 32 to 64.
     - ``workload``
   * - R4
     - With beat k of every line in bank k, a stream of 32-byte transfers
       puts every beat of both buffers on bank 0, and a response that meets
       the reader loses a cycle for good.
     - serious
     - Beat k of line n is in bank (k + n) mod 4.
     - ``workload``
   * - R5
     - The buffer line belonged to the entry made at C4, but a write's data
       flits are decoded earlier. A stalled or full tracker leaves up to
       eight credited data flits with nowhere to go.
     - serious
     - The entry and both of its lines are reserved at C1 in arrival order,
       and a credit is returned only when a flit leaves the flit queue.
     - ``tracker_full``, ``same_page``
   * - R6
     - Two 128-bit command slots or four 64-bit response slots fill the flit,
       which leaves no room for a count of data flits.
     - moderate
     - Each slot has its own valid bit, and the count is derived from the
       valid slots' opcodes and sizes.
     - ``basic``
   * - R7
     - At 50% writes ``lnk_rx`` is busy in every cycle, so one lost cycle
       fails the command figure.
     - moderate
     - The command window uses reads and writes in the ratio 5 to 3, which
       loads each link to 0.875 flits a cycle.
     - ``workload``
   * - R8
     - A 128-byte write takes 4.5 flits, so the link carries at most 28.4
       bytes of write data a cycle while a count of flits reads 32.0.
     - moderate
     - The link figures are named for flit bytes, the bench also prints the
       payload, the fabric figure measures write data, and the specification
       records the link format's ceiling against the requirement.
     - ``workload``
   * - R9
     - The plan let commands to other pages pass a stalled command, but a C4
       stall holds the whole pipeline.
     - moderate
     - In-order issue with head-of-line blocking is the defined order, and a
       miss does not block. The Port Interface states it in section 5.
     - ``same_page``, model
   * - R10
     - An idle entry's clock gate is off during ``rst_n``, so its valid and
       state flip-flops never see an edge and leave reset unknown.
     - serious
     - The core reset is ORed into every clock gate enable.
     - four-state reset simulation, ``core_reset``
   * - R11
     - A core reset alone in mid-traffic loses flits sent against old
       credits, lets a late fabric reply match a reused tag, leaves accepted
       invalidations uncompleted, and leaves translations in the ways that
       those invalidations were to remove.
     - serious
     - A core reset ends the session with the link layer and the fabric
       stop, which reset their credits and tags with it. The port grants its
       full credit count and clears all 256 sets before the first lookup.
     - ``core_reset``
   * - R12
     - The kit's model of ``fakeram_256x128`` ORs a write into the old word,
       so invalidations and refills fail on correct RTL and power-up X never
       clears.
     - serious
     - The project writes models of both macros that overwrite on a write.
     - ``inval`` on RTL and netlists
   * - R13
     - The snapshot held entries waiting for walks, so ``fab_invdone`` waited
       for a reply that is then discarded. A fabric that orders walk replies
       behind invalidations deadlocks.
     - moderate
     - Entries in WAIT_WALK are left out of the snapshot.
     - ``inval``, model
   * - R14
     - Thirty-two commands to an unmapped page walk one after another while
       the pipeline stalls.
     - moderate
     - A fault loads the fault filter, and commands to that page that were in
       the command queue when the fault reply was accepted complete with the
       same fault without walking.
     - ``fault``
   * - R15
     - A short ``rst_n`` pulse can go unseen by the APB side, and an APB
       request still raised when the core reset ends is taken again.
     - moderate
     - ``rst_n`` lasts at least 32 core cycles, the core acts only on a
       rising edge of the request, and the Port Interface states the
       ``apb_pslverr`` window.
     - ``core_reset``, ``apb_reset``, ``regs``
   * - R16
     - The macros take 271 um of the 320 um height. The south strip holds
       about 6,500 um2 against 6,700 um2 for the tracker, walker,
       invalidation and APB logic at 70%, so the key's fan-out would spread
       over 160 x 130 um.
     - serious
     - The tracker takes the middle of the south strip and the gap between
       the way pairs, within about 100 um. The rest of that logic goes to the
       north band, apart from the compares that feed C4.
     - trial placement (tracker bounding box, C4 path)
   * - R17
     - The stall reached the entries' clock gates (enable setup 46 ps, gate
       insertion about 65 ps), the reduction of 55 matches takes about
       110 ps, and the C3 figure held no setup or uncertainty.
     - moderate
     - Gate enables come from the registered entry select and the stall acts
       only on state flip-flops. The budgets are about 580 ps for C3 and
       600 ps for C4.
     - trial placement (C3 and C4 paths)
   * - R18
     - Hold repair was missing from the size. The 2,664 SRAM inputs need
       50 ps of hold (two to five buffers each at the fast corner), scan shift
       about 0.3 buffers a flip-flop and each port input one or two, which is
       5,000 to 18,000 cells.
     - moderate
     - The SRAM clock pins are clocked about 60 ps ahead. The tracker size is
       set without hold buffers, which are reported apart, and the outline
       comes from the routed area at RTL freeze. Each macro has a tap buffer
       on the ancestor net nearest the lead, and the levels of the tree give
       leads of 27 to 65 ps at SS in run 14.
     - trial placement, run 14
   * - S1
     - A command held in C4 by fabric back-pressure, with a registered hit on
       an old RA, issues after the ``fab_invdone`` of the invalidation that
       removed that RA.
     - serious
     - Nothing is held in C3 or C4. Every C4 drop replays from the command
       queue, and every SRAM write flushes C3 and C4.
     - ``inval``
   * - S2
     - Slots of a header were reserved one at a time. With 47 entries held by
       missed writes, a header of a hitting write A and a write B gives A the
       last entry and waits in C1 for B. A issues, its data flits sit behind
       the header, and write data leaves in request order, so no later write
       completes and no entry is freed.
     - serious
     - All valid slots of a header are reserved together.
     - ``tracker_full``
   * - S3
     - After a miss's walk reply, while ``fab_req`` is back-pressured, a
       younger command to the same page hits on the new translation and is
       loaded ahead of the woken entry.
     - serious
     - A woken entry stays in the C4 compare until its request is loaded.
     - ``same_page``
   * - S4
     - Egress credits granted in the first cycles after a core reset reach
       the credit counter while it is still in reset behind the reset tree,
       and are lost.
     - serious
     - ``lnk_tx_credit`` is delayed by as many flip-flops as the reset tree,
       and the counter starts at zero.
     - ``credits``

2. Findings of the first full pass
==================================

The first full pass of the freeze netlist (run 18) was worked through in
the same way, each finding with the figure that shows it. The findings
below changed the floorplan or the flow, and each names the run that
covers it. Runs named without sign-off were judged at the stage given in
their records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The core was drawn twice as tall as wide, so the die with its
       2.16 um margins was 1.977 times as tall as wide, outside the
       specification's 1.99 to 2.01, at 64,261 um2.
     - serious
     - The die is derived from the freeze's routed area at 52% of the
       core, twice as tall as wide: 181.332 x 362.880 um, 65,802 um2.
     - runs 21 and 22, floorplan check
   * - F2
     - An entry gate's 99 flip-flops spread over 152 x 187 um, so the gates
       were cloned 2,236 times and the clones grouped four to a buffer over
       up to 188 um.
     - moderate
     - A fence for the tracker was tried and left out: its placements
       diverged, missed timing or failed legalization. The clones are
       clustered at most eight within 50 um.
     - runs 21 and 22
   * - F3
     - With the tree's buffers left where the tree builder put them, one
       116 um net clocked the ingress queue's gated flip-flops 74 ps late,
       and the latest flip-flops reached 408 ps.
     - serious
     - Buffers far from their loads are moved towards them again, and the
       SRAM taps no longer hang branch wire on the tree's nets.
     - run 22 (tree stage experiments)
   * - F4
     - SRAM taps chosen on estimates left two SRAMs 11 and 13 ps ahead of
       their flip-flops (run 19) and one 6 ps ahead after routing (run 18).
     - moderate
     - A small driver at the tree net's nearest load drives each SRAM's
       branch, and the tap is chosen once more from the leads as built.
       Open: three SRAMs still lead by under 30 ps at FF.
     - run 22 (tree stage experiments)
   * - F5
     - The tree stage put 12,699 hold cells, all HB4xp67, at a 15 ps margin,
       9,041 of them on scan links.
     - moderate
     - HB1 to HB3 at a 10 ps margin, from the 10.3 ps by which the route
       stage read hold better than sign-off: 9,060 cells.
     - run 22
   * - F6
     - Hold repair after global routing took the stage from +0.004 ps to
       -110.8 ps at SS.
     - serious
     - The two smallest delay cells, setup repaired again on the rerouted
       nets (+0.2 ps in run 22), and hold repaired once more after that.
     - runs 20 and 22
   * - F7
     - 88 pins over the slew limit at SS, behind hold cells on shared nets.
     - moderate
     - The limits are repaired again after the tree stage's hold repair.
     - run 22
   * - F8
     - A buffer of the tree builder's net repair stood 110 um from the five
       leaf buffers it drove (43 ps of wire), and the gate clones' branch
       came up to 76 ps after the ungated flip-flops: 104 ps of spread and
       363 ps at the latest flip-flop.
     - serious
     - Every tree buffer but the port's is pulled towards its loads, and
       early leaf nets, gate branches or ungated, are delayed once to the
       ungated mean: 68.1 ps of spread and 326.8 ps after routing.
     - run 24
   * - F9
     - Setup after detailed routing missed by 22 to 26 ps on the fault event
       registers, and repair with new cells on the routed database met
       1.6 million router markers.
     - serious
     - LVT cells on the failing paths are swapped to their SLVT twins,
       which share every pin, so no wire moves: +12.3 ps after 158 swaps,
       and setup passes at sign-off.
     - run 24
   * - F10
     - The scan enable reached the gate clones' test enables through the
       repair's BUFx24 nets of about 80 loads each, at up to 0.486 ns of
       slew at SS, and 148 pins were over the 0.32 ns limit at sign-off.
     - moderate
     - After gate cloning and before the clock tree, the repair's buffers
       below the scan enable's port buffer are removed and a clustered
       tree is built, at most 16 loads within 20 um at the leaves and 60,
       150 and 400 um above: 1,469 buffers in three levels for 20,116
       loads. The limits are repaired once more after the route stage's
       last hold repair.
     - run 25
   * - F11
     - Hold missed by 5.4 ps at FF on six fabric write data port
       registers, launched 64 ps ahead of their gated capture, and on two
       scan links, after routing, where delay cells would need new wires.
     - moderate
     - The LVT cells of each path that misses hold at FF, short of the
       capturing flop, take their RVT twins, which share every pin, while
       the setup slack through the cell exceeds 30 ps. In run 25 detailed
       routing left -13.2 ps on 210 endpoints and the swaps cleared 113, so
       a fix stage puts the smallest delay cells on the rest and routes
       their nets incrementally: +3.7 ps at FF.
     - run 25
   * - F12
     - A flop's 100 um scan link reached its scan input at 0.323 ns of slew
       at SS, over the 0.32 ns limit, on a net that no repair had seen
       since global routing.
     - moderate
     - A limits stage reads the fixed database's extracted wires and swaps
       the driver of every pin within 5% of the limit to its SLVT twin,
       unless hold suffers; the final stage applies the list. Run 40 still
       met 0.337 ns on a 97 um scan link whose driver was already SLVT, so
       the fix stage now puts a buffer beside the driver of each scan link
       over 0.30 ns, which drives the net's scan inputs, before its
       incremental route (13 links in run 41).
     - runs 25, 40 and 41
   * - F13
     - The write window of the workload bench moved 127 beats on
       ``fab_wd`` in 128 cycles (31.75 bytes a cycle, 32 required). The
       beats listed ahead of ``fab_wd`` fell to four while the order queue
       was empty at the window's start, and with listing, reads and
       ``fab_wd`` all at one beat a cycle the list never refilled. A cycle
       in which every open beat lay on the bank that ingress wrote lost a
       read for good.
     - serious
     - Two beats of the head write are listed in a cycle where there is
       room, so the list refills to eight and always offers a bank other
       than the writer's: 32.00 on seeds 1 to 5 of the bench.
     - run 26
   * - F14
     - Port registers at the block's south-east corner sat 56.9 ps from
       the port registers' mean clock arrival at SS, over sign-off's
       55.6 ps bound, in a clean rebuild (run 27). They lie below
       net-repair buffers that the tree builder adds after it has
       balanced the tree, whose flops ran 30 to 51 ps behind the mean of
       all clk flops as routed.
     - serious
     - Each net-repair buffer whose flops run more than 20 ps behind the
       mean at the tree stage's estimate takes its driver's input net,
       one level up; a driver left without loads is removed and the
       lifted buffers are pulled towards their loads again. Run 29: seven
       buffers lifted, port skew 44.4 ps at SS and 48.9 ps at FF.
     - run 29

3. Review of revision 1.1
=========================

Revision 1.1, the read buffer's fill hold queue (``eco/fill_hold.patch``),
was reviewed in the same way on the patched RTL. The read buffer alone is
proved with SymbiYosys (``tests/cases/fill_hold_buffer.sby``): the data of
every read by induction, with resets at any point and reads kept to the
egress's rules, and the oldest waiting beat read within seven cycles once
no more read data arrives for its bank, to a depth of 24 cycles. A core
reset with four fills held, an APB reset at the same point, lines reused
after the queue was full, reads of held beats in the workload run, two
banks written in one cycle and a full queue beside a read of another bank
showed no fault. ``make fill-review`` runs the proofs and bench cases at
commit 5f875c8, the last at which ``rtl/`` reverses to revision 1.0 with the
patch. The findings below have a failing case each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Revision 1.1 is to be applied to a routed database as a functional
       ECO, but the 900 MHz base keeps revision 1.0, and the 937.5 MHz ECO
       allows no added flip-flop, at most 4% of instances touched and a
       netlist equivalent to the frozen one (specification, section 12.2).
       The patch adds 1,072 flip-flops to the read buffer and removes 4 from
       the link egress, and synthesis gives 7,507 more cells, about 10% of
       revision 1.0's netlist (Read buffer fill hold on the RTL, section 2).
       Revision 1.1 has a design description but no sign-off configuration
       or flow.
     - serious
     - Fixed. Four attempts at the functional ECO on the routed base
       could not route it without moving base cells (Fill ECO run record,
       sections 6 and 7), so revision 1.1's base is built again from its
       RTL with the release 1.0 flow and signed off with the base
       configuration, and the 937.5 MHz rounds run on that base under the
       limits of section 12 (specification, section 3.8).
     - ``make fill-review-flops`` (5 and 1,077 flip-flops in
       ``alp_buffer``, 3,210 and 3,206 in ``alp_egress_rsp``)
   * - H2
     - A run of read data for one bank that the queue cannot absorb. With
       ``+bank_run=30`` (14 backlog reads, 30 beats for bank 0 in
       consecutive cycles) the fourth read of bank 0 in the run fills the
       queue, bank 0 then stays closed for 16 cycles while a fill for it
       arrives in every cycle, and the link goes five cycles without a
       flit: 53 flits in 58 cycles (37 on revision 1.0). With 44 entries
       every run of 30 to 44 beats gives gaps of 6 to 19 cycles inside a
       response, and with 64 entries runs of 32 to 64 beats give gaps of up
       to 36 cycles.
     - moderate
     - Fixed. The queue holds ``TRACKER_ENTRIES`` / 4 + 2 fills, one for
       each read of the bank that a run against a backlog of 128-byte reads
       meets, and a read is picked for the link only once its data is in
       the banks, so no read of a held beat is refused (specification,
       section 3.8). Runs of short reads concentrated on one bank remain a
       stated limit (Port Interface, section 3.3).
     - ``credits`` with ``+bank_conflict +egress_gaps`` (runs of 30 to 44
       beats) and ``+short_read_run`` (a run of short reads on each bank),
       and ``make bench-64`` (runs of 30 to 64 beats)
   * - H3
     - The Port Interface orders a write and a read on one buffer bank in
       one cycle with the write first and the read a cycle later
       (section 5). In revision 1.1's read buffer the read goes first and
       the fill waits in the queue: in cycle 49383 of ``+bank_run=30`` the
       read of line 2 beat 2 takes bank 0, and the fill of line 22 beat 2
       for bank 0 is held.
     - minor
     - Fixed. The Port Interface's section 5 now gives the write buffer's
       rule and, beside it, the read buffer's: the read goes first, the
       fill waits in the queue, and a read of a held beat waits.
     - ``credits`` with ``+bank_run=30 +probe_from=49379 +probe_to=49407``
       on the review bench of revision 1.1
   * - H4
     - Section 3.8 says that the late read address reaches only the bank
       enables and the address select. In the RTL it also reaches the
       compare with the four held lines, ``rd_ready`` and the egress's read
       registers (``beat_issued``, ``beat_stage``, ``stage_busy``,
       ``read_inflight``), and through ``bank_written`` the queue's
       ``hold_valid``, ``hold_head``, ``hold_tail``, ``head_bank`` and
       ``block_bank``.
     - moderate
     - Fixed in the text. Section 3.8 names these paths, and revision
       1.1's base is timed with them by the flow (run 36).
     - reading of the patched RTL, no timing run
   * - H5
     - Outside the change, in both revisions: the workload's ``fab_wd``
       window moves 127 beats in 128 cycles (31.75 bytes a cycle against
       32.0, section 11.3). On revision 1.1 with the present testbench this
       happens on seed 10 of 1 to 40 (the seeds moved when each model got
       its own random stream). On seed 10 the beat of line 9 that is next
       due on bank 3 is blocked by ingress writes to bank 3 in cycles 11927
       and 11928, the last beat of line 0 and the first of line 3, so it is
       read in 11929 and ``fab_wd_valid`` is low with ``fab_wd_ready`` high
       in 11930. The read-ahead had already fallen from three beats to two
       in 11916, when the oldest beat met an ingress write on its bank with
       only one data register free, which the skip rule of ``alp_egress_req``
       needs two for, so no read was made in that cycle. Every beat was in
       the write buffer at the time. A copy of the RTL with a fifth data
       register (``STAGES`` of 5) lost no cycle in 128 or 256 cycles on all
       40 seeds, and the twelve runs passed on it at their default seeds. It
       adds about 256 flip-flops, was neither synthesized nor run at 64
       entries, and is not in the RTL. The bench passes, because it allows
       one transfer for the window edges.
     - moderate
     - Open. The cause is traced. A mend needs an RTL change and a new
       layout, and the Port Interface would need a rule for when a
       ``fab_wd`` beat is owed.
     - ``workload`` with ``+seed=10`` (the figure is printed)

4. Review of the port defect mends
==================================

Revision 1.1's mends of six port defects were reviewed in the same way, by
working cases through the RTL. The cases were a core reset with walks
queued for their check, with fills held and with a request loaded but not
accepted, an APB reset, back-to-back invalidations during checks, a walk
reply taken in its check's compare cycle or one cycle either side, a fault
reply beside a covering invalidation, two replies for one tag, a fill that
passes an older held fill of its bank with a read of either line, the
credit count around a dropped flit with a credit pulse in the same cycle, a
dropped data flit of a write, and the egress pick against the tracker's
release. Only the dropped data flit showed a fault. The other cases were
read through and not simulated, except the walk reply around its check,
in which ``+walk_inval_offsets`` later moves the invalidation from 24
cycles before to 6 cycles after the reply. The twelve runs of the testbench pass on
the present RTL in 21.2 s together, on the copy that holds the case below.

The finding below was shown by a case added to the ``tracker_full`` run of
a copy of the testbench, which is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - Every tracker entry holds a read whose response is held and four
       read headers are queued. The link sends a 128-byte write's header
       and first three data flits on its last credits and the fourth data
       flit without a credit, which the port drops (Port Interface,
       section 3.3) and records nowhere. The write's request leaves on
       ``fab_req`` and three beats leave on ``fab_wd``, then the write
       waits: it is not complete 3,000 cycles after the responses are
       released, and an invalidation sent then has no ``fab_invdone``
       2,000 cycles later, because the write is in its snapshot and is
       never acknowledged. The header of the next read is then taken
       as the missing data flit, so beat 3 leaves on ``fab_wd`` with the
       header's bits, the write completes, and the read is never answered.
       A lost header of a write likewise turns its data flits into
       headers (from the ingress RTL, not simulated).
     - serious
     - Open. The Port Interface, section 3.3 now states that only a lost
       header of reads leaves the flit stream aligned and that any other
       lost flit needs a core reset. A record of the dropped flit in
       ``ERR_STATUS`` needs an RTL change and a new layout, and is not
       made.
     - ``tracker_full`` with a lost fourth data flit of a 128-byte write
       after the tracker and queue are filled, on a copy of the testbench
       (write dtag 3630 incomplete, beat 3 differs on ``fab_wd``, read dtag
       3631 unanswered)

The command window of the workload (specification, section 11.3), run on
400 random streams with the mends in place, showed the finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20
     - 32-byte reads and writes at one command a cycle, fabric round trip
       16 to 24 cycles, 63 egress credits. A read whose beat was held in
       the read buffer became pickable some cycles after its last beat,
       together with later completions. The egress picked one completion
       a cycle, as many as arrive, so every such cycle left one more entry
       waiting in DONE for as long as the load lasted, and the lowest
       entry went first. Entries 42 and 43 waited up to 2,041 cycles from
       their last fabric beat to their header, and 51 of 400 windows
       issued 1,999 commands in 2,000 cycles.
     - serious
     - Fixed. The egress packs up to two completions in each cycle
       (specification, section 3.9), so the backlog drains while
       completions arrive at one a cycle. The longest wait in the 400
       windows is 15 cycles.
     - ``workload`` (``completion_wait_cycles``, at most 16) and
       ``make bench-rate``

The read window of the workload, run for 6,000 cycles, showed the finding
below against the two-end pick that fixed R20.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21
     - 128-byte reads two to a header on eight warm pages, 63 egress
       credits, read data 20 to 100 cycles after each request, the link
       busy in every cycle. The egress took the lowest and the highest
       done entry in each cycle. Low entries were freed and completed
       again all the time, and so were high ones, so the entries between
       them were picked only when they became an end. Their headers
       waited from their last fabric beat until the load ended: 2,036 to
       5,136 cycles in a window of 6,000 with 44 entries, 6,072 to 6,459
       with 64.
     - serious
     - Fixed. Ready entries are taken in round-robin order from a pointer
       that moves past each first pick (specification, section 3.9), and
       the Port Interface, section 3.3 bounds the wait at the ports at
       12 x ``TRACKER_ENTRIES`` + 100 cycles. The longest wait in the same
       window is 226 to 238 cycles with 44 entries and 439 to 441 with 64.
     - ``credits`` with ``+read_wait``, and ``make bench-64``
