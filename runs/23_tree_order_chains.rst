Run 23: the present flow to the tree stage
==========================================

1 What ran
----------

Run 23 ran the flow of commit 6ee4a12 from the floorplan through the tree
stage, at seven threads beside run 22's detailed routing. Its placement
came out as run 22's (+43.7 ps in LVT, 70,195 cells), and its tree stage
was the first to stitch the chains again in tree order, to feed the SRAM
taps through small drivers and to choose them once more from the leads as
built.

2 Figures
---------

The tree stage's own figures, on placement parasitics:

===========================  ==================  ==================
Figure                       Run 22              Run 23
===========================  ==================  ==================
Setup at SS, TNS             +3.1 ps, 0          -7.9 ps, -23.5
Hold at FF                   -13.8 ps            +8.3 ps
Hold cells                   9,060               3,776
Scan links moved             (none)              13,385
Gate delay buffers           2,364               0
SRAM leads at SS             23.0 to 122.2 ps    35.5 to 76.9 ps
SRAM leads at FF             (see run 22)        23.0 to 57.0 ps
Latest clk flop at SS        426.1 ps            363.3 ps
Gated / ungated flops, mean  324.6 / 295.5 ps    303.3 / 289.5 ps
Spread of clk flops at SS    169.2 ps            104.2 ps
===========================  ==================  ==================

Stitching the chains in tree order cut the tree stage's hold cells from
9,060 to 3,776. The taps through small drivers left the tree alone and put
ten of the twelve SRAMs inside 30 to 70 ps at both corners.

3 What failed
-------------

The tree builder placed the gate clones' branch differently from run 22:
the clones' flops came from 11.1 ps early to 76.2 ps late against the
ungated mean (run 22: 52.9 ps early to 51.9 ps late), so the gate delay step,
which can only delay a gate, added nothing, and the latest gated flops
reached 363.3 ps, over the 350 ps cap. The tree builder's result changed
with the thread count (seven here, eight in run 22) while the placement did
not. A gate whose flops come late needs an earlier clock, which the flow
does not yet give; that and the spread of 104 ps are the next work on the
tree. Run 23 stopped at the tree stage.
