.. ============================================================================
.. 42_round_robin.rst  round-robin completion pick, run 42
.. ============================================================================

Run 42: round-robin completion pick
===================================

1 Cause
-------

Run 41's egress registered the lowest and the highest done entry in each
cycle. In the read window of the workload held for 6,000 cycles (128-byte
reads, round trip 20 to 100 cycles, the link busy in every cycle) the low
entries were freed and completed again all the time, and so were the high
ones. An entry between them was picked only when it became an end, so its
header waited until the load ended (design review, row R21).

2 Mend and cases
----------------

Ready entries are now taken in round-robin order from a pointer that moves
past each first pick. Each cycle registers the first ready entry at or
after the pointer and the last one before it (specification, section 3.9).
The Port Interface, section 3.3 bounds a completion's header at edge
T + 12 x ``TRACKER_ENTRIES`` + 100 while credits are held. The credits
run's ``+read_wait`` case holds the read window for 6,000 cycles and judges
that bound, in sign-off's bench at 44 entries and in ``make bench-64``.

=================================  =======================  ======================
``+read_wait``, seed 1             Two-end pick (b791644)   Round robin (3f0b00d)
=================================  =======================  ======================
credits run alone, 44 entries      fails, 5,136 cycles      226 cycles (limit 628)
credits run alone, 64 entries      fails, 6,072 cycles      439 cycles (limit 868)
whole credits line, 44 entries     fails, 2,036 cycles      238 cycles
whole credits line, 64 entries     fails, 6,459 cycles      441 cycles
=================================  =======================  ======================

Every window carried 6,000 flits in 6,000 cycles. Commit 42c98f2 changes
only the structure of 3f0b00d's pick (section 3), and the whole credits
line gave the same waits on both (238 cycles at 44 entries in CI at commit
90b4af7, 441 at 64 in ``make bench-64`` at commit 8de5f60).

3 Timing of the pick
--------------------

The first round-robin version chose between the pick ahead of the pointer
and the pick from all entries with a mux after two trees. A timing session
on the synthesized netlist (SS, no wires, ideal clock) read the pick path
at -106 ps, where run 41's netlist read +9.3 ps. Its start is the read
buffer's blocked banks (``rb_rd_block``), through the egress read select
and the buffer's hold decision (``rb_wr_hold``) at about 700 ps, into the
pick. Two changes took it back:

- Both ends now come from one tree whose last four-way pick ranks the
  groups ahead of the pointer first, so the choice costs no level after the
  group trees.
- ``rb_wr_hold`` only selects between the picks made with and without the
  fill's entry, both from early inputs.

===========================================  ==============  ==============
Netlist (synthesis, SS, no wires)            Pick path       Worst path
===========================================  ==============  ==============
run 41 (two-end pick, b7b78ce)               +9.3 ps         -20.1 ps
first round robin (3f0b00d)                  -106.0 ps       -127.4 ps
pointer from the register (trial)            -82.7 ps        -113.2 ps
one tree, pointer from the register (trial)  -135.4 ps       -135.4 ps
one tree, exact pointer (trial)              -23.1 ps        -23.1 ps
one tree, late hold select (42c98f2)         +101.8 ps       +59.2 ps
===========================================  ==============  ==============

The synthesized area is 31,658.8 um2 against 31,546.0 um2 at run 41.

4 Layout
--------

Run 42 builds commit 42c98f2 from an empty build folder with
``make signoff THREADS=8`` on a clean clone (later commits change the
bench, documents and records only). The stage figures against run 41:

==========================  ============================  ============================
Stage                       Run 41 (two-end pick)         Run 42
==========================  ============================  ============================
synthesis                   31,546.0 um2                  31,658.8 um2
legal placement             92,713 cells, 53.5%,          93,160 cells, 53.5%,
                            setup +36.5 ps                setup +15.4 ps
tree                        setup -0.3 ps at SS, hold     setup -23.1 ps at SS, hold
                            +9.0 ps at FF, 2,693 hold     +9.1 ps at FF, 3,152 hold
                            cells, 347.1 ps latest flop   cells, 354.1 ps latest flop
                            (placement parasitics)        (placement parasitics)
global route                0 overflow, setup +0.2 ps,    0 overflow, setup -1.6 ps,
                            hold +5.1 ps at FF            hold +2.1 ps at FF
detailed route              0 markers after six passes    0 markers after six passes
                            (42,172 to 0), about two      (46,211, 7,879, 5,921, 236,
                            hours beside other work       5, 0), 87 minutes
routed, before swaps        not recorded here             setup -23.2 ps at SS (TNS
                                                          -1,783.6 ps), hold -9.8 ps
                                                          at FF
swap                        +1.1 ps of setup at SS,       576 SLVT swaps, setup +0.6 ps
                            +2.4 ps of hold at FF         at SS, hold -9.8 ps at FF
fix, before its route       hold repair -3.9 to +5.8 ps   21 hold buffers, -9.8 to
                            at SS; 13 scan links          +5.0 ps at FF; 13 scan links
                            buffered                      buffered; setup +0.6 ps
fix, incremental route      0 markers (409, 12, 2, 0),    0 markers (540, 13, 11, 0)
                            43 minutes
limits                      3 drivers to SLVT, 62 pins    2 drivers to SLVT, 60 pins
                            left over 0.304 ns            left over 0.304 ns
final                       setup +1.1 ps at SS, hold     setup +0.6 ps at SS, hold
                            +2.1 ps at FF; at 1.0667 ns   +3.4 ps at FF; at 1.0667 ns
                            -43.2 ps on 215 endpoints     -43.7 ps on 294 endpoints
==========================  ============================  ============================

The tree stage's worst path at SS ran from ``u_egress_req.wb_wr_beat[0]`` to
an address pin of write bank 3 through a string of 33 ``rebuffer`` cells,
713 ps of buffers on loads of about 1 fF each, which the stage's setup
repair had left. Most of the string is still in the global route's database
(four of five cells sampled along it), and global routing's repair took
setup to -1.6 ps around it. Before that repair the worst paths ran into the
pick registers: from ``release_index`` (-76.2 ps), whose pointer
difference decides ``cpl_pick``, and from ``cpl_pick_entry`` (-68.2 ps),
which the pointer is decoded from. The first of these ends in a string of
six AO21 cells, the last pick over the six groups of the two masks, which
the loop in ``lowest_entry`` builds as a priority chain. The pick is therefore still among the block's hardest paths
after layout, although it had 101.8 ps in synthesis.

The final database's worst path at SS runs from
``u_egress_rsp.release_index[0]`` to ``alloc_entry1[5]``. Which of the 60
pins left over 0.304 ns sit on the tie net, as 60 of run 41's 62 did, was
not listed for this run.

The project's clock report on the final database
(``scripts/clock_report.tcl``) reads 324.6 ps at the latest flop at SS,
under the 350 ps cap, and misses only the flow's aims::

    flops      SS      21617     261.8     289.8     324.6      62.8
    flops      FF      21617     162.3     196.6     239.2      76.9
    missed: u_wbuf.gen_bank[1].u_bank.u_macro leads by 18.1 ps at FF
    missed: u_xlate.gen_way[0].u_way.u_macro leads by 77.7 ps at SS

Six SRAMs have a lead outside 30 to 70 ps at one corner or both (run 41:
one), and the spreads are 62.8 ps at SS and 76.9 ps at FF against 60.

5 Port hold
-----------

``make signoff`` went on to write the base's views, the hand-off SDCs of
both revisions (each check passed) and ECO round 1, which swapped 1,496
cells to SLVT (1.41% of 106,406) and reached +1.9 ps at 1.0667 ns in its own
timing. The base's sign-off (``make base-signoff`` with ``--record``, 106
minutes) then failed ``slack`` on hold at two scan inputs, in both modes,
and passed every other check::

    fail hold/func/SS: -0.00499 ns (at least 0), scan_in[3] to u_xlate.plru[248]$_DFFE_PP_/SI
    fail hold/func/FF: -0.012361 ns (at least 0), scan_in[1] to u_ingress.rx_flit[2]$_DFF_P_/SI
    SIGNOFF FAIL alp_port (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures were +0.61 ps of setup at SS, a port skew of 34.8 ps at
SS and 42.6 ps at FF, 137.3 mW on the workload and a static drop of 1.22%
on VDD and 1.70% on VSS. The make run was stopped there, before the
project's own checks and the ECO's sign-off.

The input budgets count from the clock arrival at the register nearest the
clock's mean. Sign-off takes ``u_tracker.ent_dtag[216]`` (182.2 ps at FF),
and the flow's sessions, which load both corners and read the SDC before
the parasitics, take another register, so the fix stage saw these paths
met. ``scan_in[1]`` runs through ``scan_in_buffer_1`` (``BUFx2``) and a
``BUFx12`` wire buffer to a register on the late ``clk_regs`` branch
(255.3 ps at FF).

A session of one corner that reads the SPEF ahead of the SDC gave the same
two slacks as sign-off to the picosecond. The port hold stage
(``flow/port_hold.tcl``, commit e0d1b27) runs such a session for each
corner and mode in turn, and gives the data cells of every input path under
2 ps their RVT twins, then the capturing register if the path still misses.
An RVT twin keeps its cell's footprint and pins, so no wire moves, and it
only adds delay. The final stage applies its list after the limits stage's.

==========================  ==================  ==================
Input path, hold            Run 42 final        With the port hold
==========================  ==================  ==================
``scan_in[1]`` at FF        -12.36 ps           +0.63 ps
``scan_in[3]`` at SS        -4.99 ps            +5.93 ps
setup at SS, whole block    +0.61 ps            +0.61 ps
cells swapped to RVT                            5
==========================  ==================  ==================

The five cells are ``scan_in_buffer_1``, the wire buffer behind it,
``u_ingress.rx_flit[2]`` and ``u_inval.pin[69]`` (both capturing
registers, the second on a path that stayed under 2 ps after its data
cells) and ``scan_in_buffer_3``. The RVT twins are the slowest the kit
has, so +0.63 ps is all that swaps give on ``scan_in[1]``; more margin
would need a delay cell and an incremental route.

6 Sign-off
----------

The limits stage's result of run 42 was copied to a second build folder,
and ``make views`` at commit e0d1b27 redid only the port hold stage and
what follows it. The port hold stage swapped the same five cells as in the
trial above, and the final stage's own timing read +0.6 ps of setup at SS
and +3.4 ps of hold at FF, as before. Both hand-off SDC checks passed, and
ECO round 1 swapped the same 1,496 cells to SLVT and reached +1.9 ps at
1.0667 ns in its own timing. ``make base-signoff`` and ``make eco-signoff``
then ran side by side, each with ``--record``, and the machine's free
memory fell to 2 GB while both ran::

    SIGNOFF PASS alp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alp_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ====================  ====================
Figure                      Base, 900 MHz         ECO, 937.5 MHz
==========================  ====================  ====================
Setup at SS                 +0.61 ps              +1.87 ps
Hold at FF                  +0.63 ps              +0.42 ps
Hold at SS                  +5.93 ps              +4.86 ps
Port skew at SS and FF      34.8 and 42.6 ps      34.8 and 42.6 ps
Worst slew                  0.3005 ns             0.3005 ns
Power, workload             137.3 mW              140.8 mW
IR drop, VDD and VSS        1.22% and 1.70%       1.24% and 1.77%
SLVT share                  4.9%                  6.3%
Mutants, all and control    93.3% and 85%
Lines and branches          100% and 99.8%
==========================  ====================  ====================

The project's own checks on the base's final database passed the
four-state reset simulation on the RTL and the netlist, the floorplan and
scan check (56.5% utilization), the cell report and the headroom report,
and on the ECO's the SRAM place check and the cell report. The ECO round
touched 1,496 cells (1.41%), and sign-off's frozen check found no change of
ports, pins, outline, logic or clock tree. The clock report failed on both
only on the flow's aims, with the figures of section 4. The scan shift simulation failed::

    shift chain 14  clk       length  1442  inversions  1442  bits  96  mismatches  65  first at bit 0  FAIL
    shift chain 15  clk       length  1428  inversions  1428  bits  96  mismatches  64  first at bit 0  FAIL

The other 14 chains passed, and run 42's final netlist before the port
hold stage failed both chains the same way. About 33 of the 96 pattern bits
are ones, so 64 and 65 differing bits fit a chain one bit out of step, not
one stuck at a value. The kit's cell models switch in zero time, so a
register whose clock passes more tree buffers than its neighbour's can take
the neighbour's new value in the same edge. With every register output of
the models delayed by 10 ps, after all clock buffers have settled, all 16
chains of the base's and the ECO's netlists shifted correctly, and the
broken chain case (``tests/cases/scan_shift_broken_chain.sh``, brought to
netlists whose scan inputs are buffered) failed as it must, with chain 3
branching and 1,442 flops on no chain. The check holds the delay from
commit 8316abf. The register pair on chains 14 and 15 that raced was not
named.

7 Not checked
-------------

- Which register pair of chains 14 and 15 raced in zero delay.
- A clean build of commit e0d1b27 from an empty folder. The stages up to
  the limits stage come from run 42 at commit 42c98f2, whose scripts for
  those stages are the same.
- The hand-off SDCs were not read with the block's Liberty model.
