===========================
IR drop at the bump offsets
===========================

The chip's bumps lie on one 50 um grid per rail over the engine array, whose
pitch (244.80 x 183.60 um) is no multiple of 50 um, so each engine sees each
rail's grid at another offset (specification, section Power grid). Every
level had been judged at one offset only: VDD grid origin at (25, 25) um from
the tile's corner, VSS at (0, 0). This record finds each level's worst offset
of each rail, judges it with the sign-off command's power and IR checks, and
gives the grade a stronger grid where it missed.

Cases of the offset
===================

``make bump-offsets-LEVEL`` (``scripts/bump_offsets.py rank``) on the routed
DEF lists every case of each rail: 504 VDD and 510 VSS cases on A0's grid,
between breakpoints where a pad's edge crosses an M9 strap of the rail or a
feed point crosses a strap's end. The M9 straps of A0, B0 and the grade are
the same, so are their cases and counts; the longest way (from any standard
cell's origin or macro supply-pin shape to its nearest feed point) differs in
the last digit at most. The first lines of each rail's ranking on A0
(``build/bump_offsets/a0_cases.txt``):

.. code-block:: text

   rail  rank  x_case_um        y_case_um        origin_x  origin_y  pads  feeds  longest_um
   VDD      1  46.760-46.960   36.782-46.818     46.860    46.817    12     99        57.8
   VDD      2  47.960-48.160   36.782-46.818     48.060    46.817    12     99        57.8
   VDD      3  46.960-47.960   36.782-46.818     47.460    46.817    12    108        57.8
   VDD      6  41.360-41.560   36.782-46.818     41.460    46.817    15    108        53.9
   VDD   first  origin 25,25: 20 pads, 168 feeds, 29.2 um
   VSS      1  44.060-44.260   36.782-46.818     44.160    46.817    15    108        55.8
   VSS      2  45.260-45.460   36.782-46.818     45.360    46.817    15    108        55.8
   VSS      3   0.660-0.860    36.782-46.818      0.760    46.817    15    108        55.5
   VSS      5  44.260-45.260   36.782-46.818     44.760    46.817    15    117        55.8
   VSS   first  origin 0,0: 20 pads, 130 feeds, 46.7 um

The worst VDD case has 99 feed points in a window 0.2 um wide in x, fewer
than the 108 that the plan's estimate gave; no sweep in 5 um steps lands in
it. In every worst case the grid's y origin lies between 36.78 and 46.82 um,
where the lowest pad row's feed points fall off the straps' lower ends and the
tile's bottom band holds no feed point. The longest way at the first offset
reads 29.2 um here against the plan's 28.8 um, since this measure includes
the filler and tap cells.

Candidates judged
=================

Each candidate pairs a VDD case and a VSS case (the rails are separate nets,
so one run judges both) and ran as ``signoff run CANDIDATE.toml --only
power,ir -j 4 --out build/signoff/ir_NAME`` through ``make ir-offsets-LEVEL``,
with the level's configuration and only the feed-point file exchanged, on
2026-12-24 from 03:17 UTC, several runs side by side (each took 14 to 25
minutes). c1 to c3 are ranks (1, 1), (2, 3) and (6, 5); c4 is the case
farthest from the first runs' worst place (``bump_offsets.py rank --point``).
A0's and B0's runs are on the layouts that release 1.1 built (DEFs
``da187a15...`` and ``4c2ffe83...``, rebuilt byte for byte); the grade's
first runs on layout run G-3 (``e6d2a2e2...``). The first A0 runs carried the
names a0_v1_s1, a0_v2_s3 and a0_v6_s5 in their reports and were renamed c1 to
c3 with their feed-point files; likewise B0's and G-3's.

.. code-block:: text

   run       rail  origin_um         pads  feeds  longest_um  drop_pct  drop_mv  worst at
   a0_c1     VDD   (46.860, 46.817)    12     99        57.8      2.24     15.7  g_lane[0] stack macro (55.569, 19.104)
   a0_c1     VSS   (44.160, 46.817)    15    108        55.8      1.98     13.9  g_lane[0] stack macro (55.569, 18.72)
   a0_c2     VDD   (48.060, 46.817)    12     99        57.8      2.18     15.3  g_lane[0] stack macro
   a0_c2     VSS   ( 0.760, 46.817)    15    108        55.5      1.89     13.2  g_lane[0] stack macro
   a0_c3     VDD   (41.460, 46.817)    15    108        53.9      2.23     15.6  g_lane[0] stack macro
   a0_c3     VSS   (44.760, 46.817)    15    117        55.8      1.93     13.5  g_lane[0] stack macro
   a0_c4     VDD   (30.660, 46.817)    15    126        47.3      2.20     15.4  g_lane[0] stack macro
   a0_c4     VSS   (33.360, 46.817)    15    126        48.8      1.98     13.8  g_lane[0] stack macro
   b0_c1     VDD   (46.860, 46.817)    12     99        57.8      2.24     15.7  g_lane[0] stack macro
   b0_c1     VSS   (44.160, 46.817)    15    108        55.8      1.98     13.9  g_lane[0] stack macro
   b0_c2     VDD   (48.060, 46.817)    12     99        57.8      2.18     15.3  g_lane[0] stack macro
   b0_c2     VSS   ( 0.760, 46.817)    15    108        55.5      1.88     13.2  g_lane[0] stack macro
   b0_c3     VDD   (41.460, 46.817)    15    108        53.9      2.23     15.6  g_lane[0] stack macro
   b0_c3     VSS   (44.760, 46.817)    15    117        55.8      1.93     13.5  g_lane[0] stack macro
   g1066_c1  VDD   (46.860, 46.817)    12     99        57.8      2.66     18.6  g_lane[0] stack macro   FAIL
   g1066_c1  VSS   (44.160, 46.817)    15    108        55.8      2.35     16.5  g_lane[0] stack macro
   g1066_c2  VDD   (48.060, 46.817)    12     99        57.8      2.59     18.1  g_lane[0] stack macro   FAIL
   g1066_c2  VSS   ( 0.760, 46.817)    15    108        55.5      2.60     18.2  clkbuf_leaf_101_clk_core (208.656, 179.28)   FAIL
   g1066_c3  VDD   (41.460, 46.817)    15    108        53.9      2.64     18.5  g_lane[0] stack macro   FAIL
   g1066_c3  VSS   (44.760, 46.817)    15    117        55.8      2.31     16.2  clkbuf_leaf_101_clk_core

.. list-table:: Each level at its worst offset, beside the offset judged before
   :header-rows: 1
   :widths: 14 8 20 8 10 12 12 16

   * - Level
     - Rail
     - Worst offset (origin, um)
     - Pads
     - Feed points
     - Longest way (um)
     - Drop, worst offset
     - Drop, first offset (release 1.1)
   * - A0
     - VDD
     - (46.860, 46.817), c1
     - 12
     - 99
     - 57.8
     - 2.24%
     - 1.78%
   * - A0
     - VSS
     - (44.160, 46.817), c1
     - 15
     - 108
     - 55.8
     - 1.98%
     - 1.61%
   * - B0
     - VDD
     - (46.860, 46.817), c1
     - 12
     - 99
     - 57.8
     - 2.24%
     - 1.77%
   * - B0
     - VSS
     - (44.160, 46.817), c1
     - 15
     - 108
     - 55.8
     - 1.98%
     - 1.61%
   * - Grade, G-3 (A0's grid)
     - VDD
     - (46.860, 46.817), c1
     - 12
     - 99
     - 57.8
     - 2.66%, over the limit
     - 2.10%
   * - Grade, G-3 (A0's grid)
     - VSS
     - (0.760, 46.817), c2
     - 15
     - 108
     - 55.5
     - 2.60%, over the limit
     - 2.42%
   * - Grade, G-6 (macro straps)
     - VDD
     - (48.060, 46.817), c2
     - 12
     - 99
     - 57.8
     - 2.06%
     - not judged
   * - Grade, G-6 (macro straps)
     - VSS
     - (0.760, 46.817), c2
     - 15
     - 108
     - 55.5
     - 1.85%
     - not judged

A0 and B0 pass at their worst offsets, so their grids stay as released and
no revision B1 is made. Their sign-off configuration now takes the feed
points of c1 (``signoff/nse_engine_bumps.toml``, written by ``make
bump-sources``), byte for byte the file that run a0_c1 judged.

Where the drop is taken
=======================

The drop maps (``scripts/ir_map.py`` on each run's ``ir/NET.voltage.csv``;
pixels of 0.5 um, blue none to red the map's worst, feed points white, the 20
worst pins as squares) show the pad rows at y 41.5 to 52.1, 91.5 to 102.1 and
141.5 to 152.1 um and no feed point in the bottom 41 um, where the four stack
macros sit.

.. image:: images/ir_a0_vdd_c1.png
   :alt: A0's VDD drop at its worst offset

On A0's grid the worst pin of both rails is a stack macro's, and the drop
there is mostly taken locally. The macro's current (2 mW at A0's clock, 2.37
mW at the grade's) is drawn at its M4 pin stripes, which the one VDD and one
VSS M5 strap of the core grid cross (every 5.4 um); the sign-off run's
current file shows each stripe's current flowing 1.1 um along M4 to that one
strap, up it and through its vias to M6 (1.4 to 1.7 mA in each M5 to M6 via
of a strap). In G-3 the stack macro read 18.6 mV on VDD while the worst
standard cell read 12.9 mV. The grade's VSS miss at c2 is a cluster of three
strong clock buffers (a BUFx16f and two BUFx12f) in adjacent rows at the top
edge, far from the pad rows, at 18.2 mV against 10.2 mV one row up and about
9 mV in the rows around: their current leaves through the rails' via stacks
to the nearest M5 straps. Along M9 and M8 between the pads the drop is the
smooth field of 8 to 10 mV that the map shows over the bottom band.

.. image:: images/ir_g1066_vdd_g3_c1.png
   :alt: the grade's VDD drop at its worst offset on A0's grid (G-3)

The grade's grid
================

The grade gives every macro M5 straps of its own (specification, section
Power grid). Three layouts were judged at the worst candidates:

.. code-block:: text

   run       rail  origin_um         pads  feeds  drop_pct  drop_mv  worst at
   G-T1 (macro straps off the M5 tracks, layout DEF 3f5d63de...)
   g1066t_c1 VDD   (46.860, 46.817)    12     99      1.97     13.8  g_lane[3] stack macro (215.889, 19.104)
   g1066t_c1 VSS   (44.160, 46.817)    15    108      1.64     11.5  g_lane[3] stack macro
   g1066t_c2 VDD   (48.060, 46.817)    12     99      2.04     14.3  g_lane[3] stack macro
   g1066t_c2 VSS   ( 0.760, 46.817)    15    108      1.85     13.0  g_lane[3] stack macro
   G-T2 (G-T1 with core M5 straps every 2.7 um; VDD only read from the IR logs)
   g1066u_c1 VDD   (46.860, 46.817)    12     99      1.94
   g1066u_c2 VDD   (48.060, 46.817)    12     99      2.01
   G-6 (the committed grid and the slew ECO, DEF 1de96fa2..., GDS 42fbbbd5...)
   g6_c1     VDD   (46.860, 46.817)    12     99      2.00     14.0  g_lane[3] stack macro (215.889, 19.104)
   g6_c1     VSS   (44.160, 46.817)    15    108      1.63     11.4  g_lane[3] stack macro
   g6_c2     VDD   (48.060, 46.817)    12     99      2.06     14.4  g_lane[3] stack macro
   g6_c2     VSS   ( 0.760, 46.817)    15    108      1.85     12.9  g_lane[3] stack macro
   g6_c3     VDD   (41.460, 46.817)    15    108      1.78     12.5  g_lane[3] stack macro
   g6_c3     VSS   (44.760, 46.817)    15    117      1.63     11.4  g_lane[3] stack macro
   g6_c4     VDD   (47.460, 46.817)    12    108      2.00     14.0  g_lane[3] stack macro
   g6_c4     VSS   (38.760, 46.817)    15    117      1.63     11.4  g_lane[2] stack macro (162.462, 18.72)

On G-6, c4 pairs VDD rank 3 with the VSS case farthest from G-T1's worst
place (lane 3's stack macro); VDD's farthest case from that place is rank 6,
which c3 already judged. The runs on G-6 ran from 04:54 UTC beside a partial
sign-off run; each power check gave 115.75 mW, as the record holds. The G-4
candidates were stopped before their IR step when G-4's sign-off failed on
slew, and G-6 replaced it.

The worst standard cell of VSS at c2 on G-6 is a clock buffer in the first
row above lane 3's stack halo (10.1 mV, 1.44%), which is where the core
grid's M5 straps now stop (design review, row P4); on VDD the worst standard
cell reads 11.1 mV (1.59%) in the bottom rows at the tile's right edge. The
stack macros stay the worst pins, at 14.4 mV, against 18.6 mV before the
straps.

.. image:: images/ir_g1066_vdd_g6_c2.png
   :alt: the grade's VDD drop at its worst offset with the macro straps (G-6)

A second trial, G-T2, added core M5 straps every 2.7 um (twice the rails' via
stacks): 1.94% and 2.01% on VDD at c1 and c2, 0.03 points better than G-T1,
for 15 ps less setup slack; it was not taken. The review of the change (its
findings and the tests for them are rows P1 to P8 of the design review's
section Compact tile and bump offsets) moved the straps onto the M5 tracks
and inside the pins' span; that is layout G-4, the committed grid, whose
figures stand above.

Layout G-4, the straps on tracks, failed the sign-off electrical check on
the slew of two inverters' nets (up to 354 ps against 320 ps at SS); its
other checks up to then (placement, size, structure, grid, design,
crossings, LVS, parasitics, slack, corners) passed, and the run was stopped.
The grade's routed ECO stage now resizes those two drivers (G-6). On G-6,
``signoff run signoff/nse_engine_1066.toml --only
placement,grid,routing,electrical,slack,clocks,corners,parasitics,lvs``
passed all nine checks (setup +25.0 ps at SS, hold +9.9 ps at FF, no router
violation), and ``make check-g1066`` passed on G-6 (as on G-4): pins equal to
A0's, scan shift through 8 chains of 1,903 flops, four-state reset, SLVT
6.56%, spares 2.38% with the worst logic instance 17.0 um from a spare,
utilization 55.8%, no signal on the reserved M7 tracks, the macro straps, and
the routed netlist proved equal to the grade's RTL. DRC draws with seeds 1
to 4 on G-6 are listed below. The whole sign-off of G-6 is in the release
run (record Release 1.2).

``signoff run signoff/nse_engine_1066.toml --only drc --seed N -j 4 --out
build/signoff/drc_seeds/g6_seedN`` on G-6, seeds 1 to 4 (record DRC draws):
all four passed with no violation in their 95 windows each (58,354, 57,399,
57,971 and 58,372 markers in the 13 rules that stock blocks break, not
judged).

What this record does not show: the macros' powers and views are typical
only, so every drop here is an estimate; the candidates are the ranking's
worst cases and the cases farthest from each level's worst place, not every
case (the drop at an offset between breakpoints is not judged, and its worst
place can move with the placement, as G-3's clock-buffer cluster shows); the
longest way counts cell origins, not pin shapes.
