Run 22: the locked outline, the tree stage reworked, to detailed routing
=======================================================================

1 What ran
----------

Run 22 took the freeze netlist through the outline of the locked limits
(die 181.332 x 362.880 um, 65,802 um2, aspect 2.0012), without the tracker
fence of run 21. The floorplan and placement ran the scripts of commit
e6ef636 with the shared settings of commit f1cbf78, which lacked the move
of cells off the macros before legalization (commit 241b768); no
legalization of the placement failed. The tree stage ran commit 2685abd's
script and the route stage commit e6ef636's, which repairs setup again
after the hold repair of global routing, both with e6ef636's shared
settings. Every stage ran at eight threads. Tree-stage
experiments on run 22's placed database, at three to six threads beside the
routing, then looked for the cause of the tree stage's insertion delay.

2 Figures by stage
------------------

The figures below are the stage's own at SS for setup and at FF for hold,
on placement or global-route parasitics.

===========================  ==================  ==================
Stage                        Run 18              Run 22
===========================  ==================  ==================
Placement, WNS / TNS         +34.7 ps / 0        +43.7 ps / 0 (LVT only)
Placed cells                 70,250              70,195
Gate clones                  2,236               2,062
Gate delay buffers           none                2,364
Hold cells, tree stage       12,699 (HB4)        9,060 (HB1 to HB3)
Tree stage, setup / hold     -15.4 / -21.2 ps    +3.1 / -13.8 ps
Global route, before repair  -32.2 ps, -951      -48.1 ps, -1,621
After setup repair           +0.004 ps           +1.0 ps
Hold cells after routing     172 (HB4)           716 (HB1, HB2)
After rerouting              -110.8 ps           -11.0 ps
After the new setup repair   (none)              +0.2 ps, hold -26.4 ps
Overflow                     0                   0
===========================  ==================  ==================

The worst paths at global routing, before repair, ran from the egress
request's write beat counter into write banks 1 and 2 (-48.1 and -42.6 ps),
the two SRAMs that the tap correction had clocked 121 and 122 ps ahead of
their flops, which that path's setup pays for.

The route stage now prints setup between its steps, which located run 18's
loss: with HB1 and HB2 the hold repair itself left setup at +1.0 ps, and
rerouting the moved and new cells cost 12 ps. The second setup repair then
recovered it but took hold at FF from +10 to -26.4 ps, so the route stage
now repairs hold once more after it, with HB1 only (not yet run).

3 The clock tree
----------------

The tree stage's clock groups at SS, on placement parasitics, measured by
the clock report's grouping on the tree stage's database:

=============  =========  ==========  ==========
Group          Min (ps)   Mean (ps)   Max (ps)
=============  =========  ==========  ==========
Ungated flops  256.9      295.5       353.3
Gated flops    279.8      324.6       426.1
Port flops     275.3      303.9       352.9
SRAMs          248.0      283.0       388.0
=============  =========  ==========  ==========

The latest flops, the ingress queue's entry 7 at the west edge, were clocked
at 426 ps, 80 ps later than in the same tree before its SRAM taps. Built
step by step on run 22's placement, the tree gave these figures at SS:

=========================================  ==========  ===========  ===========
Tree                                       Latest      Gated mean   Ungated
                                           flop (ps)   (ps)         mean (ps)
=========================================  ==========  ===========  ===========
Tree builder, no buffer pulled             408.1       (n/a)        302.4
Buffers pulled to their loads              344.8       275.0        287.7
Delay buffers ahead of the gates (20 ps)   344.8       289.2        287.7
Same with 30 ps a buffer assumed           344.8       282.6        287.7
SRAM taps on tree nets, no correction      371.4       291.6        292.2
Taps through a small driver at the net     345.6       290.4        288.7
Same, chosen once more from the error      347.0       289.9        291.4
=========================================  ==========  ===========  ===========

Without the pull, one BUFx16f drove a 116 um net to the ingress queue's
clone, 74 ps on that net alone, so the pull was put back. The delay buffers
ahead of the gates bring the gated flops to the ungated mean within 2 ps.
Each SRAM tap, with its buffer beside the SRAM, hung a branch wire of up to
100 um on a tree net and slowed every flop below it; the correction that
then moved late taps one net up put that load on the trunk, which is where
run 22's 426 ps came from. With a BUFx4f at the tree net's nearest load
driving the branch, the tree is left as it was (345.6 ps), and the leads,
which the estimate then missed by about 25 ps for every SRAM (2.3 to
39.3 ps), came out at 33.3 to 78.1 ps at SS and 23.8 to 59.4 ps at FF once
chosen again from that error, taken against the smaller of the two
corners' leads (an error taken at SS alone gave 30.9 to 76.9 and 23.5 to
57.0 ps). The flow now builds the taps this way (the commit after this
record). The spread of the clk flops stays at 86.8 ps at SS, over the 60 ps
aimed at, and the latest flop (347.0 ps) over the 330 ps aimed at; the
port registers lie from 272.9 to 346.3 ps against a mean of 290.6 ps.

4 Detailed routing and the final database
-----------------------------------------

Detailed routing ended with no marker after eight passes (34,477 markers
after the first, as in run 18) and no antenna violation. On the extracted
wires of the final database, at the flow's own timing:

=========================  ==================  ==================
Figure                     Run 18              Run 22
=========================  ==================  ==================
Setup at SS, TNS           -102.1 ps (signoff) -22.2 ps, -289.7 ps
Hold at FF                 -4.4 ps (signoff)   -26.1 ps
Design area                33,011 um2          32,552 um2
Detailed route markers     0                   0
=========================  ==================  ==================

The worst setup paths run from the tracker's walk fault entry register to
the fault page event register (-22.2 ps), a path that the route stage's last
setup repair had met on global-route parasitics. The hold miss is the one
that the last setup repair of the route stage left (-26.4 ps at global
route), which the route stage now repairs again.

At the ECO's period of 1.0667 ns the same database misses setup by 66.5 ps
at SS on 405 endpoints (TNS 11.9 ns), the figure that the 937.5 MHz rounds
would start from. The headroom report on the final database read an SLVT
share of 4.2%, placement densities of 57.5% (tracker) and 50.3% (lookup),
and routed wire over track length of 21.2% and 13.7%: PASS.

The clock report on the final database, on extracted wires, failed: the
latest clk flop at 387.1 ps at SS (350 allowed), gated flops at 301.3 ps
mean against 272.7 ps for the ungated ones, a spread of 146.1 ps, and SRAM
leads from 5.8 ps (write bank 0 at FF) to 135.3 ps (write banks 1 and 2 at
SS), the tree stage's figures carried through routing.

5 Not done
----------

Run 22 was not signed off; of the project's own checks only the headroom
report and the clock report were run on its final database. The tap experiments are
judged on placement parasitics only.
