===========================
Release 1.3 candidate run
===========================

This run was meant to be release 1.3; it is not a release. ``make signoff
SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 7b83968 with
``build/`` a link to an empty folder, from 2026-12-24 19:07:03 UTC. Three
things kept it from being one:

- The clone did not stand beside the locked specification folder, so the
  first three runs' lock check was not applicable. ``signoff lock`` in the
  working tree at the same commit passed (57 locked files equal).
- The four sign-off runs of that commit's ``make signoff`` started side by
  side, and each holds about 8 GB in its own process: eight minutes in, the
  kernel stopped B0's and C0's runs for want of memory. C0's run was started
  again by hand in the same clone with the chain's command (``signoff run
  signoff/nse_engine_c0.toml -j 4 --release``, then ``make check-c0``) at
  19:32. B0's run was started again when A0's ended and stopped by hand at
  21:37, after its lock, frozen, LVS and crossings checks had passed, to give
  the CI run the memory. ``make signoff`` now runs three chains at a time
  (commit 5f2ecd2).
- The record check of A0 failed on one figure: ``power_mw`` 100.15 against
  the record's 97.956, since the configurations now take power over the
  saturated window and the record held release 1.2's whole-run figure. The
  same holds for B0 and the grade. A0's, the grade's and B0's rows were renewed
  by ``--only power,ir --record`` runs on the same layouts; C0 has no row
  yet.

Layouts
=======

All four layouts were rebuilt from the checkout and compared with the
working build: A0's DEF (``da187a15...``), B0's (``4c2ffe83...``) and the
grade's (``1de96fa2...``) equal release 1.2's byte for byte, and their GDS
files equal release 1.2's with the dates zeroed (``98c1058c...``,
``a62106d9...``, ``c3e031b1...``), so the routed ECO stage's new settings
left the grade as released. C0's DEF is layout C0-2's (``4fea42f1...``,
GDS ``b67247d8...``). The layouts took from 19:07 to 19:19.

Results
=======

Check lines of each level are in ``runs/excerpts/release_1_3_candidate.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Outcome
   * - A0
     - Every check passed but record (``power_mw`` only); lock not
       applicable. Own checks (``make check``) passed. Chain 19:19:30 to
       20:46:17.
   * - B0
     - Stopped twice, as above; lock, frozen, LVS and crossings passed in
       the second run.
   * - Grade 1066
     - Every check passed but record (``power_mw`` only, 118.16 against
       the record's 115.755); lock not applicable. Its own checks did not
       run: at 21:36 the command that stopped B0's second run matched the
       candidate run's own ``make signoff`` shell too, which ended it
       (``Terminated``) with the grade's sign-off run still going, so the
       grade's run finished alone and ``make check-g1066`` and the hand-off
       views (``make handoff``) were never started.
   * - C0
     - Run started again at 19:32:15: SIGNOFF FAIL on record alone, which
       has no C0 row yet (28 passed; lock, frozen, antenna, rebuilt and
       levels not applicable). Among its figures: ``power_mw`` 96.361,
       goal figure 16.11 (at most 16.9), ``macro_power_mw`` 81.198 (at least
       80.25), setup +36.9 ps, hold +9.7 ps, IR drop 2.224%, 205.75 cycles
       per 800 tests (B0's), mutants 96.7% of 30 and 100% of 20 in control,
       coverage 99.3% of lines and 95.5% of branches, DRC and LVS passed.
       Its own checks (``make check-c0``) all passed: pins, scan shift,
       four-state reset, the layout targets, the routed netlist's
       equivalence with C0's RTL and the scan enable slew (5 pins within
       5% of the reference). The chain ended at 22:17:01.
