# Porthmadog-ALP

Porthmadog-ALP is the coherent accelerator port of a server processor, with
on-port address translation. Device commands arrive as 256-bit link-layer
flits on the west edge, each command's effective address and PASID are
translated in a 4-way, 1,024-entry translation cache of four 256x128 SRAMs,
a 44-entry command tracker orders and tracks every command in flight, and
cache-line requests leave on the coherent fabric on the east edge, with
256-bit data each way through eight 64x256 buffer banks. Registers sit on APB
on the south edge. The block is built flat in ASAP7 for sign-off at 900 MHz
and a timing ECO to 937.5 MHz.

![Routed layout, run 18](runs/18_final.png)

## Targets and results

The table gives each target of the specification against the latest
measurement. Layout figures come from run 18 of [runs/runs.csv](runs/runs.csv):
the freeze netlist taken from the floorplan to GDS with the flow of commit
7a713b8, then `signoff run` in full with `--record`, and the project's own
checks on the final database. Timing is sign-off's own, on extracted
parasitics, at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps
uncertainty) for setup and at all three corners for hold. SRAM timing rests
on the kit's typical view, so those figures are estimates. Run 16, the pass
before the freeze, is given where it measured better.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, base | 1.111 ns at SS, setup | -102.1 ps, 215 endpoints (open); run 16 -25.7 ps | run 18, signoff slack |
| Core clock, ECO | 1.0667 ns at SS | not started | |
| Hold | at FF, 8 ps uncertainty | -4.4 ps on 8 scan inputs (open); run 16 +2.9 ps | run 18, signoff slack |
| Clock insertion delay | at most 350 ps | 362.9 ps max, 262.1 ps mean at SS (open); run 16 325.3 ps | run 18, clock report |
| Port skew | port registers near the mean arrival (sign-off's bound, 55.6 ps at 900 MHz) | 99 ps at SS on `fab_req_addr[16]` (open) | run 18, signoff clocks |
| SLVT share | at most 28% (base under 20%) | 4.7% | run 18, cell report |
| Outline | 2:1 rectangle at 52% utilization | core 176.0 x 352.1 um (2.001:1), 53.3% after routing; 178.038 x 356.400 um declared at freeze | run 18 |
| Layers | signals M1-M7, power M8-M9 | signals M1-M7 (M1 for pin access only); straps M5-M9 | run 18, floorplan check |
| Routing overflow | none before detailed routing | 0; detailed route 0 markers | run 18 |
| Static IR drop | 3% per rail | 1.51% on VDD, 1.65% on VSS | run 18, signoff ir |
| Power | | 128.4 mW on the workload (87.1 mW in the SRAMs) | run 18, signoff power |
| Placed cells | about 50,000 (estimate) | 70,250 placed, 87,963 after routing | run 18 |
| Commands a cycle | at least 1.0 | 1.000 | bench, workload |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 | bench, workload |
| Write bytes a cycle on fab_wd | at least 32.0 | 32.00 | bench, workload |
| Hit latency | at most 7 cycles | 6 | bench, workload |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 85% (4 and 3 survivors) | run 18, signoff mutants |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches (one branch left) | run 18, signoff coverage |

A stream of 128-byte writes carries at most 28.4 bytes of write data a cycle
on the link, because each write needs half a header flit; the port takes a
full 32-byte flit every cycle. The specification records this as a limit of
the link format.

## Status

The block is not signed off. RTL freeze is declared at commit 3ab5460, the
last RTL change; after it, an RTL change needs a reason from a report, a
review or a failing test. At freeze:

| Item | Value | Source |
|---|---|---|
| Routed standard cells and taps | 14,637 um2 of 87,769 cells and 261 um2 of taps | run 16 |
| Macros | 18,067 um2 (12 SRAMs) | run 16 |
| Placed standard cells | 70,230 on the freeze netlist (70,598 in run 16) | runs 17 and 16 |
| Tracker | 44 entries | `TRACKER_ENTRIES` |
| Outline at 52% of 32,964 um2, 2:1 | core 178.038 x 356.400 um, die 182.358 x 360.720 um | run 16 |

The floorplan still draws the core of 175.986 x 352.080 um that run 14's
routed area gave. It moves to the declared outline once that outline stands
among the specification's limits.

Run 18 took the freeze netlist to GDS with a clean detailed route and ran
`signoff` in both modes: SIGNOFF FAIL, 24 checks passed, with slack,
clocks and electrical failing, and rtl failing only on the pending rows of
run 16, which are gone and whose rows were removed. Each miss stands in `signoff/pending`
with its figure. The rtl check now passes with no register or SRAM input
differing, every port has its buffer, and drc, lvs, grid, ir, power,
equivalence, gate-level simulation, crossings, sdc, constrained and
exceptions pass. `runs/signoff.csv` holds run 18's figures (`--record`).

Closed: the specification, interface and review documents; the protocol
models; the full RTL; the testbench, with mutants and coverage passing; the
constraints of both modes; the flow from synthesis to GDS and the timing
views; DRC, LVS, the power grid, IR drop, equivalence against the RTL and
the synthesized netlist, crossings, structure, gate-level simulation, port
buffers and the constraints at sign-off (run 18); the scan shift simulation
(16 chains), the four-state reset simulation on RTL and netlist, and the
floorplan and scan check on the final database.

Open, as measured in run 18:

- Setup misses by 102.1 ps at SS on 215 endpoints (6.24 ns in all). The
  worst paths run from flops on the register branch of the tree, clocked up
  to 384 ps, into the tracker's RA registers behind entry gates clocked at
  199 ps, and the worst of them passes an HB4xp67 hold cell that the hold
  repair after global routing put on a shared net. Run 16 missed by
  25.7 ps on the same kind of path.
- Hold misses by 4.4 ps at FF on 8 scan inputs.
- The insertion delay reaches 362.9 ps at SS (350 allowed), and port
  registers are clocked up to 99 ps from the mean (55.6 ps allowed), on a
  register branch whose last net runs from a repeater to 11 leaf buffers.
- Slew: 88 pins over 0.32 ns at SS (528 in run 16), behind hold cells and
  on the entry gates' test enables.
- The 937.5 MHz ECO has not started.

Commits dab30c9 and 587507c, after run 18, were judged at global route only
(runs 19 and 20): a delay buffer ahead of each gate clone's clock for each
20 ps by which its flops led the ungated ones (gated flops 3.8 ps early on
average, against 39.2 ps), and hold repair after global routing with the
two smallest delay cells. On the same placed database the global route
stage then ended at -49.6 ps at SS, against -110.8 ps in run 18. Neither
has been detailed-routed, and two SRAMs were left only 11 and 13 ps ahead
of their flops by the tap choice in run 19.

Known weaknesses: `alp_egress_req` and `alp_egress_rsp` carry two copies of
the same read-ahead pick logic; the tracker is not fenced; the congestion
heat map could not be drawn, since `save_image` fails in an off-screen GUI
session (GUI-0078), so the run records give the global router's layer
table instead; the signal-layer item of the floorplan check, rewritten for
routed wires, has not been seen to fail on a bad input; 9,041 of run 18's
12,696 hold buffers of the tree stage sit on scan links, all of them
HB4xp67.

## Using the repository

The flow is own Yosys and OpenROAD Tcl, one script per stage, driven by make.
Each stage saves a database under `build/flow/` and is redone only when the
content of its inputs changes.

| Command | Does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, global placement, chain stitching, repair and legal placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make paths` | worst path of each critical group and the tracker's extent, on the placed design |
| `make cts`, `make route`, `make fix`, `make final` | clock tree with hold repair, routing, repair on the routed database, final database and GDS |
| `make views` | Liberty timing views at SS and FF, one corner a session |
| `make signoff` | every stage to GDS, the full `signoff run`, and the project's own checks |
| `make model` | the two Murphi models of the protocol (rumur; outside CI) |
| `make ci` | the test command: what continuous integration runs |
| `scripts/check_reset_x.sh rtl` | four-state reset simulation in Icarus |
| `scripts/check_scan_shift.sh NETLIST.v` | scan shift through all sixteen chains |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage`, the
flow through legal placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check with its
deliberately bad case. It ends with a line of passed and failed steps.
`.ci/run` installs what is missing and calls it.

Required tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, ImageMagick, and rumur for `make model`. The ASAP7 platform files
are read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`);
run-time copies go under `build/`.

`make signoff` rebuilds every stage from a clean checkout, runs
`signoff run` in full into `build/so_full`, and then the project's own
checks: the scan shift simulation and the four-state reset simulation on the
final netlist (the latter on the RTL too), the insertion delay report, the
floorplan and scan check, and the utilization and SLVT report. The block is
implemented flat, as one level, so flat timing is sign-off's own timing of
that level and no script of the project's stands in for it.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | own models of the two SRAM macros, which overwrite on a write |
| `tb/` | the self-checking testbench and reference model |
| `model/` | protocol models in Murphi |
| `constraints/` | one SDC a mode, `func` and `shift` |
| `flow/` | one Tcl script a stage |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | the deliberately bad inputs that each own check must fail on |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
