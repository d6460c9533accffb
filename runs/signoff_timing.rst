====================================
Sign-off timing of the first layouts
====================================

Run 5 was the first layout to reach its GDS with every flow figure met. The
sign-off command's slack, electrical and clock checks on it failed on two
counts that the flow does not see.

.. code-block:: text

   fail slew/func/SS: 36 pins over; worst u_result_merge.g_fifo[3].g_entry[1].u_gate.u_cell/SE
     0.3512 ns (at most 0.32), load_slew22783/A 0.3512 ns (at most 0.32)
   fail hold/shift/FF: -0.056718 ns (at least 0), u_snapshot_cdc.request$_SDFFE_PP0P_/QN to
     u_snapshot_cdc.u_request_sync.stage1$_DFF_P_/D; 34 of 31277 endpoints miss, by 1.434 ns in all

The slew misses all lay on one branch of the scan enable tree near the result
merge, 33 scan enables on a weak buffer and 73 um of wire. Run 6 gave repair a
fifth of each slew limit in hand, on the reading that routing detours had
taken the branch over, and run 7 passed. Run 8 missed again by the same
amount, and a look at the flow's own timer showed the cause: the functional
constraints hold ``scan_en`` at 0, and the timer gives a constant net no slew
(60 ps at that pin, against 360 ps with the case lifted), so repair never saw
the branch. The case is now lifted for the repair after global placement,
which added 55 buffers, and the worst slew at that pin fell to 129 ps (run 9).
The slew margin of run 6 then had no cause left and was dropped (run 10). The
slew at that pin stayed at 153 ps, sign-off's slew check still passed, and
setup on the flow's extraction gained 24 ps.

The hold misses were paths from clk_fabric registers into clk_core registers,
the two handshake requests and the words that they carry. The functional
constraints bound these crossings and check no hold on them, but in shift mode
both clocks come from one tester edge and every path between them is timed.
The clk_fabric tree reached its registers in about 50 ps at the fast corner and
the clk_core tree in about 150 ps. The flow now puts buffers at the root of the
clk_fabric tree until the mean clock arrival at its registers comes within
10 ps of the core's, which took eight buffers (run 6). The port budgets of the
register port follow the tree, so its ports lose nothing by it.

A count of the clock wiring of run 6 found only 52% of it on M5 and above. The
router holds its clock layer range on the tree's upper nets alone and routes
the nets that reach register pins in the signal layers. Those nets are now given
the clock range as well, which put 98% of the clock wiring on M5 to M7 (run 7).

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Run 5
     - Run 7
     - Run 8
     - Run 9
     - Run 10
   * - slack (setup and hold, both modes, SS, TT and FF)
     - fail: shift hold -56.7 ps at FF
     - pass
     - pass
     - pass
     - pass
   * - electrical (slew, capacitance, fanout)
     - fail: 36 pins over the slew limit at SS
     - pass
     - fail: 34 pins over at SS
     - pass
     - pass
   * - clocks (tree, slew, port skew)
     - pass
     - pass
     - pass
     - pass
     - pass
   * - setup and hold slack figures (worst of every mode and corner)
     - +32.1 ps and -56.7 ps
     - +29.1 ps and +4.9 ps
     - +46.8 ps and +8.9 ps
     - +37.1 ps and +7.5 ps
     - +58.7 ps and +7.5 ps
