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

![Routed layout of the base, run 25](runs/25_final.png)

## Targets and results

The table gives each target of the specification against the latest
measurement of both revisions. Run 25 rebuilt the base from an empty build
folder (the stages and their commits are listed in its record) and
ran ECO round 1 on its final database (commit 29778ee for both). Timing is on
extracted parasitics at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps
uncertainty) for setup and at the fast corner for hold. SRAM timing rests
on the kit's typical view, so those figures are estimates.

| Target | Specification | Base, 900 MHz | ECO, 937.5 MHz | Source |
|---|---|---|---|---|
| Setup at SS | 1.111 ns; 1.0667 ns after the ECO | +9.6 ps after 148 SLVT swaps (-23.8 ps as routed) | +18.8 ps in the round's report, +7.0 ps at sign-off, after 717 more SLVT swaps (the base at 1.0667 ns: -34.7 ps on 320 endpoints) | run 25, final stage, round 1 and signoff slack |
| Hold at FF (and SS) | 8 ps uncertainty | +3.7 ps (+9.9 ps at SS), after 38 RVT swaps and 96 delay cells on the routed database | +3.7 ps (+9.9 ps at SS) | run 25, final stage and round 1 |
| Clock insertion delay | at most 350 ps | 334.8 ps max, 286.6 ps mean at SS; 245.8 and 196.6 ps at FF | the base's tree, unchanged | run 25, clock report |
| Clock spread | clk flops within 60 ps (flow's aim) | 73.4 ps at SS, 72.4 ps at FF | as the base | run 25, clock report |
| Port registers | within sign-off's port-skew bound | 261.5 to 325.9 ps against a mean of 284.9 ps at SS | as the base | run 25, clock report |
| SRAM lead | 30 to 70 ps ahead of the launching flops (flow's aim) | 22.4 to 90.3 ps; six of twelve inside at both corners | as the base | run 25, clock report |
| SLVT share | at most 28% (base under 20%) | 4.8% | 5.7% | run 25, cell report and round 1 |
| Touched instances | at most 4% over all ECO rounds | | 717 of 81,481 cells (0.88%), all threshold swaps | run 25, round 1 |
| Outline | 2:1 rectangle at 52% utilization; die 65,450 to 66,000 um2, aspect 1.99 to 2.01 | die 181.332 x 362.880 um, 65,802 um2, aspect 2.0012; 50.5% | the same | run 25, floorplan check and cell report |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7 routed (M1 for pin access); straps M1, M2, M5-M9 | the same wires | run 25, floorplan check |
| Routing | no overflow before detailed routing, no marker after | 0 overflow; 0 markers after five passes, and 0 after the fix stage's incremental route | no wire moved | run 25, route and fix stages |
| Hold cells | reported apart | 4,201: 3,201 HB3 at the tree stage, 1,000 HB2 at global routing and in the fix stage | no cell added | run 25, final netlist |
| ECO headroom | base SLVT under 20%, density under 70% and routing under 85% in the tracker and lookup | 4.8%; 54.8% and 50.2%; 24.2% and 16.6% of track length | | run 25, headroom report |
| Commands a cycle | at least 1.0 | 1.000 | the same netlist function | bench, workload |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 | | bench, workload |
| Write bytes a cycle on fab_wd | at least 32.0 | 31.75 (one transfer short at the window's edge, within the bench's allowance) | | bench, workload |
| Hit latency | at most 7 cycles | 6 | | bench, workload |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (1 and 1 survivors) | | run 25, signoff mutants |
| Coverage | 90% of lines and branches | passed, 3 of 3 items | | run 25, signoff coverage |
| Static IR drop | 3% per rail | 1.48% on VDD, 1.22% on VSS | 1.54% on VDD, 1.27% on VSS (at the ECO period) | run 25, signoff ir |
| Power | | 126.2 mW on the workload at 900 MHz (56 mW of it in the SRAMs, by the specification's figures) | 129.2 mW on the workload at 937.5 MHz | run 25, signoff power |
| Port skew | sign-off's bound, 55.6 ps at 900 MHz | 42.1 ps at SS, 44.2 ps at FF | 42.1 ps at SS (53.3 ps allowed at 937.5 MHz) | run 25, signoff clocks |
| Sign-off | SIGNOFF PASS | FAIL: 27 checks passed, goals failed on the fab_wd write figure alone | FAIL: 28 checks passed, goals failed on the same bench figure alone | run 25, `signoff run` in full |

A stream of 128-byte writes carries at most 28.4 bytes of write data a cycle
on the link, because each write needs half a header flit; the port takes a
full 32-byte flit every cycle. The specification records this as a limit of
the link format.

## Status

Neither revision is signed off, and release 1.0 is not declared. Run 25's
base passed 27 of sign-off's checks in one full `signoff run` (every check
of layout, timing, DRC, LVS, IR drop, power, equivalence, the benches and
mutants), and failed only the goals check, on one figure of the bench:
127 write beats on `fab_wd` in the 128-cycle write window, 31.75 bytes a
cycle against 32 (run 24 read 32.00). That figure stands in
`signoff/pending` for both configurations, with its cause not yet found.
The ECO revision's full `signoff run` (round 1 on the same base) passed 28
checks, among them slack at 1.0667 ns (+7.0 ps of setup at SS), frozen
(ports, pins, pin order, outline, logic and clock tree kept), equivalence,
clocks, electrical, DRC, LVS, power (129.2 mW) and IR drop, and failed only
goals on the same bench figure; its touched share is 0.88% and its period
1.0667 ns, both within its own goals. The runs were made stage by stage with fixes between them, as
run 25's record lists, so one `make signoff` from a clean checkout has not
yet been run at the latest commit.

RTL freeze is declared at commit 3ab5460, the last RTL change; after it, an
RTL change needs a reason from a report, a review or a failing test. The
outline of the freeze stands among the specification's limits (die area
and aspect), and the floorplan draws it:

| Item | Value | Source |
|---|---|---|
| Routed standard cells, taps and macros | 32,965 um2 | run 16 |
| Die, twice as tall as wide | 181.332 x 362.880 um, 65,802 um2 | specification, section 8.1 |
| Core, 2.16 um margins | 177.012 x 358.560 um, 51.9% of it for the routed area | specification, section 8.1 |
| Tracker | 44 entries | `TRACKER_ENTRIES` |

The base's flow now ends with three stages on the routed database, none of
which moves a wire it does not have to: threshold swaps to SLVT for setup
and to RVT for hold (`flow/swap.tcl`), delay cells on the hold misses that
remain with an incremental route (`flow/fix.tcl`), and SLVT swaps of the
drivers of pins near the slew limit (`flow/limits.tcl`). The ECO's round 1
(`eco/round1.tcl`) swaps thresholds only; round 2 (`eco/round2.tcl`, sizing
and delay cells with an incremental route) is written for what round 1
might leave, was not needed, and has not run to its end.

Closed: the specification, interface and review documents; the protocol
models; the full RTL; the testbench, with mutants and coverage passing; the
constraints of both modes and both revisions; the flow from synthesis to
GDS and the views of both revisions; setup and hold at 900 MHz in both modes at both corners, slew,
capacitance and fanout, routing, DRC, LVS, IR drop, power, the power grid,
equivalence against the RTL and the synthesized netlist, crossings,
structure, gate-level simulation, clocks with port skew, and the
constraints, all at sign-off on run 25's base; the scan shift
simulation (16 chains), the four-state reset simulation on RTL and netlist,
the floorplan and scan check, the cell report and the headroom report on
the base's final database, and the SRAM place check, cell report and scan
shift on the ECO's (run 25).

Open:

- The bench's write figure on `fab_wd` (31.75 bytes a cycle, 32 wanted)
  fails sign-off's goals on both revisions, the only check that fails on
  either; see above.
- The clock report fails on the flow's own aims, not on the
  specification's cap: the latest clk flop is at 334.8 ps at SS (330 ps
  aimed at, 350 ps allowed), the clk flops spread over 73.4 ps at SS and
  72.4 ps at FF (60 aimed at), and six SRAMs lie outside 30 to 70 ps of
  lead (write banks 0 and 1 by 90.3 and 89.0 ps at SS, read banks 0 to 2
  by 22.4 to 29.1 ps at FF, way 2 by 29.7 ps at SS). It stands in
  `signoff/pending`.
- The tracker is not fenced: three fenced placements diverged, missed
  timing or failed legalization (run 21); the tree balances without the
  fence (2,062 gate clones).
- The credits run's backlog case, which requires one egress flit in every
  cycle of a 90-cycle window, passes with the bench's seed and fails with
  seeds 2, 4 and 5 (89 flits in 90 cycles, where interleaved read data
  held the bank of the oldest waiting flit). Either the RTL misses the Port
  Interface's section 3.3 under bank conflicts or that section must bound
  its promise; `tb/README.rst` lists the case.

Known weaknesses: two mutants survive the bench (way 3's chip enable held
at 1, and a buffer line's present bit left set when read), since neither
shows at the ports; `alp_egress_req` and `alp_egress_rsp` carry two copies
of the same read-ahead pick logic; the congestion heat map could not be
drawn, since `save_image` fails in an off-screen GUI session (GUI-0078), so
the run records give the global router's layer table instead; the headroom
report's routing figure is routed wire over track length, with no allowance
for the power straps; the tap choice rests on an estimate corrected once
from the leads as built; the swap procs check hold at FF and the ECO round
adds the check at SS, but the base's swap stage does not (its hold at SS
was +9.9 ps); the limits stage left 61 pins between 304 and 320 ps of slew
after its swaps, and its log does not say why each was left; every stage that reads
the RVT views logs some 400 lines of ORD-2056 warnings for RVT cells
without masters in the database, and 28 STA-1111 warnings because the
kit's two fast RVT views of the simple cells share a library name and
differ from the slow view in the XOR, XNOR and half adder arcs, which the
swaps therefore leave alone; `eco/round2.tcl` has not been run since it
was reworked; the hold restore was made one procedure after run 25 (commit
1bd6d73), so the swap stage has not run at that commit, while the limits
stage rerun on run 25's fixed database gave the same list.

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
| `make cts`, `make route`, `make swap`, `make fix`, `make limits`, `make final` | clock tree with the scan enable tree and hold repair; routing; threshold swaps for setup and hold, delay cells for the hold misses left (incremental route) and SLVT drivers for pins near the slew limit, all on the routed database; final database and GDS of the base |
| `make eco` | the 937.5 MHz ECO rounds on the base's final database (`ECO_ROUNDS`, round 1 by default) |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist and SPEF of both revisions (`make base-views`, `make eco-views`) |
| `make signoff` | every stage of both revisions, both `signoff run` configurations, and the project's own checks on both final databases (`make base-signoff`, `make eco-signoff`) |
| `make clock-report`, `make headroom-report`, `make cell-report` | insertion delay, spread and SRAM leads by sink group; ECO headroom in the tracker and lookup; utilization and SLVT share |
| `make pin-table` | the integration notes' pin table from the final database |
| `make model` | the two Murphi models of the protocol (rumur; outside CI) |
| `make ci` | the test command: what continuous integration runs |
| `scripts/check_reset_x.sh rtl` | four-state reset simulation in Icarus |
| `scripts/check_scan_shift.sh NETLIST.v` | scan shift through all sixteen chains |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage`
beside the layout steps: the flow through legal placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its two deliberately bad cases. It
ends with a line of passed and failed steps. `.ci/run` installs what is
missing and calls it. On a clean clone of commit 95e1694 with an empty
HOME, at four threads beside a full `signoff run`, `.ci/run` passed in 23
minutes 14 seconds (20 minutes 28 seconds at commit 1f099d9, beside a
detailed route), against an aim of 20 minutes.

Required tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, ImageMagick, and rumur for `make model`. The ASAP7 platform files
are read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`);
run-time copies go under `build/`.

`make signoff` rebuilds every stage from a clean checkout, runs
`signoff run` in full on the base into `build/so_full`, then the ECO's
rounds and `signoff run signoff/alp_port_eco.toml` into `build/so_eco`, and
the project's own checks on each final database: the scan shift simulation,
the four-state reset simulation (on the RTL and the base netlist), the
clock report (the ECO's against the 350 ps cap, since its tree is the
base's), the floorplan and scan check, the cell report, the headroom report
and, for the ECO, the SRAMs' places against the base's. The block is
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
| `eco/` | the 937.5 MHz ECO: its SDCs, rounds and make rules |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | the deliberately bad inputs that each own check must fail on |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
