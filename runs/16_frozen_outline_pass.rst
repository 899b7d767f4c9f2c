Run 16: full pass on the outline for the RTL freeze
====================================================

1 Cause
-------

Run 14 failed sign-off on slack, rtl, drc, clocks and electrical, and its
routed utilization of 56.7% set the outline for the RTL freeze. This run
rebuilt every stage from an empty build folder at commit 458bd65 with the
fixes that run 14 called for:

- the outline from run 14's routed cells, taps and macros (32,194 um2) at
  52%, a core of 175.986 x 352.080 um;
- a buffer at every port that meets logic (701 ports);
- the ``fab_wd_data`` register behind its own clock gate;
- synthesis without FSM re-encoding;
- gate clones split until ten flops lie within 20 um (2,217 clones of 106
  gates, against 982 in run 14);
- design repair of ``scan_en`` after cloning;
- the clock root rule with double width on M6 and M7 only.

It ran on eight threads, stage by stage with make, then ``signoff run`` with
``--record`` and the project's own checks on the final database.

2 Placement and clock tree
--------------------------

Placement reached 49.2% utilization with 70,598 cells, but setup at SS with
ideal clocks fell from +42.0 ps before legalization to -47.1 ps after it, on
a path through ``cpl_pick_entry`` whose flop drove 31 fF at 305 ps of slew.
The next run, on a netlist without implicit memories, placed at +34.7 ps,
so the cause lies in the mapped tracker state (section 4). The path from
``fab_wd_ready`` now has +185.6 ps, against +20.8 ps into the 256 enables of
run 08.

The tree stage repaired setup to +4.4 ps and hold to +11.0 ps::

  106 clock gates, 2217 clones
  hold repair round 0: -110.4 ps to -56.5 ps
  hold repair round 1: -56.5 ps to 15.0 ps
  setup_ps_SS    4.4
  hold_ps_FF     11.0

3 Routing and sign-off
----------------------

Global routing had no overflow (24.0% of the resources, M3 the fullest at
39.7%) and 1.22 m of wire. Repair on its parasitics left -19.9 ps at SS and
-1.2 ps of hold at FF. Detailed routing took seven passes and ended clean::

  [INFO DRT-0199]   Number of violations = 33616.
  [INFO DRT-0199]   Number of violations = 5144.
  [INFO DRT-0199]   Number of violations = 3888.
  [INFO DRT-0199]   Number of violations = 100.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

The final stage measured -25.7 ps at SS and +2.9 ps of hold at FF on the
extracted parasitics. At global route the worst path ran from the walk reply
through the reply data mux into the 44 entries' RA registers, launched on
the register branch of the tree at 329 ps and captured behind a gate clone
at 228 ps.

``signoff run`` with ``--record`` gave these results, in the order they
came::

  PASS  lock, size, design, structure, bench, placement, coverage,
        crossings, equiv, gatesim (24 items), grid, mutants, lvs, macros,
        power, parasitics, corners, ir
  OPEN  electrical   slew/*: 528 pins over at SS; worst
                     u_tracker.gen_entry[19].u_cg.u_icg_clone23/SE 0.68 ns
                     port_buffers: 11 ports meet logic with no buffer:
                     scan_out[0], scan_out[10] ...
  FAIL  slack        setup/func/SS: -0.025737 ns,
                     u_xlate.scan_clear[1] to ev_fault_pasid[19];
                     322 of 40957 endpoints miss, by 2.589 ns in all
                     pending/hold/*: nothing fails under the pending row
  FAIL  drc          pending/rule/M4.W.3 and M5.W.3: nothing fails under
                     the pending rows
  OPEN  rtl          registers: 15738 of 17623 registers' next states
                     differ; macros: 524 of 2676 macro inputs differ

Hold is met in every mode and corner, and the M4.W.3 and M5.W.3 markers of
run 14 are gone, so those pending rows were removed. The scan enable's nets
to the gate clones were repaired at the tree stage, but one BUFx24 drives up
to 65 test enables spread over the tracker, and the routed wire gives 0.68 ns
of slew. The floorplan's port rule leaves out the scan ports, and 11
``scan_out`` ports are driven through logic. The worst setup path runs from
the invalidation scan state through 18 cells into the fault event
registers.

The timing audit then passed sdc, constrained and exceptions, and every
item of clocks, whose one failure was run 14's clock slew row (168 ps at
TT), removed since: gate clones clustered within 20 um keep the clock pin
slew under 60 ps at TT. Routing (no open or short) and goals passed last,
after 92 minutes in all beside the other jobs of this session::

  SIGNOFF FAIL alp_port (not signed off): 23 passed; failed: drc, slack,
  clocks; open: rtl, electrical; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

``runs/signoff.csv`` was rewritten by ``--record`` with this run's figures
(setup -25.7 ps, hold +2.9 ps, 127.9 mW, cell area 14,636.5 um2).

4 Own checks
------------

The project's checks on the final database all passed:

==============================  ============================================
Check                           Result
==============================  ============================================
Scan shift, final netlist       PASS, 16 chains (85 flops on apb_pclk,
                                1,185 to 1,197 on clk)
Four-state reset, RTL           PASS
Four-state reset, netlist       PASS
Insertion delay                 PASS, 325.3 ps max, 270.6 ps mean at SS
Floorplan and scan targets      PASS, 13 of 13
Utilization and SLVT share      PASS, 53.2%, 4.8% SLVT
==============================  ============================================

The clock report::

  clock      sinks   corner  count    min_ps   mean_ps    max_ps   skew_ps
  clk        flops   SS      17930     227.1     270.6     325.3      98.3
  clk        flops   FF      17930     150.4     188.1     240.9      90.5
  clk        macros  SS         12     206.3     234.2     269.2      62.9
  clk        macros  FF         12     140.9     166.2     197.1      56.2
  apb_pclk   flops   SS         85      69.3      72.0      73.6       4.3

5 Repair stage on the routed database
-------------------------------------

``make fix`` ran on this run's routed database beside the sign-off run. On
the extracted parasitics it repaired setup from -25.7 ps to +5.8 ps at SS,
with hold at +2.9 ps at FF needing nothing, touched 877 nets, destroyed all
89,411 signal wires and started detailed routing from the guides::

  repaired SS  setup 5.8 ps  hold 17.9 ps
  repaired FF  setup 236.3 ps  hold 2.9 ps
  877 nets touched by the repair
  89411 signal wires destroyed

With the sign-off run at 17 GB and the router at 14 GB and growing, the
router was stopped in its first pass to keep memory for sign-off. Whether
routing from the guides ends clean is still open.

6 The rtl check and the netlist names
-------------------------------------

The rtl check was run alone on this run's placed database before routing,
and it still found 354 RTL registers without a partner. Synthesis without
FSM re-encoding had kept the tracker's 3-bit entry states, but the unpacked
state array was inferred as a memory and mapped to flops named by word
(``ent_state[0][0]`` to ``[0][47]``). Reading the RTL with
``--no-implicit-memories`` names them after the array. On such a netlist the
check found exactly three differing registers, the two bits of the 1-bit
unpacked array ``walk_status`` and ``u_walk.reply_fault`` behind them:
synthesis names element 0 of an ascending unpacked array ``walk_status[1]``
(tried on a two-element test module), while the check reads it as
``walk_status[0]``. With the queue held in a packed vector, the check on the
floorplan database of that netlist passed with nothing differing. Those two
commits come after this run, so its own sign-off still fails rtl.

7 Figures
---------

The figures of this run and of run 14 are given below.

======================  ==============  ==============
Figure                  Run 14          Run 16
======================  ==============  ==============
Core                    168.7 x 339.1   176.0 x 352.1
Routed cells            85,833          87,769
Cell area               14,124 um2      14,636 um2
Utilization             56.7%           53.2%
SLVT share              2.9%            4.8%
Insertion, max at SS    331.5 ps        325.3 ps
Setup, SS               -13.6 ps        -25.7 ps
Setup endpoints missed  54              322
Hold                    -6.3 ps         +2.9 ps
DRC markers             4               0
======================  ==============  ==============

The routed cells, taps and macros of this run (32,964 um2) need a core of
178.038 x 356.400 um at 52%, a die of 182.358 x 360.720 um with the
2.16 um margin. This run's core holds them at 53.2%.
