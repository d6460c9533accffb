============
Release 1.0
============

Run
===

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 52e44f3
placed beside the locked specification folder, with ``build/`` a link to an
empty folder and 8 threads, on 2026-12-23 from 12:37 to 14:26 UTC (1 h 48 min).
It built A0 from the RTL to GDS, B0 from A0's final database by the change
script, synthesized B0's patched RTL, checked both layouts' bump feed points,
and ran the sign-off command with its release bars on both configurations,
the project's checks on both, the XOR and the hand-off views. The make ended
with exit status 0.

.. code-block:: text

   SIGNOFF PASS nse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nse_engine_b0: 31 passed; not applicable: antenna, rebuilt, levels
   PASS b0_ready: 19 spare cells (at most 30), query_ready threshold and late acceptance
   PASS b0_cap: 12 spare cells (at most 30), cap sticky status bit
   PASS b0 equivalence: the routed netlist equals B0's RTL (log build/b0/equiv.log)
   PASS gds xor: 44 layers, 12 metal layers differ, none outside metal

Both reports carry ``release: true`` and nothing not run. The record check
compared every figure with ``runs/signoff.csv`` (43 of 43 within their
tolerance for A0). The lock check passed, since the clone had the locked
folder beside it. The DEF of both revisions is byte-identical to that of the
clean-checkout run of commit 3115c37. A first attempt with
``SIGNOFF_ARGS="--record --release"`` stopped at once in both sign-off runs,
since a release compares its figures with the record and may not write it;
its build was discarded and the run above started from an empty folder.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - B0
   * - Setup slack, SS (func)
     - +58.8 ps
     - +58.8 ps
   * - Hold slack, FF (func and shift)
     - +9.5 ps
     - +9.5 ps
   * - Hold slack, TT and SS
     - +14.5 ps, +21.8 ps
     - +14.5 ps, +21.8 ps
   * - Static IR drop, VDD and VSS (estimate)
     - 1.78%, 1.61%
     - 1.77%, 1.61%
   * - Power at TT on the workload (estimate)
     - 97.96 mW (macros 81.0)
     - 98.09 mW (macros 81.0)
   * - Throughput, cycles per 800 tests
     - 205.2
     - 205.7
   * - Line and branch coverage
     - 99.4%, 99.4% (700 of 704, 318 of 320)
     - 99.4%, 99.4% (712 of 716, 330 of 332)
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - DRC, LVS
     - 0 violations on the sampled windows, clean
     - 0 violations on the sampled windows, clean
   * - Die
     - 44,945 um2 (goal at most 44,950)
     - the same
   * - Frozen table and change goals
     - not applicable
     - 10 of 10 kept, 0 cells added, removed, moved or resized

The project's checks passed on both revisions: scan shift through all 8 chains
of the final netlist, the four-state reset check of the final and synthesized
netlists, and the layout targets (SLVT share 5.13%, spare share 2.38% in A0 and
2.34% left in B0, worst spare distance 17.1 um, M7 reservation). For B0 also
the spare count of each change, the equivalence of the routed netlist with
B0's RTL and the race test of the sticky bits. The hand-off views of both
revisions were built and read back (10 of 10 checks each), and each mode's
hand-off constraints gave 1,017 port paths the project's slack.

What the run does not show
==========================

* The DRC deck ran on 95 of the die's 475 windows in each run.
* The SRAM macros have typical views only, so macro-path slack, macro power and
  IR drop are estimates.
* The sign-off equivalence check rests 191 of about 47,000 compare points (in
  the distance units' products) on 20,000 random cycles. The project's own
  equivalence step proves B0's routed netlist equal to its RTL.
* Mutants 26, 29 and 110 survive in both draws. 26 and 29 are proved to change
  no lane output by ``make check-survivors`` (record Proofs of mutants 26 and
  29), which is not part of this run. 110 needs 65,536 queries.

The check lines of the run are in ``runs/excerpts/release_1_0.txt``.

After the release
=================

The survivor proofs, the counter_carry run and the regenerated B0 testbench
patch came after the release commit. CI (``.ci/run``) from a clean clone of
commit c145ad8 with an empty HOME passed 9 steps, 0 failed, in about 950 s,
with the survivor proofs and the counter_carry run among them. On the same
commit, ``signoff run signoff/nse_engine_b0.toml --only design,bench,coverage``
on the patched tree passed (design 14 of 14, bench 16 of 16, coverage 3 of 3).
Neither is a sign-off of that commit.
