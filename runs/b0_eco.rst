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
after a core reset) took one more spare gate: the change now takes 31 spare
cells (19 and 12) in 102 pin moves and routes 68 nets again. The testbench case
for R31 failed on the first fix, which loaded the word's bit while no copy had
arrived and so took the default; the core now takes the bit as the word takes
it at the same edge.
