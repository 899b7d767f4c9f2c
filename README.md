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

![Routed layout of the release 1.0 base, run 34 (signed off)](runs/34_final.png)

![Routed layout of revision 1.1's base, run 36 (not signed off)](runs/36_final.png)

## Targets and results

Release 1.0 is commit d307b38 and is signed off in both revisions. Revision
1.1, which fixes the credits backlog miss, is in progress: `rtl/` holds its
RTL, and its first build (run 36) fails sign-off. The table gives each
target of the specification against the latest measurement. Runs 34 and 35
each built every stage of release 1.0 from an empty build folder with one
`make signoff THREADS=7` on a clean clone of commit d307b38 and gave the
same stage results, so one column serves both (runs/34_35_release.rst).
Run 36 built revision 1.1 with the release 1.0 flow and one fix to the
tree stage (commit 4e98b9d), and `make signoff` ran its sign-off at commit
6a094bc, whose flow inputs are the same (runs/36_rebuild_1_1.rst). Timing
is on extracted parasitics at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
32 ps uncertainty) for setup and at the fast corner for hold. SRAM timing
rests on the kit's typical view, so those figures are estimates.

| Target | Specification | 1.0 base, 900 MHz (runs 34, 35) | 1.0 ECO, 937.5 MHz (runs 34, 35) | 1.1 base, 900 MHz (run 36) | Source |
|---|---|---|---|---|---|
| Setup at SS | 1.111 ns; 1.0667 ns after the ECO | +14.5 ps after 892 SLVT swaps | +2.3 ps after 148 more SLVT swaps | +1.2 ps after 579 SLVT swaps | signoff slack |
| Hold at FF (and SS) | 8 ps uncertainty | +5.2 ps (+13.8 ps at SS) | +3.8 ps (+13.8 ps at SS) | **-14.1 ps** at FF on 38 endpoints behind the scan inputs (+6.7 ps at SS) | signoff slack |
| Clock insertion delay | at most 350 ps | 330.9 ps max, 286.6 ps mean at SS | the base's tree | **386.2 ps** max, 318.3 ps mean at SS | clock report |
| Clock spread | clk flops within 60 ps (flow's aim) | 72.2 ps at SS, 73.0 ps at FF | as the base | 100.8 ps at SS, 97.1 ps at FF | clock report |
| Port skew | sign-off's bound, 55.6 ps at 900 MHz, 53.3 ps at 937.5 MHz | 42.3 ps at SS, 46.6 ps at FF | 42.3 ps at SS, 46.6 ps at FF | **67.3 ps** at SS, 69.5 ps at FF | signoff clocks |
| SRAM lead | 30 to 70 ps ahead of the launching flops (flow's aim) | 26.6 to 73.4 ps; six of twelve outside | as the base | 25.9 to 73.8 ps; four of twelve outside | clock report |
| SLVT share | at most 28% (base under 20%) | 5.7% | 5.9% | 5.5% | cell report |
| Touched instances | at most 4% over all ECO rounds | | 148 of 82,138 cells (0.18%), all threshold swaps | ECO round 1 on it: 756 SLVT swaps (0.85%), setup +0.1 ps at 1.0667 ns; its sign-off fails on the base's three items | signoff frozen and goals |
| Outline | 2:1 rectangle at 52% utilization; die 65,450 to 66,000 um2, aspect 1.99 to 2.01 | die 181.332 x 362.880 um, 65,802 um2, aspect 2.0012; 50.6% | the same | the same die; 52.3% | floorplan check and cell report |
| Routing | no overflow before detailed routing, no marker after | 0 overflow; 0 markers | no wire moved | 0 overflow; 0 markers, and 0 after the fix stage's first try | route and fix stages |
| Electrical | sign-off's slew, load and port buffer rules | met | met | **one scan input at 0.3254 ns against 0.32 ns**, and `scan_in[1]` without a buffer | signoff electrical |
| Commands a cycle | at least 1.0 | 1.000 | the same function | 1.000 | signoff goals |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 | | 32.00 and 32.00 | signoff goals |
| Write bytes a cycle on fab_wd | at least 32.0 | 32.00 | | 32.00 | signoff goals |
| Hit latency | at most 7 cycles | 6 | | 6 | signoff goals |
| Egress flit in every cycle with credits and work | Port Interface, section 3.3 | misses the backlog case on 11 of seeds 1 to 16 and the bank conflict case on all | | passes both on seeds 1 to 16; runs of 26 to 37 beats for one bank still miss (review row H2) | `make fill-seeds`, runs/fill_hold_rtl.rst |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | | 96.7% and 85% | signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | | 100% of lines, 99.8% of branches | signoff coverage |
| Static IR drop | 3% per rail | 1.21% on VDD, 1.29% on VSS | 1.23% on VDD, 1.34% on VSS | 1.21% on VDD, 1.33% on VSS | signoff ir |
| Power | | 127.6 mW on the workload at 900 MHz | 130.6 mW at 937.5 MHz | 131.9 mW at 900 MHz | signoff power |
| Sign-off | SIGNOFF PASS | PASS: 28 passed, 6 not applicable | PASS: 29 passed, 5 not applicable | **FAIL**: 25 passed; slack, clocks and electrical failed | `make signoff` |

The SRAMs' power rests on the specification's figures and is an estimate.
A stream of 128-byte writes carries at most 28.4 bytes of write data a
cycle on the link, because each write needs half a header flit; the port
takes a full 32-byte flit every cycle. The specification records this as a
limit of the link format.

## Status

Release 1.0 is commit d307b38, with the databases of runs 34 and 35, and is
rebuilt from that commit with a clean clone and `make signoff`. Two clean
clones of it, built side by side, gave the same hash for every stage's
result (runs/34_35_release.rst), and `signoff run` gave SIGNOFF PASS for the
base (28 checks passed) and the ECO revision (29 passed) in both. That
release carries the credits backlog miss (runs/credits_conflict.rst).

Revision 1.1 adds a queue of four held fills to the read buffer
(`eco/fill_hold.patch`, the change from 1.0 to 1.1). On the RTL it passes
the backlog case and the directed bank conflict case on seeds 1 to 16 and
keeps the workload figures (runs/fill_hold_rtl.rst), and sign-off's bench,
mutants and coverage pass on it (runs/fill_mutants.rst). The credits
backlog row has left `signoff/pending`. The change was first made as a
functional ECO on release 1.0's routed database. Four attempts could not
route it without moving base cells, since the sites that the frozen
placement leaves beside the read banks cannot take its 8,605 new and
changed cells at a density that routes, even with every signal wire
removed (runs/fill_eco.rst). Its stage runs at commit c35a50c, the last at
which `rtl/` holds 1.0, and later commits remove it. The base of revision
1.1 is therefore built again from its RTL (specification, section 3.8).

Run 36 did that with the release 1.0 flow. It routes clean and meets setup,
equivalence, DRC, LVS, IR drop and the bench's goals, but sign-off fails on
hold behind the scan inputs, on port skew and on two electrical items, and
the clock report finds the latest flop 36 ps over the specification's
350 ps cap. The causes read on its databases are a clock port buffer pushed
off its path by the step that clears the macros' halos, branches still late
after one lift of their net-repair buffers, and scan inputs without a port
buffer. Commits 2ecff47 and 7d1e92b change the tree and stitch stages for
them. With the port buffer moved, run 37's tree stage reads its ungated
flops at 290.7 ps mean at SS, against 317.9 ps in run 36 and 285.4 ps in
release 1.0, and the second lift brought the four branches that were 37 to
55 ps behind the mean to 34 to 47 ps. Run 37 routed clean with +1.7 ps of
setup in the flow's timing, and the clock report on its final database
reads 345.1 ps at the latest flop at SS, under the 350 ps cap, with the
latest port register 33.1 ps behind the port registers' mean (sign-off's
bound is 55.6 ps). Run 37 was not signed off when this was written, so
these are the project's own figures (runs/36_rebuild_1_1.rst, section 7;
runs/37_final.png). ECO round 1 on run 36's base met 1.0667 ns in the flow's timing
with 756 SLVT swaps (0.85% of the instances), and its sign-off passed
setup at +0.1 ps and the frozen check but failed on the base's three
items.

Release 1.1 is therefore not made. The integration notes still describe
release 1.0, whose views are the ones to hand off.

Open:

- Revision 1.1's base: sign-off fails on run 36 (hold at the scan inputs,
  port skew, one slew, one scan input without a buffer), and the clock
  report misses the 350 ps cap. Run 37 carries the fixes, meets the cap in
  the clock report, and has not been signed off.
- The clock report fails on the flow's own aims on release 1.0 too: 330.9
  ps at SS against the 330 ps it aims at, spreads of 72.2 and 73.0 ps
  against 60, and six SRAM leads outside 30 to 70 ps (runs 34 and 35). Its
  row stands in `signoff/pending`.
- Runs of 26 to 37 beats of read data for one bank still leave the link
  without a flit for some cycles on revision 1.1, where a queue of eight
  passed every run from 23 to 42 (design review, row H2; `make
  fill-review` fails while it is open). A lost `fab_wd` cycle on three of
  40 workload seeds in both revisions is not traced (row H5).
- Two control mutants of `alp_egress_rsp` (`stage_two`) survive on revision
  1.1, which the credits run catches on 1.0; the testbench notes give why
  no port shows them. Two more survive on both revisions.
- The tracker is not fenced: three fenced placements diverged, missed
  timing or failed legalization (run 21).
- The place stage mirrors its cells in the session that repaired them; its
  result matched in the clean builds of each commit but follows the
  session's state.
- The database files of runs 34 and 35 differ in 166 to 176 bytes from the
  route stage on, while their DEFs, netlists and SPEFs are the same; those
  bytes were not traced.
- The hand-off SDCs were checked with the netlist, SPEF and cell libraries,
  not with the block's Liberty model.

Known weaknesses: until commit aff8116 the route stage counted overflow in
the global router's congestion report by `<item>` entries, while this
router writes `violation type` entries, so that check could not fail. On
the fill ECO's report of 8,191 overflowing edges the old count gives 0 and
the new one 8,191; every earlier run's own GRT-0096 table showed 0
overflow, so no earlier result changes. The fix stage's new-session retry has run only on its
DRT-1231 branch; `eco/round2.tcl` has no new-session retry; `alp_egress_req`
and `alp_egress_rsp` carry two copies of the read-ahead pick logic; the
marker rip-up's wire walk repeats the one in `scripts/headroom_report.tcl`;
the congestion heat map cannot be drawn in an off-screen GUI session
(GUI-0078); the swap stage checks hold at FF only; the flow's timing
sessions read the constraints before the parasitics with both corners
loaded, so its port reference register differs from sign-off's (19 ps of
hold on run 36's scan inputs); one TIELO cell drives the ways' unused data
inputs over a net that spans them; every stage that reads the RVT views
logs ORD-2056 and STA-1111 warnings; two sign-offs beside other work exceed
the machine's 47 GB.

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
| `make fill-rtl`, `make fill-seeds` | copies of revision 1.1 (`rtl/`) and of revision 1.0 (`eco/fill_hold.patch` reversed) under `build/flow/`; the credits run on seeds 1 to 16 on either (`FILL_SET=patched` or `base`, `FILL_CASE=+bank_conflict` or empty) |
| `make fill-review` | the review's proofs and cases of the fill hold (fails while review row H2 is open) |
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
missing and calls it. On a clean clone of commit 5dca600, where `rtl/`
holds revision 1.1, with an empty HOME and four threads beside run 37's
route, `.ci/run` passed in 14 minutes 29 seconds (15 minutes 6 seconds at
commit 6a094bc), against an aim of 20 minutes.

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
| `eco/` | the 937.5 MHz ECO (its SDCs, rounds and make rules), and the change from revision 1.0 to 1.1 as a patch with its seed runs |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | the deliberately bad inputs that each own check must fail on |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
