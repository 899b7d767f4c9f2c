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

![Routed layout of revision 1.1's base, run 42 (base signed off)](runs/42_final.png)

## Targets and results

Release 1.1 is commit 5b48ad3 and is signed off in both revisions. Its
RTL, constraints and flow are those of commit e0d1b27. Later commits
change the scan shift check and documents, and commit 40ce1f4 moves the
one-corner library reads of `flow/views.tcl` and `flow/port_hold.tcl` into
`flow/corner_views.tcl`, which on run 42's build gave the same swap list
and a byte-identical SS Liberty view. It holds the read buffer's
fill hold queue (specification, section 3.8), the mends of six port
defects (runs/38_39_port_defects.rst) and the round-robin egress pick
(runs/42_round_robin.rst). Run 42 built commit 42c98f2 from an empty build
folder with `make signoff THREADS=8` up to its final database. Its base
sign-off then missed hold on two scan inputs, which the port hold stage of
commit e0d1b27 mends by five threshold swaps on the routed database. From
the limits stage's result on, the final database, the views, the ECO round
and both sign-offs were made again at commit e0d1b27 (`make views`, then
`make base-signoff` and `make eco-signoff` side by side, each with
`--record`), and both gave SIGNOFF PASS. Release 1.0 is commit d307b38,
signed off in both revisions, and its figures are in
runs/34_35_release.rst.

The table below gives each target of the specification against run 42.
Timing is on extracted parasitics at the slow corner (SS, 0.63 V, 100 C, 5%
OCV, 32 ps uncertainty) for setup and at the fast corner for hold. SRAM
timing rests on the kit's typical view, so those figures are estimates.

| Target | Specification | Base, 900 MHz | ECO, 937.5 MHz | Source |
|---|---|---|---|---|
| Setup at SS | 1.111 ns; 1.0667 ns after the ECO | +0.61 ps after 578 SLVT swaps (576 in the swap stage, 2 in the limits stage) | +1.87 ps after 1,496 more SLVT swaps | signoff slack |
| Hold at FF (and SS) | 8 ps uncertainty | +0.63 ps (+5.93 ps at SS) after 21 delay cells and 5 RVT swaps at the inputs | +0.42 ps (+4.86 ps at SS) | signoff slack |
| Clock insertion delay | at most 350 ps | 324.6 ps max, 289.8 ps mean at SS | the base's tree | clock report |
| Clock spread | clk flops within 60 ps (flow's aim) | 62.8 ps at SS, **76.9 ps at FF**: misses the aim | as the base | clock report |
| Port skew | sign-off's bound, 55.6 ps at 900 MHz, 53.3 ps at 937.5 MHz | 34.8 ps at SS, 42.6 ps at FF | 34.8 ps at SS, 42.6 ps at FF | signoff clocks |
| SRAM lead | 30 to 70 ps ahead of the launching flops (flow's aim) | 18.1 to 77.7 ps; six of twelve outside | as the base | clock report |
| SLVT share | at most 28% (base under 20%) | 4.9% | 6.3% | cell report |
| Touched instances | at most 4% over all ECO rounds |  | 1,496 of 106,406 cells (1.41%), all threshold swaps | ECO round log, signoff frozen |
| Outline | 2:1 rectangle at 52% utilization; die 65,450 to 66,000 um2, aspect 1.99 to 2.01 | die 181.332 x 362.880 um, 65,802 um2, aspect 2.0012; 56.5% | the same | floorplan check and cell report |
| Routing | no overflow before detailed routing, no marker after | 0 overflow; 0 markers | no wire moved | route and fix stages |
| Electrical | sign-off's slew, load and port buffer rules | met; worst slew 0.3005 ns | met; worst slew 0.3005 ns | signoff electrical |
| Commands a cycle | at least 1.0 | 1.000 | the same function | signoff goals |
| Completion wait, workload | at most 16 cycles from the last fabric beat to the header (specification, section 11.3) | 12 cycles in the workload run; at most 15 in 880 windows of `make bench-rate` (commit 90b4af7) |  | signoff bench, `make bench-rate` |
| Completion wait, long read window | header by edge T + 12 x `TRACKER_ENTRIES` + 100 (628 cycles at 44 entries, 868 at 64; Port Interface, section 3.3) | 238 cycles at 44 entries; 441 at 64 (`make bench-64`, commit 8de5f60) |  | signoff bench, `make bench-64` |
| Flit bytes a cycle, rx and tx | at least 32.0 | 32.00 and 32.00 |  | signoff goals |
| Write bytes a cycle on fab_wd | at least 32.0 | 32.00 (31.75 on seed 10 of 1 to 40; design review, row H5) |  | signoff goals |
| Hit latency | at most 7 cycles | 6 |  | signoff goals |
| Egress flit in every cycle with credits and work | Port Interface, section 3.3 | passes the backlog, bank conflict and egress gap cases and runs of 30 to 44 beats for one bank (30 to 64 with 64 entries), with a monitor in every run, and a run of short reads on each bank against stocked credits |  | signoff bench, `make bench-64` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 85% (17 of 20) |  | signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches |  | signoff coverage |
| Static IR drop | 3% per rail | 1.22% on VDD, 1.70% on VSS | 1.24% on VDD, 1.77% on VSS | signoff ir |
| Power |  | 137.3 mW on the workload at 900 MHz | 140.8 mW at 937.5 MHz | signoff power |
| Sign-off | SIGNOFF PASS | PASS: 28 passed, 6 not applicable | PASS: 29 passed, 5 not applicable | `make base-signoff`, `make eco-signoff` |

The SRAMs' power rests on the specification's figures and is an estimate.
A stream of 128-byte writes carries at most 28.4 bytes of write data a
cycle on the link, because each write needs half a header flit; the port
takes a full 32-byte flit every cycle. The specification records this as a
limit of the link format.

## Status

Release 1.1 passes sign-off in both revisions (28 checks on the base, 29
on the ECO revision), and the project's own checks on both final databases
pass except the clock report, which misses the flow's aims and not the
specification's cap. Its views are the ones to hand off, and the
integration notes describe it. The scan shift simulation first failed on
chains 14 and 15 of run 42's netlist, one bit out of step, because the
kit's cell models switch in zero time and one register took its
neighbour's new value in the same clock edge. With each register output
held back 10 ps (commit 8316abf), all 16 chains of the base and the ECO
netlists shift correctly, and the check still fails its broken chain case.

Release 1.0 (commit d307b38, runs 34 and 35) carries the credits backlog
miss (runs/credits_conflict.rst) and the six port defects that release 1.1
mends. Scripts of earlier work that the present layout no longer needs stay
in the tree outside the build and CI: the fill ECO's stage, its patch and
the review's cases (`eco/fill.mk`, `tests/cases/fill_review.mk`) run at
commit 5f875c8.

Open:

- The clock report misses the flow's own aims, not the specification's
  cap: on release 1.1 spreads of 62.8 ps at SS and 76.9 ps at FF against
  60, and six SRAM leads outside 30 to 70 ps (18.1 ps at FF to 77.7 ps at
  SS); on release 1.0 330.9 ps at SS against its 330 ps aim, spreads of
  72.2 and 73.0 ps and six leads outside.
- The flow's timing sessions load both corners and read the constraints
  before the parasitics, so they take another reference register for the
  port budgets than sign-off. The port hold stage times the inputs as
  sign-off does, but it can only swap cells to RVT, and `scan_in[1]` keeps
  +0.63 ps of hold at FF on the base and +0.42 ps on the ECO revision. A
  delay cell would need an incremental route.
- The workload's `fab_wd` window moves 127 beats in 128 cycles on seed 10
  of 1 to 40 (31.75 bytes a cycle against 32.0), because two ingress writes
  to one bank of the write buffer block the read of the next due beat after
  the read-ahead has fallen to two beats. A fifth data register in
  `alp_egress_req` removed the loss on all 40 seeds in a copy of the RTL,
  but needs an RTL change and a new layout (design review, row H5).
- A flit sent without a credit is dropped unrecorded, and a lost write data
  flit or write header shifts the flit stream until a core reset (design
  review, row R19; the Port Interface, section 3.3 states it).
- The Port Interface's bound on a completion's header (section 3.3) rests
  on a margin for the wait of a read with a beat in the hold queue that is
  not derived, and on the long read window that checks it.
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
- Release 1.1 was not built by one `make signoff` from an empty folder:
  run 42 built the stages up to the limits stage at commit 42c98f2, and
  the later stages were redone on a copy of that build folder at commit
  e0d1b27. The stage scripts up to the limits stage are the same at both
  commits, and two clean builds of release 1.0 gave the same result at
  every stage (runs/34_35_release.rst), but a clean build of e0d1b27 was
  not run.
- The place stage mirrors its cells in the session that repaired them; its
  result matched in the clean builds of each commit but follows the
  session's state.
- The database files of runs 34 and 35 differ in 166 to 176 bytes from the
  route stage on, while their DEFs, netlists and SPEFs are the same; those
  bytes were not traced.
- The hand-off SDCs were checked with the netlist, SPEF and cell libraries,
  not with the block's Liberty model.
- Continuous integration takes about 51 minutes beside other work, against
  an aim of 20.

Known weaknesses: the drain wait without the walk check's compare cycle
changes only the time of `fab_invdone`, which `+last_check_offsets`
catches by time alone; the mutant survivors listed in the testbench notes;
the fault filter's boundary is built into the protocol models, not checked
by them, and the models keep one invalidation at a time; the fix stage's
new-session retry has run only on its DRT-1231 branch; `eco/round2.tcl`
has no new-session retry; `alp_egress_req` and `alp_egress_rsp` carry two
copies of the read-ahead pick logic, and `alp_egress_rsp`'s lowest and
highest entry picks mirror each other, and their last pick over the groups
of both masks is a priority chain (six AO21 cells on run 42's pick path
before global routing's repair), where a two-level pick would be shallower
but would change the laid-out netlist; with `+read_wait` the credits run
takes 86,297 cycles at 64 entries, near the bench's 100,000-cycle watchdog;
`make bench-rate` counts a window of 1,999 commands as failed, which is
stricter than the specification; the marker rip-up's wire walk repeats the
one in `scripts/headroom_report.tcl`; the congestion heat map cannot be
drawn in an off-screen GUI session (GUI-0078); the swap stage checks hold
at FF only; one TIELO cell drives the ways' unused data inputs over a net
that spans them; every stage that reads the RVT views logs ORD-2056 and
STA-1111 warnings; two sign-offs beside other work exceed the machine's
47 GB.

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
| `make cts`, `make route`, `make swap`, `make fix`, `make limits`, `make port-hold`, `make final` | clock tree with the scan enable tree and hold repair; routing; threshold swaps for setup and hold, delay cells for the hold misses left and buffers on scan links over the slew limit (incremental route), SLVT drivers for pins near the slew limit, and RVT twins on input paths under 2 ps of hold as sign-off times them, all on the routed database; final database and GDS of the base |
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
missing and calls it. On a clean clone of commit 0b77abe, with an empty
HOME and four threads, beside run 42's base sign-off, `.ci/run` passed in
51 minutes, over the aim of 20 minutes (14 minutes 29 seconds at commit
5dca600 beside one flow run). Later commits change the flow's stages after
routing, which CI does not run, and documents and records.

Required tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, ImageMagick, and rumur for `make model`. The ASAP7 platform files
are read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`);
run-time copies go under `build/`.

`make signoff` rebuilds every stage from a clean checkout and builds the
views of both revisions, then runs `signoff run` in full on the base into
`build/so_full` and on the ECO (`signoff/alp_port_eco.toml`) into
`build/so_eco`, one after the other, each with `--record`, so that the run
writes its figures to `runs/signoff.csv`. Its rows come from run 42's
sign-offs at commit e0d1b27. After each it runs the project's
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
by a clean clone and `make signoff`. The block is implemented flat, as
one level, so flat timing is sign-off's own timing of that level, and no script of the project's stands in for it.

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
