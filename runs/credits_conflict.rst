.. ============================================================================
.. credits_conflict.rst  credits run with the read bank conflict case
.. ============================================================================

Credits run: read bank conflict case
====================================

1 Cause
-------

The credits run's backlog case fails with some seeds, 88 or 89 egress
flits in a window of 90 cycles where the Port Interface, section 3.3,
requires one in every cycle. The read buffer's fill write always takes its
bank. When interleaved read data keeps writing the bank that holds the
oldest unread flit, the reader reads younger flits past it, but the link
waits for the oldest one once the flits read ahead have left. The random
interleaving of the backlog case meets this only now and then, so the miss
depended on the seed and sign-off, which runs seed 1, passed.

2 Case
------

A directed case was added at the end of the credits run (commit c764c78).
After a core reset, 22 128-byte reads take tracker entries 0 to 21 and wait
for egress credits as a backlog of 94 flits, and 22 more reads take entries
22 to 43 and are held at the fabric. The fabric model was given a list of
device tags whose read beats it sends in that order (commit 0f48268). The
backlog's data is returned in entry order, and for each held read the beats
ahead of its beat for bank 0, the bank of the first data flit of the
backlog, are sent before the credits open. From the cycle in which credits
open, the 22 remaining beats for bank 0 follow one a cycle. The case is the
same with every seed.

3 Results
---------

The bench was built with Verilator 5.046 on two jobs, and each run was a
single thread of 1.2 to 1.7 s. The credits run gave the results below with
``+seed=1`` to ``+seed=16``. The backlog column holds the least count over
its 12 rounds and the end cycles of the failing windows.

======  =================  ======================  ==========================
Seed    Backlog, least     Backlog, failing        Bank conflict case
        flits in 90        windows at cycle
======  =================  ======================  ==========================
1       90                 none                    77, fails
2       89                 12830, 13838            77, fails
3       88                 6957                    77, fails
4       89                 6816, 14873             77, fails
5       89                 8906                    77, fails
6       88                 3769                    77, fails
7       90                 none                    77, fails
8       89                 4781, 11831             77, fails
9       90                 none                    77, fails
10      89                 8895                    77, fails
11      87                 6708, 9730              77, fails
12      89                 3833                    77, fails
13      90                 none                    77, fails
14      89                 5947, 12997             77, fails
15      90                 none                    77, fails
16      86                 3917, 4925, 8957        77, fails
======  =================  ======================  ==========================

Seeds 1 to 8 pass and fail as on sign-off's bench binary of run 29. The
bank conflict case fails at the same point of its window on every seed,
with the link first idle eight cycles after the first flit:

.. code-block:: text

  seed 1   ERROR [cycle 16122] bank conflict: 77 egress flits in the 90 cycles from cycle 16032, none in cycle 16040, bank 0
  seed 2   ERROR [cycle 15995] bank conflict: 77 egress flits in the 90 cycles from cycle 15905, none in cycle 15913, bank 0
  seed 16  ERROR [cycle 16150] bank conflict: 77 egress flits in the 90 cycles from cycle 16060, none in cycle 16068, bank 0

A trial build, not committed, sent the first beat of each held read in
entry order instead, with nothing sent ahead, so that the beats spread over
the four banks. Its window held 90 flits on seed 1, which shows that the
stimulus alone leaves room for one flit a cycle.

4 Sign-off bench
----------------

``signoff run signoff/alp_port.toml --only bench``, confined to two cores,
built the bench and ran its 12 runs in 97 s. Only the credits run failed.
It ran before the message was shortened from "read data on bank" to "bank".
That and the comment above the case are the only changes made to the bench
since.

.. code-block:: text

  FAIL  bench        15 of 16 items passed, 97 s
          fail run/test=credits: BENCH FAIL, after: ERROR [cycle 16122] bank conflict: 77 egress flits in the 90 cycles from cycle 16032, none in cycle 16040, read data on bank 0

The other runs gave output identical, line for line, to the bench before
the change, as the table below shows for seed 1.

==================  ======================  ======================
Run                 Bench at 5bce18b        Bench at c764c78
==================  ======================  ======================
``credits``         PASS, 15,077 cycles     FAIL, 16,239 cycles
``random``          PASS, 19,995 cycles     PASS, the same output
ten other runs      PASS                    PASS, the same output
==================  ======================  ======================

5 Fix and open points
---------------------

The fix is a holding register for fill data in the RTL, so that the read
takes the bank and only the fill waits. Until the RTL has it, the case runs
only with ``+bank_conflict`` on the credits run (``+test=credits
+bank_conflict``), and sign-off's credits run, which does not pass that
argument, is the same as before the case was added. The case joins
sign-off's run with the fix.

Mutants, coverage and the gate-level runs were not run. No RTL fix was
simulated. The case compares every data flit with memory, and each line
that it reads held the data of another address before, so a fix that loses
fill data fails it. It does not read a line while that line's last beat
could still sit in a holding register, so a fix that reads the bank
without looking at the register would pass it. The aim rests on the
specification's bank mapping and on the lowest finished entry being sent
first, and the case checks only the flit count, so a change to either
could let it pass without a conflict taking place.
