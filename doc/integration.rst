============================
Tombua-NSE integration notes
============================

The engine is a flat hard block, placed 64 times on the SPH accelerator. Its
die is 244.80 × 183.60 um. Queries and tree loads enter on the west edge,
results leave on the east edge, and the AHB-Lite port, clocks, resets and scan
sit on the south edge. The block routes on M1 to M7 and leaves M8 and M9 to the
power grid. The port list, the transfer rules and the registers are given in the
Tombua-NSE interface description, and the port timing budgets in the Tombua-NSE
engine specification, section Port timing.

Clocks
======

``clk_core`` is the chip's LPDDR5X command clock, 900 MHz (7,200 MT/s over
eight). ``clk_fabric`` is the fabric clock, 500 MHz, and has no phase relation to
``clk_core``. The block synchronizes everything that crosses between them, so
the top needs no timing between the two clocks at the block's pins. Both clocks
enter at the south edge and each has its own tree inside. The insertion delay
of each tree is part of the block's Liberty view.

In scan shift both clocks come from the tester at 100 MHz on a common edge, with
``scan_en`` at 1. In functional mode ``scan_en`` must be held at 0.

Both clocks must run while their resets are asserted. Either clock may stop
outside its reset. A ``STATUS`` read then waits until ``clk_core`` runs,
because the read waits for a snapshot from the core. The other register
accesses complete, and the streams and the configuration copy resume once the
clock runs again.

Resets
======

``rst_core_n`` is asynchronous and may be asserted at any time, for at least 4
``clk_core`` cycles. It is synchronized inside the block. ``rst_fabric_n`` is
the AHB-Lite ``HRESETn``. The system may assert it at any time and must
deassert it synchronously to ``clk_fabric``, after at least 4 cycles. It is timed
as an AHB input and has no synchronizer, so a transfer in the first cycle after
it is taken.

The two resets are independent and may be asserted alone, together or
overlapping in any order. At power-up both are asserted with both clocks
running. Scan shift leaves every register undefined, so both resets are applied
again before functional use.

After a core reset the engine must be loaded with a complete tree before it
accepts queries. A load cut by a core reset is sent again from its first beat.
Queries whose summary had not been transferred before the reset get none, and
the host discards any neighbor beats it has already received for them. After a
fabric reset the configuration returns to its defaults, in the fabric at once
and in the core within two configuration rounds, except B0's acceptance rule
(section Revisions), so a host that uses other values writes ``CONFIG`` again.

Streams
=======

The three streams use the usual valid/ready handshake on ``clk_core``, with a
transfer in the cycle in which both are 1. The DMA samples ``query_ready`` in the
same cycle. Every port is registered at the boundary. A few gates lie between
the pins and the registers only on ``query_valid``, ``load_valid``,
``load_data[127]``, ``result_ready`` and the AHB inputs, within the budgets of
the specification, section Port timing.

A context is freed as soon as its summary is in the engine's result FIFO, so
with ``result_ready`` held low more queries than contexts can be waiting for
their summaries. The host keeps the tags of all queries without a received
summary distinct, up to the bound that the interface description gives in
section Query stream.

A tree load is requested simply by raising ``load_valid``. The engine then
drains its running queries before it raises ``load_ready``, so a load waits for
the slowest query in flight. Holding ``result_ready`` low stalls the final walks
and, once every context holds a stalled query, the query stream.

Register port
=============

The register port is an AHB-Lite slave with a 4 KB region (12 address bits),
with its registers from 0x000 to 0x02C. It takes word transfers, answers every
transfer with OKAY and inserts wait states only on ``STATUS`` reads. A bus
timeout, if the fabric has one, must allow the bound that the interface
description gives for these reads.

To change the configuration, the host writes ``CONFIG`` while no query is in
flight and then reads ``STATUS``. The read returns once the core uses the new
value. The same read after a write-one-to-clear to ``STATUS`` returns once the
clear has reached the core. A clear written just before a fabric reset may be
lost and is written again after it.

M7 reservation
==============

The top runs memory-controller buses over the engine array on M7 and owns one
M7 track in three there. The reserved tracks are every third M7 track counted
from the first one, at x = 0.016 + 0.192·j um from the block's origin. The block
places no signal or supply wire on them, and its LEF view leaves them free of
obstructions while the rest of M1 to M7 over the block is obstructed.

The top places each engine with its origin x on a multiple of 0.192 um and its
origin y on a multiple of 0.048 um, with the kit's track offsets at the top.
The reserved tracks then fall on every third M7 track of the top, with the same
phase under every engine, and the pins lie on the top's M4 and M5 tracks. The
die is 1,275 steps of 0.192 um wide and 3,825 steps of 0.048 um high, so
engines abutted in rows and columns stay on this grid. The top uses the
reserved tracks for its buses.

Power
=====

The block's supply pins are its ``VDD`` and ``VSS`` straps on M9, 1.6 um
wide, alternating every 2.7 um over the whole tile from x 3.66 um and from y
2.15 to 181.45 um. The top's bumps over the engine are expected on a 50 um
square grid per rail, each with a 16 um pad landing on the M9 straps, and
feeding every strap of its rail whose centre line lies under it.

Any origin of the engine array is allowed, and so is any offset between the
two rails' bump grids: each level was judged at the worst offset of each rail
over the tile, found among every case of the offset (record IR drop at the
bump offsets). The worst offsets, given as the bump grid's origin from the
tile's lower left corner, and the drops there at the power of the workload's
saturated window (runs W-A0, W-B0 and W-G6, record Power and IR over the
saturated window; A0's and B0's drops differ by under 0.002 points):

.. list-table::
   :header-rows: 1
   :widths: 16 8 24 14 14 24

   * - Level
     - Rail
     - Worst offset (um)
     - Pads
     - Feed points
     - Static drop (estimate)
   * - A0, B0
     - VDD
     - (46.860, 46.817)
     - 12
     - 99
     - 2.25%
   * - A0, B0
     - VSS
     - (44.160, 46.817)
     - 15
     - 108
     - 1.99%
   * - Grade 1066
     - VDD
     - (48.060, 46.817)
     - 12
     - 99
     - 2.07%
   * - Grade 1066
     - VSS
     - (0.760, 46.817)
     - 15
     - 108
     - 1.86%

At each of these offsets the tile's bottom 41 um holds no feed point, and the
worst pin is a stack macro's. The grade's grid differs from A0's only in the
M5 straps over its macros; its M9 straps, and so its supply pins, are A0's.

The on-chip static IR-drop limit of 2.5% per rail is shared between the levels
of the hierarchy, whose drops add. Since the bumps land on the block's own
straps and no grid of the top lies between bump and block, the block takes the
whole 2.5%, checked with its rails fed at the bumps' feed points of the worst
offset at the power of the workload's saturated window, with 4 mW for each
bank and 2 mW for each stack macro (4.74 and 2.37 mW in the grade). The top must therefore
add no metal between its bumps and the block's straps. A top that needs such
metal takes its drop out of the 2.5% and has the block's grid checked again
against the smaller share.

The block's power at the typical corner over the workload's saturated
window, the figure for the array's budget, is 100.15 mW for A0, 100.14 mW for
B0 and 118.16 mW for the grade (runs W-A0, W-B0 and W-G6). Of this the SRAM
macros take 81.16 mW (95.85 mW in the grade): the fixed power above and
their timing views' clock-pin energy, which does not depend on the traffic.
The standard cells take 18.99, 18.98 and 22.31 mW. These are estimates, for
the reasons the record gives. The whole workload run averages about 2% less
(98.1 mW for B0).

Scan and test
=============

The block has 8 scan chains of lengths within 10%, from ``scan_in[7:0]`` to
``scan_out[7:0]``. A chain crosses between the clock domains only through a
lockup latch, so the chains can be shifted with both clocks on one edge. The
scan ports have a budget of 500 ps each way against ``clk_core``. The SRAM
macros are not in the chains. Spare cell groups, at least 2% of the instances,
are spread over the block for metal-only changes.

Hand-off views
==============

``make handoff`` builds the views of every level into a folder of its own
under ``build/handoff``: ``a0``, ``b0``, ``g1066`` (section Speed grade 1066),
``c0`` and ``c1`` (sections Revision C0 and Revision C1). They are built, not
committed. The figures below are from the hand-off of the release run (record
Release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - ``nse_engine.gds``
     - The block's layout, merged with the standard cells. The SRAM macros
       have no layout in the kit and are left as their abstracts.
   * - ``nse_engine.lef``
     - The abstract: outline, the 433 signal pins by edge, ``VDD`` and ``VSS``,
       and obstructions over the whole die on the implants and M1 to M9,
       except on M7, where a corridor of 0.096 um (the track's width and the
       M7 spacing on each side) around every reserved track stays open from
       die edge to die edge. Pins lie under the obstructions. Each level's
       hand-off checks the written obstructions against the reservation.
   * - ``nse_engine_slow.lib``, ``nse_engine_fast.lib``
     - Timing models of the functional mode at the slow (SS) and fast (FF)
       corners, each written in a session of its own from the functional
       constraints without their driving cells, so that no arc counts the
       driver of the clock ports.
   * - ``nse_engine_slow.spef``, ``nse_engine_fast.spef``
     - Parasitics of the routed block. The kit has one extraction model, so
       both carry the same wires.
   * - ``nse_engine.v``
     - The routed netlist with the scan chains stitched.
   * - ``nse_engine_func.sdc``, ``nse_engine_shift.sdc``
     - The block's constraints by mode, written out resolved on the routed
       block with both corners' parasitics: plain SDC that sources nothing.
       Each port delay counts from the clock pin of the register whose arrival
       is nearest the mean arrival of its clock at both corners
       (``-reference_pin``), as the project's constraints define the port
       budgets. The driving cells are named without a corner's library.
   * - ``gds_xor.txt`` (B0 and C1 only)
     - The XOR of B0's GDS against A0's, or of C1's against C0's, layer by
       layer.

Every view is read back after it is written: pins against the netlist's
ports, the same arcs at both corners, every output faster at the fast corner,
parasitics on every loaded net, and both modes' constraints without a
warning, with no ``source`` command and with their port delays against
reference pins. The hand-off constraints of each mode are also held to the
project's: on the routed block, with both corners loaded, the worst paths from
every input and to every output (setup and hold, up to 200 a clock group), and
the worst path of each port on its own, have the same end points and slack
under both files. The models hold the functional mode only, with the block's own
derates included.

Revisions
=========

A0 and B0 share the outline, the pins and their order, the placement of every
cell, the clock tree and the power grid, so the LEF is the same and B0 drops
into A0's place at the top. B0 differs from A0 in metal and vias on M1 to M7
only. In the release run (record Release 1.0) the XOR of the two GDS was
empty on every other layer, and 12 metal and via layers differed (M2 to M7,
V1 to V6).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - A0
     - B0
   * - ``query_ready`` falls
     - when no context would be free
     - when fewer than two contexts would be free
   * - ``CONFIG`` bit 22
     - reads 0, writes ignored
     - ``LATE_ACCEPT``, read and write
   * - ``STATUS`` bit 2
     - reads 0
     - ``CAP``, sticky, write one to clear
   * - Registers
     - 15,118
     - the same cells, five spare flops and one spare status flop in use
   * - Input ``ahb_hwdata[22]``
     - unread
     - read, through a spare buffer
   * - Functional constraints
     - ``nse_engine_func.sdc``
     - the same, and ``nse_engine_b0_func.sdc``: the core's copy of
       configuration bit 22 loads from the holding register with the word,
       under the same one-period bound and without a hold check

In B0 the host may select acceptance one cycle after ready, for the
late-sampling DMA, through ``CONFIG`` bit 22. The default remains the
same-cycle handshake. The core takes a change of the bit with the first
configuration copy after a core reset, and otherwise only while a tree load is
in progress and from a ``CONFIG`` write made since the last fabric reset, so the
host writes the bit, and reads ``STATUS``, before the last beat of the load
that precedes the queries it governs. A fabric reset alone never changes the
core's rule, which stays as it was until ``CONFIG`` is written again and a load
follows. A host recovering from a fabric reset writes ``CONFIG``, with bit 22
as it wants it, and reads ``STATUS`` before the next load, as after power-up.
The port timing of the two revisions differs only where the change rerouted
nets; the timing models of each revision give its own figures.

Speed grade 1066
================

The speed grade 1066 (``nse_engine_1066``) is B0's function with ``clk_core``
at 1066.7 MHz (0.9375 ns), synthesized and laid out anew in A0's tile: the
same die (244.80 x 183.60 um), the same 433 signal pins on the same layers,
places and sizes (the grade's floorplan places A0's pins, and ``make
check-g1066-pins`` compares the routed DEFs), the same 12 SRAM macros at the
same places, the same power grid and M7 reservation, and the same supply pins.
It has its own netlist and layout, so it is not a metal change of A0 and has
no XOR against it. ``clk_fabric`` stays at 2.0 ns, and the scan shift mode at
10 ns on both clocks.

``make handoff`` writes the grade's ten views into ``build/handoff/g1066``
(``make handoff-g1066`` alone), under the same names as A0's, and reads each
back as it does A0's. The figures below are from the hand-off views that
release 1.2's run wrote for the grade's layout G-6 (its own macro straps,
record IR drop at the bump offsets), and A0's and B0's from the same run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - A0
     - B0
     - Grade 1066
   * - Function
     - A0's
     - B0's
     - B0's, built as logic
   * - ``clk_core``
     - 1111.1 ps
     - 1111.1 ps
     - 937.5 ps
   * - Netlist and layout
     - A0's
     - A0's cells, metal and vias changed on M1 to M7
     - its own, 75,164 instances in the routed netlist
   * - Outline, pins, macros, power grid, M7 reservation
     - 244.80 x 183.60 um, 433 signal pins
     - as A0
     - as A0, pins at A0's places
   * - Port budgets
     - the specification's
     - as A0
     - as A0, unscaled (section Speed grade 1066 of the engine
       specification)
   * - One-period bounds (``rst_core_n``, crossings, lockup latches)
     - 1111.1 ps
     - 1111.1 ps
     - 937.5 ps
   * - Constraints
     - ``nse_engine_func.sdc``, ``nse_engine_shift.sdc``
     - A0's, and ``nse_engine_b0_func.sdc``
     - ``nse_engine_1066_func.sdc``, ``nse_engine_1066_shift.sdc``
   * - Minimum ``clk_core`` period in the timing models, slow and fast
     - 1,058.0 ps, 588.3 ps
     - from B0's hand-off
     - 918.4 ps, 520.4 ps
   * - Hand-off views
     - ``build/handoff/a0``
     - ``build/handoff/b0``, with the XOR against A0
     - ``build/handoff/g1066``, no XOR

In that run every view of the grade read back: the netlist's 433 ports and
the abstract's 433 signal pins against them, the same arcs in both models
(216 clock-to-output, 232 setup and 231 hold arcs, as B0's), every one of the
108 outputs faster at the fast corner (at most 0.62 of the slow), parasitics
on every loaded net, and both modes' constraints without a warning, with no
``source`` command and with 858 port delays against reference pins each. The
hand-off constraints of each mode gave the same end points and slack as the
grade's own constraint files on 1,696 port paths in the functional mode and
1,696 in the shift mode (A0 1,694, B0 1,696). The comparison takes the worst
setup and hold path of each port on its own, beside up to 200 paths a clock
group. Before it did, it missed a planted late delay on ``query_valid`` 100
ps under its budget in a probe on the grade's first layout (run G-1); on G-3
the same planted delay, 345 ps in place of 445 ps in a copy of the grade's
functional file, failed it (``port from max query_valid
u_dispatch.query_ready ...`` 227.22 against 327.22 ps). That probe was not
repeated on G-6.

A top that carries the grade takes its port timing from the grade's own
models: the port budgets are the same as A0's, but the block's internal
delays behind the ports are its own. Since the pins, outline, grid and
supply pins are A0's, the grade's abstract equals A0's byte for byte
(compared on the views of layouts 13 and G-7), and drops into A0's place.

Revision C0
===========

Revision C0 (``nse_engine_c0``) carries B0's function, cycle for cycle at
every port, at B0's clocks, and drops into A0's place: the same die (244.80 x
183.60 um), the same 433 signal pins on the same layers, places and sizes
(``make check-c0-pins`` compares the routed DEFs), the same 12 SRAM macros at
the same places and orientations, A0's power grid with its M7 reservation, and
the same supply pins and bump grid. It is synthesized and laid out anew, so it
has no XOR against A0. The host sees B0's register map and handshakes,
including ``CONFIG`` bit 22 and ``STATUS`` bit 2.

What changes for the array is its power. Over the workload's saturated window
C0 draws 96.36 mW at the typical corner against B0's 100.14 mW (run P-C0-2
and the release 1.3 run, records Power recovery of C0 and Release 1.3): the
standard cells take 15.16 mW against 18.98,
and the SRAM macros 81.20 mW, whose fixed part (80.25 mW) is unchanged. The
static IR drop at C0's worst bump offsets is 2.22% (VDD) and 1.97% (VSS), an
estimate, within the block's share of 2.5%, with the bumps on the block's own
straps as for A0.

C0's timing models are its own: its internal delays behind the ports differ
from A0's, while the port budgets are the same. ``make handoff-c0`` writes
its views into ``build/handoff/c0`` under A0's names, with its functional
constraints (A0's and ``nse_engine_c0_func.sdc``, which names the dispatch's
copy of configuration bit 22), and compares each port's timing arcs with A0's
models (``ports_against_a0.txt``).

In the release 1.3 run (record Release 1.3) C0's models had A0's ports and
arcs, and moved against A0's by at most these, at the slow corner (fast in
parentheses): an input's setup time +80.9 ps at ``query_valid``, from 114.8
to 195.6 ps (+35.9 ps); an input's hold time +43.2 ps at ``ahb_hsize``
(+15.4 ps at ``load_valid``); clock to output +37.9 ps at ``ahb_hrdata``
(+29.5 ps at ``result_data``); the latest clock tree path of ``clk_core``
+23.9 ps (+8.3 ps); and the minimum period of ``clk_core`` +21.7 ps, to
1,079.7 ps (+13.4 ps). A top level that was closed with A0's models is timed
again with C0's before C0 takes A0's place. The hand-off views passed their
checks, and C0's hand-off constraints gave the same 1,696 port paths with
the project's slack as its own constraints in both modes.

Revision C1
===========

Revision C1 (``nse_engine_c1``) is C0 with the query hold (specification,
section Revision C1), made in metal on C0's final database. It keeps C0's
outline, pins and their order, the placement of every cell, the clock tree
and the power grid, so its abstract is C0's and it drops into C0's place. Its
GDS differs from C0's in metal and vias on M2 to M7 and V1 to V6 only
(``make check-c1-xor`` and ``gds_xor.txt`` of its hand-off).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - C0
     - C1
   * - ``CONFIG`` bit 23
     - reads 0, writes ignored
     - ``QUERY_HOLD``, read and write
   * - ``STATUS`` bit 3
     - reads 0
     - ``HELD``, read only
   * - ``query_ready``
     - as B0
     - also 0 while the core's copy of ``QUERY_HOLD`` is 1
   * - Input ``ahb_hwdata[23]``
     - unread
     - read, through a spare buffer
   * - Functional constraints
     - A0's and ``nse_engine_c0_func.sdc``
     - the same

With ``QUERY_HOLD`` never written 1, C1 behaves as C0 at every port in every
cycle, so a host that does not use the hold sees no difference. To change the
window or the cap while the query source keeps running, the host follows the
sequence of the interface description (section ``CONFIG``): set the hold,
wait for ``HELD``, write the new values, read ``STATUS`` once, release the
hold. Tree loads are not held. After a fabric reset alone the hold is
released within two configuration copies.

``make handoff-c1`` writes C1's views into ``build/handoff/c1`` under the
same names, with C0's constraints, and adds the XOR of its GDS against C0's.
In the working build of 2026-12-25 (layout C1-1, record Revision C1) the
views passed their checks, and the hand-off constraints gave 1,698 port paths
with the project's slack in both modes, two more than C0's, since
``ahb_hwdata[23]`` now reaches a register.

