.. ============================================================================
.. interface.rst  ports, formats, registers and ordering rules
.. ============================================================================

================================
Porthmadog-ALP Port Interface
================================

1. Overview
===========

The port connects one accelerator link to the coherent fabric. Device
commands arrive from the data link layer as 256-bit flits, are translated
from effective address (EA) and PASID to real address (RA), and leave as
fabric requests. Fabric responses return to the link as response flits. The
fabric also sends translation invalidations, which the port completes once
no command can still use the old translation.

All core-side ports are synchronous to ``clk`` and are registered at the
pin. The APB ports are synchronous to ``apb_pclk``, which is asynchronous to
``clk``. Times in this document are in ``clk`` cycles unless stated.

2. Ports
========

2.1 Port list
-------------

The port list below is complete. Direction is seen from the port.

=====================  ===  =====  ====  =====================================================
Port                   Dir  Width  Edge  Function
=====================  ===  =====  ====  =====================================================
``clk``                in   1      S     core clock, 900 MHz (937.5 MHz after the timing ECO)
``rst_n``              in   1      S     core reset, active low, synchronous to ``clk``
``lnk_rx_valid``       in   1      W     a flit is on ``lnk_rx_flit``
``lnk_rx_flit``        in   256    W     ingress flit (section 3)
``lnk_rx_credit``      out  1      W     one pulse returns one ingress flit credit
``lnk_tx_valid``       out  1      W     a flit is on ``lnk_tx_flit``
``lnk_tx_flit``        out  256    W     egress flit (section 3)
``lnk_tx_credit``      in   1      W     one pulse grants one egress flit credit
``fab_req_valid``      out  1      E     fabric request valid
``fab_req_ready``      in   1      E     fabric request accepted
``fab_req_opcode``     out  2      E     0 read, 1 write, 2 walk
``fab_req_tag``        out  7      E     bit 6 set for a walk; bits 5:0 the tracker entry
``fab_req_addr``       out  56     E     RA aligned to the size; for a walk, EA[63:12] in bits 51:0
``fab_req_size``       out  2      E     0 32 bytes, 1 64 bytes, 2 128 bytes; 0 for a walk
``fab_req_pasid``      out  20     E     PASID of a walk; 0 for reads and writes
``fab_wd_valid``       out  1      E     write data beat valid
``fab_wd_ready``       in   1      E     write data beat accepted
``fab_wd_data``        out  256    E     32 bytes of write data
``fab_wd_last``        out  1      E     last beat of a write
``fab_rsp_valid``      in   1      E     fabric response beat valid
``fab_rsp_ready``      out  1      E     response beat accepted
``fab_rsp_opcode``     in   2      E     0 read data, 1 write acknowledge, 2 walk reply
``fab_rsp_tag``        in   7      E     tag of the request
``fab_rsp_status``     in   2      E     0 success, 1 error (walk: translation fault)
``fab_rsp_data``       in   256    E     read data, or the walk reply (section 4.3)
``fab_rsp_last``       in   1      E     last beat of the response
``fab_inv_valid``      in   1      E     invalidation valid
``fab_inv_ready``      out  1      E     invalidation accepted
``fab_inv_id``         in   4      E     identifier returned on completion
``fab_inv_scope``      in   2      E     0 page, 1 PASID, 2 and 3 all
``fab_inv_pasid``      in   20     E     PASID of page and PASID scopes
``fab_inv_page``       in   52     E     EA[63:12] of page scope
``fab_inv_size``       in   2      E     page size of page scope (section 4.4)
``fab_invdone_valid``  out  1      E     invalidation complete
``fab_invdone_ready``  in   1      E     completion accepted
``fab_invdone_id``     out  4      E     identifier of the completed invalidation
``apb_pclk``           in   1      S     APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``        in   1      S     APB reset, active low, synchronous to ``apb_pclk``
``apb_psel``           in   1      S     APB4 select
``apb_penable``        in   1      S     APB4 enable
``apb_pwrite``         in   1      S     APB4 write
``apb_paddr``          in   12     S     byte address, bits 1:0 ignored
``apb_pwdata``         in   32     S     write data
``apb_pstrb``          in   4      S     write byte strobes
``apb_pprot``          in   3      S     protection, ignored
``apb_prdata``         out  32     S     read data
``apb_pready``         out  1      S     transfer done
``apb_pslverr``        out  1      S     transfer error
``scan_en``            in   1      S     scan shift enable, 0 in functional mode
``scan_in``            in   16     S     scan chain inputs
``scan_out``           out  16     S     scan chain outputs
=====================  ===  =====  ====  =====================================================

2.2 Handshakes
--------------

The link layer channels use credits. ``lnk_rx_valid`` may be high in a cycle
only while the link layer holds an ingress credit, and each flit uses one.
``lnk_tx_valid`` is high in a cycle only while the port holds an egress
credit, and each flit uses one. A credit pulse is one cycle of
``lnk_rx_credit`` or ``lnk_tx_credit`` high and returns exactly one credit.

The fabric channels use valid and ready. A transfer takes place at a rising
edge of ``clk`` at which both are high. A sender keeps valid and every field
stable until the transfer, and never waits for ready before raising valid.
The port may lower ``fab_rsp_ready`` and ``fab_inv_ready`` in any cycle.

3. Link flits
=============

3.1 Ingress flits
-----------------

Ingress carries header flits and data flits. A header flit holds two
128-bit command slots, slot 0 in bits 127:0 and slot 1 in bits 255:128. Each
write command with a valid slot is followed by its data flits, slot 0's
first, in the flits right after the header. The number of data flits is
derived from the slots, so a header carries no count. Every flit that is not
a data flit is a header. A header with no valid slot is accepted and ignored.

The command slot fields are given below, with bits counted within the slot.

========  ======  ==========================================================
Bits      Field   Meaning
========  ======  ==========================================================
0         valid   the slot holds a command
2:1       opcode  1 read, 2 write; 0 and 3 are malformed
4:3       size    0 32 bytes, 1 64 bytes, 2 128 bytes; 3 is malformed
20:5      dtag    device tag, returned in the response
40:21     pasid   PASID
63:41     --      reserved, ignored
127:64    ea      effective address; bits below the size are ignored
========  ======  ==========================================================

A write of size ``s`` is followed by 2^s data flits, each holding 32 bytes
in address order (byte 0 in bits 7:0). A malformed command is followed by no
data flits.

3.2 Egress flits
----------------

Egress carries header flits of four 64-bit response slots (slot ``i`` in
bits ``64i+63:64i``) and data flits. Each read slot with status 0 or 2 is
followed by its 2^size data flits, in slot order, right after the header.
The port sends a header only with at least one valid slot.

The response slot fields are given below.

========  ======  ==========================================================
Bits      Field   Meaning
========  ======  ==========================================================
0         valid   the slot holds a response
2:1       opcode  the command's opcode
4:3       size    the command's size
20:5      dtag    the command's device tag
22:21     status  0 success, 1 translation fault, 2 fabric error, 3 malformed
63:23     --      zero
========  ======  ==========================================================

Status 1 covers a walk that returned a fault and an access that the page's
permissions forbid. Status 2 is given when any beat of the fabric's response
had status 1. A read with status 2 still carries the data that the fabric
returned.

3.3 Credits and throughput
--------------------------

The port grants 8 ingress credits after each core reset, once the
translation cache has been cleared (section 6.1), as pulses in consecutive
cycles. It returns one credit for each flit that it removes from its ingress
queue. The link layer holds a returned credit from the cycle after its pulse.
A flit sent without a credit is lost. The port discards it at the pin and
returns no credit for it, so 8 credits stay in the loop. The loss is not
recorded. Only a lost header whose slots are all reads leaves the flit
stream aligned. After any other lost flit the port takes later flits in the
wrong role (a header as a write's data, or data as a header), and only a
core reset restores the stream.

The egress credit count is zero after a core reset. Pulses on
``lnk_tx_credit`` are counted from the first cycle in which ``rst_n`` is
sampled high. The link layer holds at most 63 unused credits at the port.

The port takes one ingress flit in every cycle in which it holds an ingress
credit and a flit is waiting. A 128-byte write uses half a header and four
data flits, so the link format carries at most 28.4 bytes of write data a
cycle, although the port takes 32 bytes of flit every cycle.

The port sends one egress flit in every cycle in which it holds an egress
credit and a flit is owed. A completion waits from the edge T at which its
acknowledge, or the last beat of its read data, was accepted on
``fab_rsp``. A flit is owed in the cases below.

=====================================================  =====================================
Case                                                   Flit owed
=====================================================  =====================================
header sent, data flits of its read slots still to go  the next data flit
no header in progress, a completion has waited 10      a header, unless rule 1 below holds
cycles or more
=====================================================  =====================================

On an idle port a write's header is on ``lnk_tx`` at edge T+5. A read's
header is at edge T+6 and its first data flit at edge T+7, since a header
with read data is sent in the cycle in which its first data beat is read
from the read buffer. The figure of 10 cycles adds to the read's 6 cycles
three cycles in which three more completions can be packed behind it, and
one cycle for reading the first beat of a read packed last. A read with a
beat in the read buffer's hold queue (Specification, section 3.8) is packed
only once that beat has been written to its bank. It then waits from edge
T + ``TRACKER_ENTRIES`` / 4 + 8 at the latest (T + 19 with 44 entries),
plus one cycle for each data flit sent on ``lnk_tx`` after T. The queue
writes its oldest fill in every cycle in which the link does not read that
fill's bank, and the egress holds at most six read beats that it has not
yet sent.

Completions are packed in round-robin order of their tracker entries
(Specification, section 3.9). Once a completion is ready to be packed, at
most 2 x ``TRACKER_ENTRIES`` others are packed before it, and at most 16
slots are already queued. Each of these takes at most five flits, which
makes 10 x ``TRACKER_ENTRIES`` + 80 flits. While the port holds an egress
credit in every cycle and rule 2 below closes no bank, a completion's
header is on ``lnk_tx`` by edge T + 12 x ``TRACKER_ENTRIES`` + 100 (628
with 44 entries, 868 with 64), whatever the mix of commands and the order
of fabric responses. The difference of 2 x ``TRACKER_ENTRIES`` + 20 cycles
is a margin for the wait before a read with a beat in the hold queue is
ready. That wait is not derived here, so the bound rests on the margin and
on the long read window of the Specification, section 11.3.

Two rules leave cycles without a flit while completions wait.

1. Completions are packed into headers at up to two a cycle, four to a
   header, and a header is held while it has fewer than four and another
   completion is ready. Entries are released at one a cycle, and at most
   three headers wait for release. While only completions without data
   flits wait, a header therefore leaves once in every four cycles, and the
   completion rate stays at one a cycle. The link is then idle for three
   cycles between headers, or four when the last completion packed into
   the next header is a read.
2. The read buffer holds ``TRACKER_ENTRIES`` / 4 + 2 fills (13 with 44
   entries, 18 with 64). A run of read data for one bank adds one held fill
   for every flit that the link reads from that bank during the run, which
   for 128-byte reads is one flit in four. A run that meets more reads of
   its bank than the queue holds closes that bank to the link until the run
   ends, and the data flits that wait on it are not owed meanwhile. This
   needs short reads whose data falls in the run's bank (Specification,
   section 3.8).

4. Fabric channels
==================

4.1 Requests and write data
---------------------------

A fabric request carries a read, a write or a walk. Write data beats follow
on ``fab_wd`` in the order of the write requests, 2^size beats a write, with
``fab_wd_last`` on the final one. Beats may precede, accompany or follow
their request. Requests leave on ``fab_req`` in the order of section 5.

4.2 Responses
-------------

A read is answered by 2^size read data beats (opcode 0) in address order,
with ``fab_rsp_last`` on the last. A write is answered by one acknowledge
beat (opcode 1), which the fabric must not send before it has accepted the
write's last ``fab_wd`` beat, because the port frees the write's buffer line
on the acknowledge. A walk is answered by one walk reply beat (opcode 2).
Responses to different tags may come in any order, and the beats of
different reads may interleave. A response whose tag has no outstanding
request of that kind is dropped and recorded in ``ERR_STATUS``. A read, a
write or a walk is outstanding from the edge after its request is transferred
on ``fab_req`` until its last response beat. A beat for its tag that is
transferred before that, at the request's own transfer edge included, is
dropped in this way, and the command or the walk is answered from the
response that follows.

4.3 Walk reply
--------------

A walk reply with status 0 carries the translation in ``fab_rsp_data``.
Status 1 is a translation fault, and the data is ignored.

========  ========  ======================================================
Bits      Field     Meaning
========  ========  ======================================================
43:0      ra_page   RA[55:12] of the page
45:44     size      page size (section 4.4)
46        read      reads permitted
47        write     writes permitted
255:48    --        ignored
========  ========  ======================================================

For a page larger than 4 KB the low bits of ``ra_page`` inside the page are
ignored and taken from the EA.

4.4 Page sizes and invalidations
--------------------------------

Page sizes are coded 0 4 KB, 1 64 KB, 2 2 MB and 3 1 GB. An invalidation of
page scope removes every translation of its PASID that lies in the aligned
range of ``fab_inv_size`` at ``fab_inv_page``. A page invalidation must use
the size of the mapping that it removes. PASID scope removes every
translation of the PASID, and scope all removes every translation.

An invalidation completes with ``fab_invdone`` once every translation that it
covers has left the cache and every command that used such a translation has
received its complete fabric response. A command that reaches the
dependency check after the invalidation was accepted and is covered by it
waits for the completion and then walks again. An invalidation of a 4 KB
page clears one set. Any other reads all 256 sets, for about 770 cycles,
during which no command is looked up. Completions are sent in the order in
which the invalidations were accepted. The port holds up to five
invalidations and lowers ``fab_inv_ready`` when it is full.

5. Ordering
===========

The port translates commands in arrival order and issues them in that order,
except that a command that misses in the translation cache waits for its walk
while later commands to other pages pass it. A command to the same 4 KB page
as an older command that is still waiting for a walk, or whose request has
not yet left, waits behind it, and so does every later command (head of line
blocking). A command also waits while a pending invalidation covers its
page. Responses return on the link in completion order, which is free.

An invalidation discards only the walk replies of pages that it covers, so
every miss completes while invalidations that do not cover its page keep
arriving. An invalidation never waits for a walk reply.

The table below gives the outcome wherever two requests meet on one address
or resource.

=============================================  ===============================================================
Case                                           Outcome
=============================================  ===============================================================
Two commands to one 4 KB page                  their fabric requests leave in arrival order
Two commands to different pages, same RA       order free
A command behind a miss to another page        may issue before the miss
Responses on the link                          completion order, free
Invalidation against a command in flight       a command issued before the invalidation was accepted completes
                                               at the fabric before ``fab_invdone``; a later one walks again
Invalidation against a walk of another page    the reply is installed, whatever the invalidation's timing
Invalidation against a walk of its page        a reply accepted on ``fab_rsp`` at edge R, for a walk request
                                               accepted on ``fab_req`` before the invalidation's acceptance at
                                               edge A, is discarded and the walk sent again when A is at most
                                               R + 1; when A is later, the reply is discarded, or installed and
                                               cleared by the invalidation before its ``fab_invdone`` (free)
Invalidation against a walk request of its     the reply is discarded and the walk sent again, or installed
page not yet accepted on ``fab_req``           (free)
Two invalidations                              processed and completed in acceptance order
Walk fault against commands to the same page   every such command whose header left the ingress queue no later
                                               than edge F, at which the fault reply is accepted on ``fab_rsp``,
                                               completes with status 1, without another walk unless a fault
                                               reply for another page is accepted before the command completes,
                                               when it may walk again; a later one walks again (with the ingress
                                               queue empty, a header flit sampled at edge F - 1 or earlier is
                                               covered, one sampled at F or later is not)
Write and read beats on one write buffer bank  the write goes first; the read follows a cycle later
Fill and read beats on one read buffer bank    the read goes first; the fill waits in the read buffer's
                                               hold queue (Specification, section 3.8), and a read of a beat
                                               that is still held waits until it is written
Two reads of one tag (not possible)            not defined; a tag is never reused before its response
=============================================  ===============================================================

6. Reset
========

6.1 Core reset
--------------

``rst_n`` must be held low for at least 32 ``clk`` cycles. A core reset ends
the port's session with the link layer and the fabric stop, which reset
their own credits and outstanding tags together with it. From the third
rising edge of ``clk`` after the one at which ``rst_n`` is first sampled
low, and until the port is ready, the port holds every valid and credit
output low, holds ``fab_rsp_ready`` and ``fab_inv_ready`` low, and answers
an APB access to a core register with ``apb_pslverr``. An access to a core
register that is in progress when ``rst_n`` falls, or that begins within
three ``apb_pclk`` cycles of ``rst_n`` falling or of ``STATUS.READY``
rising, may complete with or without ``apb_pslverr``.

After ``rst_n`` rises the port clears all 256 sets of the four ways (256
cycles), then sets ``STATUS.READY`` and grants its ingress credits. The
fabric response and invalidation channels accept from the same cycle. A
credit pulse on ``lnk_tx_credit`` is counted from the first cycle after
reset. APB registers of the core domain return to their reset values;
those of the APB domain keep theirs.

6.2 APB reset
-------------

``apb_presetn`` resets the APB interface and the APB domain registers
alone. The core keeps its configuration and goes on working. An access in
progress when the APB reset begins is abandoned; a core write that had
already been passed to the core may still take effect. The first access
after the APB reset ends is served normally.

7. Registers
============

Registers are 32 bits wide at word addresses. An access to an unmapped
address completes with ``apb_pslverr``. Writes to read-only fields are
ignored. Byte strobes apply to writable fields. Accesses to core registers
take at most 10 ``apb_pclk`` cycles; ``ID`` and ``SCRATCH`` complete
without wait states.

=======  ============  ======  ======  ==========================================================
Offset   Name          Access  Domain  Function
=======  ============  ======  ======  ==========================================================
0x000    ID            RO      APB     0x414C_5001
0x004    SCRATCH       RW      APB     free for software, reset 0
0x008    STATUS        RO      core    bit 0 READY, bit 1 TRACKER_EMPTY, bit 2 INV_BUSY
0x00C    CONTROL       RW      core    bit 0 CACHE_ENABLE, reset 1
0x010    CMD_COUNT     RW      core    commands retired at the dependency check, each command once, whether
                                       it issues, misses or completes with an error; a write clears it
0x014    MISS_COUNT    RW      core    walk requests sent; a write clears it
0x018    FAULT_CNT     RW      core    commands completed with status 1; a write clears it
0x01C    INV_COUNT     RW      core    invalidations completed; a write clears it
0x020    ERR_STATUS    RW1C    core    bit 0 unexpected walk reply, bit 1 unexpected read data or
                                       acknowledge, and any beat whose opcode and tag bit 6 disagree,
                                       bit 2 read data or acknowledge of an outstanding request with
                                       status 1 (walk faults and dropped beats leave it)
0x024    FAULT_PASID   RO      core    PASID of the last command completed with status 1
0x028    FAULT_EA_LO   RO      core    EA[31:12] of that command, in bits 19:0
0x02C    FAULT_EA_HI   RO      core    EA[63:32] of that command
=======  ============  ======  ======  ==========================================================

With ``CACHE_ENABLE`` clear every lookup misses and no walk reply is
installed, so every command walks. Counters wrap at 2^32. A write to a
counter clears the bytes whose strobes are set.

8. Latency and throughput
=========================

A command in slot 0 that hits, with no contention, appears on ``fab_req``
five cycles after its header flit is on ``lnk_rx_flit``, and the command in
slot 1 one cycle later. The limit is seven cycles.

The port issues one translated command a cycle. A command holds a tracker
entry from its header's arrival to the last egress flit of its response,
which is the fabric round trip plus about 20 cycles. One 32-byte command a
cycle is therefore sustained up to a mean fabric round trip of about
``TRACKER_ENTRIES`` minus 20 cycles, and 128-byte transfers (one every four
cycles) up to about four times ``TRACKER_ENTRIES`` minus 23 cycles.
``TRACKER_ENTRIES`` is 44.
