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

![Routed layout of revision 1.1's base, run 42, drawn by flow/finish.tcl (not signed off)](runs/42_final.png)

## Targets and results

Release 1.0 is commit d307b38 and is signed off in both revisions. `rtl/`
now holds revision 1.1: the read buffer's fill hold queue, and the mends of
six port defects (starved misses under a stream of invalidations, egress
gaps, the fault filter's window, stray responses, uncredited flits, and
`scan_en` untimed in mode shift; runs/38_39_port_defects.rst), and a
round-robin egress pick (runs/42_round_robin.rst). Revision 1.1 is not
signed off. The table gives each target of the specification
against the latest measurement. Runs 34 and 35 each built every stage of
release 1.0 from an empty build folder with one `make signoff THREADS=7` on
a clean clone of commit d307b38 and gave the same stage results, so one
column serves both (runs/34_35_release.rst). Run 41 builds revision 1.1's
layout at commit b7b78ce from an empty build folder with
`make signoff THREADS=8`, from its fix stage on at commit 86f7270, and its
column gives `make base-signoff` at commit 86f7270 and the project's own
reports. The ECO revision's sign-off of run 41 was stopped unfinished (see
the status below). Run 41 holds the two-end egress pick that came before
the round-robin pick. Run 42 lays out the present RTL. It has reached its
final database (+0.6 ps of setup at SS and +3.4 ps of hold at FF in the
flow's own timing) but not sign-off, so no column describes it yet.
Timing is on extracted parasitics at the slow corner (SS, 0.63 V, 100 C, 5%
OCV, 32 ps uncertainty) for setup and at the fast corner for hold. SRAM
timing rests on the kit's typical view, so those figures are estimates.

| Target | Specification | 1.0 base, 900 MHz (runs 34, 35) | 1.0 ECO, 937.5 MHz (runs 34, 35) | 1.1 base with the two-end pick, 900 MHz (run 41) | Source |
|---|---|---|---|---|---|
| Setup at SS | 1.111 ns; 1.0667 ns after the ECO | +14.5 ps after 892 SLVT swaps | +2.3 ps after 148 more SLVT swaps | +1.1 ps after 919 SLVT swaps (916 in the swap stage, 3 in the limits stage); ECO round 1: +2.9 ps at 1.0667 ns in the round's own timing | signoff slack |
| Hold at FF (and SS) | 8 ps uncertainty | +5.2 ps (+13.8 ps at SS) | +3.8 ps (+13.8 ps at SS) | +2.1 ps (+6.2 ps at SS) | signoff slack |
| Clock insertion delay | at most 350 ps | 330.9 ps max, 286.6 ps mean at SS | the base's tree | 320.6 ps max, 288.8 ps mean at SS | clock report |
| Clock spread | clk flops within 60 ps (flow's aim) | 72.2 ps at SS, 73.0 ps at FF | as the base | 59.8 ps at SS, **70.2 ps at FF**: misses the aim at FF | clock report |
| Port skew | sign-off's bound, 55.6 ps at 900 MHz, 53.3 ps at 937.5 MHz | 42.3 ps at SS, 46.6 ps at FF | 42.3 ps at SS, 46.6 ps at FF | 31.4 ps at SS, 42.9 ps at FF | signoff clocks |
| SRAM lead | 30 to 70 ps ahead of the launching flops (flow's aim) | 26.6 to 73.4 ps; six of twelve outside | as the base | 31.9 to 74.5 ps; one of twelve outside (74.5 ps at SS) | clock report |
| SLVT share | at most 28% (base under 20%) | 5.7% | 5.9% | 5.2%; 6.1% after ECO round 1 | cell report |
| Touched instances | at most 4% over all ECO rounds |  | 148 of 82,138 cells (0.18%), all threshold swaps | ECO round 1: 912 of 105,087 cells (0.87%), all threshold swaps; sign-off's frozen check passed | signoff frozen and goals |
| Outline | 2:1 rectangle at 52% utilization; die 65,450 to 66,000 um2, aspect 1.99 to 2.01 | die 181.332 x 362.880 um, 65,802 um2, aspect 2.0012; 50.6% | the same | the same die; 56.3% | floorplan check and cell report |
| Routing | no overflow before detailed routing, no marker after | 0 overflow; 0 markers | no wire moved | 0 overflow; 0 markers | route and fix stages |
| Electrical | sign-off's slew, load and port buffer rules | met | met | met; worst slew 0.3088 ns | signoff electrical |
| Commands a cycle | at least 1.0 | 1.000 | the same function | 1.000 | signoff goals |
| Completion wait, workload | at most 16 cycles from the last fabric beat to the header (specification, section 11.3) | not measured |  | 11 cycles in the workload run; with the round-robin pick, 12 in the workload run and at most 15 in 880 windows of `make bench-rate` (commit 90b4af7) | signoff bench, `make bench-rate` |
| Completion wait, long read window | header by edge T + 12 x `TRACKER_ENTRIES` + 100 (628 cycles at 44 entries, 868 at 64; Port Interface, section 3.3) | not measured |  | fails (2,036 cycles at 44 entries); with the round-robin pick, 238 at 44 entries and 441 at 64 (commit 8de5f60) | signoff bench, `make bench-64` |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 |  | 32.00 and 32.00 | signoff goals |
| Write bytes a cycle on fab_wd | at least 32.0 | 32.00 |  | 32.00 | signoff goals |
| Hit latency | at most 7 cycles | 6 |  | 6 | signoff goals |
| Egress flit in every cycle with credits and work | Port Interface, section 3.3 | misses the backlog case on 11 of seeds 1 to 16 and the bank conflict case on all |  | passes the backlog, bank conflict and egress gap cases and runs of 30 to 44 beats for one bank (30 to 64 with 64 entries), with a monitor in every run, and a run of short reads on each bank against stocked credits (its exemption for the closed bank bounded from the pins) | signoff bench, `make bench-64` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% |  | 93.3% (28 of 30) and 85% (17 of 20) at commit 86f7270 (run 41's sign-off), the same with the round-robin pick at commit 90b4af7 (CI) | signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches |  | 100% of lines, 99.8% of branches at commit 86f7270 (run 41's sign-off), the same at commit 90b4af7 (CI) | signoff coverage |
| Static IR drop | 3% per rail | 1.21% on VDD, 1.29% on VSS | 1.23% on VDD, 1.34% on VSS | 1.22% on VDD, 1.44% on VSS | signoff ir |
| Power |  | 127.6 mW on the workload at 900 MHz | 130.6 mW at 937.5 MHz | 136.6 mW on the workload at 900 MHz | signoff power |
| Sign-off | SIGNOFF PASS | PASS: 28 passed, 6 not applicable | PASS: 29 passed, 5 not applicable | FAIL: 26 passed, clocks and electrical failed only on the two pending rows that the run made stale (since removed), 6 not applicable | `make signoff` |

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
release carries the credits backlog miss (runs/credits_conflict.rst) and
the six port defects above. The integration notes describe release 1.0,
whose views are the ones to hand off.

Revision 1.1 first added a queue of four held fills to the read buffer
(`eco/fill_hold.patch`). Four attempts at that change as a functional ECO
on release 1.0's routed database could not route it without moving base
cells (runs/fill_eco.rst), so revision 1.1's base is built again from its
RTL (specification, section 3.8). Its first builds (runs 36 and 37) fixed
the tree and stitch stages; run 36's sign-off failed on hold behind the
scan inputs, port skew and two electrical items, and run 37 was not signed
off (runs/36_rebuild_1_1.rst). The fill ECO's stage, the patch's reversal
to revision 1.0 (`make fill-rtl`, `make fill-seeds`) and the review's
proofs and cases (`make fill-review`) run at commit 5f875c8; `eco/fill.mk`
and `tests/cases/fill_review.mk` stay in the tree outside the build.

The six defects were then mended together, each with a directed bench case
that fails on the RTL before the mend and passes after it, with 44 entries
in sign-off's bench and with 64 in `make bench-64`. The read buffer's hold
queue now holds `TRACKER_ENTRIES` / 4 + 2 fills, which closes design review
row H2. The protocol models were brought to the new invalidation rule and
fault filter boundary (`make model`, `make model-bad`). Run 38 was stopped
in its tree stage after two faults of the first mends were found and
mended (section 2 of the run record).

Run 39 routed to 0 markers and ended at +4.1 ps of setup at SS and +0.1 ps
of hold at FF in sign-off, which passed 27 checks and failed `clocks`: the
port skew is 90.6 ps against 55.6 ps, and the project's clock report reads
409.0 ps at the latest flop, over the specification's 350 ps cap. The
latest flops are in the south-west corner, whose leaf buffers the tree
builder hung from branch points over the ways after the clock had climbed
to the tree's root in the middle of the die (runs/38_39_port_defects.rst,
section 4). Every other own check passed on run 39's final database (scan
shift of all 16 chains, four-state reset on the RTL and the netlist,
floorplan and scan check, cell report, headroom report). ECO round 1
reached 1.0667 ns with 857 SLVT swaps (0.82% of the cells) in its own
timing; of its sign-off only the lock, equivalence and frozen checks were
run, and they passed. The rest was not run, since the round keeps the
base's tree and would fail the same port skew. The tree stage now gives the south strip's sinks a branch of their
own from the clock port (commit adc5d43), which on run 39's placed
database brings the latest flop from 384.7 to 320.8 ps at SS on placement
parasitics. Run 40 builds that commit from run 39's placed database. It
routed to 0 markers, and its clock report before the swap and fix stages
reads 328.1 ps at the latest flop at SS, under the cap, with six SRAM leads
outside 30 to 70 ps (run record, section 8). Its sign-off was stopped
after 66 minutes to free memory: 21 groups had passed, slack among them,
and `electrical` had failed on one 97 um scan link at 0.3366 ns against
0.32 ns, whose driver is already SLVT, so the limits stage's threshold
swaps cannot mend it. The clocks check, which judges the port skew, was
not reached (run record, section 9).

The egress then picked one completion a cycle, lowest entry first. Under
the workload's command window a read whose beat was held became pickable
late, together with later completions, and the backlog never drained: the
top tracker entries waited up to 2,041 cycles for their response, and 51
of 400 windows issued 1,999 commands in 2,000 cycles (design review, row
R20). The egress now picks the lowest and the highest done entry in each
cycle. The workload run checks each completion's wait against the
specification's 16 cycles, and `make bench-rate` runs 400 windows, which
all pass with waits of at most 15 cycles. Run 41 lays out revision 1.1
with this mend from an empty build folder (commit b7b78ce,
`make signoff THREADS=8`); runs 39 and 40 hold the earlier RTL. Run 41
reached global routing with 0 overflow, +0.2 ps of setup at SS and +5.1 ps
of hold at FF, routed to 0 markers, and its swap stage ended at +1.1 ps of setup at SS
and +2.4 ps of hold at FF. Its scan links over the slew limit had the same
cause as run 40's: an SDFHx1 driving a long link, up to 0.370 ns. The fix
stage now puts a buffer beside the driver of each such link before its
incremental route (commit 86f7270); it buffered 13 and routed to 0
markers, and the worst slew at sign-off is 0.3088 ns. The base's sign-off
passed 26 checks, among them slack, electrical's slew and the port skew
(31.4 ps at SS, 42.9 ps at FF), and failed only on the two pending rows
for the port skew and the slew, which its passes made stale and which are
now removed. The clock report reads 320.6 ps at the latest flop at SS,
under the cap, and misses only the flow's aims for the spread at FF
(70.2 ps) and one SRAM lead (74.5 ps). ECO round 1 swapped 912 cells to
SLVT (0.87%) and reached +2.9 ps at 1.0667 ns in its own timing. Its
sign-off (`make eco-signoff`) was stopped with the session after 21
checks passed (among them slack 36 of 36 at 1.0667 ns, electrical, frozen,
equivalence, gatesim, drc and lvs) and none failed; macros, ir, clocks,
sdc, exceptions, constrained, routing and goals had not reported
(runs/41_egress_pick.rst).

A read window of the workload held for 6,000 cycles then showed that the
two-end pick left the entries between the lowest and the highest done
entry waiting as long as the load lasted, up to 6,459 cycles with 64
entries (design review, row R21). The egress now takes ready completions
in round-robin order, and the Port Interface, section 3.3 bounds a
completion's header at edge T + 12 x `TRACKER_ENTRIES` + 100 while credits
are held. The credits run's `+read_wait` case judges that bound at 44
entries in sign-off's bench and at 64 in `make bench-64`. The first version
of the mend read -106 ps on the pick path in synthesis, so the pick was
restructured to +101.8 ps before any layout (runs/42_round_robin.rst,
section 3). Run 41's layout no longer holds the present RTL. Run 42 builds
commit 42c98f2 from an empty build folder with `make signoff THREADS=8`.
It routed to 0 markers, and after 576 threshold swaps, the fix stage (21
hold buffers, 13 scan links buffered, 0 markers after its incremental
route) and the limits stage its final database reads +0.6 ps of setup at
SS and +3.4 ps of hold at FF in the flow's own timing, and -43.7 ps on 294
endpoints at 1.0667 ns. Its base's GDS and Liberty views were written, and
its hand-off SDCs, ECO round, ECO views and both sign-offs have not been
run (runs/42_round_robin.rst, sections 4 and 5).

Release 1.1 is therefore not made.

Open:

- Revision 1.1 has no SIGNOFF PASS. Run 42, the layout of the present RTL,
  has reached its final database but not its ECO round or sign-off. Run
  41, with the two-end pick, passed every sign-off check of its base but
  failed on two stale pending rows, which are removed, and its ECO
  revision's sign-off was stopped unfinished with 21 checks passed and
  none failed.
- The Port Interface's bound on a completion's header (section 3.3) rests
  on a margin for the wait of a read with a beat in the hold queue that is
  not derived, and on the long read window that checks it.
- The clock report of run 42's final database misses the flow's aims (not
  the specification's cap, at 324.6 ps): spreads of 62.8 ps at SS and
  76.9 ps at FF against 60, and six SRAM leads outside 30 to 70 ps (run 41:
  70.2 ps at FF and one lead).
- The clock report fails on the flow's own aims on release 1.0: 330.9 ps
  at SS against the 330 ps it aims at, spreads of 72.2 and 73.0 ps against
  60, and six SRAM leads outside 30 to 70 ps (runs 34 and 35).
- The workload's `fab_wd` window moves 127 beats in 128 cycles on seed 10
  of 1 to 40 (31.75 bytes a cycle against 32.0), because two ingress writes
  to one bank of the write buffer block the read of the next due beat after
  the read-ahead has fallen to two beats. A fifth data register in
  `alp_egress_req` removed the loss on all 40 seeds in a copy of the RTL,
  but needs an RTL change and a new layout (design review, row H5).
- A flit sent without a credit is dropped unrecorded, and a lost write data
  flit or write header shifts the flit stream until a core reset (design
  review, row R19; the Port Interface, section 3.3 states it).
- Runs of short reads whose data falls in one bank can still fill the hold
  queue and close that bank to the link (Port Interface, section 3.3, rule
  2). The bench's `+short_read_run` builds one on each bank; its exemption
  for the closed bank is an upper bound computed from the pins, so it can
  start a few cycles before the queue is full, and it ends a fixed 6
  cycles after the run's last beat.
- The egress header rule (Port Interface, section 3.3: a header is owed 10
  cycles after a completion's response, unless completions are being
  packed) is derived from the pick and packing pipeline, not proven; the
  bench checks it for writes, and for reads only from their last beat.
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

Known weaknesses: the walk check's compare cycle is tested by
`+walk_inval_offsets` against a check of the unregistered key, which it
catches, and removing that cycle from the drain wait changes only the time
of `fab_invdone`, which `+last_check_offsets` catches by time alone; the
mutant survivors listed in the testbench notes; the fault filter's
boundary is built into the protocol models, not checked by them, and the
models keep one invalidation at a time; the fix stage's new-session retry
has run only on its DRT-1231 branch; `eco/round2.tcl` has no new-session
retry; `alp_egress_req` and `alp_egress_rsp` carry two copies of the
read-ahead pick logic, and `alp_egress_rsp`'s lowest and highest entry
picks mirror each other, and their last pick over the groups of both masks
is a priority chain (six AO21 cells on run 42's pick path before global
routing's repair), where a two-level pick would be shallower but would
change the laid-out netlist; with `+read_wait` the credits run takes 86,297
cycles at 64 entries, near the bench's 100,000-cycle watchdog; the marker
rip-up's wire walk repeats the one in `scripts/headroom_report.tcl`; the
congestion heat map cannot be drawn in an off-screen GUI session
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
| `make cts`, `make route`, `make swap`, `make fix`, `make limits`, `make final` | clock tree with the scan enable tree and hold repair; routing; threshold swaps for setup and hold, delay cells for the hold misses left and buffers on scan links over the slew limit (incremental route), and SLVT drivers for pins near the slew limit, all on the routed database; final database and GDS of the base |
| `make eco` | the 937.5 MHz ECO rounds on the base's final database (`ECO_ROUNDS`, round 1 by default) |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist and SPEF of both revisions (`make base-views`, `make eco-views`) |
| `make signoff` | every stage of both revisions, both `signoff run` configurations, and the project's own checks on both final databases (`make base-signoff`, `make eco-signoff`) |
| `make clock-report`, `make headroom-report`, `make cell-report` | insertion delay, spread and SRAM leads by sink group; ECO headroom in the tracker and lookup; utilization and SLVT share |
| `make pin-table` | the integration notes' pin table from the final database |
| `make stage-hashes` | the hash of each stage's result in the build folder (databases as the DEF that they write, SPEFs without their date), to compare two builds |
| `make est0104-case` | repeats, on the placed database, the estimate order that made the route stage's hold repair refuse (EST-0104), and the present order |
| `make handoff-sdc-bad` | the hand-off SDC check on a copy with one link input budget 20 ps late, which must fail |
| `make bench-64` | the bench runs that hold the directed cases, on a copy of `rtl/` with 64 tracker entries |
| `make bench-rate` | the workload's command window after 1,000 cycles of warm-up on 200 seeds to eight pages and 200 to one page, each held to exactly 2,000 commands and the completion wait bound (about five minutes); `RATE_SEEDS_64=20` adds 20 seeds of each with 64 tracker entries, `RATE_ORDER=+rate_in_order` returns responses earliest due first, and `RATE_WRITES=E0` sets another order of reads and writes |
| `make model`, `make model-bad` | the two Murphi models of the protocol (rumur; outside CI), and each broken variant of `tests/cases/model_*.patch`, which its model must fail |
| `make ci` | the test command: what continuous integration runs |
| `scripts/check_reset_x.sh rtl` | four-state reset simulation in Icarus |
| `scripts/check_scan_shift.sh NETLIST.v` | scan shift through all sixteen chains |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage`
beside the layout steps: the flow through legal placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its two deliberately bad cases. It
ends with a line of passed and failed steps. `.ci/run` installs what is
missing and calls it. On a clean clone of commit 90b4af7, with an empty
HOME and four threads, beside run 42's placement and two bench
campaigns, `.ci/run` passed in 46 minutes, over the aim of 20 minutes (52
minutes at commit 86f7270 beside run 41's fix stage, 14 minutes 29 seconds
at commit 5dca600 beside one flow run). Later commits change only
documents, records, the testbench notes, the layout picture and
`signoff/pending`.

Required tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, ImageMagick, and rumur for `make model`. The ASAP7 platform files
are read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`);
run-time copies go under `build/`.

`make signoff` rebuilds every stage from a clean checkout and builds the
views of both revisions, then runs `signoff run` in full on the base into
`build/so_full` and on the ECO (`signoff/alp_port_eco.toml`) into
`build/so_eco`, one after the other, each with `--record`, so that the run
writes its figures to `runs/signoff.csv`. Its `alp_port` rows come from
run 41's base sign-off at commit 86f7270 (`make base-signoff` with
`--record`), and its `alp_port_eco` rows still from release 1.0. After each it runs the project's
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
| `eco/` | the 937.5 MHz ECO (its SDCs, rounds and make rules), and the fill hold change from revision 1.0 as a patch with its functional ECO stage, which run at commit 5f875c8 |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | the deliberately bad inputs that each own check must fail on |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
