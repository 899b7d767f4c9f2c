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

![Routed layout, run 16](runs/16_final.png)

## Targets and results

The table gives each target of the specification against the latest
measurement. Layout figures come from run 16 of [runs/runs.csv](runs/runs.csv):
every stage rebuilt from an empty build folder with the flow of commit
458bd65, then `signoff run` in full with `--record`, and the project's own
checks on the final database. Timing is sign-off's own, on extracted
parasitics, at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps
uncertainty) for setup and at all three corners for hold. SRAM timing rests
on the kit's typical view, so those figures are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, base | 1.111 ns at SS, setup | -25.7 ps, 322 endpoints (open) | run 16, signoff slack |
| Core clock, ECO | 1.0667 ns at SS | not started | |
| Hold | at FF, 8 ps uncertainty | met, +2.9 ps | run 16, signoff slack |
| Clock insertion delay | at most 350 ps | 325.3 ps max, 270.6 ps mean at SS | run 16, clock report |
| SLVT share | at most 28% (base under 20%) | 4.8% | run 16, cell report |
| Outline | 2:1 rectangle at 52% utilization | core 176.0 x 352.1 um (2.001:1), 53.2% after routing; 178.038 x 356.400 um declared at freeze | run 16 |
| Layers | signals M1-M7, power M8-M9 | signals M1-M7 (M1 for pin access only); straps M5-M9 | run 16, floorplan check |
| Routing overflow | none before detailed routing | 0; detailed route 0 markers | run 16 |
| Static IR drop | 3% per rail | 1.59% on VDD, 1.85% on VSS | run 16, signoff ir |
| Power | | 127.9 mW on the workload | run 16, signoff power |
| Placed cells | about 50,000 (estimate) | 70,598 placed, 87,769 after routing | run 16 |
| Commands a cycle | at least 1.0 | 1.000 | bench, workload |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 | bench, workload |
| Write bytes a cycle on fab_wd | at least 32.0 | 32.00 | bench, workload |
| Hit latency | at most 7 cycles | 6 | bench, workload |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 85% (4 and 3 survivors) | run 16, signoff mutants |
| Coverage | 90% of lines and branches | 100% lines, 99.8% branches (one branch left) | run 16, signoff coverage |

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

Run 16, the first pass on the frozen outline, reached GDS with a clean
detailed route and ran `signoff` in both modes: SIGNOFF FAIL, with setup
failing, rtl and electrical open, and drc failing only on the two pending
rows of run 14's markers, which are gone and whose rows were removed. Each
miss stands in `signoff/pending` with its figure. The clocks check passed
every item (its one failure was run 14's clock slew row, now removed), as
did sdc, constrained, exceptions, routing and goals: 23 checks passed in
all. `runs/signoff.csv` holds run 16's figures (`--record`), among them
-25.7 ps of setup, +2.9 ps of hold and 127.9 mW.

Closed: the specification, interface and review documents; the protocol
models; the full RTL; the testbench, with mutants and coverage passing; the
constraints of both modes; the flow from synthesis to GDS and the timing
views; hold, clock slew and port skew, DRC, LVS, the power grid, IR drop,
equivalence, crossings, structure, gate-level simulation, routing and the
constraints at sign-off (run 16); the clock tree within the insertion cap; the scan shift
simulation (16 chains), the four-state reset simulation on RTL and netlist,
and the floorplan and scan check on the final database.

Open, as measured in run 16:

- Setup misses by 25.7 ps at SS on 322 endpoints (2.59 ns in all). The worst
  paths run from the invalidation scan state (`u_xlate.scan_clear`) through
  18 cells into the fault event registers, and from the walk reply into the
  tracker's RA registers, which sit behind gate clones and are clocked up to
  100 ps before the register branch that launches them. `make fix`, the
  repair stage on the routed database, reached +5.8 ps on the extracted
  parasitics in run 16, but its detailed route from the guides was stopped
  before its first pass ended, to keep memory for the sign-off run.
- The `rtl` check fails on run 16's netlist (15,738 registers differ): the
  tracker's state array was mapped as a memory, and its flops lost the
  RTL's names. Commits 804c464 and 3ab5460 fix that; on their netlist the
  check passed with nothing differing, on a floorplan database (run 17).
- Electrical: 528 pins over the slew limit at SS, the gate clones' test
  enables, up to 65 on one net behind one BUFx24 (0.68 ns); and the
  buffer rule at the floorplan left out 11 `scan_out` ports that meet
  logic.
- Run 17, the freeze netlist, stopped after the clock tree at -80 ps: two
  write banks were clocked after their launching flops, and hold repair on
  their inputs cost setup.
- The 937.5 MHz ECO has not started.

Known weaknesses: `alp_egress_req` and `alp_egress_rsp` carry two copies of
the same read-ahead pick logic; the tracker is not fenced and its flops
spread 162 x 170 um (run 16's placement) against the plan's 100 um; the
congestion heat map could not be drawn, since `save_image` fails in an
off-screen GUI session (GUI-0078), so the run records give the global
router's layer table instead; the signal-layer item of the floorplan check,
rewritten for routed wires, has not been seen to fail on a bad input.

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
