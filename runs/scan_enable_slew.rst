==========================================
Slew of the grade's scan enable inverters
==========================================

Release 1.2's grade resizes two inverters of its ``scan_en`` tree by name in
its routed ECO stage (``flow/eco_resize_1066.txt``), because the flow's timer
read 31 ps of slew on their nets where the sign-off timer read 354 ps on
layout G-4. This record finds the cause, changes the flow so that the stage
repairs those nets without a list, and shows on the grade's routed database
that the flow's timer, set up as changed, reads what sign-off reads.

Cause
=====

On layout G-4 the sign-off timer read the output nets of ``rebuffer16259``
and ``rebuffer15829`` (INVx1, 9 inverter loads each) at 352.4 ps and
339.1 ps at SS, against the 320 ps limit. The flow's timer at the routed
ECO stage read 0.0 ps at both drivers and at most 30.8 ps at their loads.
Both timers hold ``scan_en`` constant by case analysis (0 in ``func``, 1 in
``shift``). The two timers treat such a net differently. The sign-off timer
still gives the driver of a constant net the slew that its input slew and
load call for. The flow's timer gives the driver no slew at all, so the
loads see only the degradation along the wire. Parasitics, corner,
libraries and mode did not cause the gap. With the case analysis of
``scan_en`` lifted, the flow's timer read 352.2 ps on sign-off's own SPEF.

The readings below were taken on G-4's database
(``build/signoff/g4_full/layout``) at SS. Each value is the slowest of rise
and fall at the driver output and at the slowest load, in ps.

.. list-table::
   :header-rows: 1

   * - Timer, parasitics, scan_en
     - rebuffer16259/Y
     - slowest load
     - rebuffer15829/Y
     - slowest load
   * - sign-off run of G-4 (its max_slew.rpt, func and shift alike)
     - 352.4
     - 353.7
     - 339.1
     - 339.9
   * - OpenROAD, sign-off SPEF, case held
     - 352.4
     - 353.7
     - 339.1
     - 339.9
   * - OpenROAD, own extraction, ECO stage set-up, case held
     - 352.4
     - 353.7
     - 339.1
     - 339.9
   * - flow's timer, own extraction, ECO stage set-up, case held (old)
     - 0.0
     - 30.8
     - 0.0
     - 24.9
   * - flow's timer, sign-off SPEF, case held
     - 0.0
     - 26.5
     - 0.0
     - 21.3
   * - flow's timer, sign-off SPEF, case lifted
     - 352.2
     - 353.5
     - 339.0
     - 339.8
   * - flow's timer, own extraction, case lifted (new)
     - 363.6
     - 364.8
     - 345.6
     - 346.4

Fix
===

The routed ECO stage takes a list of ports in ``ECO_SLEW_SWITCHING_PORTS``.
For each mode that holds one of these ports by case analysis, the stage lifts
the case while it counts slew misses, sizes their worst share and runs
``repair_design``. It then sets the case again before hold is timed and
repaired. The lift and the restore are done by procedures shared with the
new check. The grade's settings leave the variable empty, so the released
layout keeps its by-name resizes. A new layout of the grade, or revision C0,
sets ``ECO_SLEW_SWITCHING_PORTS = scan_en`` and drops ``ECO_RESIZE_FILE``.

The change leaves the released results alone while the variable is empty.
The grade was laid out again in a trial variant (``slewtrial``, 4 threads)
from the released synthesized database through floorplan, placement, trees,
routing, the ECO stage and the final report. Its ``6_final.def`` is
byte-identical to the release (sha256 ``1de96fa2...``), and so are
``6_final.v``, ``6_final.spef`` and the ECO report. A0 and B0 do not run
the stage. A0's settings set no ``POST_DETAIL_ROUTE_TCL``, and B0 is a
metal ECO of A0's final database. Their layouts were not rebuilt.

A second trial (``slewtrial_on``) set the variable and gave no by-name list.
The ECO stage found 20 pins over the limit in each mode (worst slack
-13.9% of the limit), then resized 5 inverters and added 4 buffers on 3
nets. After a new route with no router violation, no pin was over the limit,
and the worst slack was 14.9% of the limit. Setup (19.2 ps at SS) and
hold (10.1 ps at FF) did not change. On this trial's DEF, OpenROAD's own
extraction with the sign-off timer set-up read a worst slew of 257.4 ps,
with no pin over the limit.

Check on the released grade
===========================

``make check-g1066-scan-enable-slew`` times the routed database and its
extraction as the ECO stage does, with the case of ``scan_en`` lifted. It
compares the readings with ``flow/scan_enable_slew_1066.txt`` and fails on
a pin that is missing or more than 5% off. That reference is written by
``make g1066-scan-enable-slew-reference``. The generator uses the sign-off
timer set-up on the layout and SS extraction of the release 1.2 sign-off
run. It fails unless its reading of the worst pin of sign-off's slew item
equals the figure in the report. Values in ps at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - sign-off timer, release 1.2
     - flow's timer, old setting
     - flow's timer, new setting
   * - rebuffer16259/Y (INVx3)
     - 131.6
     - 0.0
     - 134.9
   * - rebuffer16274/A (slowest load)
     - 136.1
     - 35.0
     - 139.6
   * - rebuffer15829/Y (INVx3)
     - 130.5
     - 0.0
     - 131.6
   * - rebuffer21135/A (slowest load)
     - 132.8
     - 25.4
     - 134.0
   * - ``u_result_merge.g_fifo[2].g_entry[7].data[28]$_DFF_P_/SE``
     - 297.7 (report.json)
     - 18.1
     - 304.1

The new setting reads 0.8% to 2.5% above sign-off, and the check passes.
``make check-g1066-scan-enable-slew-faults`` shows that the check fails
with the old setting (5 of 5 pins off) and on a reference that names a pin
that the layout lacks. The reference generator was also seen to fail on a
copy of the release 1.2 report with the worst figure changed to 0.3100 ns.

Not checked
===========

Sign-off was not run on either trial. The trial's 257.4 ps comes from
OpenROAD's own extraction without sign-off's via resistances. The check
covers SS in ``func`` only. Only the two drivers of the finding and the
worst pin of sign-off's slew item are in the reference, so a new layout
needs a new reference from its own sign-off run. The repairs after the
trees and the global route still skip the scan enable tree, because they
run with the case held, so all of its repair falls to the ECO stage. The
ECO stage sets no dont-use list. The trial's repair picked INVxp33 and
HB1xp67 cells, which the flow's list bars, and the released grade holds two
such hold buffers (HB1xp67 and HB2xp67) for the same reason. This is listed
open for the grade's next layout, since a list in the stage would change the
released grade.

The released grade keeps its by-name list until its next layout, which sets
``ECO_SLEW_SWITCHING_PORTS = scan_en`` and drops the list.
