.. ============================================================================
.. fill_mutants.rst  mutants and coverage of the bench on revision 1.1
.. ============================================================================

Mutants and coverage on revision 1.1
====================================

1 Runs
------

Revision 1.1 is the RTL copy that ``make fill-rtl`` writes from
``eco/fill_hold.patch``, with the bench and runs of
``eco/alp_port_fill.json``. Sign-off's design, bench, coverage and mutants
checks ran on it from a configuration outside the repository, a copy of
``signoff/alp_port.toml`` that differs only in its design file, on four
cores. Further draws of mutants ran with ``--only mutants --seed N`` on
three or four cores, one sign-off at a time. ``eco/fill_hold.patch`` adds or
changes 175 lines of ``alp_buffer.sv``, 11 of ``alp_egress_rsp.sv`` and 11
of ``alp_port.sv`` in the patched copy, and a mutant counts as one in the
new logic when its place in ``mutants.csv`` is one of those lines.

On the bench of commit 861265c the default draw passed with 96.7% of all
mutants and 85% in control logic. It placed three mutants in the new
logic, all caught or set aside. Its two control survivors in
``alp_egress_rsp`` (``stage_two``, lines 708 and 709) are caught on
revision 1.0 by the credits run, and survive on revision 1.1:

.. code-block:: text

  PASS  mutants      2 of 2 items passed, 383 s
        note: survivor 105 (control): .../fill_rtl/alp_egress_rsp.sv:709: the value after 'stage_two = 1'b1;' stuck at 0, in the logic of u_egress_rsp.stage_two
        note: survivor 106 (control): .../fill_rtl/alp_egress_rsp.sv:708: '!stage_busy[j]' inverted in '!stage_busy[i] && !stage_busy[j]', in the logic of u_egress_rsp.stage_two

Seeds 1 to 19 were then drawn, and seeds 1 and 5 placed no mutant in the
new logic. A draw of seed 20 was stopped unfinished once 24 had landed.
The first draws of seeds 3 to 19 ran while the bench was being changed,
so their verdicts are not kept. Two new-logic survivors among them led to the cases of
section 2. Every draw that placed a mutant in the new logic was run again
on the bench of commit e8cd3a5, and the verdicts of section 3 are from
those runs. They ran before the message of commit 2cef2ab was reworded,
on files that are the same as those of e8cd3a5.

2 Cases added
-------------

An instrumented copy of the revision 1.1 RTL, not kept, showed that no
core reset of the core_reset or credits runs began with a fill held, that
only the workload run read a held beat, and that the hold queue was full
only in the bank conflict case, which ran on bank 0 alone. Hand-mutated copies of the
patched RTL, with the assertions removed as sign-off removes them, showed
which of the new logic's faults the bench missed. The cases below were
added in commits 2cef2ab, c3e248f, 149f5f2 and e8cd3a5.

* core_reset run. Four core resets during the bank conflict arrangement,
  10, 14, 20 and 28 cycles after the credits open, each followed by random
  traffic on the same lines. The resets fall with 1, 3, 4 and 1 fills held.
* credits run, held beats. A stream of 32-byte reads on one bank with a
  64-byte read placed at each of 11 points of it, on each bank. Rounds
  alternate between two addresses for every line.
* credits run, bank run. A run of 33 to 36 beats for one bank against a
  backlog of 34 flits, on each bank. Data is checked in every run, and the
  flit count only with ``+bank_run``.
* credits run with ``+bank_conflict``. The bank conflict case runs on each
  bank, moved there by 0 to 3 held 32-byte reads on the lowest entries.

Every case passes on both revisions, except that the bank conflict case
still fails on revision 1.0 and runs only with ``+bank_conflict``, and the
bank run's count is judged only with ``+bank_run``. The credits run grew
from 16,111 to 43,928 cycles on revision 1.1 and from 15,077 to 39,550 on
revision 1.0, and the core_reset run from 10,605 to 16,777 and from 10,686
to 17,203. The 12 runs of the revision 1.1 bench took 6.0 s together, the
credits run 1.2 s of it.

The instrumented copy counted the events below on revision 1.1 with the
bench of commit e8cd3a5.

================================  ===========  ==============  ==============
Run                               Full cycles  Held beat 0     Held beat 1
                                               reads refused   reads refused
================================  ===========  ==============  ==============
workload                          0            11              0
credits with ``+bank_conflict``   340          152             8
core_reset                        14           0               0
the nine others                   0            0               0
================================  ===========  ==============  ==============

The hand-mutated copies gave the results below. Each was run on all 12
sign-off runs of revision 1.1.

===================================  ===============================  ===============================
Copy of the patched RTL              Bench of 861265c                 Bench of e8cd3a5
===================================  ===============================  ===============================
reset of ``hold_valid`` lost         passes                           fails core_reset
reset of ``hold_head`` lost          fails core_reset, credits        fails core_reset, credits
reset of ``head_bank`` lost          passes                           fails core_reset
reset of ``hold_tail`` lost          not run                          fails credits
reset of ``block_bank`` lost         not run                          passes
full queue not closed to reads       passes                           fails credits
held reads never refused             not run                          fails workload, credits
no close after a refused read        not run                          fails workload, credits
held read matched on the line only   not run                          passes
block inverted for bank 2            not run                          fails credits (81 flits)
===================================  ===============================  ===============================

The lost reset of ``block_bank`` cannot show at a port. While ``rst_n`` is
low the queue and the reads are empty, so ``block_bank`` loads 0 within two
cycles, and a core reset lasts at least 32 cycles (Port Interface, section
6.1). A read matched on the line alone is refused while another beat of
its line is held, which only delays it until that beat is written.

3 Mutants in the new logic
--------------------------

The 24 mutants are all in ``alp_buffer.sv``, two of them in the write
buffer. None fell in the changed lines of ``alp_egress_rsp.sv`` or
``alp_port.sv``. There the egress's use of ``rb_rd_block`` and
``rb_rd_ready`` was checked by hand-mutated copies alone. On the bench of
commit 2cef2ab a copy that accepts a read without ``rb_rd_ready`` failed
the workload run, and one whose reads ignore ``rb_rd_block`` failed the
workload run and the bank conflict case (24 flits).

The table below gives the verdicts on commit e8cd3a5, and for the draws
that first ran on commit 861265c also the verdict there.

=======  ======  =====================================  ===========  ==========  ==============
Draw     Number  Place                                  On 861265c   On e8cd3a5  Run
=======  ======  =====================================  ===========  ==========  ==============
default  3       ``held_banks``                         caught       caught      backpressure
default  16      ``u_wbuf.read_bank_q``                 set aside    set aside
default  18      ``bank_written``                       caught       caught      fault
2        26      ``bank_row``                           caught       caught      fault
3        7       ``bank_row``                                        caught      fault
4        7       ``hold_valid``                                      caught      backpressure
6        1       ``bank_after``                                      caught      fault
7        5       ``read_held``                                       survived
8        25      ``rd_ready``                                        caught      fault
9        6       ``block_bank``                                      caught      credits
9        102     ``head_next``                                       caught      fault
10       23      ``valid_after``                                     caught      fault
11       4       ``head_only``                                       caught      fault
12       8       ``u_wbuf.bank_row``                                 caught      fault
12       108     ``hold_tail``                                       caught      fault
13       7       ``hold_tail``                                       caught      fault
14       6       ``block_bank``                                      caught      workload
15       7       ``read_held``                                       caught      fault
16       7       ``bank_after``                                      caught      workload
16       109     ``hold_head``                                       caught      fault
17       96      ``rd_ready``                                        caught      workload
18       28      ``head_drain``                                      caught      fault
18       109     ``read_held``                                       caught      fault
19       8       ``held_banks``                                      caught      backpressure
=======  ======  =====================================  ===========  ==========  ==============

Of the 23 that were judged, 22 are caught. Mutant 6 of seed 9 inverts the
close condition for bank 2 alone, and survived its first draw while the
bank conflict case ran on bank 0 alone. Mutant 5 of seed 7 holds bit 0 of
one held fill's beat number at 0. It still survives, and a hand-mutated
copy ran every sign-off run to the same cycle count as the unmutated RTL.
The testbench notes give the reason (Known misses).

4 Sign-off figures
------------------

The table below gives the figures of ``--only design,bench,coverage,mutants``
before and after the bench changes, on revision 1.1 (the configuration
outside the repository) and on revision 1.0 (``signoff/alp_port.toml``).
Every check passed in all four runs.

=========================  ================  ================  ================  ================
Figure                     1.1, 861265c      1.1, e8cd3a5      1.0, 861265c      1.0, e8cd3a5
=========================  ================  ================  ================  ================
bench runs                 12 of 12          12 of 12          12 of 12          12 of 12
lines                      100% (1384)       100% (1384)       100% (1342)       100% (1342)
branches                   99.83% (585/586)  99.83% (585/586)  99.82% (555/556)  99.82% (555/556)
mutants, all               96.7% (29/30)     96.7% (29/30)     96.7% (29/30)     96.7% (29/30)
mutants, control           85% (17/20)       85% (17/20)       95% (19/20)       95% (19/20)
=========================  ================  ================  ================  ================

The one branch not reached is the same in every run, the ``else`` of
``alp_regs.sv`` line 174. The workload figures are unchanged
(``commands_per_cycle`` 1.000, ``tx_flit_bytes_per_cycle`` 32.00, hit
latency 6 cycles).

The review draws on commit e8cd3a5 gave the figures below for the draws
that placed new-logic mutants. Six of the 17 miss a bar. None of their
survivors is in the new logic. They lie in the pseudo-LRU update, the
register block, the tracker, the walker, the invalidation compare and the
ingress queue, and four more are in ``stage_two``. In seed 12 the read
buffer's reset held inactive (``rst_rbuf_n`` stuck at 1) survives, because
the hold queue drains by itself while ``rst_n`` is low, and a core reset
lasts at least 32 cycles. The review draws decide nothing at sign-off,
which uses the default draw, but they show where the bench is thin.

=====  ============  ============
Seed   All           Control
=====  ============  ============
2      90.0%         80%
3      86.7%         80%
4      96.7%         90%
6      93.3%         75%
7      90.0%         70%
8      73.3%, fails  80%
9      86.7%         90%
10     90.0%         65%, fails
11     93.3%         75%
12     76.7%, fails  90%
13     86.7%         90%
14     86.7%         90%
15     90.0%         85%
16     83.3%, fails  80%
17     80.0%, fails  75%
18     93.3%         90%
19     80.0%, fails  80%
=====  ============  ============

5 Failures and what was not run
-------------------------------

The bank run's flit count misses the Port Interface's one flit a cycle on
both revisions and every bank, so it is judged only with ``+bank_run``:

.. code-block:: text

  ERROR [cycle 35844] bank run: 24 egress flits in the 30 cycles from cycle 35814, none in cycle 35839, bank 0

Revision 1.0 sends 7 flits in the same window. The bank conflict case
still fails on revision 1.0, now on every bank, with 77 to 80 flits where
revision 1.1 sends 90:

.. code-block:: text

  ERROR [cycle 40595] bank conflict: 77 egress flits in the 90 cycles from cycle 40505, none in cycle 40513, bank 0
  ERROR [cycle 44059] bank conflict: 80 egress flits in the 90 cycles from cycle 43969, none in cycle 43977, bank 3

Two draws of seeds 8 and 9
were stopped by the kernel's out-of-memory killer while other sign-off runs
used the machine, and were drawn again.

Gate-level runs were not made on revision 1.1, and no review draw was made
on revision 1.0. The survivors of the review draws outside the new logic
were not answered. No case reads a held beat 2 or 3, or returns a run of
read data for one bank of 37 to 43 beats.
