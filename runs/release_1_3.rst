============
Release 1.3
============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
7bc6408 placed beside the locked specification folder, with ``build/`` a
link to an empty folder, from 2026-12-24 23:25:13 to 2026-12-25 02:53:47 UTC
(3 h 28 min, make exit status 0). It built A0 from the RTL, B0 from A0's
final database, the speed grade 1066 from B0's RTL synthesized at 0.9375 ns
and revision C0 from B0's RTL with C0's patches, one after another, and
checked each level's bump feed points against its layout. Then the four
levels' chains ran, three at a time (C0's, A0's and the grade's first, B0's
when A0's ended), each the sign-off command with its release bars on 5
threads followed by the level's own checks (A0: ``make check``; B0: ``make
check-b0 check-xor``; the grade: ``make check-g1066``; C0: ``make
check-c0``), and the hand-off views of all four came last. Nothing else ran
on the machine during the run but short reads of its logs and reports.

The layouts took from 23:25:13 to 23:36:48. The chains started at 23:36:48
and ended at 00:44:12 (A0), 01:30:48 (the grade), 01:31:18 (C0) and 02:41:08
(B0, started at 00:44:12); the hand-off views took from then to 02:53:47. With three chains at a time
the run took 3 h 28 min, against the aim of about three hours: B0's chain
(1 h 57 min) could start only when A0's had ended, since four sign-off runs
at once ran out of memory in the candidate run.

.. code-block:: text

   SIGNOFF PASS nse_engine_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_1066: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_b0: 31 passed; not applicable: antenna, rebuilt, levels
   PASS c0 equivalence: the routed netlist equals C0's RTL (log build/c0/equiv.log)
   PASS scan enable slew: 5 pins within 5% of the reference
   PASS b0 equivalence: the routed netlist equals B0's RTL (log build/b0/equiv.log)
   PASS gds xor: 44 layers, 12 metal layers differ, none outside metal
   PASS g1066 equivalence: the routed netlist equals the grade's RTL (log build/g1066/equiv.log)
   PASS macro_straps: 12 macros, each with its own M5 straps of both rails
   PASS handoff a0 func constraints: 1694 port paths with the project's slack
   PASS handoff b0 func constraints: 1696 port paths with the project's slack
   PASS handoff g1066 func constraints: 1696 port paths with the project's slack
   PASS handoff c0 func constraints: 1696 port paths with the project's slack
   ports compared: 24; PASS same ports and arcs

All four reports carry ``release: true`` and nothing not run; the record
check compared each level's figures with ``runs/signoff.csv``, which for C0
holds the figures of its recording run on the same layout (commit 7bc6408).
The check lines are in ``runs/excerpts/release_1_3.txt`` (lock lines left
out).

Layouts
=======

All four layouts equal the working build's and the release 1.3 candidate
run's byte for byte: A0's DEF ``da187a15...``, B0's ``4c2ffe83...`` and the
grade's ``1de96fa2...`` are release 1.2's; C0's is layout C0-2's
(``4fea42f1...``, GDS ``b67247d8...``, record Power recovery of C0). Each
level was judged for static IR drop at its own worst bump offset of each
rail (record IR drop at the bump offsets); C0 at A0's offsets, which ranked
worst of the three candidates judged on C0's layout.

Figures
=======

Power and IR drop are taken over the workload's saturated window of each
level (record Power and IR over the saturated window); this is the first
release run that takes them so on every level. Power at the typical corner.

.. list-table:: Figures of the release run's reports
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - A0
     - B0
     - Grade 1066
     - C0
   * - Setup slack (SS), hold slack (FF)
     - +58.8 ps, +9.5 ps
     - +58.8 ps, +9.5 ps
     - +25.0 ps, +9.9 ps (at 937.5 ps)
     - +36.9 ps, +9.7 ps
   * - Static IR drop at the worst offsets, VDD and VSS
     - 2.25%, 1.99%
     - 2.25%, 1.99%
     - 2.07%, 1.86%
     - 2.22%, 1.97%
   * - Where the worst drop lies
     - lane 0's stack macro
     - lane 0's stack macro
     - lane 3's stack macro
     - lane 0's stack macro
   * - Power over the window
     - 100.15 mW
     - 100.14 mW
     - 118.16 mW
     - 96.36 mW
   * - of which the macros; the standard cells
     - 81.16 mW; 18.99 mW
     - 81.16 mW; 18.98 mW
     - 95.85 mW; 22.31 mW
     - 81.20 mW; 15.16 mW
   * - Standard cells: clock network, sequential, combinational
     - 4.19, 8.41, 6.39 mW
     - 4.19, 8.41, 6.39 mW
     - 4.95, 9.96, 7.40 mW
     - 3.70, 5.53, 5.93 mW
   * - C0's goal figure, ``power_mw - 80.251`` (at most 16.9)
     -
     -
     -
     - 16.11 mW
   * - Cycles per 800 tests
     - 205.2
     - 205.7
     - 205.7
     - 205.7
   * - Line and branch coverage; mutants caught (all, control)
     - 99.4%, 99.4%; 93.3%, 95.0%
     - 99.4%, 99.4%; 93.3%, 95.0%
     - 99.4%, 99.4%; 93.3%, 95.0%
     - 99.3%, 95.5%; 96.7%, 100%
   * - Cells SLVT; spare cells (own checks)
     - 5.13%; 2.38%, worst 17.1 um
     - 5.13%; 2.34% left (31 taken), worst 17.1 um
     - 6.56%; 2.38%, worst 17.0 um
     - 3.52%; 2.39%, worst 17.2 um

C0's hand-off views
===================

``make handoff-c0`` wrote C0's views into ``build/handoff/c0`` under A0's
names: the GDS, the abstract LEF, the routed netlist, the functional and
shift constraints, Liberty models and SPEF at the slow and fast corners.

Each view passed the hand-off check (433 ports, 74,824 instances in the
netlist; the same arcs at both corners; every driver with parasitics; the
GDS's top cell at 244.8 x 183.6 um), and the hand-off constraints of each
mode gave the same 1,696 port paths with the project's slack as the
project's constraints. Their sha256 prefixes: GDS ``b67247d8`` (layout
C0-2's), LEF ``04696f4e``, netlist ``576ba136``, slow and fast Liberty
``5017bfa8`` and ``1e1fcd0d``, slow and fast SPEF ``14c8da19`` and
``c316baec``, functional and shift constraints ``71186481`` and
``21bd819f``. The views are build results and are not committed.

The per-port comparison (``build/handoff/c0/ports_against_a0.txt``,
``scripts/lib_ports.py``) found C0's models to have A0's 24 ports (buses
counted once) with the same arcs. C0's figures against A0's, largest rise
of each kind, slow and fast corner:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Arc
     - Slow
     - Fast
   * - Setup time at an input
     - +80.9 ps (``query_valid``, 114.8 to 195.6)
     - +35.9 ps (``query_valid``)
   * - Hold time at an input
     - +43.2 ps (``ahb_hsize``)
     - +15.4 ps (``load_valid``)
   * - Clock to output
     - +37.9 ps (``ahb_hrdata``)
     - +29.5 ps (``result_data``)
   * - Clock tree, latest and earliest
     - +23.9 ps and +17.5 ps (``clk_core``)
     - +8.3 ps and +10.4 ps (``clk_core``)
   * - Minimum period of ``clk_core``
     - +21.7 ps (1,079.7 ps)
     - +13.4 ps

C0's sign-off run held its ports to the specification's port budgets as
A0's does (its constrained, sdc and slack checks passed); a top level that
was timed with A0's models is timed again with C0's (integration notes,
section Revision C0).

What the run does not show: the DRC windows beyond each run's 95 (four
further draws per layout of A0, B0 and the grade are in record DRC draws; C0
has only its sign-off runs' own draws), exact macro timing and power
(typical SRAM views), glitch power, the drop at offsets other than each
level's worst, and the mutant survivors, whose proofs and counter_carry run
are project checks in CI.
