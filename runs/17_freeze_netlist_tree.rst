Run 17: the freeze netlist to the clock tree, stopped
=====================================================

1 Cause
-------

Run 16's rtl check failed on netlist names (its record, section 5). This run
took the netlist of commits 3ab5460 and 804c464 (the packed walk status and
synthesis without implicit memories) through placement and the clock tree
on eight threads, in a build folder of its own, to see whether the new
netlist places and builds its tree as well as run 16's.

2 Result
--------

Synthesis gave 75,226 cells (28,508 um2), and the rtl check on its floorplan
database passed with no register or SRAM input differing. Placement reached
49.2% with 70,230 cells and +34.7 ps at SS with ideal clocks, against
-47.1 ps for run 16's netlist.

The first tree stage stopped at legalization::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  wire19475
  [ERROR DPL-0036] Detailed placement failed.

A repeater that the tree builder had left over a write bank lay beyond the
legalizer's 27 um window. Commit c5a0c56 moves every tree cell over a macro
or its halo just past the nearest side of the halo (122 cells), and the stage
then ran to its end. Setup repair reached +0.6 ps, but hold repair then left
-80.0 ps at SS::

  hold repair round 0: -126.3 ps to -78.4 ps
  hold repair round 1: -78.4 ps to 15.0 ps
  setup_ps_SS    -80.0
  hold_ps_FF     11.9

Two write banks were clocked after their launching flops (leads of -11.6
and -10.7 ps at SS, against 27 to 64 ps in run 16) and two ways only 13 ps
ahead, so their inputs needed hold buffers. In the previous attempt of the
same stage, a delay cell (HB4xp67, 123 ps) stood on the walk reply data net
shared by a way's write data and the tracker's RA registers, and that path
missed setup by 100 ps. The tap choice for those banks was not traced to its
cause: a diagnostic script that recomputes the candidate nets could not read
the arrivals of gated flops and was not finished.

3 State
-------

The run was not routed. The next pass needs a tap choice that holds every
SRAM lead above about 30 ps (or repairs setup after hold), before routing.
