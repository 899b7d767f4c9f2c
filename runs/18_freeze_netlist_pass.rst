Run 18: full pass on the freeze netlist
=======================================

1 Cause
-------

Run 16 was the full pass on the outline of the RTL freeze, but on the netlist
before the freeze, and run 17 stopped after the clock tree of the freeze
netlist at -80 ps. This run took the freeze netlist (synthesis of run 17)
from the floorplan to GDS and sign-off, with three changes:

- a buffer between each chain's last flop and its ``scan_out`` port
  (commit 87af967);
- the SRAM clock tap choice counts the wire from the chosen net to the
  macro's clock buffer, and setup is repaired once more after hold repair
  in the tree stage (commit a73c455);
- ``scan_en`` is freed for the design repair after global routing
  (commit 7a713b8).

It ran on eight threads, stage by stage with make, in an empty build folder
seeded with run 17's synthesis output.

2 Placement and clock tree
--------------------------

Placement reached 49.2% with 70,250 cells and +34.7 ps at SS with ideal
clocks, as in run 17 with the 16 scan output buffers added. The floorplan
and scan check traced all 16 chains through the new buffers.

With the branch wire counted, every SRAM now leads its launching flops
(run 17 in brackets)::

  macro                                 flops  flops_ss   sram_ss   lead_ss   lead_ff
  u_rbuf.gen_bank[0].u_bank.u_macro       261     289.9     249.2      40.7      27.2  (36.6)
  u_rbuf.gen_bank[1].u_bank.u_macro       259     290.1     257.0      33.1      22.4  (41.2)
  u_rbuf.gen_bank[2].u_bank.u_macro       263     289.7     230.3      59.5      48.9  (73.2)
  u_rbuf.gen_bank[3].u_bank.u_macro       216     288.1     219.1      68.9      54.1  (73.3)
  u_wbuf.gen_bank[0].u_bank.u_macro        67     321.9     263.3      58.6      47.9  (33.7)
  u_wbuf.gen_bank[1].u_bank.u_macro       225     298.1     228.6      69.5      52.8  (-11.6)
  u_wbuf.gen_bank[2].u_bank.u_macro       260     294.2     259.1      35.1      31.7  (-10.7)
  u_wbuf.gen_bank[3].u_bank.u_macro       263     294.1     241.0      53.0      47.5  (30.8)
  u_xlate.gen_way[0].u_way.u_macro         81     305.3     259.9      45.5      44.3  (54.8)
  u_xlate.gen_way[1].u_way.u_macro         85     303.6     267.8      35.9      35.4  (56.1)
  u_xlate.gen_way[2].u_way.u_macro        112     296.3     273.9      22.3      22.4  (13.6)
  u_xlate.gen_way[3].u_way.u_macro        113     296.0     233.0      63.1      49.8  (12.6)

The stage ended at -15.4 ps at SS, TNS -23 ps, and -21.2 ps of hold at FF
(run 17: -80.0 ps, TNS -3.6 ns, +11.9 ps), after 12,699 hold buffers and a
last setup repair that took back most of what they cost::

  hold repair round 0: -136.0 ps to -83.4 ps
  hold repair round 1: -83.4 ps to 15.0 ps
  setup_ps_SS    -15.4
  hold_ps_FF     -21.2

3 Routing
---------

Global routing had no overflow. Its parasitics read -32.2 ps at SS before
repair (TNS -951 ps), into the chip enable of write bank 1. The design
repair with ``scan_en`` freed found 16 slew violations and added 18 buffers.
Setup repair reached +0.004 ps, but hold repair then put 172 HB4xp67 delay
cells on the design, and the stage ended far worse::

  [INFO RSZ-0032] Inserted 172 hold buffers.
  hold repair round 0: -26.7 ps to 10.0 ps
  global route SS  setup -110.8 ps  hold 15.8 ps
  global route FF  setup 215.1 ps  hold 5.9 ps

Detailed routing took seven passes and ended clean (33,582, 5,211, 3,566,
82, 8, 8 and 0 violations), with no antenna violation. The final stage read
-102.1 ps at SS and -4.4 ps of hold at FF on the extracted parasitics
(TNS -6.24 ns). Its worst path shows both causes::

  384.10 ^ u_tracker.wk_fault_entry[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  ...
  113.43 1189.72 v hold32627/Y (HB4xp67_ASAP7_75t_L)
  ...
  1349.55 ^ u_tracker.ent_ra[1496]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1309.93 ^ u_tracker.ent_ra[1496]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -102.11   slack (VIOLATED)

The launching flop is clocked 384 ps after the edge, on a register branch
whose last net runs from a repeater to 11 leaf buffers (103 ps across it),
while the captured RA register sits behind an entry's gate and is clocked
at 199 ps. The hold cell, one of the 172 placed after global routing,
drives both this path and a neighbouring scan input. Every one of the
12,867 hold buffers of the run is an HB4xp67, the largest of the kit's
delay cells (about 55 ps at SS and 30 ps at FF for a light load, 113 ps
here behind a weak driver).

4 Sign-off
----------

``signoff run`` with ``--record`` gave these results, in the order they
came::

  PASS  lock, size, design, structure, bench, coverage, crossings, equiv,
        gatesim (24 items), mutants, placement, grid, lvs, parasitics,
        corners, macros, drc, power, ir, exceptions, constrained, sdc
  FAIL  electrical   pending/port_buffers: nothing fails under the pending
                     row; slew/func/SS: 88 pins over; worst
                     rd_beat_entry[5]$_DFF_P_/D 0.3817 ns (at most 0.32),
                     hold24449/Y 0.3734 ns; slew/func/FF: 184 pins over;
                     worst u_tracker.gen_entry[4].u_cg.u_icg/SE 0.3674 ns
  FAIL  slack        setup/func/SS: -0.10211 ns, 215 of 40842 endpoints
                     miss, by 6.241 ns in all; hold/func/FF and
                     hold/shift/FF: -0.004407 ns,
                     u_ingress.wb_wr_data[73] to wb_wr_data[95]/SI;
                     8 of 40842 endpoints miss
  FAIL  rtl          pending/registers, pending/macros: nothing fails
                     under the pending rows
  FAIL  clocks       port_skew/func/SS/clk: 0.099245 ns (at most 0.05555),
                     fab_req_addr[16] at 0.3614, mean 0.2621; 150 of 1266
                     port registers over
  PASS  routing, goals
  SIGNOFF FAIL alp_port (not signed off): 24 passed; failed: rtl, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

Power was 128.4 mW on the workload at TT (87.1 mW of it the SRAMs' stated
figures) and IR drop 1.51% on VDD and 1.65% on VSS. The run took 83 minutes
beside run 20's global route, the routing check the longest (4,792 s).

The rtl check passed with nothing differing, and the 16 scan output
buffers cleared the port buffer item, so those three pending rows were
removed. Slew misses fell from 528 pins to 88 at SS with ``scan_en`` freed
for the repair after global routing, but 0.35 to 0.37 ns remain on
untouched entry gates' test enables at TT and FF, and a few hold cells
drive more than their limit. Hold misses by 4.4 ps at FF on scan links
only. The port skew failure and the insertion delay over 350 ps (section 5)
come from the same register branch as the worst setup path's launch.

5 Own checks
------------

==============================  ============================================
Check                           Result
==============================  ============================================
Scan shift, final netlist       PASS, 16 chains (85 flops on apb_pclk,
                                1,188 to 1,192 on clk)
Four-state reset, RTL           PASS
Four-state reset, netlist       PASS
Insertion delay                 FAIL, 362.9 ps max, 262.1 ps mean at SS
                                (run 16: 325.3 and 270.6 ps)
Floorplan and scan targets      PASS, 13 of 13
Utilization and SLVT share      PASS, 53.3%, 4.7% SLVT, 87,963 cells,
                                14,676.6 um2 of cells
==============================  ============================================

6 Outcome
---------

The freeze netlist reached GDS clean and passed the rtl check, but timing
is worse than run 16's: the tree stage's gated flops 39 ps early, hold
cells after global routing on shared nets, and a register branch with a
103 ps leaf net. Runs 19 and 20 (their record) address the first two at
global route. Still to do: a tap choice that checks each SRAM's lead as
built, the long leaf net of the register tree, and a setup repair after
the hold repair of the route stage.
