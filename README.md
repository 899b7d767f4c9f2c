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

![Routed layout of the base, run 34 (signed off)](runs/34_final.png)

## Targets and results

The table gives each target of the specification against the latest
measurement of both revisions. Runs 34 and 35 each built every stage of
both revisions from an empty build folder with one `make signoff THREADS=7`
on a clean clone of commit d307b38, ran ECO round 1 on the base's final
database, and signed off both revisions (runs/34_35_release.rst). Both gave
the same stage results, so one column serves both. Timing is on extracted
parasitics at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps
uncertainty) for setup and at the fast corner for hold. SRAM timing rests
on the kit's typical view, so those figures are estimates.

| Target | Specification | Base, 900 MHz | ECO, 937.5 MHz | Source |
|---|---|---|---|---|
| Setup at SS | 1.111 ns; 1.0667 ns after the ECO | +14.5 ps after 892 SLVT swaps (-71.3 ps as routed) | +2.3 ps after 148 more SLVT swaps (the base at 1.0667 ns: -29.8 ps on 69 endpoints) | runs 34 and 35, signoff slack |
| Hold at FF (and SS) | 8 ps uncertainty | +5.2 ps (+13.8 ps at SS), after 19 delay cells on the routed database | +3.8 ps (+13.8 ps at SS) | runs 34 and 35, signoff slack |
| Clock insertion delay | at most 350 ps | 330.9 ps max, 286.6 ps mean at SS; 241.6 and 194.5 ps at FF | the base's tree, unchanged | runs 34 and 35, clock report |
| Clock spread | clk flops within 60 ps (flow's aim) | 72.2 ps at SS, 73.0 ps at FF | as the base | runs 34 and 35, clock report |
| Port skew | sign-off's bound, 55.6 ps at 900 MHz, 53.3 ps at 937.5 MHz | 42.3 ps at SS, 46.6 ps at FF | 42.3 ps at SS, 46.6 ps at FF | runs 34 and 35, signoff clocks |
| SRAM lead | 30 to 70 ps ahead of the launching flops (flow's aim) | 26.6 to 73.4 ps; six of twelve inside at both corners | as the base | runs 34 and 35, clock report |
| SLVT share | at most 28% (base under 20%) | 5.7% | 5.9% | runs 34 and 35, cell report |
| Touched instances | at most 4% over all ECO rounds | | 148 of 82,138 cells (0.18%), all threshold swaps | runs 34 and 35, signoff frozen and goals |
| Outline | 2:1 rectangle at 52% utilization; die 65,450 to 66,000 um2, aspect 1.99 to 2.01 | die 181.332 x 362.880 um, 65,802 um2, aspect 2.0012; 50.6% | the same | runs 34 and 35, floorplan check and cell report |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7 routed (M1 for pin access); straps M1, M2, M5-M9 | the same wires | runs 34 and 35, floorplan check |
| Routing | no overflow before detailed routing, no marker after | 0 overflow; 0 markers after five passes, and 0 after the fix stage's incremental route (at its third try, after two DRT-1231 stops) | no wire moved | runs 34 and 35, route and fix stages |
| Hold cells | reported apart | 3,684 in the final netlist: 3,278 HB3 from the tree stage, 390 from global routing and 19 from the fix stage, by the stage logs (three of them gone by the final netlist, not traced) | no cell added | runs 34 and 35, final netlist and stage logs |
| ECO headroom | base SLVT under 20%, density under 70% and routing under 85% in the tracker and lookup | 5.7%; 56.2% and 52.7%; 26.5% and 17.4% of the track length that power leaves free | | runs 34 and 35, headroom report |
| Commands a cycle | at least 1.0 | 1.000 | the same netlist function | runs 34 and 35, signoff goals |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 | | runs 34 and 35, signoff goals |
| Write bytes a cycle on fab_wd | at least 32.0 | 32.00 | | runs 34 and 35, signoff goals |
| Hit latency | at most 7 cycles | 6 | | runs 34 and 35, signoff goals |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (1 and 1 survivors) | | runs 34 and 35, signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | | runs 34 and 35, signoff coverage |
| Static IR drop | 3% per rail | 1.21% on VDD, 1.29% on VSS | 1.23% on VDD, 1.34% on VSS (at the ECO period) | runs 34 and 35, signoff ir |
| Power | | 127.6 mW on the workload at 900 MHz (the SRAMs' share rests on the specification's figures and is an estimate) | 130.6 mW on the workload at 937.5 MHz | runs 34 and 35, signoff power |
| Sign-off | SIGNOFF PASS | PASS: 28 checks passed, 6 not applicable | PASS: 29 checks passed, 5 not applicable | runs 34 and 35, `signoff run` in full, called by `make signoff` |

A stream of 128-byte writes carries at most 28.4 bytes of write data a cycle
on the link, because each write needs half a header flit; the port takes a
full 32-byte flit every cycle. The specification records this as a limit of
the link format.

## Status

Release 1.0 is commit d307b38, with the databases of runs 34 and 35. Two
clean clones of that commit were built side by side on one machine, each
with one `make signoff THREADS=7` into an empty build folder, and `make
stage-hashes` (of commit 2698c6b, which reads each database as the DEF that
it writes) gave the same hash for every stage's result from synthesis to
the final and ECO databases, their netlists and SPEFs
(runs/34_35_release.rst). `signoff run` gave SIGNOFF PASS for the base
(`signoff/alp_port.toml`, 28 checks passed) in both runs, with the same
report apart from its folder names. The ECO revision
(`signoff/alp_port_eco.toml`, with ports, pins, pin order, outline, logic
and clock tree frozen) gave SIGNOFF PASS with 29 checks passed in both
runs, with the same report apart from its folder names. In run 35 the kernel killed the ECO's sign-off for memory twice,
while other runs shared the machine, and it was run again with `make
eco-signoff` in the same build folder, which rebuilt nothing. The commits
after d307b38 add the revision 1.1 work in `eco/` and `tests/cases/` (not
called by `make signoff`), bench cases that run only with their own
plusargs, a new `make stage-hashes`, and documents, records and the
pending list. `make signoff` at the latest commit therefore builds the
same databases; its bench compiles the changed testbench, whose sign-off
runs CI passed at commit 52e88a5.

What changed since b8c4d5c, the first declaration of release 1.0, and why:

- A clean rebuild of b8c4d5c's flow stopped in the route stage on
  `EST-0104` (inconsistent parasitics state). An estimate between the two
  passes of the setup repair left the estimator watching the database, so
  that the next incremental route left nets marked and the hold repair
  refused. The estimate is gone, and so is the catch that let the route
  stage go on past the same refusal; a refusal now stops the stage
  (`make est0104-case` repeats the order on a placed database).
- Two clean builds parted at the tree stage's last mirroring, which
  follows the state of the session. The tree stage now legalizes without
  mirroring, and the route stage mirrors the cells in a fresh session; the
  tree stage's sink lists are taken in name order. The route stage prints
  a fingerprint of cells and slacks after each step.
- The hand-off SDCs (`build/flow/handoff/`) hold the port budgets as
  numbers with reference pins, written by the timing tool on each final
  database, so that they stand without the sign-off tool's procedures.
- `make stage-hashes` prints each stage result's hash (databases as the
  DEF that they write). `SIGNOFF_LOCK` lets two builds share a machine
  with one sign-off run at a time.
- The bench has a directed bank conflict case for the credits miss, run
  with `+bank_conflict` until the read buffer holds fill data, and the
  revision 1.1 fill hold exists as an RTL patch in `eco/` (below).

The project's own checks passed on both final databases in both runs
(scan shift of all 16 chains, four-state reset on the RTL and the netlist,
the floorplan and scan check, the cell report, the headroom report, and the
SRAM place check on the ECO's), except the clock report, which meets the
specification's 350 ps cap but misses the flow's own aims below it
(330 ps, a 60 ps spread, SRAM leads of 30 to 70 ps). That row stands in
`signoff/pending` after three tree designs missed it, and because the
report fails, `make signoff` ends with an error after both sign-offs have
passed. Every check of the specification's limits is met by both
revisions.

Run 27's base had missed sign-off's port-skew bound (56.9 ps at SS against
55.6 ps): the latest port registers sat below net-repair buffers that the
tree builder adds after balancing. Since commit ab2cc2f the tree stage
gives such buffers their driver's input net when their flops run more than
20 ps behind the mean, and run 29 read 44.4 ps at SS (review finding F14).
Run 28 ran the same flow on the previous machine and ended, unfinished,
when that machine was replaced; its build folder was lost with it.

The RTL was frozen at commit 3ab5460. One change followed, with its reason
in the commit: the write data scheduler lists two beats of the head write a
cycle (commit c031a6d), because the bench's write figure on `fab_wd` failed
sign-off's goals at 31.75 bytes a cycle. The outline of the freeze stands
among the specification's limits (die area and aspect), and the floorplan
draws it:

| Item | Value | Source |
|---|---|---|
| Routed standard cells, taps and macros | 32,965 um2 | run 16 |
| Die, twice as tall as wide | 181.332 x 362.880 um, 65,802 um2 | specification, section 8.1 |
| Core, 2.16 um margins | 177.012 x 358.560 um, 51.9% of it for the routed area | specification, section 8.1 |
| Tracker | 44 entries | `TRACKER_ENTRIES` |

The base's flow ends with three stages on the routed database, none of
which moves a wire it does not have to: threshold swaps to SLVT for setup
and to RVT for hold (`flow/swap.tcl`), delay cells on the hold misses that
remain with an incremental route (`flow/fix.tcl`), and SLVT swaps of the
drivers of pins near the slew limit (`flow/limits.tcl`). The ECO's round 1
(`eco/round1.tcl`) swaps thresholds only; round 2 (`eco/round2.tcl`, sizing
and delay cells with an incremental route) is written for what round 1
might leave and was not needed. Run alone on run 26's base as a trial, it
met 1.0667 ns at +4.5 ps with 23 upsized cells (0.04% touched, 0 markers
after its incremental route), and was not signed off (ECO rounds record,
section 6).

Closed: the specification, interface and review documents; the protocol
models; the full RTL; the testbench, with mutants and coverage passing; the
constraints of both modes and both revisions; the flow from synthesis to
GDS and the views of both revisions, with hand-off SDCs; sign-off of the
base at 900 MHz (runs 34 and 35, SIGNOFF PASS: setup and hold in both modes at all corners, slew,
capacitance and fanout, clocks and port skew, routing, DRC, LVS, IR drop,
power, the power grid, equivalence, crossings, structure, gate-level
simulation, the bench's goals and the constraints); sign-off of the ECO
revision at 937.5 MHz (runs 34 and 35, SIGNOFF PASS, 0.18% of the
instances touched); both from `make signoff` on two clean checkouts of one
commit, with equal stage hashes; the scan shift
simulation (16 chains), the four-state reset simulation on RTL and
netlist, the floorplan and scan check, the cell report and the headroom
report on the base's final database, and the SRAM place check, cell report
and scan shift on the ECO's (runs 34 and 35).

Open:

- The clock report fails on the flow's own aims, not on the
  specification's cap: the latest clk flop is at 330.9 ps at SS (330 ps
  aimed at by the report, 300 ps by the specification's plan, 350 ps
  allowed), the clk flops spread over 72.2 ps at SS and 73.0 ps at FF (60
  aimed at), and six SRAMs lie outside 30 to 70 ps of lead (read bank 3
  and write banks 0 and 1 over at SS, up to 73.4 ps; read bank 1, write
  bank 2 and way 0 under at FF, down to 26.6 ps; runs 34 and 35). Three
  tree designs (runs 22, 24 and 25) missed these aims, and run 29's came
  nearer without meeting them; the row stands in `signoff/pending`.
- The tracker is not fenced: three fenced placements diverged, missed
  timing or failed legalization (run 21); the tree balances without the
  fence.
- The credits run's backlog case, which requires one egress flit in every
  cycle of a 90-cycle window, passes with the bench's seed and fails with
  11 of the seeds 1 to 16 (86 to 89 flits in 90 cycles) on revision 1.0,
  and the directed bank conflict case (`+test=credits +bank_conflict`)
  gives 77 flits on every seed (runs/credits_conflict.rst). The read
  buffer's fill write always takes its bank, so read data can hold the bank
  of the oldest waiting flit. Its row stays in `signoff/pending` until
  revision 1.1 is built and signed off.
- Revision 1.1, the fix, is in progress. Its RTL is a patch in `eco/`
  (`eco/fill_hold.patch`, applied to a copy of `rtl/` by `make fill-rtl`),
  which gives the read buffer a queue of four held fills. On the RTL it
  passes both cases on seeds 1 to 16 and keeps the workload figures
  (runs/fill_hold_rtl.rst). It adds 1,068 flip-flops and about 7,500 cells
  to the synthesized netlist. A run longer than about 22 beats for one
  bank fills the queue, and the head's bank then closes to reads as in
  1.0, so the Port Interface's section 3.3 holds on 1.1 for the bench's
  cases only. The review of the change (design review, section 3)
  found no fault of data or deadlock, proved the read buffer's data by
  induction, and left five findings open: the change's size against the
  ECO's limits (H1), runs of 26 to 37 beats for one bank that still lose
  flits, where a queue of eight passed (H2, `make fill-review` fails while
  it is open), the Port Interface's section 5 ordering and the
  specification's account of the late read address (H3, H4), and a lost
  `fab_wd` cycle on three of 40 workload seeds in both revisions (H5).
  Mutants drawn from the new logic have not been run to the end. The
  functional ECO that makes the change on the
  routed base (`make fill-patched`, `make fill`, eco/fill_eco.mk) patched
  the database to a netlist that matches the 1.1 reference netlist, but its
  incremental global route did not finish in 27 minutes, so no 1.1
  database exists and `signoff/alp_port_fill.toml` has not run
  (runs/fill_eco.rst). The 937.5 MHz rounds on the 1.1 base, its views and
  release 1.1 follow it.
- The place stage still mirrors its cells in the session that repaired
  them. Its result matched in the clean builds of each commit (runs 30 and
  31; runs 32, 33, 34 and 35), but differed between the two commits, so it
  follows the session's state as the tree stage's mirroring did.
- The database files of runs 34 and 35 differ in 166 to 176 bytes from the
  route stage on, while their DEFs, netlists, SPEFs and a listing of every
  cell, net and guide are the same; what those bytes hold was not traced.
- The hand-off SDCs were checked with the netlist, SPEF and cell libraries,
  not with the block's Liberty model, since their reference pins lie
  inside the block.

Known weaknesses: the fix stage's new-session retry (`flow/reroute.tcl`)
has run inside the make chain only on its DRT-1231 branch (runs 27 and 28,
and twice in each of runs 34 and 35; run 29 did not call it), and its branch for markers only outside the
stage; `eco/round2.tcl` shares the incremental route procedure
but make has no new-session retry for it, so a failed route stops that
round; two mutants survive the bench (way 3's chip enable held
at 1, and a buffer line's present bit left set when read), and the
testbench notes trace both on the RTL to states that the ports do not show
in defined behaviour; `alp_egress_req` and `alp_egress_rsp` carry two copies
of the same read-ahead pick logic; the wire-segment walk of the fix
stage's marker rip-up (`flow/incremental.tcl`) repeats the one in
`scripts/headroom_report.tcl`; the congestion heat map could not be
drawn, since `save_image` fails in an off-screen GUI session (GUI-0078), so
the run records give the global router's layer table instead; the tap choice rests on an estimate corrected once
from the leads as built; the base's swap stage checks hold at FF only, and
in run 26 its swapped database missed hold at SS by 35.4 ps until the fix
stage's delay cells cleared it; the flow's and the ECO round's timing sessions
read the constraints before the parasitics, with both corners loaded, so
the port reference register is chosen differently from sign-off's (on run
25 the round saw the `fab_wd_ready` path 11.8 ps better than sign-off; on
runs 26 and 29 the two agreed); the limits stage's own timing counts the 60
unused data inputs of the four ways (15 a way), which one TIELO cell
drives over a net that spans the ways, at up to 1.72 ns of slew at SS,
and no threshold swap can mend that net (read on run 26's final database;
sign-off's slew report, whose worst pin is 0.301 ns, does not list it), so
the stage's figure of pins left over 304 ps is that net alone, not the 304
to 320 ps that earlier records gave;
every stage that reads the RVT views logs some 400 lines of ORD-2056
warnings for RVT cells without masters in the database, and 28 STA-1111
warnings because the kit's two fast RVT views of the simple cells share a
library name and differ from the slow view in the XOR, XNOR and half adder
arcs, which the swaps therefore leave alone.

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
| `make stage-hashes` | the hash of each stage's result in the build folder (databases as the DEF that they write, SPEFs without their date), to compare two builds |
| `make est0104-case` | repeats, on the placed database, the estimate order that made the route stage's hold repair refuse (EST-0104), and the present order |
| `make handoff-sdc-bad` | the hand-off SDC check on a copy with one link input budget 20 ps late, which must fail |
| `make fill-rtl`, `make fill-seeds` | revision 1.1's RTL (`rtl/` with `eco/fill_hold.patch`) under `build/flow/fill_rtl/`; the credits run with `+bank_conflict` on seeds 1 to 16 |
| `make fill-synth`, `make fill-compare`, `make fill-patched`, `make fill` | revision 1.1's reference netlist; its endpoints compared with the base's; the functional ECO on the base's final database, to its patched checkpoint or to the end (not finished, runs/fill_eco.rst) |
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
missing and calls it. On a clean clone of commit 52e88a5 with an empty
HOME, at four threads beside run 34's ECO sign-off, `.ci/run` passed in
14 minutes 3 seconds (18 minutes 24 seconds at commit 861265c beside a
sign-off of run 35), against an aim of 20 minutes.

Required tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, ImageMagick, and rumur for `make model`. The ASAP7 platform files
are read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`);
run-time copies go under `build/`.

`make signoff` rebuilds every stage from a clean checkout and builds the
views of both revisions, then runs `signoff run` in full on the base into
`build/so_full` and on the ECO (`signoff/alp_port_eco.toml`) into
`build/so_eco`, one after the other, each with `--record`, so that the run
writes its figures to `runs/signoff.csv`. After each it runs the project's
own checks on that final database: the scan shift simulation, the
four-state reset simulation (on the RTL and the base netlist), the clock
report (the ECO's against the 350 ps cap, since its tree is the base's),
the floorplan and scan check, the cell report, the headroom report and, for
the ECO, the SRAMs' places against the base's. `make base-signoff` and
`make eco-signoff` alone compare with the recorded figures instead. The
target fails at its end if any check failed, so with the clock report's
row open it ends with an error even when both sign-offs pass (runs 29, 34
and 35). With `SIGNOFF_LOCK=FILE` each `signoff run` first takes a lock on
that file, so that builds sharing a machine run one sign-off at a time
(each takes 12 to 18 GB). Release 1.0 is rebuilt from its commit, d307b38,
by a clean clone and `make signoff`. The block is implemented flat, as one level, so flat timing is sign-off's own
timing of that level and no script of the project's stands in for it.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | own models of the two SRAM macros, which overwrite on a write |
| `tb/` | the self-checking testbench and reference model |
| `model/` | protocol models in Murphi |
| `constraints/` | one SDC a mode, `func` and `shift` |
| `flow/` | one Tcl script a stage |
| `eco/` | the 937.5 MHz ECO (its SDCs, rounds and make rules), and revision 1.1: its RTL patch, design description and functional ECO scripts |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | the deliberately bad inputs that each own check must fail on |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
