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
``make signoff THREADS=10`` on a clean clone. Its detailed route was stopped
by the end of a working session in its fourth iteration and was resumed
from the saved global route database with the same command. The clone was
brought to commit 6ae3100 during its swap stage. That commit changes only
the bench, the documents and the records, so the sign-off reads the bench
of 6ae3100 and the layout is that of bea4775. The table gives the flow's own figures of each stage
(setup at SS, hold at FF, on the flow's parasitic estimates before the
route and on extracted parasitics after it), against run 36 of revision 1.1
before the mends (commit 4e98b9d).

=================================  ===================  ============================
Figure                             Run 36               Run 39
=================================  ===================  ============================
synthesized cells                  83,072               96,852
placed cells, utilization          76,509, 49.6%        90,406, 53.1%
placed setup, hold                 +40.8 ps             +28.8 ps, -7.6 ps
ungated flops at the tree stage    317.9 ps mean        302.6 ps mean
tree stage setup, hold             --                   -0.9 ps, +3.4 ps
hold cells after the tree stage    --                   3,758
global route overflow, usage       0, 30.8%             0, 32.4%
setup at global route, repaired    --                   +0.7 ps, -1.4 ps rerouted
detailed route                     --                   0 markers after 8 passes,
                                                        1 h 6 min
routed setup, hold                 --                   -22.8 ps, -3.2 ps
swap stage                         --                   522 to SLVT, 5 to RVT
fix stage                          --                   15 hold buffers, 0 markers
                                                        at the second try
final setup, hold                  --                   +4.1 ps, +4.9 ps
=================================  ===================  ============================

The tree stage's hold repair found 2,521 endpoints, the worst at -124.1 ps,
and inserted 1,949 hold buffers. The flow's own hold repair now covers
``scan_en`` as well (its false path was removed with the shift mode's
change), which is one source of the larger count; the split by endpoint
was not read. The fix stage's first route stopped on a pin without an
access point::

    [ERROR DRT-1231] Pin u_tracker.ent_page\[335\]$_DFF_P_/SE does not have access point

and its new-session retry routed it to 110, 5 and then 0 markers.

4 Clock insertion delay
-----------------------

The clock report on run 39's final database and its SPEF misses the
specification's cap:

.. code-block:: text

  group      corner  count    min_ps   mean_ps    max_ps spread_ps
  flops      SS      21567     288.6     318.4     409.0     120.4
  ungated    SS      11867     299.3     324.2     409.0     109.8
  gated      SS       9700     288.6     311.3     341.6      53.0
  port       SS       1217     292.6     320.3     382.1      89.5
  flops      FF      21567     192.5     226.4     318.6     126.1
  missed: insertion SS 409.0 ps over the cap of 350.0 ps
  missed: clk flops SS spread over 120.4 ps
  missed: clk flops FF spread over 126.1 ps
  missed: u_rbuf.gen_bank[0].u_bank.u_macro leads by 29.0 ps at FF
  missed: u_wbuf.gen_bank[1].u_bank.u_macro leads by 23.2 ps at FF

Of the 21,567 ``clk`` flops, 1,539 are later than 350 ps, and every leaf
buffer later than that hangs below one level-4 buffer of the register
tree, ``clkbuf_4_0_0_clk_regs`` at (61.6, 122.6) um. The worst path climbs
from the pin at (89.9, 0) to the tree's root near the middle of the die and
comes back down to the south-west corner:

.. code-block:: text

  clk port                  (89.9, 0)        0.0 ps
  wire25280                 (89.9, 65.3)    50.2
  clkbuf_regs_0_            (105.7, 161.2) 117.9
  clkbuf_0_clk_regs         (115.7, 194.4) 147.2
  clkbuf_2_0_0_clk_regs     (102.0, 161.5) 202.8
  clkbuf_4_0_0_clk_regs     (61.6, 122.6)  274.7
  clkbuf_7_1_0_clk_regs     (32.3, 65.6)   336.5
  clkbuf_leaf_989_clk_regs  (5.5, 14.3)    407.7

(arrivals at SS on the routed parasitics of the fix stage's input). About
40% of the ``clk`` flops (8,394 of 21,567) sit in the strip below the ways,
next to the clock pin. The tree builder spreads its leaf branch points
evenly over the whole sink area, so it hung the strip's leaf buffers on
branch points over the ways. Before the flow's own steps,
``clkbuf_7_1_0_clk_regs`` stood at (18, 147) um and drove 16 leaf buffers
up to 145 um away, and the pull step took it only part of the way to them.
Revision 1.1's 2,636 added flops put more of the strip's flops in the
south-west corner, where run 37 had 345.1 ps at the latest flop.

The tree stage now moves every ``clk`` sink below the lowest macro keep-out
to a branch of its own, which the tree builder builds as a separate tree
and which is fed from the port, delayed at its root by LVT buffers to the
mean of the other flops (commit adc5d43; Specification, section 10). On
run 39's placed database, timed on placement parasitics after the whole
tree stage:

==================================  ===================  ===================
Figure                              Run 39's tree stage  Strip branch
==================================  ===================  ===================
latest, mean, spread at SS          384.7, 305.9, 99.6   320.8, 284.1, 57.8
latest, mean, spread at FF          294.8, 214.3, 105.9  234.4, 191.8, 76.0
flops later than 330 ps at SS       1,569                0
SRAM leads outside 30 to 70 ps      2                    3
hold cells                          3,758                3,073
setup at SS, hold at FF             -0.9 ps, +3.4 ps     -1.0 ps, +8.6 ps
==================================  ===================  ===================

The ways' launching flops sit mostly on the strip, which leads the rest by
15 ps at SS and 36 ps at FF, so the ways' leads at the two corners drift
apart, and one more SRAM misses the flow's 30 to 70 ps aim. A tap choice
that aimed at the mean of both corners' leads was tried and left four
SRAMs outside it. Run 40 builds commit adc5d43 from run 39's placed
database (the stages up to placement have the same inputs).

5 ECO round 1 on run 39
-----------------------

At 1.0667 ns the base missed setup by 40.2 ps on 144 endpoints (TNS 2.20
ns), spread over the egress (53 endpoints), the write buffer's bank enables
(13), the registers (6), the tracker (13) and the fault event registers
(23). The round swapped 857 cells on the worst paths to SLVT (0.82% of
103,914 cells), reached +0.8 ps of setup at SS with 0 failing endpoints,
and kept hold at +3.2 ps at FF and +14.9 ps at SS. The SLVT share went from
4.9% to 5.8%. No cell was added, removed, resized or moved (runs/eco_rounds.rst).

6 Sign-off of run 39
--------------------

``signoff run signoff/alp_port.toml`` on run 39's final database (86
minutes, beside run 40's route) gave SIGNOFF FAIL with 27 checks passed,
``clocks`` failed and 6 not applicable::

    fail port_skew/func/SS/clk: 0.090612 ns (at most 0.05555), u_xlate.plru[698]$_DFFE_PP_/CLK at 0.409, mean 0.3184; 29 of 1270 port registers over
    fail port_skew/func/FF/clk: 0.092145 ns (at most 0.05555), u_xlate.plru[698]$_DFFE_PP_/CLK at 0.3186, mean 0.2264; 29 of 1270 port registers over

The 29 port registers over the bound are in the same south-west leaves as
the insertion miss of section 4. The other figures of that run are given
below.

=================================  ======================================
Figure                             Run 39 base, sign-off
=================================  ======================================
setup at SS, hold at FF and SS     +4.1 ps, +0.1 ps and +14.9 ps
cells, utilization                 103,914 placed, 56.0% of the core
SLVT share                         4.9% (5,131 cells)
static IR drop                     1.31% on VDD, 1.54% on VSS
power on the workload              138.5 mW at TT
electrical, routing, DRC, LVS      0 pins over, 0 markers, pass, pass
bench, mutants, coverage           16 of 16; 28 of 30 and 17 of 20;
                                   100% of lines, 99.8% of branches
=================================  ======================================

The project's own checks on the same database passed except the clock
report: scan shift through all 16 chains (1,434 to 1,439 flops on each
``clk`` chain, 85 on the ``apb_pclk`` chain), the four-state reset on the
RTL and the netlist, the floorplan and scan check, the cell report and the
headroom report (tracker at 60.8% density and 33.2% routing, lookup at
45.0% and 17.4%). The hand-off views of both revisions were built, and each
hand-off SDC was read back to the same port figures as the flow's.

Of the ECO's sign-off only ``signoff run signoff/alp_port_eco.toml --only
lock,equiv,frozen`` was run on round 1. It passed all three: every output,
register, clock, reset and macro input of the round's netlist proved equal
to the synthesized netlist, and the frozen table found 0 changes to ports,
pins, pin order, outline, logic and clock tree. The full run was stopped before it began, because the base
fails on the tree, which the ECO keeps frozen, and the machine's memory was
needed for run 40's route and the continuous integration run beside it.

7 Not run
---------

The full sign-off of ECO round 1 on run 39, and any sign-off of run 40.
``scan_en`` in mode ``shift`` is now timed by sign-off on a routed
database (run 39's slack check, +5,361.7 ps of setup at SS in mode
``shift`` and +0.1 ps of hold at FF over both modes), but the integration
notes' tester window still rests on release 1.0's insertion figures.

8 Run 40, routed
----------------

Run 40 (commit adc5d43) routed to 0 markers. The clock report on its routed
database, with the swap stage's extracted parasitics and before the swap
and fix stages, reads 328.1 ps at the latest ``clk`` flop and 283.3 ps mean
at SS (243.8 ps at FF), under the 350 ps cap, against run 39's 409.0 ps.
The spread is 77.0 ps at SS (60 aimed at). Six SRAM leads fall outside 30
to 70 ps. The port registers span 251.1 to 326.5 ps around a mean of
291.0 ps at SS. Sign-off has not been run on run 40, so its port skew is
not sign-off's figure.

9 Run 40, sign-off stopped
--------------------------

Run 40's swap and fix stages ended at +1.7 ps of setup at SS and +5.1 ps
of hold at FF, with 0 markers after the fix stage's route. Its limits stage
found 83 pins over 304 ps, swapped 12 drivers to SLVT and left 64 over 304
ps. ECO round 1 on it reached +0.9 ps at 1.0667 ns in the round's own
timing.

``signoff run`` on the base was stopped after 66 minutes to free memory for
the continuous integration run beside run 41's detailed route. It had
passed lock, size, design, structure, bench, equivalence, coverage,
crossings, placement, grid, LVS, gate simulation, mutants, power, DRC,
RTL, IR drop, macros, parasitics, corners and slack (36 of 36 items), and
failed ``electrical``::

   fail slew/func/SS: 3 pins over; worst u_ingress.gen_fq[6].flit[154]$_DFF_P_/SI
        0.3366 ns (at most 0.32), _117892_/A2 0.3235 ns (at most 0.32)

The three pins are on one net, a scan link from
``u_ingress.gen_cmdq[1].command[16]`` at y = 107.7 um to
``u_ingress.gen_fq[6].flit[154]`` at y = 204.7 um, 97 um long. Its driver
is already an SLVT ``SDFHx1``, so the limits stage, which only swaps
thresholds, had nothing left to do. The check ``clocks``, which judges the
port skew that run 39 failed, had not been reached, so the strip branch has
no sign-off figure yet. The run's views were built. Its ECO sign-off and
the project's own checks were not run.
