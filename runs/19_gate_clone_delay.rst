Runs 19 and 20: gate clone delay and small hold cells, to global route
======================================================================

1 Cause
-------

In run 18 every worst setup path ran from a flop on the register branch of
the tree into a flop behind a clock gate, and the tree stage measured the
gated flops 39 ps ahead of the ungated ones on average. Three ways to
align the gated flops were tried on run 18's placed database, each judged
at the tree stage with four threads beside run 18's routing, and the one
kept was then taken through global routing (run 19). Run 20 repeated run
19's global route stage with smaller hold cells.

2 Aligning the gated flops
--------------------------

Arrivals at SS on placement parasitics, against the mean of the 8,163
ungated flops (284.0 ps in the tree builder's own run):

=====================================  ===============  ==================
Tree                                   Gated flops      Note
=====================================  ===============  ==================
As built (run 18)                      -39.2 ps mean,   2,342 clones on a
                                       -71.2 to +53.1   tree of their own
Clones moved onto register tree nets   -12.0 ps mean,   752 moved; leaf
                                       -76.9 to +110.1  nets up to 38 ps
                                                        slower
One tree for gates and flops           +34.3 ps mean,   1,394 tree buffers;
(``-no_insertion_delay``)              up to +103.8     flops 258.8 to
                                                        362.2 ps
A BUFx2 ahead of a clone's clock per   -3.8 ps mean,    4,320 buffers,
20 ps of lead (commit dab30c9)         -17.5 to +53.1   kept
=====================================  ===============  ==================

Moving a clone onto a leaf net of the register tree added a load of
2.2 fF (an ICGx4 clock pin, against 0.48 fF for a scan flop), and with three
clones on a net of eight flops the net itself was 38 ps slower, which made
its own flops late as well. Building one tree for all sinks put the clones
at the flops' arrival, so their flops came one gate delay late, beyond the
insertion cap at worst. With the delay buffers no clone's flops lead the
mean by more than 18 ps, and the design area at the tree stage rose by
344 um2 (1%).

3 Tree stage and global route
-----------------------------

==============================  ===============  ===============  ===============
Figure (SS unless named)        Run 18           Run 19           Run 20
==============================  ===============  ===============  ===============
Tree stage setup, TNS           -15.4 ps, -23    +1.1 ps, 0       (run 19's tree)
Tree stage hold at FF           -21.2 ps         -4.0 ps
Hold buffers, tree stage        12,699           13,001
Global route, before repair     -32.2 ps, -951   -23.8 ps, -644   -23.8 ps, -644
After setup repair              +0.004 ps        +0.2 ps          +0.2 ps
Hold cells after global route   172 HB4xp67      256 HB4xp67      257 HB1/HB2xp67
Global route, end of stage      -110.8 ps        -75.3 ps         -49.6 ps
Hold at FF, end of stage        +5.9 ps          +6.9 ps          +7.6 ps
==============================  ===============  ===============  ===============

The gate clone delay took 8 ps off the worst path and a third off the TNS
before repair. The hold cells after global routing remain the larger loss:
with HB1xp67 and HB2xp67 only (commit 587507c) the stage loses 50 ps rather
than 75 ps between setup repair and its end, and where the rest goes
(the hold cells on shared nets or the incremental route of the moved cells)
was not traced.

The hold buffers of the tree stage are not caused by the gated flops'
lead: with the gated flops aligned there were 13,001 of them, against
12,699. In run 18, 9,041 of the 12,696 in the tree stage's database drive
scan inputs only (a flop's output straight into the next flop's scan
input) and 1,991 drive another hold buffer; the stage repairs to a margin
of 15 ps.

4 Not done
----------

Neither run was detailed-routed. Run 19's tap choice left write bank 3 and
way 2 only 11.0 and 12.7 ps ahead of their flops at SS (run 18: 53.0 and
22.3 ps), since the gate delay moves the launching flops' arrivals after
the tap candidates were measured: the tap choice needs a check of the lead
as built and a second choice wherever it is short of 30 ps.
