.. ============================================================================
.. integration.rst  what the port needs from the chip
.. ============================================================================

==================================
Porthmadog-ALP Integration Notes
==================================

1. Block
========

``alp_port`` is a flat hard block in ASAP7 with one core clock, one APB clock
and one pair of supply rails. The processor places it four times, once for
each accelerator link, with the link layer abutting its west edge and the
fabric stop's wiring arriving at its east edge. The ports, formats and
ordering rules are specified in the Porthmadog-ALP Port Interface, and the
design, floorplan and clocking in the Porthmadog-ALP Specification.

Two revisions are delivered, and they are given below.

=============  ============  =============================  ===============================
Revision       ``clk``       Sign-off configuration         Use
=============  ============  =============================  ===============================
base           900 MHz       ``signoff/alp_port.toml``      first stepping, 28.8 Gb/s lanes
ECO            937.5 MHz     ``signoff/alp_port_eco.toml``  30 Gb/s lanes, once qualified
=============  ============  =============================  ===============================

These notes describe release 1.1, whose views are the ones to hand off.
It adds the read buffer's fill hold queue, the mends of six port defects
and a round-robin egress pick to release 1.0, and keeps its outline, pins,
ports, macros and power grid. A chip floorplan made for release 1.0 takes
release 1.1 unchanged, but its clock balance and power budget must be set
to the figures below.

The ECO revision is made from the routed base database by sizing, Vt swaps,
buffers and cell moves only. The outline, pins, macros, power grid and clock
tree are the same in both, so a chip floorplan made with one revision takes
the other unchanged. The timing model, netlist, parasitics and layout differ.

2. Clocks
=========

``clk`` is the core clock, at 900 MHz or 937.5 MHz by revision. ``apb_pclk``
is the APB clock at 100 MHz and is asynchronous to ``clk``. The block
synchronizes between them internally, so the chip needs no phase relation
between the two. In scan shift both clocks run at 100 MHz.

The block's clock insertion delay, from the ``clk`` pin to its register clock
pins, is at most 350 ps. The specification aims at 300 ps, and the
project's clock report holds it to 330 ps at SS, 20 ps under the cap for
the ECO; release 1.1 reads 324.6 ps, within the second aim but not the
first. The figure of each
revision is measured on its routed database and given with its hand-off
views. The link layer and the fabric stop must balance their trees to that
figure, because the block's port budgets count from the mean clock arrival at
its port registers. The figures below are those of the final
database of run 42 (base revision, the project's clock report on its
extracted parasitics); the ECO revision keeps the same tree, and its round 1 changed
no clock cell.

====================  ==========  ==========
Clock arrival         SS          FF
====================  ==========  ==========
Mean, all registers   289.8 ps    196.6 ps
Mean, port registers  301.9 ps    216.6 ps
Earliest register     261.8 ps    162.3 ps
Latest register       324.6 ps    239.2 ps
====================  ==========  ==========

The share of the ``clk`` period left to the chip outside the block is given
below for each interface.

=============================  ==========  ===========  ===========
Interface                      Share       937.5 MHz    900 MHz
=============================  ==========  ===========  ===========
``lnk_`` in and out            40.3125%    430 ps       448 ps
``fab_`` in                    49.6875%    530 ps       552 ps
``fab_`` out                   45.0%       480 ps       500 ps
``rst_n``, ``scan_``           40%         427 ps       444 ps
``apb_`` (of ``apb_pclk``)     40%         4 ns         4 ns
=============================  ==========  ===========  ===========

Every port is registered at its pin. The budgets assume a driver of
``BUFx4_ASAP7_75t_L`` strength at each input and a load of 5 fF at each
output. The minimum input and output delays are 0 ps, so the chip must
ensure that data from a neighbour does not reach a block input before the
block's mean clock arrival, and that a neighbour capturing a block output has
its hold met against a launch at that same arrival.

3. Resets
=========

``rst_n`` resets the core and ``apb_presetn`` the APB interface. Both are
active low, and each must be synchronous to its own clock. The block registers
each at its pin and spreads it through registers, so the chip provides a
reset that is already synchronized.

``rst_n`` must be held low for at least 32 ``clk`` cycles. A core reset ends
the block's session with the link layer and the fabric stop, and both must
reset their own state for the port with it:

* The link layer discards its ingress credits for the port and waits for the
  eight credit pulses that the port grants once it is ready. It grants the
  port's egress credits again, no more than 63, from the first cycle in which
  ``rst_n`` is sampled high.
* The fabric stop discards the port's outstanding tags and sends no response
  for a request issued before the reset.
* The fabric stop treats the port's accepted invalidations as complete. The
  port clears its whole translation cache after reset, so no translation
  survives.

After ``rst_n`` rises the port clears its cache for 256 cycles, then grants
its ingress credits and accepts on ``fab_rsp`` and ``fab_inv``. Its outputs
during and after reset are given in section 6.1 of the Port Interface.

An APB reset alone resets the APB interface and its registers, and the core
keeps its configuration and goes on working. The two resets may be released
in either order.

4. Power
========

The block has one supply pair, VDD and VSS, with no power domains. Timing is
signed off at 0.63 V at the slow corner. The power of one instance is 137.3 mW
on the sustained workload at 900 MHz (base of run 42, sign-off's power
check); the macros' share rests on the specification's figure for each
macro (5 mW a buffer bank, 4 mW a way, 56 mW in all) and is an estimate.
The ECO revision takes 140.8 mW on the same workload at 937.5 MHz, and its
static drop is 1.24% on VDD and 1.77% on VSS (run 42, ECO round 1,
sign-off's power and ir checks).

The block is fed from the chip's bumps directly above it. Each rail needs an
array of bumps at a pitch of 50 um, the VDD and VSS arrays offset by 25 um in
both directions, landing on the block's M9 straps. Each bump is taken as a
16 um pad on its strap, and the pad positions are given in the block's LEF.
On the outline of 181.332 x 362.880 um (die) the pads give 32 VDD and 21
VSS bumps over the block and 237 feed points on the M9 straps
(``scripts/bump_sources.tcl``, run 22's power grid). The pads' centres are
given below, from the die's south-west corner; the top row of VDD pads
overhangs the north edge and lands on the straps with one feed point each.

=====  ==================================  ================================
Rail   Columns, x (um)                     Rows, y (um)
=====  ==================================  ================================
VDD    14.96, 63.56, 112.16, 160.76        12.5, then every 50 to 362.5
VSS    36.56, 85.16, 139.16                37.5, then every 50 to 337.5
=====  ==================================  ================================

On this outline the static drop of the base of run 42 is 1.22% on
VDD and 1.70% on VSS at its workload power (sign-off's ir check, with the
specification's macro powers), which leaves 1.78% and 1.30% of the 3% per
rail to the levels above, whose drops add to the block's. The ECO revision
leaves 1.76% and 1.23%. A coarser array needs a new drop analysis of the block.

The block's static IR drop is at most 3% of the supply on each rail, from its
bump pads to its cells. The drop above the pads, in the package and bumps,
adds to it and is the chip's share. The chip keeps its share and the block's
3% together within the processor's supply budget. The straps of one port
carry only that port's current.

5. Pins and layers
==================

The pins stand on three edges. The north edge has no pins.

=====  ========================================  =======  ======  =====================
Edge   Ports                                     Layers   Pins    Neighbour
=====  ========================================  =======  ======  =====================
West   ``lnk_``                                  M4, M6   516     link layer, abutted
East   ``fab_``                                  M4, M6   706     fabric stop wiring
South  ``clk``, ``rst_n``, ``apb_``, ``scan_``   M5, M7   125     chip clock, reset, APB
                                                                  and test
=====  ========================================  =======  ======  =====================

The flit and fabric data buses sit on the north part of the west and east
edges, beside the data buffers. The fabric request and invalidation pins sit
on the south part of the east edge, and ``clk`` near the middle of the south
edge. The table below gives each port's pins, with the first and last pin's
centre measured from the die's south-west corner, along the edge (north for
the west and east edges, east for the south edge). Both revisions have the
same pins, and the LEF gives every pin's shape.

.. include:: pin_table.rst

Signals inside the block use M1 to M7, and M8 and M9 carry its power straps.
The block therefore covers every layer, and no chip signal may cross it. The
chip's power reaches the block only through the bumps on its M9 straps.

6. Test
=======

The block has sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted while ``scan_en`` is high, with both clocks at 100 MHz.
``scan_en`` must be low in functional mode. The flip-flops of the APB domain
are on chains of their own. The order and length of each chain are set when
the chains are stitched after placement, and are delivered with the netlist.
The macros are not on the chains.

``scan_en`` is timed in mode ``shift`` against both clocks. It has 40% of the
10 ns shift period outside the block, a maximum input delay of 4.0 ns and a
minimum of 0 ns, counted from the mean arrival of each clock at its registers.
A change of ``scan_en`` must therefore reach the pin no earlier than the mean
arrival of a rising clock edge and no later than 4.0 ns after it, and it must
then stay stable until the mean arrival of the next rising edge, at least
6.0 ns later. The clocks need not be stopped around a change, but the two
rising edges on either side of it must be at least the 10 ns shift period
apart, because no faster pulse is timed against the enable.

At the block's clock pin, with a mean insertion delay L, the tester must hold
``scan_en`` stable for 6.0 ns less L before a rising edge (setup) and for L
after it (hold). The window at the ``clk`` pin is given below for the mean
arrivals of section 2.

=========  ==========  ==============  ==============
Corner     L           Setup at pin    Hold at pin
=========  ==========  ==============  ==============
SS         289.8 ps    5.71 ns         0.29 ns
FF         196.6 ps    5.80 ns         0.20 ns
both                   5.80 ns         0.29 ns
=========  ==========  ==============  ==============

The same rule applies at the ``apb_pclk`` pin with that clock's mean
insertion delay, which the header of the hand-off SDC of mode ``shift`` gives
for each revision. If the two clocks run in phase, one window with the larger
setup and the larger hold figure of the two clocks serves both. Release 1.1
is signed off with ``scan_en`` timed in mode ``shift`` at both corners.
Release 1.0 was signed off with ``scan_en`` held at 1 in that mode, so the
window is not checked on its database.

7. Traffic
==========

The port issues one command a cycle as long as the mean fabric round trip
stays within ``TRACKER_ENTRIES`` minus 20 cycles (24 cycles at 44 entries), and
128-byte transfers keep the fabric data paths full up to four times
``TRACKER_ENTRIES`` minus 23 cycles. At most ``TRACKER_ENTRIES`` requests are outstanding on the fabric at
a time, walks included, and the port holds up to five invalidations. The link
format carries at most 28.4 bytes of write data a cycle in a stream of
128-byte writes, although the port takes 32 bytes of flit every cycle.

8. Hand-off views
=================

``make views`` builds the views below for both revisions from a clean
checkout (``make base-views`` and ``make eco-views`` each build one).

==============  ========================================  ================================================
View            Base, 900 MHz                             ECO, 937.5 MHz
==============  ========================================  ================================================
GDS             ``final.gds``                             ``eco.gds``
LEF             ``final.lef``                             ``eco.lef``
Liberty         ``alp_port_SS.lib``, ``alp_port_FF.lib``  ``alp_port_eco_SS.lib``, ``alp_port_eco_FF.lib``
Netlist         ``final.v``                               ``eco.v``
SPEF            ``final.spef``                            ``eco.spef``
SDC, ``func``   ``handoff/alp_port_func.sdc``             ``handoff/alp_port_eco_func.sdc``
SDC, ``shift``  ``handoff/alp_port_shift.sdc``            ``handoff/alp_port_eco_shift.sdc``
==============  ========================================  ================================================

The GDS holds the layout with the kit's macros as references. The LEF
abstract holds the outline, pins, obstructions and power pads. The netlist
is Verilog of kit cells and macros, with the scan chains. One SPEF serves
both corners, since the kit has one set of extraction rules. The timing
models are written for SS and FF, each in an OpenROAD session that holds
only its own corner's libraries, and without the SDC's port driving cell,
which the model would otherwise count into every arc ahead of the chip's
own driver. Mode ``func`` is the functional mode and mode ``shift`` the
scan shift mode, with both clocks at 100 MHz.

The flow's SDCs take their port budgets from the layout's mean clock
arrival through a procedure of the sign-off tool, which the chip does not
have. The hand-off SDCs are those files written back by the timing tool on
each revision's final database and parasitics, with every budget a number
in ps and every budget's reference pin named (the clk or apb_pclk register
whose arrival is nearest its clock's mean at both corners). The header of
each file gives the mean insertion delay of both clocks at SS and FF that
the budgets assume. The reference pins lie inside the block, so the files
time the netlist with its SPEF. They were not read with the Liberty model,
whose arcs start at the clock port and already hold the insertion delay. Each file is read again in a fresh
session of the same netlist, parasitics and libraries, which must give the
same path count, worst slack and summed slack for every port group at both
corners as the flow's SDC (``flow/handoff_sdc.tcl``).

The chip takes the macros' own views from the same kit. No path from a macro
reaches a port, so the timing model does not rest on the macros' typical-only
views. Each revision's views come from its own routed database, and the
README states whether its sign-off run passed.

9. Placing four copies
======================

Each copy is placed in orientation R0, in which its power grid, IR drop and
pad positions were analysed. A mirrored copy would need the chip's bump
arrays to land on the mirrored pad positions and a new analysis of its drop,
and none has been made.

The block uses every metal layer, M1 to M7 for signals and M8 and M9 for
its straps, so no chip wire may cross it. The die holds a margin of 2.16 um
round the core in which no cell stands, so copies can abut on their north
edges, which carry no pins. The south edge carries the clock, reset, APB
and scan pins on M5 and M7, and the chip leaves a routing channel along it.
The west edge abuts the link layer of its own link, and the east edge needs
the channel of the fabric stop's wiring for its 706 pins on M4 and M6.

Each copy's straps carry only its own current and its own bumps feed them,
so the drop of one copy does not depend on its neighbours. The four copies
share no signal, and each has its own ``clk``, ``apb_pclk``, resets and scan
ports.
