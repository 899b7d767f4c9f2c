Run 26: two write beats listed a cycle, and both revisions signed off
=====================================================================

1 Cause
-------

Run 25's sign-off failed only its goals, on one bench figure: 127 beats on
``fab_wd`` in the 128 cycles of the write window, 31.75 bytes a cycle
against 32. A probe of the workload bench (seed 1) showed where the cycle
went. When the 72 held writes were released, the write order queue was
empty for a few cycles, because a write enters it only with its request,
and the list of beats ahead of ``fab_wd`` fell from seven to four. Listing,
buffer reads and ``fab_wd`` then all moved one beat a cycle, so the list
never refilled. With two or three open beats, a cycle came in which all of
them lay on the bank that ingress wrote:

.. code-block:: text

  cycle 12018  read none   open beats line 9 beat 3 and line 0 beat 0 (bank 0),
                           ingress writes line 4 beat 0 (bank 0)
  cycle 12024  read line 10 beat 1, beat 0 (bank 2) held by the write to bank 2
  cycle 12026  fab_wd_valid low, line 10 beat 0 read a cycle late

2 Fix
-----

Commit c031a6d lists two beats of the head write in a cycle where the list
has room for both, so it refills to eight and consecutive beats of one line
always offer a bank other than the writer's. The bench then read 32.00 on
seeds 1 to 5, and every other test, with random seeds 1 to 8, passed as
before. The credits test's backlog case still fails on seeds 2 to 6 as it
did before the change; its cause is on the read buffer's side and is listed
in the testbench notes. Because the RTL changed, run 26 rebuilt every stage
from an empty build folder, at eight threads, with ``make signoff`` on a
clean clone of commit abf6fa9 (the makefile commit after the RTL change).

3 Stages
--------

The table compares the stages with run 25's, at SS unless named.

==============================  ====================  ====================
Stage                           Run 25                Run 26
==============================  ====================  ====================
Synthesized cells               75,331                75,565
Tree stage, setup / hold at FF  -6.2 / +6.6 ps        +7.8 / +6.8 ps
Hold cells at the tree stage    3,201                 3,388
Global route overflow           0                     0
Before repair                   -34.2 ps              -46.1 ps
Hold cells at global route      905                   497
Stage end, setup / hold at FF   +4.8 / +1.4 ps        +1.0 / -0.5 ps
Detailed route                  0 markers, 5 passes   0 markers, 8 passes
As routed                       -23.8 ps              -49.1 ps, hold -31.1
SLVT swaps for setup            148                   648
Fix stage hold cells            96                    26
Final, setup / hold at FF       +9.6 / +3.7 ps        +8.4 / +5.1 ps
Final, hold at SS               +9.9 ps               +8.5 ps
Limits stage SLVT swaps         7                     6
Hold cells in the final netlist 4,201                 3,908 (3,388 HB3, 520 HB2)
Cells, utilization              81,482, 50.5%         82,337, 50.6%
SLVT share                      4.8%                  5.4%
At 1.0667 ns                    -34.7 ps, 320 ends    -35.9 ps, 69 ends
==============================  ====================  ====================

Detailed routing left the design 49.1 ps short at SS, twice run 25's loss,
and the swap stage closed it with 648 SLVT swaps. The swapped database
missed hold by 35.4 ps at SS and 31.1 ps at FF on 44 endpoints, which the
fix stage's 26 delay cells cleared (+8.2 ps at SS, +5.1 ps at FF), with an
incremental route of 0 markers.

4 Sign-off
----------

``make base-signoff SIGNOFF_RECORD=--record`` on the final database, in
full, in 31 minutes:

.. code-block:: text

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        9 of 9 items passed
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures behind it:

==============================  ==========================================
Item                            Run 26 base
==============================  ==========================================
Setup at SS                     +8.4 ps (``rd_beat_entry[4]`` into the
                                tracker's entry state)
Hold at FF, SS                  +5.1 ps, +9.2 ps
Port skew at SS, FF             50.3 ps, 49.6 ps (55.6 ps allowed)
Slew, worst pin at SS           0.301 ns (0.32 ns allowed)
Static IR drop, VDD and VSS     1.21%, 1.16%
Power on the workload           127.6 mW
``fab_wd`` write bytes a cycle  32.00
Mutants, all and control        96.7%, 95%
Lines and branches covered      100%, 99.8%
==============================  ==========================================

5 Own checks
------------

On the base's final database: scan shift through all 16 chains PASS, the
four-state reset simulation on the RTL and the netlist PASS, the floorplan
and scan check PASS, the cell report PASS (82,337 cells, 50.6%, SLVT 5.4%),
and the headroom report PASS (tracker 56.2% dense and 24.5% of its tracks
used, lookup 52.6% and 16.2%). The clock report failed on the flow's aims
again:

.. code-block:: text

  group      corner  count    min_ps   mean_ps    max_ps spread_ps
  flops      SS      17863     258.3     285.8     336.5      78.1
  flops      FF      17863     168.0     193.6     243.7      75.7
  port       SS       1217     262.8     287.9     335.8      73.0
  missed: insertion SS 336.5 ps over the target of 330.0 ps
  missed: u_rbuf.gen_bank[1].u_bank.u_macro leads by 27.3 ps at FF
  missed: u_rbuf.gen_bank[2].u_bank.u_macro leads by 29.7 ps at FF
  missed: u_wbuf.gen_bank[0].u_bank.u_macro leads by 70.1 ps at SS
  missed: u_wbuf.gen_bank[1].u_bank.u_macro leads by 80.1 ps at SS
  missed: u_xlate.gen_way[0].u_way.u_macro leads by 28.3 ps at FF

The ECO round and its sign-off are recorded in the ECO rounds record.

6 Not run or not met
--------------------

- ``make signoff`` ran the two sign-offs side by side, and the kernel
  killed the base's at 290 s for memory (its process held 15.7 GB beside
  the ECO's run and a compile). The target now runs them one after the
  other (commit 57c1668). The ECO's run finished and failed only its
  record check (the recorded touched share was run 25's). The base's
  sign-off was then run again alone in the same clone and build folder
  with ``make base-signoff SIGNOFF_RECORD=--record``, and the ECO's with
  ``make eco-signoff SIGNOFF_RECORD=--record`` after it; both gave
  SIGNOFF PASS.
- The clone was moved from abf6fa9 to 02e03c3 and 25493c7 before the
  sign-offs began, and to 57c1668 before the base's second one. The
  commits between change only the testbench notes, the pending list, the
  design review table and the make rules of the sign-off targets, none of
  them an input of a stage.
- The clock report's aims (330 ps, 60 ps of spread, SRAM leads of 30 to
  70 ps) are not met, as in runs 22 to 25.
