Run 25: scan enable tree, RVT swaps and a hold fix on the routed database
==========================================================================

1 Cause
-------

Run 24's sign-off failed electrical on 148 pins over the 0.32 ns slew limit
at SS. The 134 worst were gate clones' test enables, up to 0.486 ns, on
BUFx24 nets of about 80 loads each that the repair had built on the scan
enable after cloning. Nine scan inputs and outputs read 0.32 to 0.37 ns
behind the smallest delay cells. Hold missed by 5.4 ps at FF on six fabric
write data port registers and two scan links, where a threshold swap to
SLVT cannot help and delay cells need new wires.

2 Fix
-----

- Scan enable (commit 4f0bc12): after gate cloning and before the clock
  tree, the repair's 682 buffers below the port buffer are removed and a
  clustered tree is built over the 20,116 SE pins, at most 16 loads within
  20 um at the leaves (BUFx4f) and clusters of 60, 150 and 400 um above
  (BUFx6f): 1,469 buffers in three levels.
- Limits once more after the route stage's last hold repair, at a 20%
  margin. The repair first refused to start (``EST-0104 inconsistent
  parasitics state``) and stopped the stage; the wires are now estimated
  afresh on that refusal and the repair runs again (commit 324126c).
- RVT twins for hold (commits 11b08fd, 8987cd0): the LVT cells of each path
  that misses hold at FF, short of the capturing flop, take their RVT
  twins where the setup slack through the cell exceeds 30 ps, and a batch
  that leaves the worst hold slack worse is taken back.
- A fix stage in the chain (commit cae434b): the swap list is applied to the
  routed database, HB1 and HB2 delay cells go on what still misses hold, at
  a 5 ps margin, only the new cells are legalized, and their nets are
  routed incrementally.

Run 25 ran from an empty build folder at eight threads: synthesis to
placement at commit 11b08fd, the tree stage at 11b08fd, the route stage at
324126c, the swap stage at 8987cd0 and the fix and final stages at cae434b.
The stages before the swap stage are the same at every one of those
commits.

3 Tree and route stages
-----------------------

The tree stage built the scan enable tree as planned and ended at
-6.2 ps of setup at SS (TNS -18.3 ps) and +6.6 ps of hold at FF, with
3,201 hold cells. Delay buffers: 349 ahead of leaf nets and 242 ahead of
gates.

==============================  ====================  ====================
Route stage (SS unless named)   Run 24                Run 25
==============================  ====================  ====================
Global route overflow           0                     0
Before repair                   -41.4 ps              -34.2 ps
Hold cells added                710                   905
After rerouting the hold cells  -2.4 ps               -7.1 ps
Limits after hold repair        not run               49 nets, 98 buffers
Stage end, setup / hold at FF   +3.3 / +2.5 ps        +4.8 / +1.4 ps
Detailed route                  0 markers, 6 passes   0 markers, 5 passes
==============================  ====================  ====================

Detailed routing took five passes (35,800, 5,767, 4,320, 103 and 0
violations), 45 minutes at eight threads, with no antenna violation.

4 Swaps and hold fix
--------------------

.. code-block:: text

  routed     setup -23.8 ps (TNS -763.1 ps) at SS, hold -13.2 ps at FF
  setup 0    setup 5.0 ps (TNS 0.0 ps) at SS, hold -13.2 ps at FF
    78 failing endpoints, 141 cells swapped to SLVT
  hold 0     setup 5.0 ps (TNS 0.0 ps) at SS, hold -13.2 ps at FF
    210 failing endpoints, 38 cells swapped to RVT
  hold 1     97 failing endpoints, 0 cells swapped to RVT

Detailed routing cost 14.6 ps of hold at FF against the global route's
estimate (+1.4 to -13.2 ps), more than the route stage's 10 ps margin. The
RVT swaps cleared 113 of the 210 failing endpoints but none of the worst,
whose paths hold no swappable cell. The fix stage then found 465 endpoints
under its 5 ps margin and put 96 delay cells on them:

.. code-block:: text

  swapped    FF  setup  260.0 ps  hold  -13.2 ps
  hold repair round 0: -13.2 ps to 5.3 ps
  repaired   SS  setup    5.0 ps  hold    9.9 ps
  repaired   FF  setup  260.0 ps  hold    5.3 ps

The fix stage's incremental route ended with 0 markers (21 in its first
pass), and the final stage read +5.0 ps of setup at SS and +3.7 ps of hold
at FF on its own extraction (+9.9 ps of hold at SS).

5 Slew on the routed wires
--------------------------

``signoff run`` on that final database (every check, stopped after
slack, electrical, DRC, LVS, equivalence and the function checks had
passed or failed, to make room for the next) failed electrical on one pin:

.. code-block:: text

  fail slew/func/SS: 1 pins over; worst u_walk.inv_seen[41]$_SDFF_PN0_/SI
       0.323 ns (at most 0.32)

It is the scan input at the end of a 100 um scan link from
``u_egress_rsp.pick_valid``, a flop's QN with 23.6 fF of wire, which no
repair had looked at since global routing. A new limits stage (commit
29778ee) extracts the fixed database, finds the pins within 5% of the
limit (304 ps) at either corner with the scan enable free, swaps their
drivers to SLVT where a twin exists, restores any swap that costs hold, and
writes a list that the final stage applies. It found 71 pins over 304 ps
and swapped 7 drivers (the flop above among them); 61 pins stayed over
304 ps. An earlier version of this record put them between 304 and 320 ps,
which was not read from the log. Run 26's final database, read again, shows
what its stage left: 60 pins on the tie-low net of the four ways' unused
data inputs, at up to 1.72 ns in the flow's timing, which sign-off's slew
report does not list. Run 25's database was not read again. The final stage was then run again from the same fixed
database, in a copy of the build folder:

.. code-block:: text

  7 threshold swaps applied
  routed SS  setup 9.6 ps  hold 9.9 ps
  routed FF  setup 260.0 ps  hold 3.7 ps

6 Sign-off of the base
----------------------

``signoff run signoff/alp_port.toml --record`` ran in full on that final
database (53 minutes, beside the ECO's run):

.. code-block:: text

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.4803 % (at most 3), drop/VSS: 1.2219 % (at most 3)
  FAIL  goals        8 of 9 items passed
        fail bench_fab_write_bytes_per_cycle: 31.75 (at least 32)
  SIGNOFF FAIL alp_port (not signed off): 27 passed; failed: goals

Every check but goals passed: setup +9.6 ps and hold +3.7 ps, port skew
42.1 ps of the 55.6 ps allowed at SS, power 126.2 mW, routing, equivalence,
the function checks and mutants (96.7% and 95%). The one failing goal comes
from the bench, not the layout: the workload's write window saw 127 beats
in 128 cycles. It read 32.00 in run 24, before a new workload window
(headers of one and two slots in turn, written to catch a mutant of the
command queue's room) shifted the random stream of the windows after it.
The idle cycle's cause has not been traced, and it stands in the pending
list.

7 Own checks
------------

On the same database: the scan shift simulation passed all 16 chains, the
four-state reset simulation passed on the RTL and the final netlist, the
floorplan and scan check passed every item, the cell report gave 81,482
cells, 50.5% utilization and 4.8% SLVT, and the headroom report passed
(density 54.8% in the tracker and 50.2% in the lookup, routing 24.2% and
16.6% of track length). The clock report failed on the flow's aims:

.. code-block:: text

  group      corner  count    min_ps   mean_ps    max_ps spread_ps
  flops      SS      17863     261.5     286.6     334.8      73.4
  port       SS       1217     261.5     284.9     325.9      64.5
  flops      FF      17863     173.4     196.6     245.8      72.4
  missed: insertion SS 334.8 ps over the target of 330.0 ps
  missed: clk flops SS spread over 73.4 ps

Six SRAMs lie outside 30 to 70 ps of lead (write banks 0 and 1 at 90.3 and
89.0 ps at SS, read banks 0 to 2 at 22.4 to 29.1 ps at FF, way 2 at
29.7 ps at SS).

==============================  ==================  ==================
Final database                  Run 24              Run 25
==============================  ==================  ==================
Setup at SS                     +12.3 ps            +9.6 ps
Hold at FF                      -5.4 ps             +3.7 ps
Pins over the slew limit        148                 0
Hold cells                      3,895               4,201
Latest clk flop at SS           326.8 ps            334.8 ps
Spread of clk flops at SS       68.1 ps             73.4 ps
IR drop, VDD and VSS            not judged          1.48% and 1.22%
Sign-off                        partial             27 passed, goals failed
==============================  ==================  ==================

8 Not done
----------

The final stage's second version ran in a copy of the build folder, since
sign-off was still reading the first; both come from the same fixed
database. One `make signoff` from a clean checkout has not been run at the
latest commit. The latest clk flop moved from 326.8 to 334.8 ps against
run 24, and the cause was not traced.
