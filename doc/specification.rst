.. ============================================================================
.. specification.rst  design, floorplan and clocking of the port
.. ============================================================================

==============================
Porthmadog-ALP Specification
==============================

1. Design
=========

Porthmadog-ALP is the coherent accelerator port of the server processor. It
takes device commands from one accelerator link, translates their effective
addresses (EA) under a PASID to real addresses (RA) in an on-port translation
cache, and issues them on the coherent fabric. Fabric responses return to
the link as response flits. The fabric also sends translation invalidations,
which the port completes once no command can still use the old translation.
The processor places the block four times, one per link.

The block is built in ASAP7 as one flat level named ``alp_port``, with a top
module of the same name. It is signed off at 900 MHz and then brought to
937.5 MHz by timing ECO rounds on the routed database, and both revisions are
delivered. The two hardest paths, the lookup and the dependency check, cross
every unit boundary, so a partition would only add budgets.

The main figures of the block are given below. Figures marked (est.) are
estimates until trial placement or the first full pass.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Core clock ``clk``         900 MHz (1.111 ns), 937.5 MHz (1.0667 ns) after the ECO
APB clock ``apb_pclk``     100 MHz, asynchronous to ``clk``
Hit latency                6 cycles from flit to fabric request, limit 7
Throughput                 one translated command and 32 bytes of flit a cycle
Tracker                    ``TRACKER_ENTRIES`` entries, 44 (range 32 to 64)
Translation cache          4 ways of 256 sets, 1,024 translations
Data buffers               write and read, 8 KB each, four 64 x 256 banks each
Macros                     12, all from the kit
Placed standard cells      about 50,000 (est.)
Core outline               about 161 x 323 um at 52% utilization (est.)
Power                      about 120 mW (est.)
Clock insertion delay      at most 350 ps, 300 ps aimed at
=========================  ==========================================================

The names below are fixed, because the sign-off limits and the chip's
integration refer to them.

=========================  ==========================================================
Item                       Name
=========================  ==========================================================
Level and top module       ``alp_port``
Core clock and reset       ``clk``, ``rst_n`` (active low, synchronous)
APB clock and reset        ``apb_pclk``, ``apb_presetn`` (active low, synchronous)
Modes                      ``func`` (functional), ``shift`` (scan shift at 100 MHz)
Port prefixes              ``lnk_`` (west), ``fab_`` (east), ``apb_`` and ``scan_`` (south)
Sign-off configurations    ``signoff/alp_port.toml`` (900 MHz),
                           ``signoff/alp_port_eco.toml`` (937.5 MHz)
Sizing parameter           ``TRACKER_ENTRIES``
=========================  ==========================================================

The ports, flit formats, registers and ordering rules seen from outside are
specified in the Porthmadog-ALP Port Interface. This document does not
repeat them.

2. Function
===========

2.1 Data flow
-------------

Commands arrive from the link layer in header flits of two command slots,
each write followed by its data flits. Ingress reserves a tracker entry for
each command of a header, writes the commands into the command queue in slot
order and the write data into the write buffer line of the command's entry.
The lookup reads the command's set in the four translation ways, compares the
tags and selects the hit. The tracker then checks the command's page against
outstanding misses and invalidations and, in the same cycle, issues the
fabric request, records a miss and queues a walk, completes the command with
an error, or holds the pipeline.

Write data leaves on ``fab_wd`` in the order of the write requests. Read data
and write acknowledges are matched to the tracker entry named by their tag,
and read data is written into the read buffer line of that entry. Completed
entries are packed up to four into a response header, which is sent on the
link followed by the read data. The entry and its two buffer lines are then
free again.

Misses are sent to the processor's table walker over the fabric. The walker's
reply refills one way of the command's set and wakes the waiting entry, which
then issues. Invalidations clear the translations they cover and complete once
all commands that could have used them have their fabric responses.

2.2 Units
---------

Each unit is one module, in a file named after it. The units and the first
estimate of their synthesized cells at 48 tracker entries are given below.

=========================  ======================  ============  ==============================================
Unit                       Module                  Cells (est.)  Function
=========================  ======================  ============  ==============================================
Ingress                    ``alp_ingress``         5,000         flit register and queue, credit return, flit
                                                                 decode, reservation, command queue
Translation cache          ``alp_xlate``           5,000         four ways, way compare, hit mux, pseudo-LRU,
                                                                 refill, invalidation clear, clear after reset
Walker interface           ``alp_walk``            3,900         pending and outstanding walks, reply check,
                                                                 fault filter
Command tracker            ``alp_tracker``         20,000        entries, dependency check, issue, completion
Invalidation               ``alp_inval``           1,500         invalidation queue, snapshot, completion
Buffers                    ``alp_buffer`` (twice)  1,500 each    four banks, bank mapping, read and write ports
Fabric egress              ``alp_egress_req``      4,000         request register and queue, write data
Link egress                ``alp_egress_rsp``      4,000         response checking, response packing, credits
Registers                  ``alp_regs``            2,500         APB slave, clock crossing, counters
Wrappers                   ``alp_sram_256x128``,   small         kit macros, the ICG cell, synchronizers
                           ``alp_sram_64x256``,
                           ``alp_clock_gate``,
                           ``alp_sync``
=========================  ======================  ============  ==============================================

The sum is about 47,000 cells before the clock tree and repair buffers. One
tracker entry is about 450 cells. ``TRACKER_ENTRIES`` is set at trial
placement (standard cells after global placement and design repair, without
taps, fill or hold buffers) to the size within 32 to 64 that comes nearest to
50,000 placed cells. Hold buffers are counted and reported apart.

3. Pipeline
===========

3.1 Hit pipeline
----------------

A command that hits, with no contention, passes one stage a cycle. Cycle C0
is the cycle in which its header flit is on ``lnk_rx_flit``, entering the
pin register at the west edge. The work of each cycle is given below.

=====  =============================================================================
Cycle  Work
=====  =============================================================================
C0     header flit on ``lnk_rx_flit``, entering the pin register
C1     flit decoded from the pin register (or from the flit queue's head), tracker
       entries reserved for all valid slots of a header together, commands written
       to the command queue, a data flit written to the write buffer
C2     command at the read pointer of the command queue, set index EA[19:12] XOR
       PASID[7:0] presented to the four ways and registered by the macros
C3     SRAM read, way compare, hit mux and permission bits, registered as the
       lookup result
C4     dependency check, then issue into the fabric request register, miss,
       completion with an error, or drop
C5     request on ``fab_req`` at the east edge
=====  =============================================================================

The request of a hit in slot 0 is therefore on ``fab_req`` five cycles after
its flit was on ``lnk_rx_flit``. The second command of a header follows the
first by one cycle, six cycles after its flit, one cycle inside the limit of
seven. The limit applies to uncontended commands.

The tag is EA[63:20] with the full 20-bit PASID. A translation matches when
it is valid, its PASID is equal and its tag is equal under the mask of its
page size (EA[20] is ignored for a 2 MB page and EA[29:20] for a 1 GB page).
The RA of a hit is the stored RA page with its bits inside the page taken from
the EA. The hit mux is an AND-OR of the matching ways. Pseudo-LRU state (three
bits a set) is kept in flip-flops and updated on a hit and on a refill.

3.2 Command queue and replay
----------------------------

The command queue holds ``CMDQ_DEPTH`` (8) commands and is also the replay
buffer of the lookup. It has three pointers. C1 writes at the write pointer,
C2 reads at the read pointer and advances it, and C4 moves the commit pointer
when it retires a command. A slot is freed only at commit.

A command in C4 that cannot retire in its cycle is dropped together with the
commands in C2 and C3, and the read pointer is set back to the commit pointer.
The lookup restarts from C2 in the next cycle. A command is dropped when its
page matches a dependency (section 3.3) or when the fabric request register
cannot take it. A write to a translation SRAM (refill or invalidation clear)
flushes C3 and C4 in the same cycle and rewinds the queue in the same way,
because their results were read before the write. If a commit and a flush meet
in one cycle, the read pointer is set to the slot after the committed one.

No command is held in C3 or C4 across cycles. A C4 decision therefore
uses SRAM data read at most two cycles earlier and after the last write to the
ways. A drop or a flush costs three cycles of lookup.

3.3 Dependency check
--------------------

The command's page key (PASID and EA[63:12], 72 bits) is checked against the
following, and the command issues or is dropped in C4:

* every tracker entry in WAIT_WALK or WOKEN (44 entries)
* the invalidation in the ``fab_inv`` pin register, the four queued ones and
  the active one until its ``fab_invdone`` has been sent (6)
* the fault filter (1), which does not stall but completes a miss with a
  fault (section 3.6)

The comparisons with the table and with the held invalidations are made in C3,
on the key of the command in the C3 register, and registered into C4 beside
the lookup result. C4 then adds only what can have changed in between: the
command that went live as a miss in the cycle before (its key against the C4
key) and the invalidation that has just arrived in the pin register. An entry
joins the compare set only through a miss in C4, so the split check is exact.
An entry or invalidation that leaves the set between C3 and C4 costs at most
one replay. The outcome of C4 is written to the entry table one cycle later,
from a registered record, so that the decision does not fan out to the state
of every entry in C4.

A match with an entry or an invalidation drops the command, and with it all
commands behind it (head-of-line blocking). The check cannot be pipelined
further, because a command one cycle behind a miss or an invalidation would
otherwise pass it. A command that hits and issues goes to ISSUED and is not
compared, which lets hits to one page issue at one a cycle.

An invalidation covers a key when its scope is all, when its scope is PASID
and the PASIDs are equal, or when its scope is page, the PASIDs are equal and
EA[63:12] is equal under the mask of the invalidation's page size.

The drop must not reach the clock gates. Each entry's payload flip-flops sit
behind a clock gate of the entry, enabled by the registered entry select of the
lookup result, by the entry's wake, and by the core reset. The drop acts only
on the entries' state flip-flops and on the valid bits of C2 and C3.

3.4 Fabric request register
---------------------------

C5 is a request queue of two entries, whose head is the ``fab_req`` pin
register. A request is loaded straight into the pin register when the queue is
empty, and the queue then adds no cycle. One request is loaded a cycle, in
this priority order:

1. a walk request (tag bit 6 set, EA[63:12] and PASID),
2. a woken entry, lowest index first,
3. the command in C4.

The C4 command may load only when the queue has room and no walk or woken
entry is waiting. That condition is formed from registered state, so
``fab_req_ready`` drives only the queue's pop and the load of the pin register
and has no path into the tracker. A woken entry becomes ISSUED, and leaves the
C4 compare, only when its request is loaded.

3.5 Tracker entries
-------------------

Tracker entry ``e`` owns line ``e`` of both data buffers, and its index is the
fabric tag of its request. The states of an entry are given below.

===========  ==================================================================
State        Meaning
===========  ==================================================================
FREE         available for reservation
RESERVED     taken at C1, not yet retired at C4
WAIT_WALK    missed at C4, walk outstanding or waiting to be sent
WOKEN        walk reply installed, request not yet loaded into C5
ISSUED       request loaded, fabric response outstanding
DONE         fabric response complete, or the command completed with an error
SENDING      picked into a response header, flits on the link not yet all sent
===========  ==================================================================

The two lowest free entries are computed one cycle ahead from registers. A
header waits in C1, taking nothing, until there are as many free entries as it
has valid slots and the command queue has room for all its commands. All slots
of a header are reserved together, because a header that held one entry and
waited for a second could block the write data behind it (Porthmadog-ALP
Design Review, case S2). An entry that holds a write waits for its last data
flit before it can be released. A flit's ingress credit is returned only when
the flit leaves the flit queue, and a credited flit therefore has a place.
The port counts the credits that it holds, which are the flits in the pin
register and the queue, the credits not yet returned and the pulse on
``lnk_rx_credit``. A flit that arrives while that count is eight was sent
without a credit. Its valid bit is not taken into the pin register, so it
never reaches the queue and earns no credit.

An ISSUED entry takes a response beat only once ``fab_req`` has accepted its
request. The request register records each transfer, and the entry moves to
a second code of ISSUED (ACCEPTED in the RTL) one cycle after the transfer
edge. A beat transferred at or before the transfer edge finds no outstanding
request and is dropped.

3.6 Misses, faults and the fault filter
---------------------------------------

A miss makes its entry WAIT_WALK and sets the entry in the pending-walk
vector. The lowest pending entry sends its walk with the entry's key, read
from the tracker. Later commands to the same page stall in C4 (section 3.3)
and send no second walk.

A walk reply is taken only for a walk whose request ``fab_req`` has
accepted. The walker marks a walk accepted one cycle after the transfer that
the request register records (section 3.5). Each walk reply is registered on
arrival in a queue of two that moves with the reply queue, together with
whether its walk was accepted in that cycle. The reply is taken when it was
and the walk is still accepted. Any other reply is dropped and recorded as an
unexpected walk reply, so a reply transferred at or before its request's
transfer edge is dropped and the walk is answered by the reply that follows.
For invalidations a walk counts from its loading into the request register
(section 3.7).

A good reply refills the victim way of the set (pseudo-LRU, one SRAM write
cycle) and wakes the entry. The entry's RA is stored with its bits inside the
page taken from the EA, and its permission is checked (a read needs the read
bit, a write the write bit). It becomes WOKEN, or DONE with status 1 when the
permission fails. With ``CACHE_ENABLE`` clear every lookup misses and no
refill is written, but the entry is still woken with the reply's translation.

A reply with status 1 is a translation fault. The entry becomes DONE with
status 1 and nothing is installed. The fault filter then holds the entry's key
and the write pointer that the command queue had in the cycle after the reply
was accepted on ``fab_rsp``. The pointer is kept in the same queue of two.
Until the commit pointer reaches that write pointer, a command that misses in
C4 on that key completes with status 1 without a walk. A page with no mapping
therefore walks once for all commands already decoded, not once for each. A
command whose header is still in the flit queue when the fault reply is
accepted is not covered and walks again.

3.7 Invalidations and the snapshot
----------------------------------

Invalidations are taken into the ``fab_inv`` pin register and a queue of four
behind one active invalidation, and ``fab_inv_ready`` is low when that is
full. When one is accepted, every walk then loaded or outstanding is queued
for a check against the held invalidations (section 4.1, rule 5). The check
reads the key of one queued walk a cycle, when no walk reply holds the key
port, and compares it with the held invalidations in the next cycle. A walk
reply holds the port from the cycle in which it is taken until its refill or
discard, and its key is compared in the cycle after it is taken. From the
cycle in which an invalidation is in the pin register until its
``fab_invdone`` is sent, commands to a covered page are dropped in C4.

An invalidation that becomes active goes through three steps:

1. It takes a snapshot of every entry in WOKEN or ISSUED. These hold a
   translation, and the snapshot is a superset of the entries of covered
   pages.
2. It clears the covered translations from the ways. A page of 4 KB needs one
   set, and any other scope reads all 256 sets. For each set the four ways are
   read and compared, and each covered way is written back invalid. Each
   write flushes C3 and C4 (section 3.2), and lookups wait while the clear
   holds the SRAM port.
3. It waits until all entries of the snapshot have their fabric responses
   complete (the last beat of a read, the acknowledge of a write) and no walk
   is queued for a check or in its compare, then sends ``fab_invdone`` with
   its identifier. ``fab_invdone_valid`` is asserted no earlier than the
   third cycle after the key read of the last queued walk.

Entries in WAIT_WALK are not in the snapshot, since they hold no translation,
so an invalidation never waits for a walk reply. Invalidations complete in
the order in which they were accepted.

3.8 Buffers and bank mapping
----------------------------

Each direction has four banks of 64 x 256 bits (8 KB), which is 64 lines of
128 bytes. Beat ``k`` of line ``n`` is in bank (``k`` + ``n``) mod 4 at row
``n``. A 128-byte transfer then touches each bank once, and 32-byte transfers
of consecutive lines spread over all four banks instead of meeting in bank 0.

The write port of a buffer is always accepted. In revision 1.0 the read port
gets its bank in a cycle in which the bank is not written, so a read that
meets the write follows one cycle later. A bank's chip enable is high only
when it is accessed. The write buffer is written from data flits in C1 and
read for ``fab_wd``. The read buffer is written from ``fab_rsp`` read data and
read for the data flits on ``lnk_tx``.

Revision 1.1 changes the read buffer and the egress. It sets ``HOLD_DEPTH``
of ``alp_buffer`` to ``TRACKER_ENTRIES`` / 4 + 2 for the read buffer, while
the write buffer keeps 0 and the same logic as in revision 1.0. The fill
hold patch of ``eco/`` is the change from revision 1.0 to the first form of
revision 1.1, and the make rules that compare the two run at commit
5f875c8.

Revision 1.1 was first made as a functional ECO on the routed base of
release 1.0. The new logic adds 6,844 cells, among them 1,072 flip-flops,
and they meet at the write data pins of the read banks. Four attempts to
route the patch without moving a base cell failed, because the sites that
the frozen placement leaves beside the banks cannot take those cells at a
density that routes, even with every signal wire removed (fill ECO run
record in ``runs/``). The base of revision 1.1 is therefore built again from
its RTL with the flow of release 1.0, and the 937.5 MHz revision is made on
that base by the timing ECO rounds of section 12. Release 1.0 stays
buildable from its own commit.

In revision 1.1 a read of the read buffer keeps its bank, and read data for
that bank waits in a hold queue of ``TRACKER_ENTRIES`` / 4 + 2 entries (13
with 44 entries, 18 with 64). The outcome of each case in a cycle is given
below, where the head is the oldest held fill.

==================================================  =====================================
Case                                                Outcome in revision 1.1
==================================================  =====================================
incoming fill on the bank that is read              fill joins the queue
incoming fill on the head's bank                    fill joins the queue
incoming fill on any other bank                     fill written
head on a bank that is not read                     head written
head on the bank that is read                       head waits
read of a line and beat that is held                read refused (the egress never
                                                    reads a held line)
queue full, or a read refused in the cycle before   head's bank closed to reads
core reset                                          queue emptied
==================================================  =====================================

Up to two banks are written in a cycle, the head and an incoming fill. The
queue grows only in a cycle in which the incoming fill is on the bank that
is read and the queue is empty or its head is on that bank too, so it drains
while fills keep arriving on other banks. A fill can pass an older held fill
of its bank, which is harmless because a line and beat is written once
before its entry is released. Each bank takes its write data and row from
the head or from the fill register by a registered one-hot of the head's
bank, so the read address, which comes late from the egress pick, stays off
the write data. It reaches the bank enables and the address select, the
compare with the held lines and ``rd_ready``, the egress's read registers
(``beat_issued``, ``beat_stage``, ``stage_busy`` and ``read_inflight``), and
through ``bank_written`` the queue's state (``hold_valid``, ``hold_head``,
``hold_tail``, ``head_bank`` and ``block_bank``). These paths are timed with
the rest of the block. The banks closed to reads are registered too, and the
egress keeps its reads off them. A refused read still enables its bank. Held
fills are dropped by a core reset together with the session that they belong
to.

The depth follows from a run of read data for one bank. While a fill for one
bank arrives in every cycle, the head of the queue is written in every cycle
in which the link does not read that bank, and the incoming fill joins the
queue, so each read of that bank during the run adds one held fill. A
128-byte line has one beat in each bank, so a backlog of 128-byte reads
reads a given bank for one flit in four. Each line also gives at most one
beat to the run and one to the reads, so a run of N beats against a backlog
of ``TRACKER_ENTRIES`` - N reads meets at most (N + 8) / 4.25 reads of its
bank, where 8 beats may be listed ahead of the link. This is largest where
it equals the backlog, at about 9.5 reads with 44 entries and 13.3 with 64.
The depth adds two entries to ``TRACKER_ENTRIES`` / 4 for the reads listed
before the run. In the testbench's bank conflict arrangement on bank 0,
every run of 1 to 44 beats (44 entries) and of 28 to 64 beats (64 entries)
after a backlog of the remaining entries gives no gap inside a response.

Short reads whose data falls in one bank can meet more reads of that bank.
A backlog of 32-byte reads on every fourth line reads that bank for four
flits in five, and together with 64-byte reads it can give about 18 reads
in a run with 44 entries and 27 with 64 (an estimate from the same count,
not simulated). Such a run fills the queue, and the
head's bank then stays closed to reads until the run ends. The Port
Interface states this limit (section 3.3).

3.9 Egress
----------

Each write request loaded into C5 pushes its entry and size into a write-data
queue of 64 entries, which cannot fill. Up to eight beats are listed ahead of
``fab_wd``, two of the head write in a cycle, so that the list refills while
one beat leaves each cycle. A listed beat is read from the write buffer once it
is present (a present bit per line and beat), out of order if the oldest one
sits on the bank that ingress writes in that cycle, and passes through a short
queue into the ``fab_wd`` register. The 256 data flip-flops of that register sit behind a
clock gate enabled by the load, so ``fab_wd_ready`` reaches a few gate
enables instead of the select of every data bit.

Fabric responses pass a pin register and a short input queue, so that
``fab_rsp_ready`` is registered. A read data beat must belong to an ISSUED
read and an acknowledge to an ISSUED write whose request ``fab_req`` has
accepted (section 3.5), and a walk reply (tag bit 6) goes to the walker
interface. Any other beat is dropped and recorded in ``ERR_STATUS``.

Completions are packed into response headers of up to four slots. A DONE entry
is ready once its write data has all arrived and its read data is all in the
banks of the read buffer. Ready entries are taken in round-robin order from a
pointer that moves to the entry after each first pick. Each cycle takes the
first ready entry at or after the pointer and the last one before it, both
counted with wrap-around. The second takes the slot after the first, and is
left for a later cycle when the open header already holds three. A read is not
ready while a beat of it waits in the hold queue (``line_held``) or joins the
queue in that cycle (``wr_hold``), so the read buffer never refuses a read of
the egress. Such a read becomes ready some cycles after its last beat, together
with later completions, and the second pick lets that backlog drain while
completions keep arriving at one a cycle. Every first pick brings the pointer
nearer to each ready entry, so an entry is taken within ``TRACKER_ENTRIES``
cycles with a pick, however fast other entries complete. The bound at the ports
is given in section 3.3 of the Porthmadog-ALP Port Interface. A header is sent
when it holds four slots or when no further entry is waiting, and a header with
read data only in the cycle in which its first data beat is read, so that its
data flits follow it without a gap. The data flits of its read slots with
status 0 or 2 follow from the read buffer through a prefetch queue of eight
flits, so that a flit leaves each cycle while credits last. In revision 1.0 a
read keeps off the bank that read data writes in that cycle, and the buffer
always accepts it. In revision 1.1 a read keeps off only the banks that the
read buffer closes (section 3.8). An entry is released once its last flit, or
the header when it has no data, has been sent. One flit is sent for each egress
credit, and the credit counter (6 bits) is zero after reset.

4. Translation and ordering protocol
====================================

4.1 Rules
---------

The protocol below governs misses, walk replies, invalidations, drops and
replays. The behaviour at the ports that follows from it is in section 5 of
the Porthmadog-ALP Port Interface.

1. Commands enter the lookup from the command queue in arrival order. A C4
   command that cannot issue in its cycle is dropped with C2 and C3, the queue
   is rewound to it, and lookup restarts from C2. Nothing is held in C3 or C4
   from one cycle to the next.
2. A C4 command depends on an entry in WAIT_WALK or WOKEN with an equal key,
   and on any invalidation that covers its key and is arriving, queued or
   active, up to the cycle in which its ``fab_invdone`` is sent.
3. A hit with permission issues into C5 and its entry becomes ISSUED. A miss
   makes the entry WAIT_WALK and queues one walk. A hit without permission and
   a malformed command make the entry DONE with an error status and send
   nothing to the fabric.
4. A write to the translation SRAMs flushes C3 and C4 in its cycle and rewinds
   to the oldest command not yet retired.
5. A walk reply for an entry that is not in WAIT_WALK is dropped and counted
   as an error. A reply to a walk that was loaded or outstanding when an
   invalidation covering its page was accepted is discarded and the walk is
   sent again. A fault makes the entry DONE with status 1, installs nothing
   and loads the fault filter. Otherwise the translation is installed in one
   way and the entry becomes WOKEN, or DONE when the permission fails.
6. The request register takes walks first, then woken entries, then the C4
   command. A woken entry stays in the C4 compare until its request is
   loaded.
7. One invalidation is active at a time. It takes its snapshot of the entries
   that hold a translation, clears the covered translations, waits for the
   fabric responses of the snapshot, and then sends ``fab_invdone``. Entries
   waiting for a walk are never in the snapshot.
8. Commands to one page leave on ``fab_req`` in arrival order, while commands
   to other pages may pass a miss. A dependency drop blocks all commands
   behind it.

Rule 5 needs the key of each walk, which only the tracker holds. Each
acceptance queues the walks then loaded or outstanding for a check, which
reads one key a cycle through the tracker's key port, after the reply being
taken and ahead of walk requests. The key is registered, every held
invalidation (pin register, queue and active) is compared with it in the
next cycle, and a covered walk is marked stale, so its reply is discarded as
it is taken. An invalidation completes only once no walk is queued for a
check or in its compare cycle, which takes one cycle for each walk and one
more, and never waits for a walk reply. A reply taken before its walk's
compare is compared on its own key read and discarded if a held
invalidation covers it. For a covered page, a reply accepted on ``fab_rsp`` in the cycle of the
acceptance or the cycle before it is therefore discarded. One accepted two
or more cycles before it is installed and then cleared by the invalidation,
or discarded if it waited in the reply queue. A walk loaded into the request
register counts as outstanding whether or not ``fab_req`` has accepted it. A
walk loaded after a covering invalidation was accepted is discarded as well
if a later acceptance queues it for a check while that invalidation is held.
Either outcome is safe for a covered page, because a refill lands before the
clear of any invalidation accepted after its key read. Rule 6
keeps a younger hit to a page from overtaking a woken entry of that page while
``fab_req`` is back-pressured (Porthmadog-ALP Design Review, case S3).

4.2 Model checking
------------------

The protocol is checked with two Murphi models, which ``make model`` runs
outside CI with rumur. The message model ``model/alp_messages.m`` treats
lookup and issue of the oldest command as one step and checks the exchange
of walks, walk replies, invalidations and completions. A walk reply is
accepted and taken in two steps, as the reply queue takes it. The pipeline
model ``model/alp_pipeline.m`` steps C2 to C5 cycle by cycle with the
tracker, the command queue, one set of the cache, the invalidation queue and
the request register, and has only the drops, flushes and priorities of
section 3. In both models a message that its receiver does not expect in its
present state is an error.

Both models are at the smallest size at which requests collide: two tracker
entries, two pages in one set of two ways, one invalidation at a time
covering one page or both, sent again and again, and one remap of a page by
software.
A page can also be left without a mapping, which makes its walks fault, and
walk replies can be held behind an outstanding invalidation, as a fabric that
orders them that way would. The models check the following:

* No way, and no entry in WOKEN or ISSUED, holds a translation that a
  completed invalidation retired, and no fabric request carries one.
* No fabric request overtakes an older command to its page.
* No entry sends a second walk or a second request, and no two ways hold one
  page.
* No walk reply, fabric response or ``fab_invdone`` arrives that the state
  does not expect.
* No state is stuck, and from every state the port can drain, with all
  entries back in FREE and all invalidations complete.

Every outcome that rule 5 leaves free is taken both ways. In the pipeline
model a covered walk in the request register, a covered walk loaded in the
acceptance cycle and a covered reply taken in that cycle are each discarded
or kept, by a choice made for each entry. In the message model a covered
walk that has not been sent is discarded or kept, because its one send step
stands for both the load and the transfer on ``fab_req``. A covered walk
whose request ``fab_req`` accepted before the acceptance cycle is always
discarded, whether its reply is still at the walker or has been accepted.

The following was decided in writing the models:

* The check of the walks queued by an acceptance is taken as done in the
  acceptance cycle, so the models hold no check queue. The active
  invalidation cannot complete while a check is queued, and a reply taken
  before its check is compared on its own key, so the outcome is the same.
* The pipeline model takes a walk reply in the cycle in which it arrives.
  Its free cases therefore stand for replies accepted on ``fab_rsp`` up to a
  few cycles before the invalidation, and the fault filter's boundary is the
  command queue of that cycle.
* The fault filter is one flag for each command of the page that was queued
  when the fault reply was accepted. The flag is set when the reply is taken
  and dropped when the command passes C4. The RTL's one filter is replaced
  by a fault of another page, which only adds walks.
* An invalidation accepted in cycle t becomes active in cycle t+1 or later,
  through its queue (Porthmadog-ALP Protocol Models, section 5.1).

The models leave out write data and the buffers, permissions, page sizes
other than 4 KB, more than one set and the invalidation scan, credits and
resets. Software sends an invalidation only after the last one completed, so
two invalidations never meet in the port, and a walk is never checked against
an invalidation other than the one just accepted. The message model takes accepted
walk replies in any order. The pipeline model has one request register in
place of the queue of two, and no reply register, reply queue, pin registers
or C1 bypass. Its walk queue cannot fill. Neither model was cut down for
time.

The results of ``make model`` at commit e11235b (rumur v2025.02.02, three
threads, verifier compiled with ``cc -O2 -mcx16``) are given below. Each
broken variant in ``tests/cases`` fails its model (``make model-bad``).

==================  ===========  ============  ========  ==========
Model               States       Rules fired   Time      Result
==================  ===========  ============  ========  ==========
message model       851,346      2,952,802     23 s      no error
pipeline model      1,210,180    6,244,705     216 s     no error
==================  ===========  ============  ========  ==========

5. Memories
===========

The block uses two macros of the kit, listed below.

====================  =====  ===================  ===============  ======================
Use                   Count  Macro                Size (um)        Pins
====================  =====  ===================  ===============  ======================
Translation ways      4      ``fakeram_256x128``  16.72 x 84.0     left edge, M4
Write buffer banks    4      ``fakeram7_64x256``  33.25 x 46.8     left edge, M4
Read buffer banks     4      ``fakeram7_64x256``  33.25 x 46.8     left edge, M4
====================  =====  ===================  ===============  ======================

Each way holds 256 words of 128 bits: valid, the 44-bit tag, the PASID, the
44-bit RA page, the page size, the read and write permissions, and 15 spare
bits. The macros are reached only through the wrappers ``alp_sram_256x128``
and ``alp_sram_64x256``, whose read data follows the chip enable by one cycle.

The kit's model of ``fakeram_256x128`` ORs a write into the old word, so it
could never clear a valid bit, and the kit ships only an empty stub for
``fakeram7_64x256``. The project therefore keeps behavioural models of both,
which overwrite the word on a write and return the old word on a read in the
same cycle. They serve the testbench on RTL and on netlists.

Because the macros have a typical view only, their timing carries a derate of
10% at all corners. The read takes 218 ps from the clock (240 ps derated), and
each input needs 50 ps of setup and 50 ps of hold. The 2,664 macro inputs
would need two to five hold buffers each at the fast corner. The macros'
clock pins are instead taken from a higher level of the register clock tree,
so that they are clocked about 60 ps before the flip-flops that launch their
inputs. That covers the hold of all inputs together with the launching
flip-flop's clock to output, and it gives the C3 read path the same 60 ps. It
costs 60 ps of setup on the C2 address and write data paths, which have nearly
a whole cycle. Timing figures that rest on these views are estimates.

For the IR drop each 64 x 256 bank counts 5 mW and each way 4 mW.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``clk`` and ``apb_pclk`` are asynchronous to each other. Only ``alp_regs``
crosses between them, with two-flop synchronizers (``alp_sync``) and a
four-phase request and acknowledge handshake. Address, data and the write bit
are held in APB-domain registers while the request is high, and the read data
and error are held in core-domain registers while the acknowledge is high, so
no data bit is synchronized. Clock gating uses the kit's ICG cell behind
``alp_clock_gate``. Each tracker entry has its own gate, and the flit queue
storage has one.

6.2 Resets
----------

All resets are synchronous, because ASAP7 has no scan flip-flop with an
asynchronous reset. ``rst_n`` passes through a tree of three registers: a pin
register, one middle register and one register for each unit. Each unit
therefore leaves reset three cycles after ``rst_n`` is sampled high.

``lnk_tx_credit`` passes its pin register and two further flip-flops, without
reset, before the credit counter. A pulse in the first cycle in which
``rst_n`` is sampled high then reaches the counter in the first cycle after
the counter's reset ends. The counter starts at zero.

A clock gate that is off during reset would keep its flip-flops from seeing
the synchronous reset. The unit's reset is therefore ORed into the enable of
each clock gate, so that gated flip-flops see clock edges during reset.

After a core reset the port clears all 256 sets of the four ways (256 cycles),
which also removes power-up and scan contents. It then raises
``STATUS.READY``, grants its eight ingress credits in consecutive cycles and
accepts on ``fab_rsp`` and ``fab_inv``. Until then ``lnk_rx_credit``,
``fab_rsp_ready`` and ``fab_inv_ready`` are low, and an APB access to a core
register completes with ``apb_pslverr``.

A core reset ends the port's session with the link layer and the fabric stop,
which reset their credits and outstanding tags with it. ``rst_n`` is held
low for at least 32 core cycles, so that the APB side always sees it. The core
acts only on a rising edge of the synchronized request, and its edge detector
resets to one, so a request that is already raised when the core reset ends is
ignored and a completed write is never repeated. An APB reset alone resets the
APB interface and its registers, and the core keeps its configuration.

6.3 Test
--------

Every flip-flop is on a scan chain. There are sixteen chains on ``scan_in``
and ``scan_out``, stitched after placement in placement order and stitched
again after the clock tree, each chain keeping its flip-flops, with the
flip-flops of each leaf net of the tree next to each other, so that most
links join flip-flops clocked by the same net and need no hold cell. The
flip-flops of the APB domain are on chains of their own, apart from those of
the core, and no chain ends on the first stage of a synchronizer. The clock
gates' test enable is ``scan_en``, so the gates are open during shift. Scan
shift runs at 100 MHz on both clocks in mode ``shift``. The macros are not on
the chains.

7. Timing budgets
=================

7.1 Corners
-----------

Setup is checked at SS, 0.63 V, 100 C, and hold at the slow and the fast
corner. On-chip variation is 5% early and late. Setup uncertainty is 32 ps and
hold uncertainty 8 ps, on both clocks.

7.2 Port budgets
----------------

Every port is registered at its pin. Port budgets count from the mean clock
arrival at the registers, since the link layer and the fabric stop balance
their trees to the same insertion delay. The outside share of each interface
is fixed at 937.5 MHz and keeps the same share of the period at 900 MHz. The
time left inside is the period less the outside delay and the 32 ps of setup
uncertainty. The budgets are given below in ps.

=============================  ==========  =======  ======  =======  ======
Interface                      Share       Outside  Inside  Outside  Inside
                                           937.5    937.5   900      900
=============================  ==========  =======  ======  =======  ======
``lnk_`` in and out            40.3125%    430.0    604.7   447.9    631.2
``fab_`` in                    49.6875%    530.0    504.7   552.1    527.0
``fab_`` out                   45.0%       480.0    554.7   500.0    579.1
``apb_`` in and out            40%         4,000    5,968   4,000    5,968
``rst_n``, ``scan_``           40%         426.7    608.0   444.4    634.7
every port in ``shift``        40%         4,000    5,968   4,000    5,968
=============================  ==========  =======  ======  =======  ======

The APB budgets are shares of the 10 ns ``apb_pclk`` period, and those in mode
``shift`` of the 10 ns shift period. Ports are driven by
``BUFx4_ASAP7_75t_L`` and load 5 fF.

``scan_en`` is held at 0 in mode ``func``. In mode ``shift`` it is left free
and is an input of both clocks, with the shift budget of the table. Its buffer
tree to the SE pin of every scan flip-flop and to the test enable of every
clock gate is therefore checked for setup and hold at SS and FF, and the
functional paths are timed at the shift period as well. A path from
``scan_en`` on one clock to a flip-flop of the other is bounded only by the
crossing limit of 10 ns, since the same pin is checked against its own clock.
The implementation flow reads only the functional constraints, so it times the
enable over five core cycles (5,079 ps inside at 900 MHz, 4,875 ps at 937.5
MHz), which is tighter than the 5,968 ps of mode ``shift``, and checks its
hold at the launching edge.

The minimum input and output delays are 0 ps, so hold at a port is checked
against a neighbour that launches at the mean clock arrival. Each input
flip-flop needs one or two hold buffers at the fast corner. Skew at the port
registers is checked at sign-off.

7.3 Lookup path, C3
-------------------

The C3 path runs from the clock pin of a way, through its read, the way
compare and the hit mux, into the lookup result registers. Its budget is
given below (estimate).

============================================  ==========
Step                                          ps (est.)
============================================  ==========
SRAM read (218 ps, 10% derate)                240
wire from the far pin of an 84 um macro       60
64-bit compare of tag and PASID               140
hit mux and permission bits                   80
setup, uncertainty and OCV                    60
total                                         580
less the early SRAM clock                     -60
needed                                        520
left of 1,066.7 ps at 937.5 MHz               547
left of 1,111.1 ps at 900 MHz                 591
============================================  ==========

7.4 Dependency check, C4
------------------------

The C4 path runs from the key of the lookup result registers to the entries'
state flip-flops, the valid bits of C2 and C3, the read pointer of the command
queue and the request register. Its budget is given below (estimate).

============================================  ==========
Step                                          ps (est.)
============================================  ==========
fan-out of the key to 48 comparators          100
72-bit compare                                120
reduction of 55 match terms                   110
fan-out of the drop                           100
clock to output, setup, uncertainty and OCV   170
total                                         600
left of 1,066.7 ps at 937.5 MHz               467
left of 1,111.1 ps at 900 MHz                 511
============================================  ==========

The fan-out figures hold only if the tracker is compact, within about 100 um
(section 8.5). The drop never reaches a clock gate enable, whose setup (46 ps)
and insertion (about 65 ps) would not fit. Both paths leave over 40% of the
937.5 MHz period for wire after routing and for the ECO.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle twice as tall as wide at 52% utilization, which is
cells, taps and macros over the core area. Its derivation is given below.

=========================================  ===================  ============
Item                                       Basis                Area (um2)
=========================================  ===================  ============
Placed cells and taps (est.)               50,000 cells         9,000
Translation ways                           4 x 16.72 x 84.0     5,618
Buffer banks                               8 x 33.25 x 46.8     12,449
Cells, taps and macros                                          27,067
Core at 52%                                                     52,051
Core, 2:1 (est.)                           161.3 x 322.7 um
=========================================  ===================  ============

The macros take 35% of the core. Hold repair for scan shift (about 0.3
buffers a flip-flop) and for the port inputs adds 5,000 or more cells. The
outline is therefore fixed at RTL freeze from the routed area of the first
full pass, not from synthesis.

The outline is sized from the routed area of the freeze netlist's first full
pass (run 16). The die, which is the block's outline at the top, is twice as
tall as wide, and the core sits inside it with a margin m of 2.16 um on every
side. A die w wide then has a core of (w - 2m) x (2w - 2m), and w follows from
setting that product to the core area. The core width is rounded up to whole
sites (0.054 um) and the core height to the macro grid (2.16 um). The
specification's limits hold the die area between 65,450 and 66,000 um2 and
its aspect (height over width) between 1.99 and 2.01.

=========================================  ====================
Item                                       Run 16 (freeze)
=========================================  ====================
Routed cells, taps and macros              32,965 um2
Core at 52%                                63,394 um2
Die width w, unrounded                     181.280 um
Core                                       177.012 x 358.560 um
Die                                        181.332 x 362.880 um
Die area and aspect                        65,802 um2, 2.0012
Utilization of the routed area             51.9%
=========================================  ====================

Runs up to 20 used a core that was itself twice as tall as wide
(175.986 x 352.080 um, from run 14), whose die was 1.98 times as tall as
wide.

8.2 Pins
--------

Pins are placed by side from the port prefixes. West and east pins use the
horizontal layers M4 and M6 alternately, and south pins the vertical layers
M5 and M7. The pins of each edge and the pitch they need are given below.

=====  ==============================  ====  ===================  =========  ============
Edge   Ports                           Pins  Edge length (est.)   Pitch      Per layer
=====  ==============================  ====  ===================  =========  ============
West   ``lnk_``                        516   190 um (north band)  0.37 um    0.74 um
East   ``fab_wd``, ``fab_rsp``         529   190 um (north band)  0.36 um    0.72 um
East   ``fab_req``, ``fab_inv``,       177   130 um (south part)  0.73 um    1.47 um
       ``fab_invdone``
South  ``clk``, ``rst_n``, ``apb_``,   125   161 um               1.29 um    2.58 um
       ``scan_``
=====  ==============================  ====  ===================  =========  ============

The 256-bit flit and data buses sit beside the bank columns that they serve,
in bit order, with their valid and credit or ready pins in the middle of
them. The tightest spacing, 0.72 um on one layer, is 15 M4 tracks or 11 M6
tracks, and pin access is not a constraint. The fabric request and
invalidation pins sit on the south part of the east edge, next to the
tracker and the request register. ``clk`` is in the middle of the south edge,
where the clock tree enters.

8.3 Macro arrangement
---------------------

The macros stand in two bands. The data buffers fill the north band in two
columns of four banks, stacked without gaps, that face a central bank channel.
The write banks are mirrored (MY), so that their pins face east into the
channel, and the read banks stay at R0, so that theirs face west into it.
Each 256-bit bus crosses one bank column on M6, since the macros block only M1
to M4. ``lnk_rx`` data crosses the write column from the west edge and
``lnk_tx`` data crosses it to the west edge. ``fab_rsp`` data crosses the read
column from the east edge and ``fab_wd`` data crosses it to the east edge.
Each edge is thus one register stage from the channel.

The four ways sit in the middle band in two facing pairs, W0 (MY) with W1
(R0) and W2 (MY) with W3 (R0). Each pair faces a lookup channel that holds the
compares of its two ways. The way-select mux and the lookup result registers
sit in a gap of about 40 um between the pairs. The centre line of the block
is then free of macros from the south edge to the north edge, and it carries
the upper levels of the clock tree (section 10) and the tracker's link to the
lookup result.

The horizontal widths of the two bands are given below (estimate), as
distances between macro edges.

====================  =========  ====================  =========
North band            um (est.)  Middle band           um (est.)
====================  =========  ====================  =========
west column           32.4       west column           12.2
write banks (MY)      33.25      W0 (MY)               16.72
bank channel          30.0       lookup channel        15.0
read banks (R0)       33.25      W1 (R0)               16.72
east column           32.4       mux gap               40.0
                                 W2 (MY)               16.72
                                 lookup channel        15.0
                                 W3 (R0)               16.72
                                 east column           12.2
total                 161.3      total                 161.3
====================  =========  ====================  =========

The vertical budget is the bank columns (187.2 um) at the north edge, a gap
of 10 um, the ways (84.0 um) and a halo of 5 um, which leaves a south strip
of about 36 um (5,900 um2). Trial placement sets the final positions.

8.4 Halos and blockages
-----------------------

Macros sit on the placement grid with halos of 5 um, which keep cells out of
the pin access area of the macro edges. Soft placement blockages keep logic
out of the mouths of the bank and lookup channels, so that the buses can
enter them. The bank channel and the lookup channels are kept for the logic
that serves the macros, which is the bank muxes, the way compares and their
registers.

8.5 Logic placement
-------------------

The tracker (about 5,000 um2 at 70% density) does not fit in the south strip
alone. It takes the middle of the south strip and the lower part of the mux
gap between the way pairs, next to the lookup result registers and the
request register. Its bounding box is kept within about 100 um, so that the
key's fan-out stays short. The fault filter of the walker interface and the
invalidation queue feed the C4 decision through ``ff_match`` and
``iv_block``, so they are placed beside the tracker as well. The command queue
is placed beside the ways, because the C4 drop ends on its read pointer and
its output drives the SRAM address in C2.

The flit registers, ingress decode and write data path take the west column
of the north band, and the fabric data registers and response packing the
east column. The rest of the walker interface, the invalidation control and
the APB registers take the remaining room in the edge columns of the north
band. The APB paths from the south pins are long, and the 6 ns left inside
the APB budget covers them. The tracker's region and its density are checked
at trial placement.

9. Power
========

9.1 Grid
--------

Standard cell rows have rails on M1 and M2. Straps on M5, M6 and M7 join the
rails and the macros' M4 power pins, and M5 straps run over the macros. The
top straps are on M8 and M9, and signals stay on M1 to M7. The M9 straps run
north, 1.6 um wide and 3.8 um apart, a VDD and VSS pair every 10.8 um.
The bump feed points of section 9.2 and the IR figures rest on that grid.
Strap widths and the pitches of M5 to M8 are set at trial placement against
the IR budget.

9.2 Bumps
---------

The block is fed from the chip's bumps, taken as an array of 50 um for each
rail. The VDD and VSS arrays are offset by 25 um in both directions. Each bump
is modelled as a 16 um pad on the M9 strap beneath it, because M9 is thin and
a single feed point would overstate the drop. The die of 181.332 x 362.880 um
holds 32 VDD and 21 VSS bumps over M9 straps, with 237 feed points in all
(``scripts/bump_sources.tcl`` on run 22's power grid).

9.3 IR budget
-------------

The static drop on each rail is at most 3% of the supply, from the bump pads
to the cells. The power that the budget carries is given below (estimate).

===========================  ==============  =============
Load                         Basis           mW (est.)
===========================  ==============  =============
Buffer banks                 8 x 5 mW        40
Translation ways             4 x 4 mW        16
Standard cells               by difference   64
Total                                        120
===========================  ==============  =============

That is about 2.3 W/mm2 over 0.052 mm2, which needs the fine bump array. The
cell power is taken from the activity of the sustained workload once the
netlist exists.

The 3% belongs to the block. The drop above the bumps, in the package and the
chip's bump connections, adds to it and is the chip's share. The chip keeps
its share and the block's 3% together within the processor's supply budget.
Each of the four ports has separate bumps, and no current of another block is
carried on a port's straps.

10. Clock tree
==============

The clock enters on the south edge near the middle. The tree is built by the
flow's tree builder on the two port nets and the strip branch below, with
SLVT buffers (BUFx12 and BUFx12f, a BUFx16f root), and its wire is estimated
on M5 (``set_wire_rc -clock``), where the resistance is close to the routed
figure. The first level below each port net carries a double-spacing rule on
M4 to M7, with double width on M6 and M7 only, because the DRC deck forbids
an even multiple of the minimum width on M4 and M5. The route stage removes the
rule from the ``clk`` and ``apb_pclk`` port nets, because a wide wire at the
narrow port pin leaves shapes that M5 and M7 allow only as rectangles.

Every clock gate is cloned before the tree is built, one ICGx4 for each
placement cluster of at most ten flip-flops within 20 um (half perimeter),
so that each clone drives its flip-flops directly and sits at a leaf of the
tree. Without the clones a tracker entry's gate fed 99 flip-flops across the
tracker through a tree of its own, and the register tree was delayed to
match it (run 12). The tree builder puts the clones on a branch of their
own, clustered as tightly as the flip-flops (at most eight within 50 um),
and balances that branch against the register branch only coarsely. The
tree builder's level balancing, which would put the gates and flip-flops in
one tree, is obsolete in the installed version, and letting it build a tree
below each gate raised the register tree to match (run 22).

The south strip (section 8.3), next to the clock pin, holds about 40% of
the ``clk`` flip-flops. Every ``clk`` sink below the lowest macro
keep-out, flip-flop or gate clone, is moved to a branch of its own
(``clk_strip``), whose BUFx16f root is fed from the port net, so that these
sinks are not clocked through the root of the main tree in the middle of the
block. The tree builder builds the branch as a separate tree. Its root is
connected to the port net only after the build, because the tree builder
would otherwise take the root's input for a sink of the main tree. The branch
comes out about 70 ps ahead of the main tree, so its root takes one LVT BUFx2
(about 20 ps) for each 20 ps by which its latest flip-flop leads the mean of
the other ``clk`` flip-flops at the slow corner.

The tree builder leaves some buffers at the branch points of its H-tree,
far from the loads they drive, and its net repair adds buffers that stay
where the long net began. Every buffer below the clock ports that stands
more than 15 um from the centre of its loads is moved 60% of the way from
its driver towards that centre, which shortens the wire ahead of many loads
at the cost of wire ahead of one input. The buffers at the ports stay in
place.

The early branches are then delayed to the mean arrival of the ungated
flip-flops at the slow corner, with one LVT BUFx2 (about 20 ps) for each
20 ps of lead and none for a lead under 15 ps. A leaf net whose sinks all
lead, gate clones or ungated flip-flops, takes its buffers once, ahead of
its own tree buffer, and each clone then takes what its flip-flops still
lead by. A late branch is left as built, so the latest flip-flop sets the
insertion delay.

The SRAM clock pins join the register tree, not a separate macro tree
(section 5). Each pin loads 25 fF, so each macro gets its own buffer beside
the pin. The buffer is fed from the ancestor net of the flip-flops that
launch the macro's inputs whose arrival, with the wire from that net to the
buffer, leaves the macro nearest 50 ps ahead of them, through a small
driver (BUFx4f) placed at that net's load nearest the macro, so that the
tree net carries one small input and no long branch. The lead is then
measured, the tap is chosen once more with every candidate corrected by the
first tap's error, and a lead over 70 ps gets delay cells ahead of the
buffer.

The insertion delay is at most 350 ps, and the flow aims at 300 ps. The link
layer and the fabric stop balance their trees to the figure that the block
reports. ``apb_pclk`` has a small separate tree, within the same cap.

11. Throughput and residency
============================

11.1 Port rate
--------------

Ingress takes one flit a cycle, the lookup translates one command a cycle and
egress sends one flit a cycle while it holds credits and has work. The fabric
data paths move 256 bits a cycle each way, which is one 128-byte write every
four cycles.

A command holds its tracker entry from its header's arrival to the last
egress flit of its response, which is about the mean fabric round trip plus
20 cycles: four cycles to C4, one to record the outcome, one to fill the read
buffer, one to pick the completion, the wait for a header slot and the flits
themselves. The tracker then sustains the rates below.

==========================================  ========================================  =====  =====  =====
Traffic                                     Holds up to a mean fabric round trip of   32     44     64
==========================================  ========================================  =====  =====  =====
one command a cycle                         ``TRACKER_ENTRIES`` - 20 cycles           12     24     44
128-byte transfers, one every four cycles   4 x ``TRACKER_ENTRIES`` - 23 cycles       105    153    233
==========================================  ========================================  =====  =====  =====

The size was set on the bench's command window (32-byte reads and writes in
the ratio 5 to 3, all hits, round trip 16 to 24 cycles), run with the tracker
at each size below; the record of the sizing run in runs/ gives the cell
counts.

=========================  =====  =====  =====  =====  =====
Entries                    32     36     40     44     48
=========================  =====  =====  =====  =====  =====
Commands a cycle           0.864  0.947  0.998  1.000  1.000
=========================  =====  =====  =====  =====  =====

44 entries is the smallest size that meets one command a cycle, and so the
size nearest the planned cell count.

A dependency drop or an SRAM write costs three cycles of lookup (section 3.2),
so rates of one command a cycle hold for hits without contention.

11.2 Link format
----------------

A 128-byte write takes half a header flit and four data flits on the link, so
a stream of them carries at most 28.4 bytes of write data a cycle (128 bytes
in 4.5 flits). The requirement asks for 32 bytes a cycle, which the port meets
in flit bytes on the link and in write data on the fabric. The shortfall of
write data on the link belongs to the link format, not to the port, and is
recorded here as such. On egress, four 128-byte reads take one header and
sixteen data flits, which is at most 30.1 bytes of read data a cycle.

A mix of 32-byte reads and writes in the ratio 5 to 3 loads each link to
0.875 flits a cycle at one command a cycle, which leaves room for a lost cycle
in each direction.

11.3 Workload figures
---------------------

The sustained workload of the testbench measures the figures below. Each
window starts once the tracker is in steady state.

====================================  ========  ==================================================
Figure                                Bound     Window
====================================  ========  ==================================================
``bench_commands_per_cycle``          >= 1.0    2,000 cycles of 32-byte reads and writes (5 to 3),
                                                all hits, fabric round trip 16 to 24 cycles
``bench_rx_flit_bytes_per_cycle``     >= 32.0   2,000 cycles of 128-byte writes
``bench_tx_flit_bytes_per_cycle``     >= 32.0   2,000 cycles of 128-byte reads, fabric round
                                                trip 20 to 100 cycles
``bench_fab_write_bytes_per_cycle``   >= 32.0   128 cycles from the first ``fab_wd`` beat, with
                                                72 writes of 128 bytes, two to a header, queued
                                                on the link while ``fab_req`` and ``fab_wd`` are
                                                held for 600 cycles
``bench_hit_latency_cycles``          <= 7      uncontended hits, flit at the pins to ``fab_req``
``bench_completion_wait_cycles``      <= 16     the window of ``bench_commands_per_cycle``, from
                                                the edge T of a completion (Port Interface,
                                                section 3.3) to its header on ``lnk_tx``
====================================  ========  ==================================================

The bench also prints the payload bytes a cycle on both links. The windows
hold at every tracker size from 32 to 64.

The read window is also run for 6,000 cycles after 1,500 cycles of warm-up,
with 44 and with 64 tracker entries. Every completion's header must be on
``lnk_tx`` within the bound of the Port Interface, section 3.3.

The command window is also run after 1,000 cycles of warm-up on random
streams to eight 4 KB pages and to a single page, with 63 egress credits
held. Every window meets the completion wait above. When one due response is
chosen at random each cycle, some responses come back later than 24 cycles,
so a window can issue 1,999 commands in 2,000 cycles. With the responses
returned earliest due first, every window issues 2,000. Over 200 streams of
each kind with 44 entries and 20 with 64, in the workload's order of reads
and writes and in the order of five reads then three writes, 4 of the 880
windows with a random response order issued 1,999 commands and all others
2,000. All 880 windows in order issued 2,000, and the longest completion
wait was 15 cycles.

12. Timing ECO to 937.5 MHz
===========================

12.1 Frozen design
------------------

After the 900 MHz sign-off the netlist, the clock tree and the SRAM placement
are frozen, and the outline, pins and power grid stay as they are. The RTL
and scripts of the frozen design are not changed, so ``make`` rebuilds its
database. Each ECO round is a script on the routed database. An RTL or test
change, if one is needed, is a patch in ``eco/`` that ``make`` applies to a
copy. The rounds are signed off with ``signoff/alp_port_eco.toml``, which
includes the same limits, adds a ``[frozen]`` table and sets the period goal
of 1.0667 ns.

12.2 Limits of a round
----------------------

The limits that hold through all rounds are given below.

======================================  ==================================================
Item                                    Limit
======================================  ==================================================
Changes                                 sizing, Vt swap, buffering, moving cells
Instances touched                       at most 4% of the frozen netlist, all rounds
                                        counted together
Flip-flops added                        none
Function                                each round proved equivalent to the frozen netlist
SLVT share                              at most 28% of cells
Clock insertion delay                   at most 350 ps
Clock tree, SRAM placement              unchanged
======================================  ==================================================

12.3 Headroom in the base
-------------------------

The base keeps room for the rounds where they will land, which is the
tracker and lookup regions, since the C3 and C4 paths are the ones that the
shorter period will break.

* The SLVT share of the base is kept under 20%. At about 50,000 instances, 4%
  is about 2,000 changes, and even if every one were a swap to SLVT the share
  would rise by 4 points. The 8 points between 20% and 28% leave room for the
  buffers that the rounds add.
* Placement density stays under 70% in the tracker and lookup regions, which
  leaves a free site near its path for a sized cell or a new buffer.
* Routing use stays under 85% in the same regions, so that incremental
  routing can reach the changed pins.

Chip ECO Scenarios and Metal Layer Changes, section 4.1, advises keeping metal
use under 85% and routing channels free at block edges so that late changes
can be routed, and the 85% bound above follows it. Spare Cell Placement
Strategy, section 4, notes that room near the logic most likely to change must
be reserved while placement is still open, because the good sites are gone
once it has settled. The density bound of the tracker and lookup regions is
therefore set on the base placement, not in the rounds.

The block places no spare cells. Spare cells serve a functional change that
is made in metal only (Spare Cell Placement Strategy, section 1), while these
rounds are timing changes made before masks, which need free sites and
tracks instead.

12.4 Rounds
-----------

Each round runs these steps on the routed database:

1. Time the design at 1.0667 ns with the extracted parasitics of the last
   round.
2. Repair setup by sizing, Vt swap, buffering and moving cells, within the
   limits of section 12.2, and repair hold at the fast corner.
3. Legalize the moved cells and route the changed nets incrementally.
4. Extract, prove the netlist equivalent to the frozen one, and run sign-off
   with the ECO configuration.
5. Record the round in ``runs/``, with the instances touched, the SLVT share
   and the timing before and after.

The clock network is left alone in all rounds. Chip ECO Scenarios and Metal
Layer Changes, section 2.2, warns that late changes to the clock network move
timing in ways that are hard to predict, and that changes to the power
network rarely pay. The equivalence proof of each round is the check that
section 4.2 of the same document requires for a change that is not made in
metal only. If the rounds cannot reach 937.5 MHz, the fallback that section
3.1 lists for setup misses, a lower clock, is the 900 MHz revision, which is
delivered in any case.

13. Verification
================

The testbench is self-checking and written from this specification and the
Port Interface against a reference model. Its runs are given below.

==================  ===============================================================
Run                 Covers
==================  ===============================================================
``workload``        the sustained workload and its figures (section 11.3), and the
                    activity for power
``basic``           single reads, writes and malformed commands, header decoding
``same_page``       commands to one page around misses, wakes and back-pressure
``inval``           invalidations against lookups, refills, walks and issued
                    commands
``fault``           walk faults, permission faults and the fault filter
``credits``         ingress and egress credits, including the first cycles after
                    reset
``backpressure``    ``fab_req``, ``fab_wd`` and ``fab_invdone`` held off by the
                    fabric
``tracker_full``    a full tracker with writes, and headers that wait for entries
``core_reset``      a core reset alone in mid-traffic, and a command in the first
                    cycle after it
``apb_reset``       an APB reset alone in mid-traffic, and an access in the first
                    cycle after it
``regs``            the register map, counters and error bits
``random``          random mixes of all of the above
==================  ===============================================================

Besides sign-off, the project's scripts measure utilization, insertion delay,
the SLVT share and the scan chains, run a scan shift simulation through each
chain, and run a short four-state simulation in which no control output is
unknown after reset. The block is flat, so flat timing is part of sign-off.

No figure in this document comes from a run yet. Measured figures are kept
in the run records, and the four-state reset simulation is planned.
