=======================================
Power and IR over the saturated window
=======================================

Until release 1.2 the sign-off power figure, and the static IR drop taken at
that power, averaged the whole workload run: reset, configuration, the
1,292-beat tree load and the drain. The saturated part, which the testbench
prints as ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` (64 of its
128 queries), is about 40% of the run. The common sign-off configuration now
takes ``[power] from_ns = "window_start_ns"`` and ``to_ns =
"window_end_ns"``, so every level is judged where the engine is busy. The
limits, the macro powers and the workload are unchanged.

Runs
====

Each level's power and IR checks ran alone on its release 1.2 layout, at its
worst bump offsets (the committed feed points), in a folder of its own, side
by side on 4 threads each, started together at 10:53 UTC on 2026-12-24
(``signoff run signoff/LEVEL.toml --only power,ir -j 4 --out
build/signoff/win_LEVEL``, the command that ``make power-window-a0``,
``-b0`` and ``-g1066`` now run). The DEFs they read are byte for byte those of
release 1.2's run (SHA-256 of ``6_final.def`` compared with the clean-checkout
build of that release). The whole-run figures beside them are release 1.2's
run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 16 14 14

   * - Run
     - Level, folder
     - Window (ns)
     - Power check (s)
     - IR check (s)
   * - W-A0
     - A0, ``build/signoff/win_a0``
     - 7,198.4 to 22,252.4 of 37,862.4
     - 883
     - 1,093
   * - W-B0
     - B0, ``build/signoff/win_b0``
     - 7,130.4 to 22,224.4 of 37,410.4
     - 1,547
     - 1,738
   * - W-G6
     - Grade 1066, layout G-6, ``build/signoff/win_g1066``
     - 6,016.4 to 18,748.4 of 31,566.4
     - 1,526
     - 1,722

Figures
=======

Power in mW at the typical corner. The cells' power is ``power_mw -
macro_power_mw``. Leakage is the sign-off figure, of which the macros' views
give 1.547 mW, so the standard cells leak 0.08 mW (0.09 mW in the grade).

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 13 13

   * - Figure
     - A0 whole run
     - A0 window
     - B0 whole run
     - B0 window
     - Grade whole run
     - Grade window
   * - ``power_mw``
     - 97.96
     - 100.15
     - 98.09
     - 100.14
     - 115.75
     - 118.16
   * - ``macro_power_mw``
     - 81.00
     - 81.16
     - 81.01
     - 81.16
     - 95.69
     - 95.85
   * - Cells' power
     - 16.95
     - 18.99
     - 17.08
     - 18.98
     - 20.06
     - 22.31
   * - Leakage
     - 1.628
     - 1.627
     - 1.628
     - 1.628
     - 1.635
     - 1.635
   * - Static IR drop, VDD
     - 2.242% (15.7 mV)
     - 2.253% (15.8 mV)
     - 2.241% (15.7 mV)
     - 2.254% (15.8 mV)
     - 2.060% (14.4 mV)
     - 2.074% (14.5 mV)
   * - Static IR drop, VSS
     - 1.985% (13.9 mV)
     - 1.992% (13.9 mV)
     - 1.984% (13.9 mV)
     - 1.993% (14.0 mV)
     - 1.849% (12.9 mV)
     - 1.860% (13.0 mV)

The worst place did not move on any level: on A0 and B0 it is lane 0's stack
macro (``g_lane[0].u_lane.u_stack.u_macro``, at 55.569, 19.104 um for VDD and
55.569, 18.72 um for VSS), on the grade lane 3's stack macro (215.889,
19.104 um and 215.889, 18.72 um), as in release 1.2. So no case farthest
from the worst place was run. Every level stays under the 2.5% limit on both
rails, and none of the bump-offset job's remedies applies.

From the run's report of W-B0::

    PASS  power        4 of 4 items passed, 1547 s
            note: activity is counted from 7130.4 to 22224.4 ns of the run's 37410.4
    PASS  ir           2 of 2 items passed, 1738 s
            drop/VDD  2.254 % (at most 2.5), 15.8 mV at g_lane[0].u_lane.u_stack.u_macro (55.569, 19.104)
            drop/VSS  1.9929 % (at most 2.5), 14 mV at g_lane[0].u_lane.u_stack.u_macro (55.569, 18.72)

The window raises the cells' power by 12% on A0 and B0 and 11% on the grade,
while the macro part rises by 0.2%, because most of it is the limits' fixed
power and the views' clock-pin energy, which do not depend on the traffic
(record Power breakdown of B0). The block's total therefore rises by only
about 2%, and the IR drop by about 0.01 points. The drop maps of the window
runs are ``runs/images/ir_a0_vdd_window.png``, ``ir_b0_vdd_window.png`` and
``ir_g1066_vdd_window.png`` (``scripts/ir_map.py`` on each run's
``ir/VDD.voltage.csv``). They look as release 1.2's maps do.

What was not run
================

- Only the worst offset of each rail was judged on the window. The other
  candidates of the bump-offset ranking were judged on the whole-run power
  in release 1.2; with the drop at the worst offset up by 0.011 to 0.014
  points, their order is not expected to change, but that was not run.
- The activity comes from a run without cell delays, so glitch power is left
  out, and the macros' power is what their typical-only views and the limits
  state. Both figures are estimates, as the sign-off command notes.
- These are partial runs (``SIGNOFF PARTIAL``). Release 1.2's full run took
  the whole-run average; the configurations at head take the window, and the
  next full release run covers all checks with them.
