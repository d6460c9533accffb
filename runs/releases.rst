========
Releases
========

Each release is a run of ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of its commit, placed beside the locked specification folder, with
``build/`` a link to an empty folder. Every run below gave SIGNOFF PASS for
each level it built under the release bars, with the project's checks, the
XOR of A0 and B0 and the hand-off views passing. Levels are given with the
layout run that they took (record Layout runs). The check lines, figures and
what each run did not show are in the release's own record.

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 14 20

   * - Release
     - Commit
     - Levels
     - Duration
     - Record
   * - 1.0
     - 52e44f3
     - A0 (run 12), B0 (B0-2)
     - 1 h 48 min
     - Release 1.0
   * - 1.1
     - 6a791cc
     - A0 (run 12), B0 (B0-2), grade 1066 (G-3)
     - 3 h 51 min
     - Release 1.1
   * - 1.2
     - 2be4676
     - A0 (run 12), B0 (B0-2), grade 1066 (G-6)
     - 2 h 14 min
     - Release 1.2
   * - 1.3
     - 7bc6408
     - A0 (run 12), B0 (B0-2), grade 1066 (G-6), C0 (C0-2)
     - 3 h 28 min
     - Release 1.3

Release 1.0
===========

Release 1.0 built A0 from the RTL, which is frozen at commit 3a5355e (record
Full sign-off of A0), and B0 from A0's final database by the metal-only
change. B0's RTL and testbench changes are the patches of ``eco/``, which make
applies to a copy of the tree. B0 is judged by its own configuration
(``signoff/nse_engine_b0.toml``), whose frozen table holds it to A0's final
DEF (record B0 metal-only change).

Release 1.1
===========

Release 1.1 added the speed grade 1066 on layout G-3. The grade is B0's RTL
synthesized at 0.9375 ns, with no patch of its own, and laid out in A0's tile
with A0's pins (record Speed grade 1066 closure). It is judged by
``signoff/nse_engine_1066.toml``. Releases 1.0 and 1.1 judged each level for
static IR drop at one bump offset only, the VDD grid origin at (25, 25) um and
VSS at (0, 0).

Release 1.2
===========

Since any origin of the engine array is allowed, release 1.2 judged each level
at its worst bump offset of each rail, and each level's sign-off
configuration takes the feed points of that offset (record IR drop at the
bump offsets). G-3 missed the IR-drop limit at those offsets with A0's grid
(2.66% on VDD, 2.60% on VSS), so the grade was laid out again as G-6, with M5
straps of its own over every macro and two inverters of its scan-enable tree
resized in the routed ECO stage (record Slew of the grade's scan enable
inverters). The grade's setup slack fell from +40.4 ps (G-3) to +25.0 ps
(G-6) with the macro straps. A0's and B0's DEFs are those of releases 1.0 and
1.1 byte for byte.

Release 1.3
===========

Release 1.3 added revision C0. C0 is B0's RTL with the patches of ``c0/``
(one a unit) applied after those of ``eco/``, laid out in A0's tile with A0's
pins, macro places, power grid and bump grid, and judged by
``signoff/nse_engine_c0.toml``, whose limits add two power goals over the
saturated window. Its clock gating follows the plan (Revision C0: clock gating
plan), which was reviewed before the patches (design review, section Review
of revision C0's gating plan, rows G1 to G9). Its layout is C0-2, built by the
flow of commit 81cf865 from the RTL of a424445 (record Power recovery of C0).

C0's flow settings (``flow/config_c0.mk``) repeat those that the grade's file
(``flow/config_1066.mk``) sets for a derivative, namely A0's pins and the
routed ECO stage's margins. The grade's file was left as released, and
release 1.3 rebuilt the grade's DEF of release 1.2 byte for byte, as it did
A0's and B0's.

Release 1.3 is the first release run that takes power and IR drop over the
workload's saturated window on every level (record Power and IR over the
saturated window). Its four chains ran three at a time, since each sign-off
run holds about 8 GB. An earlier candidate run of commit 7b83968 was not a
release (record Release 1.3 candidate run).
