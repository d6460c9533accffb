==========================
Speed grade 1066 closure
==========================

The speed grade 1066 (``nse_engine_1066``) is B0's function with ``clk_core``
at 0.9375 ns in A0's tile (engine specification, section Speed grade 1066).
Its closure is judged by path class: distance-unit stages 3 to 6, the push
into the stack (stage 7), the bank request (stage 0), the bank access through
the crossbar, the dispatch ready with B0's logic, the test counters and
credits, the radius controller, each port class and the crossings. Each
endpoint goes to the first class that its endpoint or startpoint names
(``flow/path_classes.tcl``); the rest stand as "other", so no endpoint is left
out. ``make g1066-classes-STAGE`` writes the table of a saved stage.

Every run below is ``make g1066-synth`` and ``make g1066-gds`` on 8 threads,
on 2026-12-23, with the grade's netlist of commit 617e249 (the grade's
sources are B0's: no patch of the grade's own was written). Setup is read at
the slow corner with 5% OCV, placement and tree figures on placement
estimates, global route on its own parasitics and the routed run on extracted
wires; hold is read at the fast corner. The SRAM macros have typical views
only, so paths through them are estimates.

Synthesis
=========

Synthesis at the grade's constraints gave 66,324 cells (A0: 66,697), 21,660
um2, 6.3% SLVT (A0: 3.6% at synthesis). Its own estimate, with ideal clocks
and wires by fan-out alone, was -195.4 ps, on the push from ``hit_q`` through
a fan-out of 29, 31 and 60 into the stack's address, which placement's repair
buffers.

The plan's estimate
===================

The plan (architecture, section Budget at 0.9375 ns) took the release run's
slow-corner slack less the 173.6 ps of the period, and found every stage of
the node step 18 to 115 ps short (about 167 distance-unit and 125 other
endpoints). That netlist was synthesized for 1111.1 ps. Synthesized for
937.5 ps, the same RTL builds its carry networks and sizes its cells for the
shorter period (2,181 full-adder cells against A0's 2,038, in the products'
compressors; the final adders are built by synthesis as timing needs), and
the table of run G-1 replaces the estimate.

Runs
====

G-1
  The released flow unchanged (``flow/config_1066.mk`` only included A0's
  settings), A0's pin regions. Every class met after the tree, at global
  route and routed; at placement, before the tree and its repair, stage 4
  (-22.2 ps, 4 endpoints), stage 0 (-34.8 ps, 2) and a scan output (-17.6
  ps, 1) were short. Routed: setup +23.7 ps, hold +6.5 ps (flow); the
  sign-off command's timing checks alone (``--only
  slack,electrical,clocks,constrained,sdc,exceptions``) passed with setup
  +28.5 ps and hold +3.9 ps. ``make check-g1066`` passed (scan, four-state
  reset, layout targets, equivalence). The pin placer, given A0's regions,
  moved 404 of 433 pins along their edges, so the grade would not drop into
  A0's place: the run was not kept.
G-2
  A0's pins, placed at the floorplan from ``flow/pins_a0.tcl`` (written from
  A0's final DEF). Setup met in every class at every stage from the tree on;
  routed setup +27.5 ps, but hold at the fast corner -0.4 ps on one scan link
  (``g_lane[0].u_lane.g_context[1].u_context.tests[11]``, SI), which the
  global route's repair had left at 10 ps: detailed routing moved it.
G-3
  G-2 with the hold ECO after detailed routing (``flow/eco_hold.tcl``):
  extraction, hold in both modes at both corners, 3 delay buffers, 8 nets
  routed again, no routing violation; worst hold over all scenes from -1.0
  to +10.1 ps, setup unchanged. Routed: setup +27.5 ps, hold +10.2 ps (flow).
  This is the grade's layout.

.. list-table:: Worst setup slack by class (ps), with failing endpoints in brackets
   :header-rows: 2
   :widths: 24 9 9 9 9 10 10 10 10

   * - Class
     - G-1
     -
     -
     -
     - G-3
     -
     -
     -
   * -
     - placed
     - tree
     - global route
     - routed
     - placed
     - tree
     - global route
     - routed
   * - Distance unit stage 3
     - 13.1
     - 59.4
     - 18.5
     - 58.9
     - 31.6
     - 37.3
     - 29.4
     - 35.4
   * - Distance unit stage 4
     - -22.2 (4)
     - 25.8
     - 24.9
     - 28.1
     - 16.2
     - 23.5
     - 22.9
     - 27.5
   * - Distance unit stage 5
     - 13.2
     - 19.8
     - 20.0
     - 23.7
     - 5.4
     - 21.4
     - 27.5
     - 33.4
   * - Distance unit stage 6
     - 22.9
     - 33.4
     - 40.9
     - 43.9
     - 20.4
     - 27.8
     - 40.4
     - 35.7
   * - Stage 7, push into the stack
     - 89.1
     - 11.0
     - 17.5
     - 43.9
     - 88.6
     - 19.4
     - 26.2
     - 33.2
   * - Stage 0, bank request
     - -34.8 (2)
     - 46.3
     - 55.3
     - 67.6
     - 7.8
     - 53.1
     - 29.2
     - 43.4
   * - Bank access through the crossbar
     - 147.2
     - 149.1
     - 183.7
     - 180.6
     - 179.1
     - 157.3
     - 163.5
     - 192.7
   * - Port: query input
     - 262.0
     - 231.5
     - 244.3
     - 245.8
     - 265.1
     - 241.3
     - 236.5
     - 235.6
   * - Port: query_ready
     - 187.5
     - 138.9
     - 159.0
     - 164.7
     - 144.9
     - 81.2
     - 58.2
     - 80.1
   * - Port: load stream
     - 109.4
     - 92.8
     - 110.8
     - 130.8
     - 104.5
     - 68.9
     - 102.3
     - 122.6
   * - Port: result output
     - 52.3
     - 48.5
     - 64.8
     - 78.2
     - 41.4
     - 38.3
     - 35.4
     - 46.1
   * - Port: result_ready
     - 98.0
     - 75.1
     - 90.6
     - 104.9
     - 95.0
     - 59.2
     - 48.2
     - 66.2
   * - Port: AHB-Lite
     - 438.7
     - 433.2
     - 423.1
     - 432.4
     - 432.3
     - 438.3
     - 437.1
     - 438.8
   * - Port: scan (functional mode)
     - -17.6 (1)
     - 58.1
     - 111.5
     - 117.8
     - -37.7 (2)
     - 80.4
     - 115.1
     - 144.8
   * - Crossings and bounded paths
     - 329.2
     - 289.5
     - 289.2
     - 293.4
     - 335.1
     - 300.7
     - 299.1
     - 300.6
   * - Dispatch ready (B0's logic)
     - 14.2
     - 35.9
     - 39.2
     - 40.3
     - 1.6
     - 33.7
     - 129.4
     - 129.6
   * - Test counters and credits
     - 15.8
     - 64.9
     - 59.0
     - 64.0
     - 45.3
     - 36.5
     - 28.8
     - 37.4
   * - Radius controller
     - 38.9
     - 30.7
     - 33.9
     - 38.6
     - 48.2
     - 31.3
     - 24.6
     - 30.4
   * - Other
     - 13.6
     - 58.4
     - 32.4
     - 57.5
     - 6.2
     - 38.2
     - 31.9
     - 54.1

Worst paths of run G-3, routed:

.. code-block:: text

   # path classes, stage 6_final: setup at the slow corner, 12416 endpoints with slack under 500.0 ps read
   class                worst_ps  failing  worst_path
   du_stage3                35.4        0  g_lane[1].u_lane.kind_3$_DFF_P_/QN -> g_lane[1].u_lane.u_distance.distance_y[13]$_DFF_P_/D
   du_stage4                27.5        0  g_lane[1].u_lane.u_distance.distance_x[15]$_DFF_P_/QN -> g_lane[1].u_lane.u_distance.cross_x[15]$_DFF_P_/D
   du_stage5                33.4        0  g_lane[2].u_lane.u_distance.low_z[11]$_DFF_P_/QN -> g_lane[2].u_lane.u_distance.distance_square[23]$_DFF_P_/D
   du_stage6                35.7        0  g_lane[2].u_lane.u_distance.radius_square[1]$_DFF_P_/QN -> g_lane[2].u_lane.u_distance.hit_q$_DFF_P_/D
   stage7_push              33.2        0  g_lane[0].u_lane.context_7[1]$_DFF_P_/QN -> g_lane[0].u_lane.u_stack.u_macro/waddr_in[2]
   stage0_request           43.4        0  g_lane[3].u_lane.g_context[3].u_context.top0[0]$_DFFE_PP_/QN -> g_lane[3].u_lane.req_addr_q[3]$_DFF_P_/D
   bank_read               192.7        0  g_lane[3].u_lane.req_valid_q$_DFF_P_/QN -> u_node_bank3.u_macro/addr_in[0]
   port_query_in           235.6        0  query_data[70] -> query_data_q[70]$_DFF_P_/D
   port_query_ready         80.1        0  u_dispatch.query_ready$_DFF_P_/QN -> query_ready
   port_load               122.6        0  load_valid -> u_dispatch.load_ready$_DFF_P_/D
   port_result_out          46.1        0  u_result_merge.result_data[32]$_DFFE_PP_/QN -> result_data[32]
   port_result_ready        66.2        0  result_ready -> u_result_merge.g_fifo[1].read_pointer[2]$_DFF_P_/D
   port_ahb                438.8        0  ahb_haddr[5] -> u_regport.ahb_hrdata[28]$_SDFFE_PP0P_/D
   port_scan               144.8        0  g_lane[3].u_lane.g_context[1].u_context.tests[3]$_DFFE_PP_/QN -> scan_out[5]
   crossings               300.6        0  u_snapshot_cdc.hold[166]$_DFF_P_/QN -> scan_lockup_4_0/D
   dispatch_ready          129.6        0  g_lane[0].u_lane.ctx_done_q[0]$_DFF_P_/QN -> u_dispatch.choice[7]$_DFF_P_/D
   counters_credits         37.4        0  g_lane[1].u_lane.g_context[0].u_context.state[0]$_DFF_P_/QN -> g_lane[1].u_lane.credits[2]$_DFF_P_/D
   radius                   30.4        0  g_lane[2].u_lane.u_radius.h_q[0]$_DFFE_PP_/QN -> g_lane[2].u_lane.u_radius.candidate[14]$_DFFE_PP_/D
   other                    54.1        0  g_lane[3].u_lane.g_context[3].u_context.top0[0]$_DFFE_PP_/QN -> g_lane[3].u_lane.g_context[7].u_context.u_clock_gate.u_cell/ENA

G-2 is not shown apart: it is G-3 up to detailed routing (the rebuild from
the floorplan gave the same figures at placement, tree and global route), and
its routed setup figures by class equal G-3's, since the hold ECO changed no
setup path's slack (worst +27.5 ps before and after it).

Placed figures are taken with ideal clocks and port delays from the ideal
edge, before the tree and its repair; the scan output and stage 0 misses there
were closed by the repair after the tree, with no change of the flow.

Means not used
==============

No class missed its period after the tree in any run, so none of the plan's
means was spent: no patch of the grade's own RTL (``grade/`` holds none), no
threshold-voltage rule beyond synthesis and repair (SLVT 5.33% of the routed
cells, against 25%), no hand-built adder, no floorplan change but A0's pins,
no skid buffer on ``result_ready`` (+66.2 ps routed) and no result flops
moved (result output +46.1 ps routed). The rule of three attempts was not
reached, and no target of the grade is pending.

Sign-off of run G-3
===================

``signoff run signoff/nse_engine_1066.toml -j 8 --record`` on G-3, from 19:21
to 20:37 UTC (excerpt ``runs/excerpts/signoff_g1066_g3.txt``), wrote the
grade's figures to ``runs/signoff.csv`` (41 figures):

.. code-block:: text

   SIGNOFF PASS nse_engine_1066: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Grade 1066, run G-3
   * - Setup slack, SS, functional mode, 937.5 ps
     - +40.4 ps (``g_lane[1].u_lane.kind_3`` to ``u_distance.distance_y[13]``,
       distance-unit stage 3); TT +145.5 ps, FF +181.4 ps
   * - Hold slack, FF, TT, SS (both modes)
     - +9.9 ps, +16.7 ps, +26.6 ps
   * - Result output, setup at SS
     - +80.6 ps against the 610 ps budget
   * - Static IR drop, VDD and VSS (estimate)
     - 2.10%, 2.42% (at most 2.5%), with 4.74 mW a bank and 2.37 mW a stack
   * - Power at TT on the workload (estimate)
     - 115.8 mW (macros 95.7 mW)
   * - Throughput, cycles per 800 tests
     - 205.7 (at most 220)
   * - Coverage, lines and branches
     - 99.4%, 99.4%
   * - Mutants, all and control
     - 93.3% (28 of 30), 95.0% (19 of 20); survivors 26, 29 and 110, as B0's
   * - Gate-level runs
     - the 12 runs of B0's testbench on the synthesized and routed netlists,
       from three random starts and from all ones
   * - Cells
     - 66,324 at synthesis, 75,108 placed (logic, buffers and flops), 81,287
       instances without fill
   * - Utilization
     - 50.8% at the floorplan (synthesized cells and macros), 55.8% routed
   * - Die area
     - 44,945 um2 (at most 44,950), A0's tile
   * - DRC, LVS
     - 0 violations on the sampled windows, LVS clean
   * - Faults planted in the grade's results
     - scan chain cut, ``query_ready`` without reset, a spare group removed,
       the threshold's tie cells swapped: each made its own check fail

``make check-g1066`` on the same layout: pins equal to A0's (433), scan shift
through all 8 chains of 1,903 flops, four-state reset of the final and
synthesized netlists, SLVT 5.33%, spares 1,938 in 51 groups (2.38% of 81,287
instances) with the worst logic instance 17.2 um from a spare cell, M7
reservation kept, and the routed netlist proved equal to the grade's RTL.
The hand-off views (``make handoff-g1066``) read back and their constraints
matched the grade's on 1,017 port paths per mode.

The sign-off's slack is 12.9 ps above the flow's own figure (+27.5 ps); the
hold slack at FF is the flow's margin of 10 ps less 0.1 ps. IR drop on VSS
lies 0.08 points under its limit, at a clock leaf buffer by the north edge;
the grid is A0's, and the macro powers rise with the clock.

The released revisions
======================

With the grade's changes to the flow's make include (a variant name, a
settings file and further inputs by variant) and the hand-off's, A0 and B0
were rebuilt from a clean clone of commit c4640b9 on 4 threads (``make gds``,
``make b0-gds``): both final DEFs are byte-identical to the release run's
(sha256 ``da187a15...`` for A0, ``4c2ffe83...`` for B0).
