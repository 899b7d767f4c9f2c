Run 21: the tracker fenced, judged at placement
===============================================

1 Cause
-------

Every clock gate of the tracker fed flops spread over most of the south half
of the block (an entry gate's 99 flops over 152 x 187 um in run 18), so the
tree stage cloned the gates 2,236 times and the tree builder grouped the
clones four to a buffer over up to 188 um. The plan places the tracker in
the south strip and beside the ways, within about 100 um of the lookup.

2 Fence
-------

The floorplan fences the tracker in the south strip, 150.0 x 54.3 um above a
10.8 um band for the south ports' registers. The tracker's flops keep their
unit's name and its logic does not, so the fence takes the flops and the
logic that feeds only tracker flops and gates, or that feeds them and is fed
by them (the dependency check's compare and reduction): 15,418 cells of
2,982 um2 at the floorplan, 37% of the fence before scan and repair. Cells
that repair puts inside the fence join its group before each legalization.
The outline moved to the locked die limits in the same run (181.332 x
362.880 um).

3 Placement
-----------

Three global placements of the fenced floorplan were tried, each followed by
the placement stage's repair, at seven or eight threads:

==========================================  =================================
Global placement                            Outcome
==========================================  =================================
Stock: repair buffers kept from both        Diverged after the second pass
timing-driven passes                        (overflow 0.19 rising to 0.76,
                                            wirelength 16 times larger);
                                            stopped at iteration 3,450
No repair buffers kept                      Converged (overflow 0.0995), but
(``-keep_resize_below_overflow 0``)         placement repair met -805 ps,
                                            then -166 ps; legalization
                                            failed on four wire buffers
One timing-driven pass, its buffers kept    Converged; repair reached
(``-timing_driven_net_reweight_overflow``   -75 ps in LVT and +40.1 ps with
``{64}``)                                   SLVT, then legalization failed
                                            on one wire buffer
==========================================  =================================

Without kept buffers the repair after placement buffered the select of the
read buffer's write data, which drives all 256 data bits, as a chain of 25
buffers along the bank column (1,859 ps from ``rd_beat_entry[0]`` to
``rb_wr_data[240]``). The placement of the same outline without the fence
(run 22) met +43.7 ps in LVT alone.

The buffers kept from a late timing-driven pass join no group; placed
inside the fence, they are pushed out by the placer of the rest of the
block, which is where the divergence started. Every legalization now first moves
cells that repair left over a macro's halo clear of it
(``cells_off_macros``). The third placement run again with that step moved
948 cells off the halos and still stopped on the same wire buffer, and with
the database written at the failure the cause was read: ``wire12811``, a
BUFx6f of placement repair that belongs to no group, stood at (90.8, 72.6)
um, in the gap between ways 1 and 2 just above the fence's top edge
(67.2 um). The gap holds no rows (10.8 um between the ways, less two 5 um
halos), the fence below it is closed to cells outside the tracker, and the
nearest legal site, beyond the fence's ends or above the ways, lies over
60 um away, outside the legalizer's 27 um window.

4 Result
--------

The fence was taken out of the flow again (commit e6ef636). It stays open:
the next attempt leaves a channel for other logic between the fence and
the ways' band, as wide as the legalizer's window, and is judged at the
tree stage against run 22 by the gate clone count and the gated flops'
spread. The placements were run at six and seven threads beside run 22 and
are not repeatable at the flow's eight.

5 Not checked
-------------

No tree was built on a fenced placement, so the fence's effect on the clock
gates, the aim of this run, was not measured.
