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
only, so its stages hold for them). Its fix stage was stopped once and
restarted at commit 86f7270, which adds the scan link buffers of section
4. The stage figures:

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
fix                         hold repair -3.9 to +5.8 ps at SS; 13 scan
                            links buffered; 0 markers after the
                            incremental route (409, 12, 2, 0), 43 minutes
limits                      63 pins over 0.304 ns, 3 drivers to SLVT, 62
                            left (60 on a tie net, two at 0.309 ns)
final                       setup +1.1 ps at SS, hold +2.1 ps at FF and
                            +6.2 ps at SS; at 1.0667 ns -43.2 ps on 215
                            endpoints
==========================  ================================================

4 Scan links over the slew limit
--------------------------------

Run 40's sign-off failed ``electrical`` on one scan link::

    u_ingress.gen_fq[6].flit[154]$_DFF_P_/SI    0.320000    0.336567   -0.016567 (VIOLATED)

Its driver, an SDFHx1 that also drives a functional load, was already
SLVT, so the limits stage's threshold swaps had nothing left to give. On
run 41's swapped database the flow's own extraction showed the same kind
of net, worse: 13 scan links from SDFHx1 flops over 0.30 ns in either mode,
the worst at 0.370 ns (``u_egress_rsp.stage_data[442]/SI``, driven by
``fab_wd_data[90]``). Setting the kit's via resistances on the cut layers
before extraction, as sign-off does, changed none of these figures, so the
flow and sign-off see the same wires.

The fix stage now puts a BUFx4 beside the driver of each scan link on a
net over 0.30 ns, with ``insert_buffer -load_pins`` on the net's scan
inputs, before its incremental route. The functional loads keep their
wire, and mode func leaves the scan inputs untimed, so setup and hold were
unchanged before the route (+1.1 ps and +5.8 ps at SS). A first version
that buffered functional loads as well read -556.8 ps of setup in the same
session, before any route. Its cause was not traced, and that version was
dropped. After the route the new buffers' outputs read 59 to 88 ps. The
limits stage prints only its counts, so a separate session on the fixed
database with the limits stage's swaps listed the pins left over 0.304 ns:
outside the tie net, two at 0.309 ns, on a functional BUFx3 net under the
0.32 ns limit.

5 Sign-off of the base
----------------------

``make base-signoff`` on run 41's final database (commit 86f7270, signoff
1.6d, 102 minutes, partly beside the ECO round and its views) gave SIGNOFF
FAIL with 26 checks passed. Both failures are pending rows that the run
made stale::

    fail pending/slew/*/SS: nothing fails under the pending row alp_port:electrical:slew/*/SS: remove the row
    fail pending/port_skew/func/*/clk: nothing fails under the pending row alp_port:clocks:port_skew/func/*/clk: remove the row

Both rows were then removed. Every figure of the run is within its limit:

=============================  ==============================================
Figure                         Run 41 base, sign-off and own checks
=============================  ==============================================
setup at SS                    +1.1 ps, rb_rd_block[1] to cpl_pick_entry[0]
hold at FF (SS)                +2.1 ps (+6.2 ps), both on scan links
port skew, clk                 31.4 ps at SS, 42.9 ps at FF (bound 55.6 ps),
                               0 of 1,270 port registers over
worst slew                     0.3088 ns at place24113/A (limit 0.32 ns)
static IR drop                 1.22% on VDD, 1.44% on VSS
power                          136.6 mW on the workload
clock report                   320.6 ps max at SS; spreads 59.8 ps at SS and
                               70.2 ps at FF; SRAM leads 31.9 to 74.5 ps;
                               FAIL on the flow's aims (60 ps spread at FF,
                               70 ps lead at SS), under the 350 ps cap
cell report                    105,088 cells, 17,382.0 um2, 56.3%, SLVT 5.2%
floorplan check, scan shift,   passed (16 chains, 0 mismatches)
four-state reset, headroom
=============================  ==============================================

Against run 39, the strip branch takes the latest flop from 409.0 to
320.6 ps at SS and the port skew from 90.6 to 31.4 ps.

6 ECO round
-----------

ECO round 1 swapped 912 cells to SLVT (0.87% of 105,087) and reached
+2.9 ps of setup at 1.0667 ns at SS with 0 failing endpoints in its own
timing, with hold unchanged at +2.1 ps at FF and an SLVT share of 6.1%.
Its views and hand-off SDCs were built. ``make eco-signoff`` was started
once the base's sign-off had ended, and was stopped unfinished with the
session after over an hour. By then 21 checks passed (among them slack
36 of 36 at 1.0667 ns, electrical, frozen, equivalence, gatesim, drc and
lvs) and none failed; macros, ir, clocks, sdc, exceptions, constrained,
routing and goals had not reported.

7 Not run
---------

The base was not signed off again after the stale rows were removed, so
revision 1.1 has no SIGNOFF PASS yet. The ECO revision's sign-off did not
finish, and its clock report, macro places, cell report and scan shift
were not run.
