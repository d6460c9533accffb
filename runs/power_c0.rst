========================
Power recovery of C0
========================

Revision C0 takes B0's function with the clock gating of the plan (Revision
C0: clock gating plan) and a power-recovery step in its routed ECO stage. This
record gives each layout's power over the workload's saturated window, its
breakdown, each means' expected and measured saving and the layout's timing
and IR drop, against B0's run W-B0 (record Power breakdown of B0).

.. image:: ../doc/images/routed_c0.png
   :width: 480
   :alt: routed layout of revision C0, layout C0-2

C0-2's routed layout (``make c0-route-image``): A0's macro places and pins,
with the logic between the banks.

Runs
====

Each layout was built by ``make c0-gds`` (8 threads) from C0's netlist, and
judged by ``signoff run signoff/nse_engine_c0.toml --only power,ir -j 4`` with
a folder of its own, at the committed feed points (C0's worst bump offsets,
below). The breakdowns are ``make power-breakdown-c0`` on each run.

.. list-table::
   :header-rows: 1
   :widths: 10 42 20 28

   * - Layout
     - What it holds
     - Power run
     - Commits
   * - C0-0
     - B0's RTL laid out with C0's flow, no gating and no power recovery: the
       control for the layout's own share
     - P-C0-0, ``build/signoff/c0base_p``
     - flow of a424445, B0's RTL
   * - C0-1
     - C0's RTL (every gate of the plan), no power recovery
     - P-C0-1, ``build/signoff/c0_p1``
     - a424445
   * - C0-2
     - C0-1 with the ECO stage's power recovery (cells sized down beyond
       30 ps of setup slack); the layout that ``make c0-gds`` builds
     - P-C0-2, ``build/signoff/c0r_p``
     - 81cf865 (DEF 4fea42f1)

C0-2 differs from C0-1 only from the routed ECO stage on: the stages up to
global routing were copied from C0-1's folder and the stage run again, and a
whole rebuild from the netlist gave the same DEF and GDS byte for byte.

Figures
=======

Power in mW over the window (7,130.4 to 22,224.4 ns), typical corner. The goal
is ``power_mw - 80.251`` at most 16.9 mW, with the macro part at least
80.25 mW (C0's limits). Cells' power by class from the breakdown's tables;
the sequential class holds the flops' clock pins, given apart below it.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13

   * - Figure
     - B0 (W-B0)
     - C0-0
     - C0-1
     - C0-2
   * - Goal figure, ``power_mw - 80.251``
     - 19.890
     - 19.494
     - 16.195
     - **16.110**
   * - ``power_mw``
     - 100.142
     - 99.745
     - 96.446
     - 96.361
   * - Macro part (``macro_power_mw``)
     - 81.159
     - 81.134
     - 81.199
     - 81.198
   * - Cells
     - 18.983
     - 18.611
     - 15.247
     - 15.163
   * - Clock network (tree buffers, gates, clock wire)
     - 4.187
     - 4.181
     - 3.699
     - 3.696
   * - Sequential
     - 8.409
     - 8.365
     - 5.546
     - 5.533
   * - of which the flops' clock pins
     - 5.987
     - 5.977
     - 3.229
     - 3.226
   * - Combinational
     - 6.388
     - 6.065
     - 6.002
     - 5.934
   * - Leakage of the cells
     - 0.081
     - 0.054
     - 0.067
     - 0.066
   * - IR drop VDD / VSS
     - 2.254% / 1.993%
     - 2.258% / 1.995%
     - 2.224% / 1.972%
     - 2.224% / 1.972%
   * - Setup WNS, SS (flow, extracted)
     - +53.1 ps (A0's layout)
     - +29.4 ps
     - +29.1 ps
     - +31.4 ps
   * - Hold WNS, FF (flow, extracted)
     - +10.1 ps
     - +10.3 ps
     - +10.1 ps
     - +10.1 ps
   * - Cells other than taps and fill; SLVT
     - 75,325; 5.13%
     - 74,420; 2.83%
     - 74,823; 3.52%
     - 74,824; 3.52%

The goal figure of C0-2 is 3.78 mW (19.0%) under B0's, 0.79 mW inside the
goal. Of the 3.78 mW, the new layout alone gives 0.40 (C0-0 against B0: B0's
RTL, a fresh layout whose ECO stage keeps to the flow's dont-use list), the
gates 3.30 (C0-1 against C0-0) and the sizing 0.085 (C0-2 against C0-1).
SLVT, cell counts and instances are read from each run's final DEF; C0-2's
layout check (``make check-c0-layout``) gives 2,635 of 74,812 cells SLVT
(3.52%), 1,938 spare cells in 51 groups (2.39% of 80,991 instances, the worst
logic instance 17.2 um from a spare) and 8 chains of 1,903 flops.

Means: expected and measured
============================

Expected figures are the plan's (Revision C0: clock gating plan, section
Expected savings in all). Measured figures are C0-1 against C0-0 by unit in
the breakdown, which places each gate with its unit; the clock tree's row
holds the tree's buffers and the wire they drive.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Means
     - Expected (mW)
     - Measured (mW)
     - Measured as
   * - Context gates per field group (1), gates' cost included
     - 1.16
     - 1.18
     - contexts 2.903 to 1.720
   * - Radius controller's gates (2)
     - 0.52
     - 0.52
     - radius controller 0.569 to 0.049
   * - Dispatch's gates and the query beat (2, 5)
     - 0.24
     - 0.24
     - dispatch 0.265 to 0.029
   * - Load beat and loader (2, 5)
     - 0.20
     - 0.27
     - loader 0.465 to 0.196
   * - Result and summary registers (5)
     - 0.33
     - 0.34
     - walk lane pipeline 4.361 to 4.073, result merge 0.341 to 0.292
   * - Masks and register port (2)
     - 0.06
     - 0.09
     - lane issue, crossbars and register port 0.339 to 0.252
   * - Tree and leaf clock wire (4)
     - 0.43 (leaf wire) and part of 0.20
     - 0.80
     - clock tree 4.066 to 3.265: buffers 1.431 to 1.131, clock wire 2.664
       to 2.248 (all clock wire, gated nets included)
   * - Sizing after routing (6)
     - part of 0.20
     - 0.085
     - goal figure, C0-1 to C0-2 (1,885 cells down, 449 up)
   * - Layout alone (not a means)
     - none
     - 0.40
     - goal figure, B0 to C0-0

The rows do not add exactly to the totals: the breakdown moves cells whose
outputs feed several units with their loads, and the distance units, bank
wrappers and stack interface move by up to 0.05 mW with the layout. The
gates' internal power rose from 0.086 mW (C0-0, 74 gates) to 0.320 mW
(C0-1, 267 gates), 0.23 mW, as the plan counted. The loader keeps 0.20 mW with
its gates closed in the whole window: the port's idle data toggles the input
buffers and the flops' data pins.

Tree and leaf clock wire
------------------------

The clock wire fell by 0.42 mW while the flops' clock pins fell by 2.75 mW,
about 2,690 flops' worth clocked in every cycle (at 1.02 uW each). That is
0.15 uW of clock wire for each flop freed, against the 0.175 uW that the goal
took (finding W5). The tree's buffers fell from 1.43 to 1.13 mW: the tree
builder builds one subtree below each gate, and C0-2's tree has 743 buffers on
``clk_core`` and 44 on ``clk_fabric``. The leaf buffers are the tree builder's
own choice; no setting of the tree was changed for C0.

Gates' open shares
------------------

Share of the window's cycles in which each gate passes a clock edge, P-C0-2,
from ``runs/breakdown_c0/gates.tsv``; each context group over its 32 gates
(lane 3's context 7 takes no query in the window, hence the minimum of 0).

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 14

   * - Gates
     - Count
     - Mean
     - Max
   * - Context control (B0's single gate: 0.20)
     - 32
     - 0.175
     - 0.209
   * - Context stream
     - 32
     - 0.136
     - 0.160
   * - Context stack
     - 32
     - 0.041
     - 0.052
   * - Context count
     - 32
     - 0.031
     - 0.053
   * - Context radius
     - 32
     - 0.0005
     - 0.0008
   * - Context query
     - 32
     - 0.0001
     - 0.0003
   * - Radius controller multiplier / working
     - 4 / 4
     - 0.032 / 0.007
     - 0.036 / 0.007
   * - Lane result / summary
     - 4 / 4
     - 0.080 / 0.002
     - 0.099 / 0.003
   * - Merged result (``result_data``)
     - 1
     - 0.320
     - 0.320
   * - Dispatch occupancy / context load / query beat
     - 1 / 1 / 1
     - 0.009 / 0.005 / 0.009
     - 
   * - Load beat, loader, register port configuration
     - 3
     - 0.0000
     - 0.0000
   * - Register port read data / word
     - 1 / 1
     - 0.0005
     - 
   * - Issue and bank masks
     - 4 / 4
     - 0.014 / 0.010
     - 0.015 / 0.012

The query beat's gate opens in 0.9% of cycles where the port's valid alone
would have held it open (review finding G1). The gated flops (12,530) load in
0.45% of cycles on average; the 2,696 ungated flops load in 38%, and 351 of
them in under 1% of cycles (0.35 mW at their clock pins): the crossings'
holding registers and synchronizers, the status word's spare bits, the
threshold register and the spare flops, which the plan leaves ungated.

Macro part
==========

Per macro, P-C0-2 against W-B0, in mW: every macro keeps its fixed 2.0 or
4.0, its clock-pin energy (4.838 a stack, 2.419 a bank) and its leakage
(0.129), and their clocks are ungated. Only the switching of the nets they
drive moved, 0.864 to 0.903 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Macro
     - W-B0
     - P-C0-2
   * - Stack macros, lanes 0 to 3 (each)
     - 6.968
     - 6.968
   * - Node banks 0 to 3
     - 6.642, 6.587, 6.628, 6.662
     - 6.652, 6.596, 6.626, 6.660
   * - Particle banks 0 to 3
     - 6.669, 6.606, 6.718, 6.775
     - 6.686, 6.617, 6.716, 6.773
   * - All
     - 81.159
     - 81.198

IR drop at C0's bump offsets
============================

C0's grid is A0's, and the bump-offset ranking of its DEF is A0's. Three
candidates were judged on C0-2 (``make ir-offsets-c0`` and run P-C0-2):

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 30 14

   * - Candidate
     - VDD origin (um)
     - VDD drop
     - VSS origin (um)
     - VSS drop
   * - c1 (rank 1, rank 1)
     - (46.860, 46.817)
     - 2.224%
     - (44.160, 46.817)
     - 1.972%
   * - c2 (rank 2, rank 3)
     - (48.060, 46.817)
     - 2.17%
     - (0.760, 46.817)
     - 1.88%
   * - c3 (rank 6, rank 5)
     - (41.460, 46.817)
     - 2.21%
     - (44.760, 46.817)
     - 1.92%

The worst of each rail is rank 1, the committed feed points
(``signoff/nse_engine_c0_bumps.toml``), and the worst place is lane 0's stack
macro, as in B0. No strap was added.

Timing of C0-2
==============

Run T-C0-2: ``signoff run signoff/nse_engine_c0.toml --only
slack,electrical,clocks -j 4`` on layout C0-2 passed all three checks:
setup +36.9 ps at SS (a distance unit's square sum), hold +9.7 ps at FF (a
scan link between two lanes' distance units) and +23.0 ps at SS, outputs
+143.2 ps at SS; clock slew at most 30.8 ps, and port skew at most 5.5 ps
(``clk_core``), the gated port registers included. The scan enable tree's
slowest net reads 283.5 ps against the 320 ps limit.

The enables of the clock gates, by class, from ``make c0-gate-enable-slack``
(``scripts/gate_enable_slack.tcl``) on run T-C0-2's layout and extraction with
C0's functional constraints, in ps (review finding G5):

.. list-table::
   :header-rows: 1
   :widths: 52 12 12

   * - Gates
     - Setup, SS
     - Hold, FF
   * - Context control (32)
     - +123.8
     - +101.3
   * - Merged result (``result_ready`` through the pop logic)
     - +153.7
     - +130.9
   * - Lane summary (4)
     - +186.5
     - +96.6
   * - Context radius, stream, stack (32 each)
     - +221.3
     - +98.3
   * - Lane result (4)
     - +269.8
     - +112.3
   * - Query beat (``query_valid`` and the ready registers)
     - +276.2
     - +92.2
   * - Context query and count, radius controller, masks, dispatch
     - +322.3
     - +88.3
   * - Load beat (``load_valid``)
     - +379.1
     - +49.0
   * - Register port, loader, counters, result FIFO entries, crossings
     - +453.3
     - +58.8

Function
========

- Lockstep simulation of B0's RTL against C0's (``make lockstep-sim4``, four
  states): 33 of 33 runs (eleven runs, seeds 1 to 3) passed on the RTL of
  a424445, every output compared before each rising edge of both clocks, in
  164 s. The Verilator build of the same (``make lockstep``, 17 minutes to
  build) ran 33 of 33 on a draft of the patches before the review's changes
  and was not repeated;
  against C0-2's routed netlist (``make lockstep-netlist``: workload,
  core_reset, fabric_reset, both_resets) 4 of 4 passed. A gate enable
  delayed by a cycle (the context's count gate) fails it (``make
  lockstep-self-test``).
- ``make gate-proof``: eight modules of C0 proven equal to B0's with the gates
  as load enables; the radius controller by its outputs. The top's beat
  registers are left unproven by name (the lockstep covers them).
- ``make check-c0`` on C0-2: pins equal A0's, scan shift through every chain,
  four-state reset of the final and synthesized netlists, the layout targets,
  and equivalence of the routed netlist with C0's RTL passed.

Weaknesses
==========

- The figures rest on the macros' typical-only views and one RC model, and
  leave glitch power out (activity from a run without cell delays).
- Per-means savings come from the unit breakdown, which places unnamed cells
  with the registers they feed, so each row is within a few hundredths of a
  mW of its means only.
- The sizing step saved 0.085 mW: with the flow's dont-use list most cells
  are already at their smallest allowed size. It was judged on one margin
  (30 ps); other margins were not tried.
- The tree was left to the tree builder; a tree with set leaf buffers was not
  tried, since the goal was met with 0.79 mW to spare.
