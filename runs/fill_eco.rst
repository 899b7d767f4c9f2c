.. ============================================================================
.. fill_eco.rst  fill hold of revision 1.1 on the routed base
.. ============================================================================

Fill hold of revision 1.1 on the routed base
============================================

1 Stage
-------

Revision 1.1 adds the read buffer's fill hold queue (``eco/fill_hold.patch``,
runs/fill_hold_rtl.rst) to the base's final database without a new place
and route. None of the attempts routed (section 6), and the base of
revision 1.1 is now built from its RTL. The stage's scripts, make rules and
sign-off configuration are those of commit c35a50c, the last at which
``rtl/`` holds revision 1.0, and later commits remove them. At that commit
the stage runs as described here. ``make fill-synth`` synthesizes the patched copy of the RTL with
the frozen synthesis script into the reference netlist, and ``make
fill-compare`` lists the endpoints whose function differs from the base's
final netlist. ``eco/fill_patch.tcl`` then works on ``final.odb``:

- every changed endpoint takes its fan-in cone from the reference netlist.
  Registers, clock gates and SRAM pins are found by name, and a net of the
  cone is taken from the database wherever a net there has the same
  simulated signature;
- the four registers that revision 1.1 drops are removed, and every base
  cell left without a load is swept and listed;
- new cells are placed near the endpoints that they serve, on free sites
  only, with every base cell and SRAM locked;
- each new flop takes the nearest ungated leaf net of the tree whose mean
  arrival lies within a tolerance of its neighbours' mean, and joins the
  scan chain of the nearest base flop;
- ``FILL_STOP=patched`` ends the stage here with ``fill_patched.v`` and
  ``fill_patched.odb``, which ``make fill-patched`` holds to the reference
  with ``eco/fill_compare.tcl``;
- otherwise the changed logic is legalized and repaired for slew, setup and
  hold with every base logic cell and unchanged net kept, and the changed
  nets are routed incrementally into ``fill_routed.odb``.

``eco/fill_finish.tcl`` writes ``fill.odb``, ``fill.def``, ``fill.v``,
``fill.lef`` and ``fill.spef``, and the removed cells as the ``[frozen]``
exceptions of ``signoff/alp_port_fill.toml``. ``make fill`` streams
``fill.gds`` and compares ``fill.v`` with the reference.

2 Runs
------

The runs below were made on the base's final database in ``build/flow``
(``final.odb`` of 22:45) with the scripts of commit 20c9a24, four threads,
and each command as the make rule gives it. The reference netlist and the
endpoint list are those of commit ca8cf47.

The table lists each run, with the log that it left in ``build/flow/logs``.

=====  ===================================  ==============  ==============================================
Start  Run                                  Log             Result
=====  ===================================  ==============  ==============================================
00:20  patch to its checkpoint              fill_patched    ``fill_patched.odb`` and ``.v`` in 4.5 minutes
00:24  compare of ``fill_patched.v``        fill_check (1)  equal to the reference, then killed at exit
00:30  patch, repair and route              fill_patch      repaired and legalized, global route stopped
01:08  compare of ``fill_patched.v``        fill_check      equal to the reference, exit status 0
=====  ===================================  ==============  ==============================================

The first compare's log was kept as ``fill_check_killed.log`` (marked (1)).
An earlier version of ``eco/fill_patch.tcl``, which started the compare from
its own session, reached the same global route at 23:42 and left no
database. Its netlist (23:35) is the one on which ``make fill-compare-bad``
ran.

3 Patch
-------

The endpoint list names 1,102 changed endpoints, 1,072 new registers and 4
removed ones. The patch's own lines from the checkpoint run:

.. code-block:: text

  endpoints: 1102 changed, 1072 registers new, 4 removed
  patch: 5255 cells and 6327 nets made, 90 nets found by function (29 through a new inverter), 2174 pins reconnected
  1033 cells removed, listed in build/flow/reports/fill_removed.txt
  449 base nets hand their new loads to a buffer
  6227 of 6776 new cells moved off crowded bins
  1072 new flops on 310 leaf nets
  68 scan enable buffers for 1072 new flops

The next table counts the cells of ``fill_patched.v`` against the base's
``final.v`` by kind (checkpoint run, fill cells aside).

==================  ======  =======
Kind                Added   Removed
==================  ======  =======
Scan flops          1,072   4
Logic gates         5,199   322
Buffers             517     695
Inverters           56      12
Total               6,844   1,033
==================  ======  =======

The new flops are the hold queue's registers (1,024 ``hold_data``, 24
``hold_line``, 8 ``hold_beat``, 4 each of ``head_bank`` and ``hold_valid``,
2 each of ``hold_head`` and ``hold_tail``) and 4 of ``rb_rd_block``, all
``SDFHx1_ASAP7_75t_L``. The removed flops are ``u_egress_rsp.fill_bank[0]``
to ``[3]``. Of the 517 buffers, 449 take the new loads of a base net, so
that repair can work on the new side alone, and 68 drive the new flops'
scan enable. The removed buffers and gates are the base's fan-in of the
read banks' write data, address and enables that the new logic replaces.

The new cells were placed beside the read banks, which occupy x = 124.3
to 157.6 um and y = 166.3 to 360.0 um. The table gives their places in
``fill_patched.odb`` (checkpoint run, before legalization, which then
moved cells by 0.2 um on average and 22.7 um at most in the 00:30 run),
with the distance from the box around the four banks.

===========  ======  ==============  ==============  ======  ======  =======
Cells        Count   x (um)          y (um)          Median  90%     Largest
===========  ======  ==============  ==============  ======  ======  =======
Scan flops   1,072   95.5 to 115.5   236.0 to 308.0  20.8    24.8    28.8
Other cells  5,772   60.0 to 168.0   108.0 to 336.0  10.5    16.5    122.6
===========  ======  ==============  ==============  ======  ======  =======

The distances are in micrometres. The legalizer ran with every base cell of
an unchanged master locked (81,105 cells) and the SRAMs fixed. Whether any
base cell moved or changed its master was not checked, since sign-off's
frozen check did not run.

The new flops sit on 310 leaf nets. The leaf that each took lies on
average 10.6 ps and at most 28.6 ps from the mean arrival of the flop's
neighbours in the reference netlist, and its nearest flop lies on average
69 um and at most 114 um away (``reports/fill_clock_leaves.txt``). The
chains that took new flops grew as follows (chains of 1,187 to 1,191 flops,
each allowed a quarter more).

=====  ==========
Chain  New flops
=====  ==========
7      168
8      298
9      298
10     297
13     9
14     2
=====  ==========

4 Equivalence
-------------

The patched netlist of the checkpoint run equals the reference at every
register, SRAM pin and port:

.. code-block:: text

  compare: 0 endpoints changed, 0 registers new, 0 registers removed
  End of script. Logfile hash: 9ab63bf848, time: 180.63s, user: 137.76s, system: 25.48s, MEM: 3439.32 MB peak

The kernel killed that Yosys process for memory as it exited, beside two
sign-off runs of other builds, so the command returned 137 although the
report was empty and the verdict line written. The same compare was run
once more at 01:08, after the route was stopped, and ended with the same
verdict and exit status 0 in 112 s (3.4 GB peak).

``make fill-compare-bad`` changes the first new NAND2 into an AND2 and must
fail the same compare. It did on the netlist of the earlier patch run
(23:35), with one changed endpoint:

.. code-block:: text

  changed  pin      u_rbuf.gen_bank[0].u_bank.u_macro wd_in[68]
  compare: 1 endpoints changed, 0 registers new, 0 registers removed

5 Repair and route
------------------

The repair works on the changed logic alone. Every base logic cell and
every net that the patch left as it was is marked do-not-touch, and the
base's extracted parasitics stand for the unchanged nets while the changed
ones take the placement estimate. The next lines, from
``reports/fill_timing.txt`` of the 00:30 run, give the worst slack of the
changed endpoints (the D pins of new flops, the changed register and SRAM
pins and the changed ports) in functional mode after each step.

.. code-block:: text

  placed         setup SS -1621.0 ps (2164 failing)  hold FF    -0.7 ps (3)  hold SS    52.2 ps (0)
  design_repair  setup SS  -499.9 ps (94 failing)  hold FF    30.3 ps (0)  hold SS    72.6 ps (0)
  setup_repair   setup SS     4.5 ps (0 failing)  hold FF    30.3 ps (0)  hold SS    72.6 ps (0)
  repaired       setup SS     4.5 ps (0 failing)  hold FF    30.3 ps (0)  hold SS    72.6 ps (0)

The table gives what each repair step added in the same run.

================  ===================================================
Step              Change
================  ===================================================
Slew and load     1,554 buffers on 491 nets, 8 cells resized
Setup, LVT        89 buffers, 82 cells sized up
Setup, SLVT       27 cells resized, 26 of them swapped to SLVT
Hold              23 delay cells
Legalization      8,510 cells, 0.2 um mean and 22.7 um largest move
================  ===================================================

Hold repair frees the scan enable, as the flow's own repair does, and left
63 endpoints failing, the worst a new flop's scan input at -26.1 ps:

.. code-block:: text

  final |       0 |      23 |            0 |    +0.0% | -26.150 | -125.996 | u_rbuf.gen_hold.hold_data[979]$_DFFE_PP_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  hold repair round 0: -26.1 ps to -26.1 ps

The failing scan inputs were not traced. A likely cause is that the link
into the first new flop of a group is a base flop's output net, which also
loads base logic and so stays out of the repair's reach. The shift mode's
hold on these links is open.

Legalization then left 9,706 changed nets, of which 1,196 had routed wires
that were destroyed. The incremental global route of these nets
(``global_route -end_incremental``) had printed nothing after 27 minutes,
and was stopped at 01:08 so that the deadline of this session left room
for the compare. A stack taken at 01:04 showed the router in its maze
routing of the dirty nets:

.. code-block:: text

  #0  grt::FastRouteCore::mazeRouteMSMD(...)
  #1  grt::FastRouteCore::run()
  #2  grt::GlobalRouter::findRouting(...)
  #3  grt::GlobalRouter::updateDirtyRoutes(bool)
  #4  grt::GlobalRouter::endIncremental(bool)

The earlier version of the script stopped at the same step at 23:42.

6 Route attempts
----------------

The table lists the attempts to route the patch. Attempt 1 is the run
above. Attempts 2 to 4 ran on the same base database with four threads, in
a session of their own for the route, from the checkpoint that
``FILL_STOP=placed`` writes after legalization (``fill_placed.odb``,
9 to 10 minutes). Attempts 2 and 3 used the scripts of commit 4c172d8 and
attempt 4 those of commit c35a50c.

=======  ==================================  =============================  ==========================================
Attempt  Change                              Global route                   Result
=======  ==================================  =============================  ==========================================
1        incremental route in the patch's    ``-end_incremental`` on 9,706  no output after 27 minutes, stopped
         own session                         changed nets
2        route in a new session              every routed net kept as a     13 of 50 overflow passes in 14 minutes,
                                             blockage                       stopped
3        base wires freed in the box of the  17,311 base nets rerouted      15 of 50 overflow passes in 24 minutes,
         changed nets' pins                  with the changed ones          stopped
4        new cells filled to 62% of a bin    every routed net kept as a     14 of 50 overflow passes in 16 minutes,
         instead of 80%                      blockage                       stopped
=======  ==================================  =============================  ==========================================

The box of attempt 3 holds the pins of the changed nets from the 2nd to the
98th percentile, plus 5 um, which gave x = 77.4 to 179.5 um and y = 198.7 to
335.3 um. Clock nets kept their wires.

The cause was found with ``eco/fill_congestion.tcl``, which destroys every
signal wire of the legalized patch and runs the global router with ten
overflow passes, as the flow's own congestion estimate does on a placed
design. With the whole routing space free the patched placement still
overflows. The overflowing edges lie where the new flops and their selects
stand, left of the read banks (x = 124.3 to 157.6 um) and level with the
middle two of them. The next table compares the estimates with the base's
own global route in the route stage of run 34.

=====================  ==========  ===========  ==============  ===================================
Placement              Overflow    Edges over   Wire length     Where (20 um squares, most first)
=====================  ==========  ===========  ==============  ===================================
base, run 34           0           0            1,347,259 um    none
patch at 80%           39,848      8,191        1,702,981 um    x 100, y 280, 260, 240; x 120
patch at 62%           17,487      6,132        1,794,277 um    x 100, y 280, 260, 240; x 120
=====================  ==========  ===========  ==============  ===================================

Lowering the fill spread the new cells (6,332 of 6,776 left their first
bin, against 6,227) and halved the overflow, but moved none of it, since
the queue's nets still meet there. Each of the 1,024 data flops takes a
bit of the fill data and feeds the head select of its bit, whose output
goes to the write data pins of all four banks, on their left edges. The
base wires those pins from cells that the global placer set around them
at 50% utilization, and the frozen placement leaves only the sites between
those cells for 8,605 new and changed cells, 9% of the 90,908 cells that
the base held at its global route in run 34. Chip ECO Scenarios and Metal Layer Changes, section 1.1,
gives 0.5% of a block's cells as the usual bound of a functional change
after layout, and section 4.1 asks for routing room that this placement
did not reserve near the read banks.

7 Outcome
---------

No attempt routed the patch. Every one of them keeps each base cell where
the base placed it, as the ``[frozen]`` placement of the ECO requires, and
the last two show that the demand of the new logic beside the read banks
exceeds the free tracks there even with every signal wire removed. A
further spread would have to move base cells, which the frozen placement
forbids. Revision 1.1 is therefore built again with the frozen flow from
its RTL, as the specification's revision section gives, and signed off
in both revisions as release 1.0 was.

8 Not run
---------

Since no attempt routed, the following were not run on the patch. Revision
1.1 takes them from the rebuilt base instead (runs/36_rebuild_1_1.rst):

- the detailed route, ``eco/fill_finish.tcl`` and the GDS, so no
  ``fill.odb``, ``fill.v``, ``fill.spef`` or ``fill.gds`` exists;
- the compare of the final netlist ``fill.v`` with the reference;
- ``make fill-signoff``: sign-off of ``signoff/alp_port_fill.toml``
  (equivalence, frozen placement, timing, layout, decks and power), the
  scan shift and reset checks on the new netlist, the SRAM place check and
  the clock report;
- timing of the whole design after the patch, since the figures above
  cover the changed endpoints only.

``signoff validate`` reads ``signoff/alp_port_fill.toml`` when the file
that it includes from the build, ``fill_frozen.toml``, exists. That file is
written by ``eco/fill_finish.tcl``, so until the finish stage has run no
group of the configuration can run, not even the design and bench checks
of the patched RTL:

.. code-block:: text

  $ signoff run signoff/alp_port_fill.toml --only design,bench --out build/signoff/fill_design_bench
  SIGNOFF ERROR: build/flow/fill_frozen.toml: [Errno 2] No such file or directory: 'build/flow/fill_frozen.toml'

None of ``make fill``, ``make fill-patched``, ``make fill-signoff`` or
``make fill-compare-bad`` was run through make in this form. The runs
above used the rules' commands directly, to keep make from looking at the
base's stages, whose results the build holds only in part.
