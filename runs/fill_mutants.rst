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
on the bench that ran the cases on all four banks, and the verdicts of
section 3 are from those runs. That bench is now commit 8cfb847.

The cases of commits fcf2510 to 8cfb847 were written and run before they
were merged with the ``+bank_run=N``, ``+fill_core_reset`` and
``+fill_apb_reset`` cases of the bench, and the figures of sections 2 to 5
that name those commits come from the runs before the merge. Section 6
shows that the merge left the 12 sign-off runs of revision 1.1 unchanged.

2 Cases added
-------------

An instrumented copy of the revision 1.1 RTL, not kept, showed that no
core reset of the core_reset or credits runs began with a fill held, that
only the workload run read a held beat, and that the hold queue was full
only in the bank conflict case, which ran on bank 0 alone. Hand-mutated copies of the
patched RTL, with the assertions removed as sign-off removes them, showed
which of the new logic's faults the bench missed. The cases below were
added in commits fcf2510, 5dcd154, c6d2fec and 8cfb847.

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
bench of commit 8cfb847.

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
Copy of the patched RTL              Bench of 861265c                 Bench of 8cfb847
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
commit fcf2510 a copy that accepts a read without ``rb_rd_ready`` failed
the workload run, and one whose reads ignore ``rb_rd_block`` failed the
workload run and the bank conflict case (24 flits).

The table below gives the verdicts on commit 8cfb847, and for the draws
that first ran on commit 861265c also the verdict there.

=======  ======  =====================================  ===========  ==========  ==============
Draw     Number  Place                                  On 861265c   On 8cfb847  Run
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
one held fill's beat number at 0. It survived on commit 8cfb847, and a
hand-mutated copy ran every sign-off run to the same cycle count as the
unmutated RTL. The case of section 6 catches it.

4 Sign-off figures
------------------

The table below gives the figures of ``--only design,bench,coverage,mutants``
before and after the bench changes, on revision 1.1 (the configuration
outside the repository) and on revision 1.0 (``signoff/alp_port.toml``).
Every check passed in all four runs.

=========================  ================  ================  ================  ================
Figure                     1.1, 861265c      1.1, 8cfb847      1.0, 861265c      1.0, 8cfb847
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

The review draws on commit 8cfb847 gave the figures below for the draws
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
were not answered. No case reads a held beat 2 or 3. Runs of read data
for one bank of 37 to 42 beats come only from ``+bank_run=N`` in
``make fill-review-sweep``, outside sign-off, and no case returns a run of
43 beats.

6 Merge with main and the held beat passed case
-----------------------------------------------

The branch's commits were cherry-picked onto main, which had gained the
``+bank_run=N``, ``+fill_core_reset`` and ``+fill_apb_reset`` cases in the
meantime, as commits fcf2510 to 88571e0. The bank conflict case keeps
main's arguments (backlog and held read counts, set base, reset kind and
line reuse) and takes a count of banks, and ``+bank_conflict`` runs it on
all four, as on the branch. Main's three cases stay on bank 0 with their
windows unchanged. The held beat and bank run cases of the branch map
their pages at sets 140 and 148, because main's ``+fill_core_reset`` and
``+bank_run=N`` cases take 124 and 116 and a page mapped twice fails the
run. The bank run's count is judged only with ``+bank_run`` given without
a length, since a plusarg test for ``bank_run`` also matches
``+bank_run=N``. A bench binary on the revision 1.1 RTL ran the 12 runs of
``eco/alp_port_fill.json`` with the branch's files and with those of commit
8cfb847, and every run passed at the same cycle count in both (workload
12,215, credits with ``+bank_conflict`` 43,928, core_reset 16,777, inval
50,063).

Sign-off's function groups then ran on commit 54707d9, one run at a time
on three cores, with the commands below. The later runs of this section
used four. The configuration of revision 1.1 is the copy of
``signoff/alp_port.toml`` outside the repository, with the design file
``eco/alp_port_fill.json``, after ``make fill-rtl``.

.. code-block:: text

  signoff run signoff/alp_port.toml --only design,bench,coverage,mutants -j 3
  signoff run CONFIG_OUTSIDE --only design,bench,coverage,mutants -j 3

Commit 9a71057 then added the held beat passed case to the credits run
(testbench notes, section 5). A 64-byte read on the last entry of the held
beat stream sends its beat 1 in the cycle in which the link reads a
32-byte read on the next bank, so that beat waits in the hold queue
behind the stream's fills. A refused read on the stream bank then closes
that bank for a cycle, and the reader passes it and beat 0 to read beat 1
while it is still held. A hand-mutated copy of the patched RTL with
mutant 5 of seed 7 (bit 0 of ``hold_beat[i]`` held at 0 in the
``read_held`` compare), built without assertions as sign-off builds its
mutants, failed the credits run once on each bank:

.. code-block:: text

  ERROR [cycle 36123] read data flit 1 of dtag 2864 differs from memory
  ERROR [cycle 38394] read data flit 1 of dtag 3085 differs from memory
  ERROR [cycle 40665] read data flit 1 of dtag 3306 differs from memory
  ERROR [cycle 42936] read data flit 1 of dtag 3527 differs from memory

The unmutated RTL of both revisions passes every sign-off run, and the
credits run with ``+bank_conflict`` still fails on revision 1.0 in the bank
conflict case alone. The credits run grew from 43,928 to 53,012 cycles on
revision 1.1 with ``+bank_conflict``, and from 39,550 to 48,635 on
revision 1.0 without it. The default draw and the draw of seed 7 then
ran again on revision 1.1, on a tree whose bench differs from that of
9a71057 only in the wording of one comment. The figures of all runs are
given below.

================  ==============  ==============  ==============  ==============
Figure            1.0, 54707d9    1.1, 54707d9    1.1, 9a71057    1.1, 9a71057,
                                                                  seed 7
================  ==============  ==============  ==============  ==============
bench runs        12 of 12        12 of 12        12 of 12        not run
lines             100% (1342)     100% (1384)     100% (1384)     not run
branches          99.82%          99.83%          99.83%          not run
                  (555/556)       (585/586)       (585/586)
mutants, all      96.7% (29/30)   96.7% (29/30)   96.7% (29/30)   93.3% (28/30)
mutants, control  95% (19/20)     85% (17/20)     85% (17/20)     70% (14/20)
================  ==============  ==============  ==============  ==============

The first two columns equal those of section 4 on commit 8cfb847, so the
merge changed no figure. The seed 7 draw gave 90.0% and 70% on commit
8cfb847 (section 4), and its mutant 5 is now caught:

.. code-block:: text

  5,all,caught,"test=credits,bank_conflict",".../fill_rtl/alp_buffer.sv:140: bit 0 of 'hold_beat[i]' stuck at 0, in the logic of u_rbuf.gen_hold.read_held (Yosys's $memrd_v2, pin DATA, bit 0 of 2)"

The survivors of the default draw on revision 1.1 are the same before and
after the new case. Survivors 13 and 90 are those of revision 1.0, and the
testbench notes explain them (Known misses). The table below gives the
survivors that revision 1.1 adds.

=======  ======  ============================================  ==========  ==========
Draw     Number  Change                                        8cfb847     9a71057
=======  ======  ============================================  ==========  ==========
default  105     value after ``stage_two = 1'b1`` stuck at 0   survived    survived
default  106     ``!stage_busy[j]`` inverted in ``stage_two``  survived    survived
7        5       bit 0 of ``hold_beat[i]`` stuck at 0          survived    caught
=======  ======  ============================================  ==========  ==========

Hand-mutated copies of survivors 105 and 106 sent the same flit counts as
the unmutated RTL, and ended at the same cycle counts, in the credits run
with ``+bank_conflict`` and with ``+bank_run``, in ``+bank_run=N`` for
runs of 20 to 42 beats, and in trial builds, not kept, that split the
same runs between two banks or put a backlog of 64-byte reads before
them. A probe on the unmutated RTL showed that the
reader does pass a closed beat on revision 1.1 (five reads in the first
bank run window), but the link stops at the closed beat in either case,
and one read a cycle keeps up once the bank opens. No case was found that
shows them at a port. The testbench notes give the reasoning under Known
misses, and both stay listed. The seed 7 draw leaves eight survivors, none
in the new logic, which were not answered.

``make ci-function`` ran once at the end, on the bench of commit 9a71057
with the testbench notes of 0e04dda and this record being written. It
runs ``lock,design,bench,mutants,coverage`` on revision 1.0, and every
check passed:

.. code-block:: text

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 142 s
  PASS  coverage     3 of 3 items passed, 148 s
  PASS  mutants      2 of 2 items passed, 375 s

Its figures on revision 1.0 are those of the first column above (12 of 12
runs, 100% of 1342 lines, 99.82% of branches, 96.7% and 95% of mutants),
with the same two survivors, so the new case changed no figure of
revision 1.0 either. Sign-off's ``rtl_simulation_s`` was 8.0 s for the 12
runs of revision 1.0 in this run and 9.0 s for those of revision 1.1 on
commit 9a71057, against the 40 s that the bench may take.

After the merge, gate-level runs, the review draws other than seed 7 and
any draw on revision 1.0 other than the default were not run.

7 Revision 1.1 as the design's RTL
----------------------------------

From commit bba0690 ``rtl/`` holds revision 1.1, and ``design.json`` with
``signoff/alp_port.toml`` describes it, so that the configuration outside
the repository and ``eco/alp_port_fill.json`` are no longer used. At commit
6ab579c, whose credits run gives ``+bank_conflict``, ``signoff run
signoff/alp_port.toml --only lock,design,bench,mutants,coverage`` passed
with the same figures as the runs above:

.. code-block:: text

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 42 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  mutants      2 of 2 items passed, 251 s

The mutants were 96.7% of all and 85% in control logic (survivors 13, 90,
105 and 106), lines 100% and branches 99.83%. Run 36's full sign-off at
commit 6a094bc, with the same bench and RTL, gave the same figures and also
passed its gate-level runs on the routed netlist (24 of 24 items).
