===========
Revision C1
===========

Revision C1 adds the query hold to C0 as a metal-only change (specification,
section Revision C1). ``make c1-gds`` applies ``flow/eco_c1.tcl`` to a copy of
C0's final database (layout C0-2, DEF ``4fea42f1...``, the DEF of release
1.3) and runs the flow's final report and GDS on it. All figures here are
from the working build of 2026-12-25 unless a run is named.

What C0 carries
===============

C0's final netlist was read before the patch was written. ``hold[23]`` is
kept, and its input is ``hold[23]`` and not the load (an AND2), so it loads 0
with the rest of the word. ``word[23]`` is kept and loads ``hold[23]`` at
every capture through the word's own multiplexer (an AO32), so the copy
needs no new crossing (design review, Q3). The second spare status flop is
kept with its input on a tie-low cell, and drives status word bit 3 through
an inverter. Spare groups 12 and 13 hold the four spare flops on
``clk_fabric``, beside the register port, on ungated leaves.
``ahb_hwdata[23]`` has no load. The dispatch's drain condition exists as one
net (an AND3 of the ready history, the late rule's pending term and the
empty contexts), and ``query_ready``'s input is an inverter with 133 ps of
setup slack at SS in C0.

Spare selection
===============

The script picks each spare as the nearest free spare of its kind (by the
Manhattan distance of cell centers) to the cell that it serves, and the
flop among those on ``clk_fabric``. Each spare's inputs must sit on its
group's tie-low net, or the script stops.

.. code-block:: text

   eco: spare_12_flop_1    for u_regport.late_select$_SDFFE_PP0P_          8.3 um
   eco: spare_20_buf_3     for input15153                                 15.6 um
   eco: spare_12_inv_2     for spare_12_flop_1                             0.9 um
   eco: spare_12_ao22_3    for spare_12_flop_1                             0.6 um
   eco: spare_12_inv_1     for spare_12_flop_1                             2.0 um
   eco: spare_12_nor2_2    for spare_12_flop_1                             1.4 um
   eco: spare_12_nand2_0   for u_regport.ahb_hrdata[23]$_SDFFE_PP0P_       2.8 um
   eco: spare_12_inv_0     for u_regport.ahb_hrdata[23]$_SDFFE_PP0P_       4.0 um
   eco: spare_12_oai21_1   for u_regport.ahb_hrdata[23]$_SDFFE_PP0P_       4.0 um
   eco: spare_13_aoi21_2   for u_config_cdc.hold[23]$_DFF_P_               3.9 um
   eco: spare_13_inv_2     for u_config_cdc.hold[23]$_DFF_P_               3.5 um
   eco: spare_09_ao22_3    for u_dispatch.query_ready$_DFF_P_             10.2 um
   eco: spare_12_nand2_3   for u_status.spare_low[1]$_DFF_P_              10.6 um
   eco: spare_12_nor2_3    for u_status.spare_low[1]$_DFF_P_              11.3 um
   eco: spare_12_ao22_0    for u_snapshot_cdc.hold[3]$_DFF_P_              9.0 um
   eco: 15 spare cells taken, 47 pin moves

``make check-c1-spares`` counts them from C1's netlist by the prefix of the
nets that they drive: 12 for the hold (``c1_hold_``) and 3 for ``HELD``
(``c1_held_``), at most 30 each, with 1,923 of 1,938 spare cells left. Gates
whose second input pair is not needed (the AO22 used as an AND) keep it on
the tie-low net, and no C0 cell is left without a load.

Routing
=======

The script saves a database after the rewiring, after the incremental
global route and after detailed routing. It rerouted the 35 touched nets on
4 threads in 19 s in all:

.. code-block:: text

   eco: 35 nets rerouted
   [INFO DRT-0199]   Number of violations = 1.     (first pass: one M2 marker, "NS Metal")
   [INFO DRT-0199]   Number of violations = 0.

The total wire length went from 539,783 um (C0, release 1.3's record) to
540,120 um.

Checks
======

``make check-c1`` passed in the working build: the spare count above, the
XOR of C0's and C1's GDS (44 layers, 12 differ, all metal or via: M2 to M7
and V1 to V6, GDS numbers 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70),
equivalence of C1's routed netlist with C1's RTL (proved), the scan shift
through all eight chains of 1,903 flops, the four-state reset of the final
and synthesized netlists, and the layout check, which gives the spare share
as a figure (1,923 of 1,938 spare cells free, 2.37% of 80,991 instances) and
finds all 102 spare flops on chains and on leaves that no gate drives.
``make handoff-c1`` wrote and checked C1's views in 4 min 51 s.

Timing and sign-off
===================

A sign-off run of C1's layout checks alone (``--only``, 22 checks, into
``build/signoff/c1_part``) passed first, with the three planted faults of
C1's configuration each seen to fail. The whole sign-off run of 2026-12-25
(``signoff run signoff/nse_engine_c1.toml -j 12``, 07:33 to 09:00 UTC, 87
min beside CI) passed 30 checks and failed one: the record item, since
``runs/signoff.csv`` had no row for ``nse_engine_c1``.

.. code-block:: text

   SIGNOFF FAIL nse_engine_c1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nse_engine_c1: run once with --record, and commit it

A recording run of the checks that give the recorded figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
--record``, 09:04 to 09:48 UTC) then wrote C1's 42 figures, as C0's were
written. In that subset the goals check failed, since the frozen check that
measures the cells added, removed, moved and resized was not in it; the
whole run above had passed all eight goals. A whole run with that
row in place was not made in this session, so C1 is not signed off; it is
release 1.4's run to give.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - C0 (release 1.3)
     - C1 (whole run above)
   * - Setup slack at SS with OCV, func
     - +36.9 ps
     - +36.9 ps
   * - Hold slack at FF, func and shift
     - +9.7 ps
     - +9.7 ps
   * - Setup and hold, flow's final report
     - +31.4 / +10.1 ps
     - +31.4 / +10.1 ps
   * - Power goal figure (at most 16.9 mW)
     - 16.11 mW
     - 16.11 mW
   * - Power, macro part (at least 80.25 mW)
     - 96.36 mW, 81.20 mW
     - 96.36 mW, 81.20 mW
   * - IR drop, VDD and VSS (at most 2.5%)
     - 2.22%, 1.97%
     - 2.22%, 1.97%
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Coverage, lines and branches
     - 99.3%, 95.5%
     - 99.3%, 95.6%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Cycles per 800 tests
     - 205.7
     - 205.7

The new paths closed by routing alone: ``query_ready``'s input, which had
133 ps of setup slack at SS in C0, and the fabric paths of the register,
whose read data bit 23 has 401 ps of setup slack in the flow's final
report. The copy is the word's bit 23 under the word's bound,
so no constraint was added and the crossings check passed unchanged. The
whole run's largest process held 14.9 GB (``/usr/bin/time``, which reports
the largest process and not the sum); ``make signoff`` now samples the sum
of each run's processes (``scripts/peak_memory.sh``).

Function
========

C1's testbench passed all twelve runs on C1's RTL in the four-state
simulator and in the sign-off command's bench, with its new checks each seen
to fail on a planted fault (verification notes, section Revision C1). The
lockstep of C0 against C1 passed 36 of 36 runs on the RTL (four-state and
two-state) and 4 of 4 on C1-1's routed netlist; its planted fault, the copy
at 1 for one core cycle, fails it.

Weaknesses
==========

- The ``HELD`` mask by the copy (``held = spare_low[1] && query_hold``)
  changes ``STATUS`` only in the cycle in which the copy falls, which no
  port can pin a snapshot to, so a mutant that drops it survives every run;
  the whole run's draw did not pick it.
- The ``HELD`` check of the testbench is a bound: it must match the rule in
  one cycle of the read, and a context counts as busy from the second to the
  twentieth cycle after its transfer.
- The release within two configuration copies after a fabric reset is
  judged with a bound of 1,000 ns, as the inherited testbench's is.
- C1's bench runs take about 5% longer than C0's in the two-state simulator.
