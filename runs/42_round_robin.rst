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

Every window carried 6,000 flits in 6,000 cycles. Commits 3f0b00d and
42c98f2 pick the same entries in every cycle (section 3), and the long
read window gave the same waits on both.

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
bench, documents and records only).

5 Not run
---------

