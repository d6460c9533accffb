=====================
B0 metal-only change
=====================

B0 was built by ``make b0-gds`` on A0's final database of the clean-checkout
build of commit 3e8e8e4, whose DEF and netlist are identical to layout run 10.
The change script rewired 30 spare cells and the two threshold tie cells in 99
pin moves, and routed the 66 touched nets again on 4 threads:

.. code-block:: text

   eco: 30 spare cells taken, 99 pin moves
   eco: 66 nets rerouted
   [INFO DRT-0199]   Number of violations = 2.     (first pass: one V3 cut spacing, one M4 short)
   [INFO DRT-0199]   Number of violations = 0.

The change took 23 s, the final report and GDS another 30 s. The first check of
the frozen table listed the metal and via layers as frozen, so every rerouted
net failed it on M1 to M7 and V1 to V6. The table now freezes the layers above
the signal range (M8, M9, V7, V8), and keeps placement, base layers, clock
tree, pins, pin order and outline.

Sign-off of the B0 layout with ``--only timing,layout,decks,frozen`` passed
every check but power and IR drop, which need the B0 testbench's workload
(the A0 testbench fails on B0 where B0 differs, at the ready threshold). Its
logic checks (equivalence with the resynthesized B0 RTL, structure,
crossings) passed in a run of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - A0 (clean checkout)
     - B0
   * - Setup slack, sign-off
     - +58.7 ps
     - +58.7 ps
   * - Hold slack, sign-off
     - +7.5 ps
     - +7.6 ps
   * - Setup / hold, flow's final report
     - +53.0 / +10.0 ps
     - +53.0 / +10.0 ps
   * - Wire length
     - 557,020 um
     - 557,590 um
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Spare cells free
     - 1,938
     - 1,908
   * - DRC, LVS
     - clean
     - clean

The own checks of B0 (``make check-b0``) passed: the spare count (18 and 12
cells for the two changes, at most 30 each), the equivalence of the routed
netlist with B0's RTL (the same netlist against A0's RTL is not equivalent),
the scan shift through all 8 chains, the four-state reset check of the routed
and synthesized netlists, and the layout targets with B0's spare share of
2.34% given as a figure.

Later rebuilds
==============

Two changes followed, each rebuilt by the same script on A0's database. A0
gained the shift-mode hold repair (record make signoff from a clean checkout
of A0), which keeps every A0 instance name, so the script applied unchanged.
The review case R31 (a load that ends before the first configuration copy
after a core reset) took one more spare gate: the change then took 31 spare
cells (19 and 12) in 102 pin moves and routed 68 nets again. The testbench case
for R31 failed on the first fix, which loaded the word's bit while no copy had
arrived and so took the default; the core now takes the bit as the word takes
it at the same edge.

Rebuild on A0 layout run 13
===========================

A0's RTL changed (the radius controller and the lane's summary choice serve
contexts in turn, and the cap stop is restarts >= cap), and A0 layout run 13
gave every synthesized instance a new name and moved the spare groups beside
other logic, so the script no longer ran. It now finds the nets that it reads
by the names of registers and ports, and names an anonymous gate only where a
net exists on nothing else, each traced in run 13's netlist. Every spare is
picked as the nearest free one of its kind to the cell that it serves, with
the procedures that C1's script uses, now shared in ``flow/eco_edits.tcl``.

B0's RTL gained ``late_written`` at the same time, since a fabric reset inside
a load made the core's copy of bit 22 take 0 from the defaults' round. A spare
flop on ``clk_fabric`` holds it (an AOI21 of the ``CONFIG`` write and the
fabric reset), bit 27 of the holding register takes it through an AO22, and
the NOR2 of the dispatch's rule became an AOI21 of ``LOADING``, the word's
bit 27 as the word takes it, and no copy received. That is four more spare
cells, so the change takes 35 (23 and 12) in 116 pin moves and routes 75 nets
again on 4 threads. The farthest spare is the flop of ``late_accept``:

.. code-block:: text

   eco: spare_13_flop_0    for u_dispatch.query_ready$_DFF_P_             18.3 um
   eco: 35 spare cells taken, 116 pin moves
   eco: 75 nets rerouted
   [INFO DRT-0199]   Number of violations = 7.     (first pass: M2 and M3 spacing)
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report reads A0's constraints only, in which the path from
the holding register into ``late_accept`` is an ordinary path between the
clocks (-166.6 ps at the slow corner). Timed again in OpenROAD on the routed
database with B0's bound on that path moved to ``spare_13_flop_0``, and with
the shift mode's constraints, every corner of both modes passes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - A0 layout run 13
     - B0
   * - Setup slack, slow corner
     - +37.8 ps
     - +21.3 ps (``query_ready`` through ``late_accept``)
   * - Hold slack, fast corner
     - +10.3 ps
     - +10.3 ps
   * - Hold slack in the shift mode, fast corner
     - +10.3 ps
     - +10.1 ps (``late_written`` from ``rst_fabric_n``)
   * - Slew, worst slack to the limit
     - 74.8 ps
     - 74.8 ps
   * - Wire length
     - 542,938 um
     - 543,532 um
   * - Spare cells free
     - 1,938
     - 1,903

``make check-b0-spares`` passed (23 and 12 cells). The XOR against A0 passed
with 12 metal and via layers differing (M2 to M7, V1 to V6) and none outside
metal. The equivalence of the routed netlist with B0's RTL was not proven:
the checker gave no answer (``INCONCLUSIVE (exit 2): no-proof no relation
between the registers was found``), in two runs of the project's job and in
two runs with both resets named (40 and 27 minutes). It reported
``late_select`` constant and ``late_written`` merged, as if its runs never
wrote ``CONFIG``, and left ``late_accept`` unpaired. The same script without the mend, against
B0's RTL without it, proved equivalent. The four-state lockstep of B0's RTL
against the routed netlist (the wrapper of ``make lockstep-netlist``, seed 1,
the testbench of the committed tree with B0's patch) matched on every output in
the runs late_accept, fabric_reset, both_resets, core_reset and config. The
bench itself failed one check in fabric_reset, on both copies alike::

   BENCH FAIL load_ready 0 after a drain with no context held and query_ready 0 for two cycles (test fabric_reset, core cycle 87305, 97083000)
   LOCKSTEP PASS 135846 cycles compared (clk_core 87305, clk_fabric 48541; ...)

The sticky-bit race, scan shift and four-state reset checks of ``make
check-b0`` were not run, since B0's testbench patch did not apply to the
testbench of the working tree at the time.
