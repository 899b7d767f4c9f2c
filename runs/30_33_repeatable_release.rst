Runs 30 to 33: one database from one checkout
=============================================

1 Purpose
---------

Release 1.0 was declared at b8c4d5c with run 29, but another clean
``make signoff THREADS=8`` of the same flow stopped in the route stage:
``repair_hold 10 {HB1xp67}`` after the second incremental route ended with
``[ERROR EST-0104] inconsistent parasitics state``, and its hold repair had
already put in 363 delay cells where run 29 put 377. Runs 30 and 31 are two
clean builds of 1f81f25 (the flow of b8c4d5c) started side by side on this
machine at seven threads each, to find the first stage at which they part.
Runs 32 and 33 are two clean ``make signoff THREADS=7`` of the commit that
fixes both causes, started side by side.

2 Where runs 30 and 31 parted
-----------------------------

Every stage's result up to legal placement was the same file in both
builds, and the tree stage's results were not:

.. code-block:: text

  5efac1ab...  synth.v        both
  46261797...  floorplan.odb  both
  2f61fcb1...  pdn.odb        both
  2581d0c9...  scan.odb       both
  5d6f690a...  gplace.odb     both
  351fe676...  stitch.odb     both
  71566360...  placed.odb     both
  699c171a...  cts.odb        run 30
  8f4e8020...  cts.odb        run 31

The two tree stage logs (978 lines each) are the same apart from the last
legalization's mirroring::

  892c892
  < [INFO DPL-0020] Mirrored 34123 instances
  > [INFO DPL-0020] Mirrored 34124 instances

A listing of both databases (every cell's name, master, location,
orientation and status, and every net's connections) differs only in the
orientation of three buffers (``place15739``, ``place15766`` and
``place15767``). The mirroring of one database read afresh, with every
seventh cell turned first so that it has work, gave the same file in four
sessions, two at one thread and two at four (11,019 cells mirrored each
time). Its result therefore follows the state of the session that calls it,
not the threads. The tree stage now legalizes without mirroring, and the
route stage mirrors the cells on the database as it reads it.

The route stage was then run in both build folders from the same tree stage
database (run 30's), with a fingerprint of the cells and worst slacks after
each step. The global routes (compared through their guides), the estimate
and the first design repair gave the same fingerprints in both; the runs
were stopped there to start runs 32 and 33.

The flops that ``launching_flops`` and ``port_registers`` return were
sorted by their handles, whose order follows memory addresses. The tree
stage sums arrivals and picks SRAM tap nets over those lists, so they are
now in name order. No difference was traced to them in runs 30 and 31.

3 The parasitics refusal
------------------------

The estimator marks nets invalid when the database changes while it
watches it, and a repair refuses to start while any net is marked. A repair
command watches the database only while it runs, but an estimate that a
script calls on its own starts the watch and leaves it on.
``repair_setup_lvt_first`` estimated the parasitics after its LVT pass. When
that pass met setup, the SLVT pass did not run, so the watch was still on
when the next incremental route legalized the pass's new cell and connected
its supply pins; the estimate from the global routes that ends the
incremental route rebuilt the parasitics but left the nets marked, and the
hold repair that followed refused. In the failing run the second setup
repair had added one buffer and reached +2.4 ps, which matches this order.
Run 25's refusal in the stage's last ``repair_design`` is explained the same
way if its hold repair found nothing to repair.

``tests/cases/est0104.tcl`` repeats the order on the placed database of run
30 in a few minutes (``make est0104-case``), with a new buffer made
directly after the last step:

.. code-block:: text

  est0104: order old, buffer beside alloc_entry0\[0\]$_SDFFE_PN0P_, repair refused: EST-0104
  est0104: order new, buffer beside alloc_entry0\[0\]$_SDFFE_PN0P_, repair ran

A first version of the case moved an existing flop instead of adding a
cell, and the repair ran in both orders, so a move alone does not mark
nets. The estimate between the passes is removed (the repair updates the
parasitics of the nets that it changes), and so is the catch that had let
the route stage go on without its last repair; a refusal now stops the
stage with the tool's message.

4 The hand-off SDC
------------------

``flow/handoff_sdc.tcl`` sources each mode's SDC on a revision's final
database and parasitics, writes it back with ``write_sdc`` and checks the
written file in a fresh session that has no procedure of the sign-off tool.
It was tried on run 30's tree stage database with parasitics estimated from
placement: the written SDC held the port budgets as numbers with their
reference pins, the derates, the case analysis and the drivers, and the
fresh session gave the same 32 port figures. The same file with one link
input budget 20 ps later failed the check on the summed slack of
``lnk_in`` at both corners.

5 Runs 32 and 33
----------------

Runs 32 and 33 were clean clones of commit 5bce18b, each built with
``make signoff THREADS=7`` into its own empty build folder, started side by
side. Their legal placements were the same file (``00cd5e77...``), and so
were their tree stage databases (``a3b6201d...``). The route stage's
fingerprints (a checksum of every cell's name, master, place and
orientation, and the worst slacks) were equal after every step up to the
third incremental route. Both runs were in the first pass of the detailed
route when the machine was replaced, and both build folders were lost with
it. Their place stage result differs from that of runs 30 and 31
(``71566360...``). The place stage's own script and its calls were the
same in both commits, and only the procedures that it loads from
``flow/config.tcl`` had changed (for the tree and route stages), so its
mirroring, like the tree stage's, follows the state of the session. The
README lists this as open.

The two clean builds that decide the release are runs 34 and 35, recorded
in runs/34_35_release.rst.
