Runs 34 and 35: two clean builds of release 1.0
===============================================

1 Runs
------

Runs 34 and 35 are clean clones of commit d307b38, each built with one
``make signoff THREADS=7 SIGNOFF_LOCK=/var/cache/signoff.lock`` into its own
empty build folder on one 15-core machine, started side by side at 20:37 UTC.
The lock file lets only one ``signoff run`` go at a time, since two beside
each other ran out of the machine's 47 GB in an earlier release run. The
flow of d307b38 is that of commit 35b6bf9, which removed the causes found in
runs 30 and 31 (runs/30_33_repeatable_release.rst), with the hand-off SDCs of
commit 5bce18b. Runs 32 and 33 of 5bce18b were lost with the previous
machine during their detailed route.

2 Stage hashes
--------------

``make stage-hashes`` of commit 2698c6b printed the table below for both
build folders, line for line the same. That target hashes each database as
the DEF that it writes, the SPEFs without their ``*DATE`` line, and every
other result as it stands.

.. code-block:: text

  5efac1ab...  synth.v
  25154923...  floorplan.odb (as DEF)
  95c9b0f0...  pdn.odb (as DEF)
  27cde03d...  scan.odb (as DEF)
  835cdf77...  gplace.odb (as DEF)
  15dfb956...  stitch.odb (as DEF)
  6c5e7c34...  placed.odb (as DEF)
  2e67c495...  cts.odb (as DEF)
  7403e822...  route_global.odb (as DEF)
  d3d4a6e5...  routed.odb (as DEF)
  2c8a8bf7...  swaps.tcl
  5a0e6580...  fixed.odb (as DEF)
  ada23442...  limit_swaps.tcl
  6f1636ad...  final.odb (as DEF)
  4ba168a3...  final.v
  34057b6f...  final.spef (without *DATE)
  90f84bae...  eco_round1.odb (as DEF)
  missing      eco_round2.odb
  90f84bae...  eco.odb (as DEF)
  311396fe...  eco.v
  34057b6f...  eco.spef (without *DATE)

The database files themselves were the same file in both builds up to the
tree stage. From the route stage on they differ in 166 to 176 bytes, in
values swapped between pairs of records, while the DEFs are the same file.
A listing of every cell (id, name, master, place, orientation and status)
and every net (id, name, signal type, pins in the database's order, and
global route guides in their order) was also the same for both route stage
databases, and rewriting a database in a fresh session gave back the same
file. The swapped records were not traced. The target of commit d307b38,
which hashed the database files, therefore gives different hashes from
``route_global.odb`` on, and commit 2698c6b replaced it.

The route stage's fingerprints, the route and fix stage logs (apart from
times and memory) and the detailed router's marker counts in every pass
were also the same in both runs. The fix stage met ``DRT-1231`` (a pin
without an access point) twice in both runs, and its new-session retry,
which destroys the named net's wires, routed the third time to 0 markers.
Its branch for markers alone did not run.

3 Stage figures
---------------

The flow's own figures of run 34, which run 35 repeated, are given below
against those of run 29 (release 1.0 as first declared), both from the stage
logs, at SS unless named.

==============================  ====================  ====================
Stage                           Run 29 (b8c4d5c)      Runs 34 and 35
==============================  ====================  ====================
Hold cells at the tree stage    3,278                 3,278
Tree stage, setup at SS         +6.8 ps               +3.5 ps
Hold cells at global route      377                   390
Global route                    0 overflow            0 overflow
Stage end, setup / hold at FF   +1.8 / +3.1 ps        +1.3 / +0.7 ps
Detailed route                  0 markers, 6 passes   0 markers, 5 passes
As routed                       -40.4 ps              -71.3 ps
SLVT swaps for setup            940                   892
Fix stage delay cells           12                    19
Fix stage route                 0 markers, 4 passes   0 markers, third try
Limits stage SLVT drivers       7                     5
Final, setup / hold at FF       +7.9 / +3.9 ps        +14.5 / +5.0 ps
Final, hold at SS               +16.7 ps              +13.8 ps
Hold cells, final netlist       3,675                 3,684
Base at 1.0667 ns               -36.4 ps, 30 ends     -29.8 ps, 69 ends
ECO round 1 SLVT swaps          174                   148
ECO round 1, setup at 1.0667    +4.0 ps               +2.3 ps
==============================  ====================  ====================

4 Hand-off SDCs
---------------

The hand-off SDCs of both modes and both revisions were written and checked
by ``flow/handoff_sdc.tcl`` inside both make runs, on the final databases and
their SPEFs. Each check read the written file into a fresh session and gave
the same 32 port figures as the flow's SDC (for example
``handoff_sdc: PASS, build/flow/handoff/alp_port_func.sdc.new times 32 port
figures as the flow's SDC``). The base's file assumes a mean insertion delay
of 286.6 ps at SS and 194.5 ps at FF for ``clk`` and 69.5 ps and 44.2 ps for
``apb_pclk``. The files were not read with the block's Liberty model.

5 Sign-off
----------

Each make run called ``signoff run`` in full with ``--record`` on the base
and then on the ECO, each followed by the project's own checks. Run 35's
base sign-off took the lock first. The lock file was then removed by hand,
so that the next two sign-off runs could go side by side, and in that
pairing the kernel killed run 35's ECO sign-off for memory (17.4 GB, beside
run 34's base sign-off and other work on the machine). ``make eco-signoff``
was run again in run 35's build folder, rebuilt nothing, and was killed the
same way beside run 34's base sign-off. The third try held the lock while
run 34's ECO sign-off waited for it, and passed. The base
sign-offs of both runs gave the same report apart from their folder names,
and so did the ECO sign-offs.

.. code-block:: text

  run 35  SIGNOFF PASS alp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  run 34  SIGNOFF PASS alp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  run 35  SIGNOFF PASS alp_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  run 34  SIGNOFF PASS alp_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off figures of both revisions are given below against run 29.

==========================  ===============  ===============  ===============  ===============
Figure                      Base, run 29     Base, 34 and 35  ECO, run 29      ECO, 34 and 35
==========================  ===============  ===============  ===============  ===============
Setup at SS                 +7.9 ps          +14.5 ps         +4.0 ps          +2.3 ps
Hold at FF                  +3.9 ps          +5.2 ps          +3.9 ps          +3.8 ps
Hold at SS                  +14.5 ps         +13.8 ps         +14.5 ps         +13.8 ps
Port skew at SS             44.4 ps          42.3 ps          44.4 ps          42.3 ps
Power, workload             127.6 mW         127.6 mW         130.6 mW         130.6 mW
IR drop, VDD and VSS        1.21%, 1.29%     1.21%, 1.29%     1.23%, 1.34%     1.23%, 1.34%
Touched instances                                             0.21%            0.18%
Mutants, all and control    96.7%, 95%       96.7%, 95%
Lines and branches          100%, 99.8%      100%, 99.8%
==========================  ===============  ===============  ===============  ===============

The own checks passed on both final databases in both runs (scan shift of
all 16 chains, four-state reset on the RTL and the base netlist, the
floorplan and scan check, the cell report, the headroom report, and the
SRAM place check on the ECO's), except the clock report. It reads 330.9 ps
of insertion at SS (330 ps aimed at), spreads of 72.2 ps at SS and
73.0 ps at FF (60 ps aimed at) and six SRAM leads outside 30 to 70 ps, so
both make runs ended with an error after their sign-offs passed, as run
29's did.

6 Not checked
-------------

- What the 166 to 176 differing bytes of the database files hold.
- The hand-off SDCs were not read with the block's Liberty model.
- Run 35's ECO sign-off is its third try, made with ``make eco-signoff``
  outside the first make run, after two were killed for memory.
- The pin table of the integration notes was not generated again from
  these databases.

7 Continuous integration
------------------------

``.ci/run`` on clean clones with an empty HOME and four threads passed
5 of 5 steps at commit 861265c in 18 minutes 24 seconds, beside a sign-off
of run 35, and at commit 52e88a5 in 14 minutes 3 seconds, beside run 34's
ECO sign-off.
