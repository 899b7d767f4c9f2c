.. ============================================================================
.. 36_rebuild_1_1.rst  revision 1.1 built again with the release 1.0 flow
.. ============================================================================

Run 36: revision 1.1 built again with the release 1.0 flow
==========================================================

1 Run
-----

Run 36 built revision 1.1 from its RTL with the flow of release 1.0, after
the functional ECO on the routed base could not be routed (Fill ECO run
record). ``rtl/`` held revision 1.1 (commit ec960ab) and the flow was that
of release 1.0 with one change to the tree stage (commit 4e98b9d, section
2). ``make views THREADS=8`` built every stage from an empty build folder
and ECO round 1. ``make signoff THREADS=8`` then found every stage up to
date at commit 6a094bc, whose flow inputs are the same, and ran the base's
sign-off and the project's own checks. The ECO's sign-off followed in the
same make run (section 6).

The flow took 2 hours 20 minutes to the final GDS with eight threads,
beside other runs, including the tree stage's failed first try.

2 Tree stage abort
------------------

The first try of the tree stage aborted in the step that lifts net-repair
buffers one level (a vector index assertion after "8 net-repair buffers
lifted"). Three repair buffers stood in a chain, the second lift removed a
buffer that the first had lifted, and the pull step then read the removed
buffer. The stage now skips a buffer whose driver was lifted in the same
pass. On revision 1.0 every lifted buffer hangs below a tree buffer (run
34's log), so its tree is the same.

3 Flow figures
--------------

The table compares the stages with run 34 of release 1.0 (commit d307b38).
Slacks are the flow's own, at SS for setup and FF for hold.

=================================  ===================  ===================
Figure                             Run 34, 1.0          Run 36, 1.1
=================================  ===================  ===================
synthesized cells                  75,565               83,072
placed cells, utilization          70,214, 48.0%        76,509, 49.6%
placed setup                       +22.4 ps             +40.8 ps
ungated flops at the tree stage    285.4 ps mean        317.9 ps mean
global route overflow, usage       0, 26.1%             0, 30.8%
detailed route markers             0                    0
setup as routed                    -71.3 ps             -52.7 ps
SLVT swaps of the swap stage       892                  579
setup after the swaps              +14.5 ps             +1.2 ps
fix stage route tries              3                    1
final setup                        +14.5 ps             +1.2 ps
=================================  ===================  ===================

4 Sign-off of the base
----------------------

``signoff run signoff/alp_port.toml`` ended in SIGNOFF FAIL with 25 checks
passed and three failed:

.. code-block:: text

  FAIL  electrical   10 of 13 items passed, 961 s
        fail slew/func/SS: 1 pins over; worst u_tracker.ent_ra[785]$_DFF_P_/SI 0.3254 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
  FAIL  slack        34 of 36 items passed, 964 s
        fail hold/func/FF: -0.014075 ns (at least 0), scan_in[15] to u_inval.queue_slot[157]$_DFFE_PP_/SI; 38 of 42991 endpoints miss, by 0.1285 ns in all
  FAIL  clocks       13 of 16 items passed, 1859 s
        fail port_skew/func/SS/clk: 0.067268 ns (at most 0.05555), u_inval.pin[19]$_DFF_P_/CLK at 0.3856, mean 0.3183; 65 of 1265 port registers over
  SIGNOFF FAIL alp_port (not signed off): 25 passed; failed: slack, clocks, electrical

The 26 figures that ``--record`` wrote to ``runs/signoff.csv`` in the run's
checkout were not committed, since the run failed, and the file keeps
release 1.0's. Every other check passed, among them equivalence, gate-level simulation,
crossings, DRC, LVS, routing, the power grid and IR drop. The next table
gives the figures beside those of run 34.

=============================  =====================  =====================
Figure                         Run 34, 1.0            Run 36, 1.1
=============================  =====================  =====================
setup at SS                    +14.5 ps               +1.2 ps
hold at FF                     +5.2 ps                -14.1 ps
port skew at SS, FF            42.3 ps, 46.6 ps       67.3 ps, 69.5 ps
clock latency, mean            286.6 ps               318.3 ps
clock skew                     73.0 ps                100.8 ps
placed cells                   82,138                 88,491
utilization                    50.6%                  52.3%
power on the workload          127.6 mW               131.9 mW
IR drop, VDD and VSS           1.21%, 1.29%           1.21%, 1.33%
mutants, all and control       96.7%, 95%             96.7%, 85%
lines, branches                100%, 99.8%            100%, 99.8%
=============================  =====================  =====================

The project's own checks passed on the final database (scan shift of all
16 chains, the four-state reset on the RTL and the netlist), except the
clock report:

.. code-block:: text

  group      corner  count    min_ps   mean_ps    max_ps spread_ps
  flops      SS      18931     285.4     318.3     386.2     100.8
  port       SS       1217     295.0     329.1     385.6      90.6
  missed: insertion SS 386.2 ps over the cap of 350.0 ps

The latest clk flop is 36 ps over the specification's cap of 350 ps, so
revision 1.1's base of run 36 misses a limit of the specification as well
as sign-off.

5 Causes
--------

Three causes were read on the run's databases.

*Clock port buffer.* The buffer on the ``clk`` port's net stood at (117.9,
95.6) um, while the port is at (89.9, 0) and the buffer's load, the tree's
root, at (88.9, 160.4). The path from the port runs up the channel between
two write banks. After the tree builder and the pull step the buffer stood
at (90.0, 95.5) um, in that channel, as run 37's log shows, and the step
that moves cells off the macros' halos then pushed it 28 um east. A trial on the tree
stage's database, which moved the buffer onto the path and timed the tree
again on placement parasitics, took the mean flop arrival from 321.4 to
293.5 ps and the latest from 379.5 to 351.6 ps at SS. The same move on run
34's tree made it worse (287.8 to 295.5 ps), since there the buffer already
stood on its path.

*Late branches.* The lift step raised six net-repair buffers, but three of
them still had their flops 48 to 55 ps behind the mean after it, among them
the invalidation port registers on the east edge that set the port skew
(``u_inval.pin[19]``), as in run 27.

*Scan inputs.* The flow puts no buffer on a scan input, and on revision
1.0 hold repair had put a delay cell on each. On revision 1.1 it left
``scan_in[1]`` on a flop's scan input, which sign-off's port buffer rule
fails. The hold misses at the scan inputs (38 endpoints, worst -14.1 ps at
FF) come from the later clock at the chains' first flops, which the flow's
timing, with its own port reference register, saw as met.

The one slew miss, 0.3254 ns on a scan input in the tracker, was not traced.

6 ECO revision
--------------

ECO round 1 on the base of run 36 swapped 756 cells to SLVT (6.3% SLVT)
and met 1.0667 ns at +0.1 ps with hold at +1.4 ps at FF in the flow's
timing. ``signoff run signoff/alp_port_eco.toml`` in the same make run
ended in SIGNOFF FAIL with 26 checks passed. Setup at 1.0667 ns passed at
+0.1 ps, the frozen check passed with 756 cells resized, none added, moved
or removed (0.85% touched), and the three failures are the base's, with
the port skew bound at 53.3 ps for the ECO period:

.. code-block:: text

  fail hold/func/FF: -0.014075 ns (at least 0), scan_in[15] to u_inval.queue_slot[157]$_DFFE_PP_/SI; 38 of 42991 endpoints miss, by 0.1288 ns in all
  fail port_skew/func/SS/clk: 0.067268 ns (at most 0.053335), u_inval.pin[19]$_DFF_P_/CLK at 0.3856, mean 0.3183; 89 of 1265 port registers over
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
  SIGNOFF FAIL alp_port_eco (not signed off): 26 passed; failed: slack, clocks, electrical

The ECO revision drew 135.1 mW on the workload at 937.5 MHz, with 1.38%
of IR drop on the worse rail.

7 Next run
----------

Commits 2ecff47 and 7d1e92b change the tree and stitch stages for the
causes of section 5: a clock port's buffer moves onto the box around its
port and loads and then toward the port until clear of the macros' halos,
each scan input gets a port buffer at the stitch stage, and the lift step
runs a second pass on what is still behind. Run 37 starts from run 36's
global placement, whose stamps are unchanged by them. Its tree stage gave
the lines below: the port buffer on the path, the ungated flops 27 ps
earlier than in run 36, and the branches still behind after the first lift
raised again.

.. code-block:: text

  clk port buffer wire19940 moved from (90.0, 95.5) to (89.9, 65.5) um
  lift pass 0: 7 net-repair buffers lifted, 3 drivers removed in all
  lift pass 1: 5 net-repair buffers lifted, 3 drivers removed in all
  wire19942: 284 flops 46.8 ps from the mean of 289.4 ps
  wire19946: 206 flops 35.3 ps from the mean of 289.4 ps
  9231 ungated flops at 290.7 ps mean (SS); gated flops against it: -7.4 ps mean, from -46.9 to 57.0 ps over 2355 gates

After the first pass those two branches were 49.8 and 54.9 ps behind.
Timed on placement parasitics, run 37's tree database gives the flops 296.7
ps on average and 351.5 ps at the latest at SS, against 321.4 and 379.5 ps
on run 36's and 287.8 and 327.6 ps on run 34's. Of its 18,931 flops, 135
are later than 340 ps, and the latest are the ingress write data and flit
queue registers at the west edge (x = 3 to 17 um), behind the gate clones
of ``u_ingress.u_wb_cg`` and ``u_ingress.gen_fq[*].u_cg``. Run 37 then routed with
0 overflow and 0 markers (the fix stage's route at its second try, after
one DRT-1231 stop) and ended at +1.7 ps of setup at SS and +2.6 ps of hold
at FF in the flow's timing (commit aff8116 for the route stage, whose
overflow count is the only change from 7d1e92b). The clock report on its
final database, run by hand, gave:

.. code-block:: text

  group      corner  count    min_ps   mean_ps    max_ps spread_ps
  flops      SS      18931     254.3     289.3     345.1      90.9
  ungated    SS       9231     268.0     293.6     332.6      64.6
  port       SS       1217     262.5     299.5     332.6      70.0
  missed: insertion SS 345.1 ps over the target of 330.0 ps

The latest flop is under the specification's 350 ps cap, and the latest
port register is 33.1 ps behind the port registers' mean, where sign-off's
bound is 55.6 ps, but run 37 was not signed off in this session, so
neither figure is sign-off's.

The ECO's own checks on run 36 passed the SRAM place check and the cell
report, and its clock report failed as the base's did, since the tree is
the same.
