Run 27: the release flow again from a clean checkout
====================================================

1 Purpose
---------

Run 26 signed off both revisions, but its ``make signoff`` did not go
through in one piece (the two sign-offs first ran side by side and one was
killed for memory). Run 27 ran ``make signoff THREADS=8`` on a clean clone
of commit 809a415 into an empty build folder, to see the released flow and
make rules go through in one run.

2 Stages against run 26
-----------------------

Synthesis, floorplan, power grid, scan insertion, global placement, chain
stitching and legal placement gave the same netlist and a placed database
identical to run 26's, byte for byte. The tree stage gave the same clock
and slack figures, but its last legalization mirrored one instance more
(``DPL-0020 Mirrored 34197 instances`` against 34,196), and from there the
runs part. The route stage's first global route came out with other wires
(867,320 vias against 867,763), and every later figure differs. The flow
repeats itself exactly only up to the tree stage at a fixed thread count.

The table compares the stages at SS unless named.

==============================  ====================  ====================
Stage                           Run 26                Run 27
==============================  ====================  ====================
Tree stage, setup / hold at FF  +7.8 / +6.8 ps        +7.8 / +6.8 ps
Hold cells at the tree stage    3,388                 3,388
Hold cells at global route      497                   457
Stage end, setup / hold at FF   +1.0 / -0.5 ps        +0.6 / +1.1 ps
Detailed route                  0 markers, 8 passes   0 markers, 6 passes
As routed                       -49.1 ps              -36.1 ps
SLVT swaps for setup            648                   554
Swapped, setup / hold at FF     +8.4 / -31.1 ps       +7.5 / -30.6 ps
Fix stage delay cells           26                    59
Fix stage route                 0 markers             204 markers, see 3
==============================  ====================  ====================

3 The fix stage
---------------

The fix stage put 59 delay cells on the hold misses that the swaps left
(hold +5.0 ps at FF and +9.8 ps at SS after repair), placed them with every
other cell locked, and routed the 117 changed nets incrementally. After one
stop on a pin without access, which the stage handles, the router stayed at
204 markers from its fourth pass to its fortieth:

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 540.
  [INFO DRT-0199]   Number of violations = 217.
  [INFO DRT-0199]   Number of violations = 209.
  [INFO DRT-0199]   Number of violations = 204.
  ...
  detailed route markers: 204
  Error: fix.tcl, 72 detailed route leaves 204 markers; see build/flow/reports/fix_drc.rpt

The markers were 91 shorts, 65 end-of-line keep-outs, 20 spacing, 19 cut
and 9 end-of-line spacing errors, mostly on M3, on 124 nets beside the new
cells. They lay in three places: the ingress input registers and their
scan links along the west edge (x under 20 um, y 120 to 190 um), the
invalidation inputs and tracker real-address registers along the east edge
(x 160 to 180 um, y 60 to 110 um), and the south strip. Several new cells
sit on scan links 30 to 40 um long, at the driver's end, so their new nets
run beside the untouched ones for that distance. A typical pair runs on M3
two tracks apart, with the markers at every seventh global-routing cell
(3.99 um):

.. code-block:: text

  Short  net14838 net25034  (19.080, 163.553) - (19.098, 163.634) on M3
  Short  net14838 net25034  (19.080, 167.539) - (19.098, 167.617) on M3
  Short  net14838 net25034  (19.080, 171.533) - (19.098, 171.617) on M3

The stage had written ``fixed.odb`` before it failed, and the next make of
the same run (the base's sign-off target) took that database as built and
went on to the limits stage, where the run was stopped. The
Makefile now deletes the target of a failed recipe (commit 5ca98b9).

Two repairs inside the stage's session failed. The first (5ca98b9) routed
the 124 nets that the markers named again when markers remained; the
second (7afbad2) routed every net with wire within a micron of a marker
again (3,653 nets). Each time the router started from some 13,000
violations and ended at exactly the same 204 markers. Yet the 3,653-net
rip-up, run on the stage's saved database in a new session, ended at 0
markers in 21 minutes (412 after the third pass, 10 after the fourth).
The wires in the database do not hold the shapes that the markers name
(``net25034`` has M3 only on x = 19.161 um there, not on 19.089 um), and the
router read the design once per session (one ``DRT-0150 Reading design``),
which points to shapes kept in the router's own copy of the design from
the pass that stopped on DRT-1231. Both in-session retries were taken out
(8d5eed1). The stage now writes ``fixed_retry.odb`` with the wires of the
nets concerned destroyed and stops, and make routes it again with
``flow/reroute.tcl`` in a new session (03c4e42).

4 The fix stage in a new session
-------------------------------

With commit 03c4e42 the stage was run again from the same routed and
swapped database. Its session stopped once on DRT-1231 as before, wrote
``fixed_retry.odb`` with that net's wire destroyed, and ``flow/reroute.tcl``
routed it in a new session:

.. code-block:: text

  route failed: 1 wires destroyed of 1 nets, first c4_addr\[7\]
  [INFO DRT-0199]   Number of violations = 336.
  [INFO DRT-0199]   Number of violations = 13.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  detailed route markers: 0
  [INFO ANT-0002] Found 0 net violations.

The same 59 delay cells, which the in-session retries could not route,
routed clean in four passes (18 minutes), with no antenna violation.

The limits stage swapped 3 drivers to SLVT (the 60 pins left over 304 ps
are the tie-low net of the ways' unused data inputs), and the final stage
and ECO round 1 then ran:

The table gives the final figures of both runs, from the flow's own timing
on extracted wires.

==============================  ====================  ====================
Figure                          Run 26                Run 27
==============================  ====================  ====================
Final, setup / hold at FF       +8.4 / +5.1 ps        +7.5 / +5.0 ps
Final, hold at SS               +8.5 ps               +9.9 ps
At 1.0667 ns                    -35.9 ps, 69 ends     -36.8 ps, 29 ends
Cells, utilization              82,337, 50.6%         82,330, 50.6%
SLVT share                      5.4%                  5.3%
Headroom, tracker and lookup    56.2% and 52.6%       56.2% and 52.6%
dense; routing                  26.5% and 17.5%       26.5% and 17.4%
ECO round 1                     425 swaps, +6.1 ps    93 swaps, +4.4 ps
ECO hold at FF, SS              +5.1, +8.5 ps         +5.0, +9.9 ps
==============================  ====================  ====================

The headroom figures of both runs come from the headroom report of commit
fb111ab, which takes the power rails and straps off the track capacity.
Run 27's worst path at 1.0667 ns runs from the read-return fill bank
select into read bank 0's chip enable (-36.8 ps); 28 more end in the
tracker, none worse than -14.0 ps.

5 Sign-off
----------

The full sign-off of either revision was not run, since the session's
time did not allow the two runs of about 35 minutes each after the stages
that follow the fix stage. The base's timing checks alone ran on its final
database with ``signoff run signoff/alp_port.toml --only
slack,clocks,electrical`` (own ``--out``):

.. code-block:: text

  PASS  electrical   13 of 13 items passed, 598 s
  PASS  slack        36 of 36 items passed, 600 s
  FAIL  clocks       14 of 16 items passed, 1358 s
        fail port_skew/func/SS/clk: 0.056877 ns (at most 0.05555),
             u_inval.queue_slot[307]$_DFFE_PP_/CLK at 0.3364, mean 0.2795;
             15 of 1264 port registers over
        fail port_skew/func/FF/clk: 0.056152 ns (at most 0.05555), ...;
             5 of 1264 port registers over

Setup read +7.5 ps at SS, hold +5.1 ps at FF and +9.9 ps at SS in the
functional mode, and the worst slew 0.302 ns (0.32 ns allowed).
Port skew fails: the latest invalidation queue register sits 56.9 ps from
the port registers' mean at SS and 56.2 ps at FF, against run 26's 50.3
and 49.6 ps on the same tree stage, so the clock wires routed after the
tree stage moved these sinks by some 6 ps. Run 27's base would not sign
off as built; its cause was not traced further.

6 Not run or not met
--------------------

- ``make signoff`` did not go through in one piece. It stopped at the fix
  stage and was stopped again in the limits stage; the fix stage and those
  after it were then run again in the same clone and build folder at
  commits 5ca98b9, 7afbad2 and 03c4e42, which change only the fix stage's
  route retry and the Makefile's handling of a failed recipe, so no
  earlier stage was redone.
- In the stage's last run the route stopped only on DRT-1231, and the new
  session then routed clean, so the branch that routes every net within a
  micron of a marker again has run only in the separate session on the
  saved database described in section 3, not inside the stage.
- Neither revision of run 27 was signed off, and the views and the
  project's own checks were not run on its databases.
- Because the flow repeats only up to the tree stage, a clean run does not
  rebuild run 26's databases; run 26 stays the release's.
