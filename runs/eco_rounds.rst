937.5 MHz ECO rounds
====================

The rounds run on the base's final database under the ECO's own
constraints at 1.0667 ns, and each round's figures come from its own
script's report unless the table names another source. Touched instances
count against the base's cells before the first round: 82,126 in run 29,
82,336 in run 26 and 81,481 in run 25. Run 29 is the current base (commit
b8c4d5c, built and signed off by one ``make signoff`` from a clean
checkout; section 7). Run 26's round (commit abf6fa9, after the egress
change that lists two write beats a cycle) and run 25's (the previous
base) are kept below as the earlier attempts.

1 Rounds
--------

The table gives round 1 on each base.

=====================  ==================================  ==================================  ==================================
Figure                 Round 1, run 29                     Round 1, run 26                     Round 1, run 25
=====================  ==================================  ==================================  ==================================
Commit                 b8c4d5c                             abf6fa9                             29778ee
Added, removed         0, 0                                0, 0                                0, 0
Resized, moved         0, 0                                0, 0                                0, 0
Threshold swaps        174 (LVT to SLVT)                   425 (LVT to SLVT)                   717 (LVT to SLVT)
Touched, cumulative    174, 0.21% of the 4%                425, 0.52% of the 4%                717, 0.88% of the 4%
Setup at SS            -36.4 ps before, +4.0 ps after      -35.9 ps before, +6.1 ps after      -34.7 ps before, +18.8 ps after
TNS at SS              -291 ps before, 0 after             -902 ps before, 0 after             -3,591 ps before, 0 after
Hold at FF, SS         +3.9 ps, +16.7 ps                   +5.1 ps, +8.5 ps                    +3.7 ps, +9.9 ps
SLVT share             5.9%                                5.9%                                5.7%
Insertion delay        331.2 ps max at SS (350 allowed)    336.5 ps max at SS (350 allowed)    334.8 ps max at SS (350 allowed)
DRC                    pass                                pass                                pass
Equivalence            equiv and frozen pass               equiv and frozen pass               equiv and frozen pass
Sign-off               PASS: 29 passed                     PASS: 29 passed                     FAIL: 28 passed, goals failed
=====================  ==================================  ==================================  ==================================

2 Round 1 on run 26
-------------------

The base met 900 MHz with +8.4 ps and missed 1.0667 ns by 35.9 ps on 69
endpoints (TNS 0.90 ns). The round's path report put 52 of them in the
tracker, where the buffer read beat's entry fans out into the entry state:

.. code-block:: text

  group                   count     worst  worst path
  u_tracker                  52     -35.9  rd_beat_entry[4] to u_tracker.ent_state[101]
  u_rbuf                      1     -27.0  u_egress_rsp.fill_bank[3] to read bank 0 ce_in
  fab_req_addr                2     -17.6  u_egress_req.wake_entry[4] to fab_req_addr[30]
  ev_fault                    1     -13.2  u_xlate.scan_clear[1] to ev_fault[1]
  ev_fault_page               4      -6.2  u_xlate.scan_clear[1] to ev_fault_page[34]
  rb_wr_data                  7      -3.1  rd_beat_entry[4] to rb_wr_data[133]

As in run 25, every path was short by less than a tenth of the period and
ran mostly through LVT cells, so the round swapped the LVT cells on the
worst path of each failing endpoint to their SLVT twins. No wire moved, and
no swap had to go back for hold:

.. code-block:: text

  final      setup -35.9 ps (TNS -901.8 ps) at SS, hold 5.1 ps at FF
  setup 0    setup 6.1 ps (TNS 0.0 ps) at SS, hold 5.1 ps at FF
    69 failing endpoints, 425 cells swapped to SLVT
  0 cells restored for hold at FF
  0 cells restored for hold at SS
  total           425  0.52% of 82336 cells before the round

3 Sign-off of round 1 on run 26
-------------------------------

``signoff run signoff/alp_port_eco.toml`` ran twice on the round's
database. The first, started by ``make signoff`` beside the base's, passed
every check but one and failed the record check, because the recorded
touched share was run 25's:

.. code-block:: text

  fail touched_pct: 0.51617, recorded as 0.87995 (within 0.0176)
  SIGNOFF FAIL alp_port_eco (not signed off): 29 passed; failed: record

The second, with ``--record`` after the base's sign-off, passed in 31
minutes:

.. code-block:: text

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        11 of 11 items passed
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alp_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup read +6.08 ps at SS (``u_egress_rsp.release_index[1]`` into
``cpl_pick_entry[0]``), hold +5.1 ps at FF and +9.2 ps at SS, port skew
50.3 ps of the 53.3 ps allowed at 937.5 MHz, power 130.6 mW on the
workload at 1.0667 ns, and IR drop 1.23% on VDD and 1.21% on VSS. Its own
goals passed: the period at 1.0667 ns and the touched share at 0.52% of the
4%. The project's own checks on the round's database passed: the SRAMs
stand where the base has them (``scripts/check_macro_places.tcl``), the
cell report gave 5.9% SLVT, and the scan shift simulation passed all 16
chains. The clock report, held to the 350 ps cap, gave 336.5 ps at SS and
failed only on the base's spread and SRAM leads.

The round's own timing chooses the port reference register before it reads
the parasitics, with both corners loaded, while sign-off chooses it in a
session of one corner with its parasitics read. On run 25 this put the
round's view of the ``fab_wd_ready`` path to the write data clock gate
11.8 ps above sign-off's (+18.8 ps against +7.0 ps). On run 26 a timing
session built as sign-off's (SS alone, parasitics read before and after the
constraints) gave +6.08 ps on an internal path and +15.06 ps on that port
path, and sign-off read +6.08 ps, so the round's +6.1 ps held. The round's
script still reads the constraints first; it is listed among the known
weaknesses.

4 Round 1 on run 25
-------------------

The base met 900 MHz with +9.6 ps and missed 1.0667 ns by 34.7 ps on 320
endpoints (TNS 3.59 ns). The round's path report put 266 of them in the
tracker (the walk fault entry into the real address registers, -32.2 ps),
and the worst in link egress and the write buffer's selects:

.. code-block:: text

  group                   count     worst  worst path
  alloc_entry1                6     -34.7  u_egress_rsp.release_index[0] to alloc_entry1[5]
  u_wbuf                      5     -34.1  u_egress_req.wb_wr_line[0] to write bank 0 ce_in
  u_tracker                 266     -32.2  u_tracker.wk_fault_entry[0] to u_tracker.ent_ra[940]
  rb_wr_data                 25     -11.8  rd_beat_entry[0] to rb_wr_data[80]
  alloc_entry0                2     -11.2  u_egress_rsp.release_index[1] to alloc_entry0[0]

Every path was short by less than a tenth of the period, and LVT cells
made up most of each, so the round swaps the LVT cells on the worst path
of each failing endpoint to their SLVT twins, which share every pin, so no
wire moves and no cell is placed again. The base's parasitics serve
unchanged. One round met setup:

.. code-block:: text

  final      setup -34.7 ps (TNS -3590.8 ps) at SS, hold 3.7 ps at FF
  setup 0    setup 18.8 ps (TNS 0.0 ps) at SS, hold 3.7 ps at FF
    320 failing endpoints, 718 cells swapped to SLVT
  718 cells swapped to SLVT, 0 restored for hold
  1 cells restored for hold at SS
  0 cells swapped to RVT, 0 restored for setup

A first run of the round on the final database before the limits stage
(commit cae434b) met setup with +18.8 ps after 728 swaps but left hold at
SS at -0.3 ps, which sign-off checks too, so a swapped cell on a path that misses
hold at SS now goes back as well; one did. Hold at FF needed no RVT swap.

5 Sign-off of round 1 on run 25
-------------------------------

``signoff run signoff/alp_port_eco.toml`` ran three times on the round's
database. The first two were killed by the machine running out of memory
beside the base's run (the sign-off process held about 15 GB in its DRC
part). Before that, the second passed lock, size, structure, design, bench,
crossings, placement, coverage, equivalence, mutants, gate-level
simulation, frozen (ports, pins, pin order, outline, logic and clock tree
kept), grid and LVS, and failed power on the workload's period:

.. code-block:: text

  fail period/clk: the workload test=workload runs clk at 1.112 ns, and the
       mode func signs it off at 1.0667 ns; pass the bench that period in
       power.workload

The ECO configuration's workload now passes ``+period_ns=1.0667`` to the
bench. Power and ir then ran on their own and passed, at 129.2 mW and
1.54% on VDD and 1.27% on VSS. The third full run, with ``--record``, ended
in 51 minutes:

.. code-block:: text

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical, drc, lvs, power, ir, routing, equiv, rtl
  FAIL  goals        10 of 11 items passed
        fail bench_fab_write_bytes_per_cycle: 31.75 (at least 32)
  SIGNOFF FAIL alp_port_eco (not signed off): 28 passed; failed: goals

Its own goals passed: the period at 1.0667 ns and the touched share at
0.88% of the 4%. Setup read +7.0 ps at SS at sign-off against the round's
+18.8 ps, and hold +3.7 ps; the gap was not traced. The failing goal is the
base's bench figure, which the ECO does not touch. The project's own checks
on the round's database passed: the SRAMs stand where the base has them
(``scripts/check_macro_places.tcl``), the cell report gave 5.7% SLVT, the
scan shift simulation passed all 16 chains, and the clock report, held to
the 350 ps cap, gave 334.8 ps at SS and failed only on the base's spread
and SRAM leads.

6 Round 2 alone on run 26's base
--------------------------------

Round 2 (``eco/round2.tcl``: sizing, delay cells on hold misses, legal
placement of changed cells with the others locked, an incremental route of
the changed nets) had not run to its end since it was reworked. It was run
once at commit 809a415, at four threads, in a build folder of its own in
which run 26's final database stood in for round 1's, so that it met the
same 69 failing endpoints as round 1 did. The script read the same path
report as section 2, kept the 4,953 clock nets and 4,951 cells that drive
them out of reach, and sized LVT cells up before any SLVT:

.. code-block:: text

  [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
  after LVT repair: setup 5.9 ps
  repaired   SS  setup    5.9 ps  hold    8.5 ps
  repaired   FF  setup  231.8 ps  hold    5.1 ps
  82314 unchanged cells locked
  resized          23
  moved            13
  total            36  0.04% of 82336 cells before the round

Hold needed no delay cell. The router's first pass on the 72 changed nets
left 400 markers and its fifth none, in 30.6 minutes; the antenna check
found no violation. Figures from the round's own report on the
extracted wires:

The table compares the two rounds on the same base.

=====================  ==================================  ==================================
Figure                 Round 1, run 26                     Round 2 alone, run 26's base
=====================  ==================================  ==================================
Touched                425 swaps, 0.52%                    23 resized (13 of them moved), 0.04%
Setup at SS            +6.1 ps                             +4.5 ps
Hold at FF, SS         +5.1 ps, +8.5 ps                    +5.1 ps, +8.5 ps
SLVT share             5.9%                                5.4%
Wires moved            none                                72 nets rerouted, 0 markers
=====================  ==================================  ==================================

Round 2 reaches the period with a twelfth of round 1's changes and no
SLVT, at the cost of an incremental route, which a threshold swap does not
need. Round 1 stays the ECO's round, because it moves no wire and its
database is the one signed off. Not run on round 2's database: ``signoff
run`` (equivalence, the frozen table, DRC, LVS and timing at sign-off), the
project's own checks and the views. The run was at four threads, not the
flow's eight.

7 Round 1 on run 29
-------------------

Run 29's base (``make signoff THREADS=8`` on a clean clone of commit
b8c4d5c) met 900 MHz at +7.9 ps and missed 1.0667 ns by 36.4 ps on 30
endpoints (TNS 0.29 ns). The round's path report, as ``make signoff`` ran
it:

.. code-block:: text

  group                   count     worst  worst path
  u_tracker                  13     -36.4  rd_beat_entry[1] to u_tracker.ent_status[17]
  u_rbuf                      1     -19.1  u_egress_rsp.fill_bank[3] to read bank 0 ce_in
  fab_req_addr                3     -16.2  u_egress_req.wake_entry[4] to fab_req_addr[29]
  u_egress_rsp                8     -10.6  cpl_pick_entry[3] to u_egress_rsp.hdr_status[0]
  u_egress_req                4      -2.3  fab_wd_ready to u_egress_req.u_wd_cg.u_icg_clone25/ENA
  u_regs                      1      -1.1  rd_beat_entry[1] to u_regs.err_event[1]

The tracker, read bank 0's chip enable and ``fab_req_addr`` lead as on
run 26, with 30 endpoints against 69; run 29's base swap stage had taken
940 cells to SLVT for 900 MHz against run 26's 648, which may account for
part of the difference (not traced). The round swapped the LVT cells on the worst path of each failing
endpoint to their SLVT twins; no swap had to go back for hold, and no wire
moved:

.. code-block:: text

  final      setup -36.4 ps (TNS -290.6 ps) at SS, hold 3.9 ps at FF
  setup 0    setup 4.0 ps (TNS 0.0 ps) at SS, hold 3.9 ps at FF
    30 failing endpoints, 174 cells swapped to SLVT
  0 cells restored for hold at FF
  0 cells restored for hold at SS
  total           174  0.21% of 82126 cells before the round

``make signoff`` then ran ``signoff run signoff/alp_port_eco.toml -D
build=build/flow --out build/so_eco --record`` after the base's sign-off,
in 27 minutes:

.. code-block:: text

  PASS  frozen       6 of 6 items passed, 343 s
  PASS  slack        36 of 36 items passed, 832 s
  PASS  clocks       16 of 16 items passed, 1510 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alp_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup read +4.0 ps at SS (``rd_beat_entry[5]`` into
``u_tracker.ent_state[94]``), the same figure as the round's own, hold
+3.9 ps at FF and +14.5 ps at SS, port skew 44.4 ps at SS and 48.9 ps at
FF of the 53.3 ps allowed at 937.5 MHz, power 130.6 mW on the workload at
1.0667 ns, IR drop 1.23% on VDD and 1.34% on VSS, and the frozen table
found no change to ports, pins, pin order, outline, logic or clock tree.
Its own goals passed: the period at 1.0667 ns and the touched share at
0.21% of the 4%. The project's own checks on the round's database, run by
the same make target: the SRAMs stand where the base has them
(``scripts/check_macro_places.tcl``, PASS), the cell report gave 5.9% SLVT
(PASS), the scan shift simulation passed all 16 chains, and the clock
report, held to the 350 ps cap, passed the cap (331.2 ps at SS) and failed
only on the base's spread and SRAM leads, as the base's row in
``signoff/pending`` gives them.

8 Round 1 on run 39
-------------------

Run 39 is revision 1.1's base after the port defect mends (commit bea4775,
runs/38_39_port_defects.rst). It met 900 MHz at +4.1 ps and missed 1.0667
ns by 40.2 ps on 144 endpoints (TNS 2.20 ns), spread over more groups than
on run 29:

.. code-block:: text

  group                   count     worst  worst path
  u_egress_req               14     -40.2  u_egress_req.order_rd_ptr[0] to u_egress_req.beat_present[0]
  u_egress_rsp               39     -37.1  rb_rd_block[1] to u_egress_rsp.stage_busy[5]
  u_wbuf                     13     -35.3  u_egress_req.wb_wr_line[0] to write bank 2 ce_in
  u_regs                      6     -32.4  u_regs.cmd_event to u_regs.cmd_count[31]
  cpl_pick_entry              5     -30.2  rb_rd_block[1] to cpl_pick_entry[0]
  u_tracker                  13     -22.4  c3_page[50] to u_tracker.depends_c3
  ev_fault_page              16     -12.2  u_xlate.scan_state[1] to ev_fault_page[1]

The round took two passes of SLVT swaps on the worst paths, and no swap
went back for hold:

.. code-block:: text

  final      setup -40.2 ps (TNS -2195.8 ps) at SS, hold 4.9 ps at FF
  setup 0    setup -3.5 ps (TNS -6.8 ps) at SS, hold 3.2 ps at FF
    144 failing endpoints, 823 cells swapped to SLVT
  setup 1    setup 0.8 ps (TNS 0.0 ps) at SS, hold 3.2 ps at FF
    2 failing endpoints, 34 cells swapped to SLVT
  total           857  0.82% of 103914 cells before the round

The SLVT share went from 4.9% to 5.8%. ``signoff run
signoff/alp_port_eco.toml --only lock,equiv,frozen`` passed: the round's
netlist is equal to the synthesized netlist in every output, register and
macro input, and the frozen table found no change. The rest of the ECO's
sign-off was not run, because the base fails sign-off on its clock tree
(port skew 90.6 ps against 55.6 ps), which the round keeps as it is, so
the round's timing at 1.0667 ns is the round's own figure, not sign-off's.
