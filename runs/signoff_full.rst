===================
Full sign-off of A0
===================

The first whole sign-off run judged an early layout of the netlist of commit
3a5355e, the RTL that is now frozen. It failed on eleven checks. Nine of them could not read the final netlist at all:

.. code-block:: text

   ERROR rtl   error run: yosys exited with 1: final.v:372743: ERROR: Cannot add cell
     `\spare_00_tie_low' because a signal with the same name was already created
   FAIL  parasitics  fail SS: 51 of 76510 loaded nets have no or partial parasitics
     (unrouted or open?): spare_00_tie_low, spare_01_tie_low, ...
   FAIL  drc   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two
     opposite sides : 11nm'

The spare-cell script gave each group's tie net the name of its tie cell, which
the flow's own tools accept and a Verilog reader refuses; the scan swap did the
same for the scan-input tie. Both nets were renamed. The M7 straps of the power
grid ended at their last via to M8, short of the enclosure that the kit asks
for, and now run to the die edge (record M7 strap ends). The other two failures
were the mutant bars (24 of 30 and 14 of 20 caught), which the second round of
the testbench answered with directed cases at the walk bound, on exact sphere
boundaries, with every particle inside, and with per-cycle checks of the stream
owner and the free count.

The second run judged layout run 10. Every check passed except ``structure``,
which failed only because the pending list still held the two scan rows that
the stitched chains had closed:

.. code-block:: text

   FAIL  structure  fail pending/unread_input: nothing fails under the pending row
     nse_engine:structure:unread_input: remove the row
   PASS  slack  36 of 36 items passed
   PASS  ir     2 of 2 items passed
   PASS  drc    3 of 3 items passed
   PASS  mutants  2 of 2 items passed
   SIGNOFF FAIL nse_engine (not signed off): 28 passed; failed: structure

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS
     - met (slack passed)
     - +58.7 ps
   * - Hold slack, worst
     - met (slack passed)
     - +7.5 ps (shift, FF)
   * - DRC rules failed
     - 1 (V7.M7.EN.1)
     - 0
   * - Checks that could not run
     - 9
     - 0
   * - Mutants caught, all and control
     - 80%, 70%
     - 93.3%, 90.0%
   * - Static IR drop
     - not run
     - 1.78% (estimate)

DRC ran on 95 of the die's 475 windows, as the command samples them; a second
draw of windows passed in a run of the drc check alone. The SRAMs' timing and
power rest on typical-only views, so slack through them, power and IR drop are
estimates.

With the two rows removed, a third run on the same layout gave the verdict that
signs A0 off, and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   SIGNOFF PASS nse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
