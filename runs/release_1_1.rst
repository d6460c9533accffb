============
Release 1.1
============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 6a791cc
placed beside the locked specification folder, with ``build/`` a link to an
empty folder and 8 threads, from 2026-12-23 20:45 to 2026-12-24 00:36 UTC
(3 h 51 min, beside a CI run and a DRC draw for its first 25 minutes). It
built A0 from the RTL, B0 from A0's final database, and the speed grade 1066
from B0's RTL synthesized at 0.9375 ns, checked the bump feed points of all
three, and ran the sign-off command with its release bars on each, the
project's checks on each, the XOR of A0 and B0 and the hand-off views of all
three. The make ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS nse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_1066: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS gds xor: 44 layers, 12 metal layers differ, none outside metal
   PASS g1066 equivalence: the routed netlist equals the grade's RTL

All three reports carry ``release: true`` and nothing not run; the record
check compared each revision's figures with ``runs/signoff.csv``. The final
DEFs of A0 and B0 are byte-identical to those of the release 1.0 run (sha256
``da187a15...`` and ``4c2ffe83...``), and the grade's to layout run G-3's
(``e6d2a2e2...``), whose figures the README gives: setup +40.4 ps at 937.5
ps, hold +9.9 ps (FF), IR drop 2.10% and 2.42%, 115.8 mW, 205.7 cycles per
800 tests. A0's and B0's figures equal release 1.0's (setup +58.8 ps, hold
+9.5 ps, IR drop 1.78% and 1.77% on VDD).

The hand-off views of all three read back, and each mode's hand-off
constraints gave 1,017 port paths the project's slack: this commit's
comparison, which keeps up to 200 paths a clock group. The per-port
comparison came after it (commit 9627813) and passed on the same layouts in
the working build, but is not part of this run. The check lines are in
``runs/excerpts/release_1_1.txt`` (lock lines left out).

What the run does not show: the DRC windows beyond each run's 95 (four
further draws per layout are in record DRC draws), exact macro timing and
power (typical SRAM views), and the survivors 26, 29 and 110, whose proofs
and counter_carry run are project checks in CI.
