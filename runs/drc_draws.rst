=========
DRC draws
=========

The sign-off command's DRC check judges 95 of the die's 475 windows in a
run, drawn by its seed; a run without ``--seed`` takes the command's own
draw. Besides that draw in each sign-off run, four further draws ran on the
final layouts of A0, B0 and the speed grade 1066, each as ``signoff run
CONFIG -j 6 --only drc --seed N --out build/signoff/drc_seeds/REV_seedN``
(one run at a time, at low priority beside other work), on 2026-12-23:

- A0: the final layout of the working build, whose DEF is byte-identical to
  the release run's (sha256 ``da187a15...``);
- B0: likewise (``4c2ffe83...``);
- grade 1066: layout run G-3 (DEF ``e6d2a2e2...``, GDS ``b6f3b58b...``), the
  layout of its sign-off run then;
- grade 1066, G-6: the layout with the grade's own macro straps (DEF
  ``1de96fa2...``, GDS ``42fbbbd5...``), on 2026-12-24 from 05:06 UTC, one
  seed after another with ``-j 4`` at low priority beside other runs, as
  ``--out build/signoff/drc_seeds/g6_seedN`` (16 to 27 minutes each); record
  IR drop at the bump offsets.
- C0: layout C0-2, the layout of release 1.3 (DEF ``4fea42f1...``, GDS
  ``b67247d8...``), in the working build on 2026-12-25 from 04:34 UTC, two
  seeds at a time with ``-j 4`` at low priority, as ``--out
  build/signoff/drc_seeds/c0_seedN`` (14 minutes each);
- C1: layout C1-1, the change of C0-2 (DEF ``3d8221f2...``, GDS
  ``ec2caf6f...``), likewise from 05:06 UTC beside a sign-off run of C1's
  layout checks (16 to 20 minutes each); record Revision C1.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 24 36

   * - Layout
     - Seed
     - Result
     - Violations judged
     - Markers in the 13 rules that stock blocks break (not judged)
   * - A0
     - 1
     - PASS
     - 0
     - 56,208
   * - A0
     - 2
     - PASS
     - 0
     - 56,286
   * - A0
     - 3
     - PASS
     - 0
     - 57,189
   * - A0
     - 4
     - PASS
     - 0
     - 56,602
   * - B0
     - 1
     - PASS
     - 0
     - 56,237
   * - B0
     - 2
     - PASS
     - 0
     - 56,305
   * - B0
     - 3
     - PASS
     - 0
     - 57,192
   * - B0
     - 4
     - PASS
     - 0
     - 56,623
   * - Grade 1066
     - 1
     - PASS
     - 0
     - 57,505
   * - Grade 1066
     - 2
     - PASS
     - 0
     - 55,448
   * - Grade 1066
     - 3
     - PASS
     - 0
     - 57,722
   * - Grade 1066
     - 4
     - PASS
     - 0
     - 56,907
   * - Grade 1066, G-6
     - 1
     - PASS
     - 0
     - 58,354
   * - Grade 1066, G-6
     - 2
     - PASS
     - 0
     - 57,399
   * - Grade 1066, G-6
     - 3
     - PASS
     - 0
     - 57,971
   * - Grade 1066, G-6
     - 4
     - PASS
     - 0
     - 58,372
   * - C0
     - 1
     - PASS
     - 0
     - 54,842
   * - C0
     - 2
     - PASS
     - 0
     - 57,027
   * - C0
     - 3
     - PASS
     - 0
     - 57,446
   * - C0
     - 4
     - PASS
     - 0
     - 56,361
   * - C1
     - 1
     - PASS
     - 0
     - 54,850
   * - C1
     - 2
     - PASS
     - 0
     - 57,038
   * - C1
     - 3
     - PASS
     - 0
     - 57,453
   * - C1
     - 4
     - PASS
     - 0
     - 56,370

Every draw passed: in each, the GDS held every wire, via, pin and cell of
the database, and the deck's 258 rules found no violation in the 95 windows
judged. Together with the sign-off runs' own draws, the release run's for A0
and B0 and run G-3's for the grade, that is five draws of 95 windows on each
layout; G-6's fifth draw is that of release 1.2's sign-off run. C0's fifth draw is that of release 1.3's sign-off run; C1's is
that of its own sign-off run (record Revision C1). The draws are made independently, so they may overlap: five draws of
95 windows could cover the 475 windows once each only if no two shared a
window, so windows that no draw picked are to be expected, and those were not
run. No count of the distinct windows covered was made.
