Run 29: the release flow from a clean checkout, in one make run
===============================================================

1 Purpose
---------

Run 27's base, built by ``make signoff`` on a clean clone, missed
sign-off's port-skew bound (56.9 ps at SS against 55.6 ps). Commit ab2cc2f
changed the tree stage at the cause that run 27's database showed (section
2). Run 29 ran ``make signoff THREADS=8`` on a clean clone of commit
b8c4d5c (flow of ab2cc2f; the two later commits change the testbench notes
and the interface document only) into an empty build folder, on a machine
that had been replaced since the previous session, to see both revisions
built and signed off in one make run.

Run 28 ran the same flow at ab2cc2f on the previous machine. It reached
the ECO round and the first half of the base's sign-off, and ended when
that machine was replaced; its build folder and logs went with it, so its
figures are not given here beyond those read from its logs while it ran
(tree stage identical to run 29's; final database +5.0 ps setup at SS,
+5.2 ps hold at FF).

2 Cause and fix of the port-skew miss
-------------------------------------

On run 27's routed database the latest port registers (the invalidation
queue's slot and PASID registers and ``iv_clear_pasid``, at the south-east
corner, x 163 to 178 um, y 40 to 60 um) sat at 336 ps at SS in both runs 26
and 27; run 27's mean fell by 6 ps with routing (285.8 to 279.5 ps), so
the worst register's distance grew from 50.3 to 56.9 ps. Those registers
lie below net-repair buffers (``wire19235`` and ``wire19239`` to
``wire19244``) that the tree builder's clock-net repair adds after it has
balanced the tree; their flops ran 30 to 51 ps behind the mean of all clk
flops as routed, while outside those subtrees no port register was more
than 32 ps late or 25 ps early. The tree stage now gives each such buffer
whose flops run more than 20 ps behind the mean (estimated at SS) the
input net of its driver, one level up; a driver left without loads is
removed, and the lifted buffers are pulled once more towards their loads.
Run 29's tree stage:

.. code-block:: text

  wire19235 lifted above clkbuf_3_5_0_clk: 1247 flops 47.8 ps behind the mean of 267.5 ps
  wire19241 lifted above clkbuf_5_23__f_clk: 172 flops 23.6 ps behind the mean of 267.5 ps
  wire19240 lifted above clkbuf_5_22__f_clk: 457 flops 27.6 ps behind the mean of 267.5 ps
  wire19239 lifted above clkbuf_5_20__f_clk: 497 flops 53.7 ps behind the mean of 267.5 ps
  wire19244 lifted above clkbuf_6_31__f_clk_regs: 108 flops 43.5 ps behind the mean of 267.5 ps
  wire19243 lifted above clkbuf_6_29__f_clk_regs: 72 flops 60.6 ps behind the mean of 267.5 ps
  wire19242 lifted above clkbuf_6_23__f_clk_regs: 184 flops 52.9 ps behind the mean of 267.5 ps
  7 net-repair buffers lifted, 2 drivers removed

3 Stages against run 27
-----------------------

Synthesis, floorplan, power grid, scan insertion, global placement, chain
stitching and legal placement gave 70,214 placed cells at +22.4 ps; the
placed databases of runs 26 to 28 are gone with the previous machine, so
whether run 29's is identical to theirs was not checked. The tree stage's
figures (+6.8 ps, hold +14.5 ps at SS and +7.4 ps at FF, 3,278 hold cells)
are those read from run 28's log. The table compares the
stages at SS unless named; the figures come from each stage's log.

==============================  ====================  ====================
Stage                           Run 27 (809a415)      Run 29 (b8c4d5c)
==============================  ====================  ====================
Tree stage, setup / hold at FF  +7.8 / +6.8 ps        +6.8 / +7.4 ps
Hold cells at the tree stage    3,388                 3,278
Hold cells at global route      457                   377
Global route                    0 overflow            0 overflow
Stage end, setup / hold at FF   +0.6 / +1.1 ps        +1.8 / +3.1 ps
Detailed route                  0 markers, 6 passes   0 markers, 6 passes
As routed                       -36.1 ps              -40.4 ps
SLVT swaps for setup            554                   940
Swapped, setup / hold at FF     +7.5 / -30.6 ps       +7.9 / -25.2 ps
Fix stage delay cells           59                    12
Fix stage route                 see run 27's record   0 markers, 4 passes
Limits stage SLVT drivers       3                     7
Final, setup / hold at FF       +7.5 / +5.0 ps        +7.9 / +3.9 ps
Final, hold at SS               +9.9 ps               +16.7 ps
Hold cells, final netlist       3,904 (from logs)     3,675
Cells, utilization              82,330, 50.6%         82,127, 50.6%
==============================  ====================  ====================

The final netlist holds 3,278 HB3 and 397 HB2 cells; the stage logs give
377 of the HB2 to global routing and 12 to the fix stage, and the other 8
were not traced to a log line. Run 27's figure is the sum of the counts in
run 27's record, since its build folder is gone.

The fix stage's incremental route ran clean in its own session, without
the DRT-1231 stop that runs 27 and 28 met, so the new-session retry of
commit 03c4e42 was not called in this run. The limits stage's seven SLVT
drivers took hold at FF from +5.1 to +3.9 ps.

4 Base sign-off
---------------

``signoff run signoff/alp_port.toml -D build=build/flow --out build/so_full
--record``, called by ``make signoff``:

.. code-block:: text

  PASS  slack        36 of 36 items passed, 727 s
  PASS  clocks       16 of 16 items passed, 1565 s
  ...
  SIGNOFF PASS alp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  port_skew/func/SS/clk: 0.044402 ns (at most 0.05555),
      u_inval.queue_slot[307]$_DFFE_PP_/CLK at 0.3279, mean 0.2835; 0 of 1264 port registers over
  port_skew/func/FF/clk: 0.048926 ns (at most 0.05555),
      u_inval.queue_slot[307]$_DFFE_PP_/CLK at 0.2414, mean 0.1924; 0 of 1264 port registers over

The same invalidation queue register is still the latest port register,
at 327.9 ps at SS against 336.4 ps in run 27, with the mean at 283.5 ps
against 279.5 ps. Sign-off's figures: setup +7.9 ps at SS, hold +3.9 ps at FF and
+14.5 ps at SS in the functional mode; port skew 44.4 ps at SS and 48.9 ps
at FF (55.6 ps allowed); clock arrival 283.5 ps mean at SS; clock slew
30.6 ps; 0 router violations; 0 DRC markers in the judged rules; IR drop
1.21% on VDD and 1.29% on VSS; power 127.6 mW on the workload; mutants 96.7% and 95.0%; coverage
100% of lines and 99.8% of branches; every bench goal met (commands 1.0 a
cycle, flits 32.0 bytes a cycle each way, write data 32.0 bytes a cycle,
hit latency 6 cycles).

The project's own checks on the base's final database, run by the same
make target after sign-off:

==============================  ===========================================
Check                           Result
==============================  ===========================================
Scan shift, 16 chains           PASS, 0 mismatches
Four-state reset, RTL           PASS, control outputs known from cycle 4
Four-state reset, netlist       PASS
Clock report                    FAIL on the flow's aims (below)
Floorplan and scan check        PASS, 14 items
Cell report                     PASS: 82,127 cells, 50.6%, SLVT 5.7%
Headroom report                 PASS: SLVT 5.7%; density 56.2% and 52.7%;
                                routing 26.5% and 17.5% (tracker, lookup)
==============================  ===========================================

The clock report (SS and FF, by sink group):

.. code-block:: text

  group      corner  count    min_ps   mean_ps    max_ps spread_ps
  flops      SS      17863     257.5     283.5     331.2      73.8
  port       SS       1217     259.2     285.5     327.7      68.5
  flops      FF      17863     167.1     192.4     241.7      74.6
  missed: insertion SS 331.2 ps over the target of 330.0 ps
  missed: clk flops SS spread over 73.8 ps
  missed: clk flops FF spread over 74.6 ps
  missed: u_rbuf.gen_bank[1].u_bank.u_macro leads by 29.4 ps at FF
  missed: u_rbuf.gen_bank[3].u_bank.u_macro leads by 71.8 ps at SS
  missed: u_xlate.gen_way[0].u_way.u_macro leads by 29.3 ps at FF

Against run 26 (336.5 ps, 78.1 and 75.7 ps spread, five SRAMs outside 30 to
70 ps) every figure is nearer the aims, but the report still fails them,
as its row in ``signoff/pending`` says. The specification's 350 ps cap is
met. Because the clock report fails, the ``base-signoff`` target ends with
an error, and ``make signoff`` goes on to the ECO and then fails at its
end, as it is written to.

5 ECO round 1 and its sign-off
------------------------------

ECO round 1 swapped 174 LVT cells on the worst paths to SLVT (0.21% of
the base's 82,126 cells): -36.4 ps on 30 endpoints at 1.0667 ns to
+4.0 ps, hold unchanged at +3.9 ps at FF. ``signoff run
signoff/alp_port_eco.toml`` with ``--record`` then gave:

.. code-block:: text

  PASS  frozen       6 of 6 items passed, 343 s
  PASS  slack        36 of 36 items passed, 832 s
  PASS  clocks       16 of 16 items passed, 1510 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS alp_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The SRAM place check, cell report (5.9% SLVT) and scan shift passed on the
ECO database; its clock report passed the 350 ps cap and failed on the
base's spread and leads. The ECO rounds record, sections 1 and 7, gives
the details.

6 What ran and what did not
---------------------------

- One ``make signoff THREADS=8`` from a clean clone into an empty build
  folder built every stage of both revisions, the views of both (GDS, LEF,
  Liberty at SS and FF, netlist, SPEF), and ran both sign-offs one after
  the other with ``--record``, started 09:44 and ended 12:38 UTC. Nothing
  was run by hand inside the run, and no stage ran twice.
- Both revisions gave SIGNOFF PASS, and every own check passed except
  the clock report on the flow's aims, so the make target ended with an
  error, as its rule says.
- The fix stage's new-session retry (``flow/reroute.tcl``) was not called,
  since the fix stage routed clean at once; neither of its branches ran in
  this run.
- Run 28 (previous machine, same flow, same thread count) and run 29
  have the same tree stage figures (whether the databases are identical
  was not checked, since run 28's is gone) and differ from the global
  route on (run 28's stage end read
  +2.4 ps, run 29's +1.8 ps).
- CI (``.ci/run``) passed on a clean clone of b8c4d5c with an empty HOME,
  at four threads beside the run, in 13 minutes 53 seconds.
