============
Release 1.2
============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
2be4676 placed beside the locked specification folder, with ``build/`` a
link to an empty folder, from 2026-12-24 05:31:54 to 07:45:28 UTC
(2 h 14 min, make exit status 0). It built A0 from the RTL, B0 from A0's final database and the
speed grade 1066 from B0's RTL synthesized at 0.9375 ns, one after another
(about 11 minutes), and checked each level's bump feed points against its
layout. Then the three levels' chains ran side by side, each the sign-off
command with its release bars on 5 threads followed by the level's own checks
(A0: ``make check``; B0: ``make check-b0 check-xor``; the grade: ``make
check-g1066``), and the hand-off views of all three came last. For the first
part of the run a DRC draw on the grade (``--seed`` 3 and 4, at low priority)
and the CI run of commit f3f79b6 shared the machine.

The layouts took from 05:31:54 to 05:39:54; the three chains started at
05:39:54 and ended at 06:51:26 (A0), 07:36:38 (B0) and 07:34:34 (the grade);
the hand-off views took from then to 07:45:28.

.. code-block:: text

   SIGNOFF PASS nse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_1066: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS b0 equivalence: the routed netlist equals B0's RTL
   PASS gds xor: 44 layers, 12 metal layers differ, none outside metal
   PASS g1066 equivalence: the routed netlist equals the grade's RTL
   PASS macro_straps: 12 macros, each with its own M5 straps of both rails
   PASS handoff a0 func constraints: 1694 port paths with the project's slack
   PASS handoff b0 func constraints: 1696 port paths with the project's slack
   PASS handoff g1066 func constraints: 1696 port paths with the project's slack

All three reports carry ``release: true`` and nothing not run; the record
check compared each level's figures with ``runs/signoff.csv``. The hand-off
comparison is the per-port one (the worst path of every port, in both
modes). The check lines are in ``runs/excerpts/release_1_2.txt`` (lock lines
left out).

Each level was judged at its worst bump offset of each rail (record IR drop
at the bump offsets): A0 and B0 at VDD grid origin (46.86, 46.817) um and VSS
(44.16, 46.817), the grade at VDD (48.06, 46.817) and VSS (0.76, 46.817).

The final DEFs of A0 and B0 are byte-identical to those of releases 1.0 and
1.1 (sha256 ``da187a15...`` and ``4c2ffe83...``); A0's power grid script and
flow settings changed in this release, but not what they build. The grade's
DEF is layout run G-6's (``1de96fa2...``), with its own M5 straps over every
macro and the slew ECO of its routed stage. Its GDS (sha256 ``fa68f251...``)
is not byte-identical to the working build's (``42fbbbd5...``), on which the
four DRC draws of G-6 ran; the two were not compared further, and the release
run's own DRC draw passed on its GDS. A later comparison found them to differ
only in the date records and equal on every layer (record GDS date stamps).

CI from a clean clone of commit f3f79b6 (the release commit with the
documents that followed it), with an empty HOME and at low priority beside
this run, from 05:44:26 to 06:07:36 UTC: 14 passed, 0 failed.

.. list-table:: Figures of the release run's reports
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A0
     - B0
     - Grade 1066
   * - Setup slack (SS), hold slack (FF)
     - +58.8 ps, +9.5 ps
     - +58.8 ps, +9.5 ps
     - +25.0 ps, +9.9 ps (at 937.5 ps)
   * - Static IR drop at the worst offsets, VDD and VSS
     - 2.24%, 1.98%
     - 2.24%, 1.98%
     - 2.06%, 1.85%
   * - Where the worst drop lies
     - lane 0's stack macro
     - lane 0's stack macro
     - lane 3's stack macro
   * - Power
     - 98.0 mW
     - 98.1 mW
     - 115.7 mW
   * - Cycles per 800 tests
     - 205.2
     - 205.7
     - 205.7
   * - Line and branch coverage; mutants caught (all, control)
     - 99.4%, 99.4%; 93.3%, 95.0%
     - 99.4%, 99.4%; 93.3%, 95.0%
     - 99.4%, 99.4%; 93.3%, 95.0%

What the run does not show: the DRC windows beyond each run's 95 (four
further draws per layout are in record DRC draws), exact macro timing and
power (typical SRAM views), the drop at offsets other than each level's
worst, and the survivors 26, 29 and 110, whose proofs and counter_carry run
are project checks in CI.
