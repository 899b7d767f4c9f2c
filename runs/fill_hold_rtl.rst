.. ============================================================================
.. fill_hold_rtl.rst  read buffer fill hold on the RTL, revision 1.1
.. ============================================================================

Read buffer fill hold on the RTL
================================

1 Cause
-------

On the frozen RTL (revision 1.0, ``rtl/`` at d307b38) the read buffer's
fill write always takes its bank. In the credits run's bank conflict case
the fabric returns 22 beats for the bank of the oldest waiting flit in
consecutive cycles, and the link goes 13 cycles without a flit on every
seed:

.. code-block:: text

  ERROR [cycle 16122] bank conflict: 77 egress flits in the 90 cycles from cycle 16032, none in cycle 16040, bank 0

The backlog case before it, with the beats of 22 reads interleaved at
random, fails on 11 of seeds 1 to 16 for the same cause
(runs/credits_conflict.rst).

2 Design
--------

Revision 1.1 is ``eco/fill_hold.patch`` (commit 974ad8e), which ``make
fill-rtl`` applies to a copy of ``rtl/``. The read of the read buffer keeps
its bank, and a fill that meets it, or that arrives for a bank with a fill
already held, joins a queue of four. Held fills are written in arrival
order whenever their bank is not read, so each bank is written in arrival
order. A read of a held beat is refused and picked again, and the head's
bank is closed to reads while the queue is full and in the cycle after
such a refusal. A core reset empties the queue. The write buffer keeps
``HOLD_DEPTH`` 0.

One SRAM write a cycle with one shared 256-bit data select was considered
and not kept. Its select would depend on whether the read takes the held
fill's bank, which is known only late from the egress pick, and it would
drive 256 bits at the macros' data pins, behind the read bank 0 chip
enable path that was already the worst one of the read buffer in run 29
(-19.1 ps at 1.0667 ns before ECO round 1). Each bank therefore selects its
data and row from the queue head or the fill register by a registered
one-hot, so two banks can be written in a cycle and the late read bank
reaches only the enables and the row select.

The depth was chosen from the bank conflict case, since each read of a bank
during a run of fills for that bank leaves one more fill held. The
credits run with ``+bank_conflict`` on seeds 1 to 16 gave the results
below with the depth changed in a copy of the patched RTL.

=====  ======================  ==========================  =======================
Depth  Bank conflict case      Backlog case, least flits   Synthesized cells
=====  ======================  ==========================  =======================
0      77 flits, fails         86 to 90, fails on 11       75,565 (revision 1.0)
1      79 flits, fails         90 on every seed            80,431
2      82 flits, fails         90 on every seed            not run
3      86 flits, fails         90 on every seed            not run
4      90 flits, passes        90 on every seed            83,072 (revision 1.1)
=====  ======================  ==========================  =======================

The cells are those of ``flow/synth.tcl`` on the whole block, with
``make synth`` on each RTL set. Revision 1.1 adds 1,068 flip-flops (19,016
against 17,948) and 924 um2 of cell area, macros included (29,467.9
against 28,544.1 um2). A trial build of the single write with a shared data
select at depth one, not kept, gave 80 flits in the bank conflict case and
76,611 cells.

3 Results
---------

``make fill-seeds`` gave the table below on each RTL set, with
``FILL_CASE=+bank_conflict`` and with ``FILL_CASE`` empty, which runs the
backlog case alone. The backlog column holds the least count over the
case's 12 rounds.

=====  =====================  =====================  ======================  ======================
Seed   Backlog, 1.0           Backlog, 1.1           Bank conflict, 1.0      Bank conflict, 1.1
=====  =====================  =====================  ======================  ======================
1      90                     90                     77, fails               90
2      89, fails              90                     77, fails               90
3      88, fails              90                     77, fails               90
4      89, fails              90                     77, fails               90
5      89, fails              90                     77, fails               90
6      88, fails              90                     77, fails               90
7      90                     90                     77, fails               90
8      89, fails              90                     77, fails               90
9      90                     90                     77, fails               90
10     89, fails              90                     77, fails               90
11     87, fails              90                     77, fails               90
12     89, fails              90                     77, fails               90
13     90                     90                     77, fails               90
14     89, fails              90                     77, fails               90
15     90                     90                     77, fails               90
16     86, fails              90                     77, fails               90
=====  =====================  =====================  ======================  ======================

.. code-block:: text

  fill-seeds: base RTL, +test=credits +bank_conflict, 16 of 16 seeds failed
  fill-seeds: base RTL, +test=credits, 11 of 16 seeds failed
  fill-seeds: patched RTL, +test=credits +bank_conflict, 0 of 16 seeds failed
  fill-seeds: patched RTL, +test=credits, 0 of 16 seeds failed
  [cycle 16007] bank conflict: 90 egress flits in the 90 cycles from cycle 15917, bank 0

``signoff run --only design,bench`` ran on ``design.json`` with
``signoff/alp_port.toml`` and on ``eco/alp_port_fill.json`` with a
configuration outside the repository that differs only in its design
file. Both passed all 12 runs (``PASS bench 16 of 16 items passed``), and
the workload figures are the same.

==================================  ==========  ==========
Figure                              1.0         1.1
==================================  ==========  ==========
``hit_latency_cycles``              6           6
``commands_per_cycle``              1.000       1.000
``rx_flit_bytes_per_cycle``         32.00       32.00
``rx_payload_bytes_per_cycle``      28.45       28.45
``rx_mixed_flit_bytes_per_cycle``   32.00       32.00
``tx_flit_bytes_per_cycle``         32.00       32.00
``tx_payload_bytes_per_cycle``      30.11       30.11
``fab_write_bytes_per_cycle``       32.00       32.00
``cycles`` of the workload run      12,215      12,215
==================================  ==========  ==========

The run lengths of the other randomized runs differ, both ways (random
seed 1 19,995 against 20,943 cycles, core_reset 10,686 against 10,605),
because the stimulus follows the port's timing. The patched bench binary
of ``make fill-seeds`` also passed 88 further runs, the 11 other runs on
seeds 1 to 8.

An instrumented copy of the revision 1.1 RTL, not kept, counted the events
below on the 12 sign-off runs. Reads of a held beat occur only in the
workload run, and the queue fills only in the bank conflict case. No fill
was held when a core reset began in any run.

========================  ==============  ===========  ==============  ================
Run                       Refused reads   Full cycles  Most held       Two writes
                          of held beats                                in a cycle
========================  ==============  ===========  ==============  ================
workload                  11              0            3               447
credits, bank conflict    0               8            4               171
tracker_full              0               0            2               315
random, seed 1            0               0            2               99
the eight others          0               0            1 or 2          1 to 35
========================  ==============  ===========  ==============  ================

The write buffer's logic is unchanged. ``alp_buffer`` with ``HOLD_DEPTH``
0 from the patched copy, synthesized alone with the steps of
``flow/synth.tcl``, gave the same count of each cell as the frozen file,
and a Yosys equivalence check of the two netlists, cut at the macro pins,
proved 286 of 286 points. A copy with a changed read ready left 2
unproven. ``scripts/check_reset_x.sh rtl --patch eco/fill_hold.patch``
passed, and Verilator's lint gives the same warnings as on ``rtl/``.

A bounded model check of the read buffer alone (SymbiYosys and Yices, nine
cycles from reset, outside the repository) compared one data bit of one
line and beat read back with its last fill, with reads kept off the closed
banks and off the fill of the same cycle. Its first run found that an
incoming fill could be written past an older held fill of the same line
and beat, which a beat returned twice would turn into old data over new,
and the rule that a fill passes held fills only on a bank that holds none
followed. It then passed, with the reads of a held beat and of a beat
after a full queue both reached, and a copy that never refused a held read
failed at step 3.

4 Seeds on the merged bench
---------------------------

The bench of revision 1.1's mutant work (runs/fill_mutants.rst), which runs
the bank conflict case on each of the four read banks, was run again with
``make fill-seeds`` on seeds 1 to 16 at commit b47e9d2, where ``rtl/``
holds revision 1.1 and ``FILL_SET=base`` takes the reversed copy of
revision 1.0. The bank conflict column now holds the least count over the
four banks.

=====================================  ================  ================
Run                                    Revision 1.0      Revision 1.1
=====================================  ================  ================
backlog case, least of 16 seeds        86, 11 fail       90, none fail
bank conflict case, every seed         80, 16 fail       90, none fail
=====================================  ================  ================

.. code-block:: text

  fill-seeds: patched RTL, +test=credits +bank_conflict, 0 of 16 seeds failed
  fill-seeds: patched RTL, +test=credits, 0 of 16 seeds failed
  fill-seeds: base RTL, +test=credits +bank_conflict, 16 of 16 seeds failed
  fill-seeds: base RTL, +test=credits, 11 of 16 seeds failed

``make fill-rtl`` on a copy of the repository whose ``rtl/`` held revision
1.0 failed at the reverse of the patch (4 out of 4 hunks ignored), as it
must. Revision 1.0's bank conflict count shown is the last bank's (80): the
make rule then took the last line of the log, and takes the least since.
The bench itself fails the run on bank 0's 77 flits (testbench notes,
Known misses).

5 Not run
---------

When this record was first written, gate-level runs, coverage and mutants
had not run on revision 1.1, and neither had any stage of the flow after
synthesis. Mutants and coverage are in runs/fill_mutants.rst, and the
rebuilt base in runs/36_rebuild_1_1.rst. The new paths that end late are the read bank to each bank's
write enable and row select, the read line against the four held lines
to ``rb_rd_ready`` and on to the egress's read registers, and the queue
state. The registered head bank, closed banks and tail enable start at
flops.

No case of the bench holds a fill when a core reset begins, returns a run
of read data for one bank longer than the bank conflict case's 22 beats
(the fabric can return up to 43), or returns a beat twice. A held fill
and a write acknowledge never share a line, because a line is released
only after its flits are read and a read of a held beat waits, but no
case aims at it.
