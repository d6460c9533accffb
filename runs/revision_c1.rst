===========
Revision C1
===========

Revision C1 adds the query hold to C0 as a metal-only change (specification,
section Revision C1). ``make c1-gds`` applies ``flow/eco_c1.tcl`` to a copy of
C0's final database and runs the flow's final report and GDS on it. The
current layout is C1-2 on C0-3 (C0's DEF ``26762e04...``, C1's DEF
``50938da4...`` and GDS ``6e2e5619...``), built on 2026-12-26 after C0 was
synthesized and laid out again. C1-1 was the same change on C0-2 (DEF
``4fea42f1...``, the DEF of release 1.3), and the sign-off runs below were
made on C1-1. Figures are from the working build of C1-2 unless C1-1 or a run
is named.

What C0 carries
===============

C0's final netlist was read before the patch was written, and C0-3's again
before the script's nets were looked up. ``hold[23]`` is kept, and its input
is ``hold[23]`` and not the load (an AND2), so it loads 0 with the rest of
the word. ``word[23]`` is kept and loads ``hold[23]`` at every capture
through the word's own multiplexer (an AO32), so the copy needs no new
crossing (design review, Q3). The second spare status flop is kept with its
input on a tie-low cell, and drives status word bit 3 through an inverter
and, in C0-3, a hold buffer. Spare groups 16 and 17 hold the four spare
flops on ``clk_fabric``, on ungated leaves, and group 16's two lie 3.4 and
4.4 um from the register port's ``late_select``. ``ahb_hwdata[23]`` has no
load. The dispatch's drain condition exists as one net (an AND3 of the ready
history, the late rule's pending term and the empty contexts).
``query_ready``'s input is an OA21 with 61.1 ps of setup slack at the slow
corner in C0-3's final report (C0-2 had an inverter with 133 ps).

Nets of C0
==========

All anonymous instance names changed with C0-3, so each net that the script
reads was found again. A net that a named register's pin carries is read at
that pin, since those names survive a synthesis. The others are read at
C0-3's gates, each named in the script with a comment. Of the reset trees'
active-high branches, the script takes the one nearest the spare gate that
reads it (4.2 um for the fabric reset, 9.6 um for the core reset).

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Net
     - C0-2
     - C0-3
     - Function
   * - ``write_config``
     - ``_079166_/Y``
     - ``_073123_/Y`` (AND5)
     - ``data_write`` and ``data_word`` 1
   * - ``write_config_n``
     - ``_079167_/Y``
     - ``_073124_/Y``
     - its inverse
   * - ``reset_fabric``
     - ``rebuffer18946/Y``
     - ``rebuffer19055/Y``
     - fabric reset, active high
   * - ``load_hold``
     - ``_074447_/Y``
     - ``_073763_/Y`` (AND3)
     - ``settle[7]``, no request, no synchronized acknowledge
   * - ``hold_23_kept``
     - ``_090851_/Y``
     - ``u_config_cdc.hold[23]`` D
     - ``hold[23]`` and not the load
   * - ``config_address``
     - ``rebuffer20972/Y``
     - ``_089246_/Y``
     - address phase word 1
   * - ``read_other``
     - ``remap21336/Y``
     - ``_089237_/Y`` (OR2)
     - 0 while a read other than ``STATUS`` loads the read data, out of reset
   * - ``read_23``
     - ``_113624_/Y``
     - ``u_regport.ahb_hrdata[23]`` D
     - read data bit 23, next
   * - ``ready_next``
     - ``_115025_/Y``
     - ``u_dispatch.query_ready`` D
     - C0's ``query_ready``, next
   * - ``copy``
     - ``_074057_/Y``
     - ``_071047_/Y``
     - ``word[23]``, the inverter on its QN
   * - ``drained``
     - ``_101172_/Y``
     - ``_099875_/Y`` (AND3)
     - the drain condition
   * - ``reset_core``
     - ``rebuffer19043/Y``
     - ``rebuffer19102/Y``
     - core reset, active high
   * - ``held_q``
     - ``_078911_/Y``
     - ``u_snapshot_cdc.hold[3]`` D
     - ``spare_low[1]`` through its hold buffer

Each net was traced back to named registers and ports in C0-3's netlist, and
its cone was evaluated against the RTL's expression: over every input
combination for ``write_config``, its inverse, ``config_address``,
``read_other`` and ``hold_23_kept``, and on random vectors for the rest
(20,000 for ``drained``, weighted towards empty contexts). The equivalence
check below covers them all again.

Spare selection
===============

The script picks each spare as the nearest free spare of its kind (by the
Manhattan distance of cell centers) to the cell that it serves, and the
flop among those on ``clk_fabric``. The buffer of ``ahb_hwdata[23]`` is
picked nearest the port's pin (C1-1 took it nearest an input buffer of
C0-2). Each spare's inputs must sit on its group's tie-low net, or the
script stops.

.. code-block:: text

   eco: spare_16_flop_0    for u_regport.late_select$_SDFFE_PP0P_          3.4 um
   eco: spare_20_buf_3     for ahb_hwdata[23]                             16.2 um
   eco: spare_16_inv_3     for spare_16_flop_0                             1.3 um
   eco: spare_16_ao22_1    for spare_16_flop_0                             1.1 um
   eco: spare_16_inv_2     for spare_16_flop_0                             1.9 um
   eco: spare_16_nor2_3    for spare_16_flop_0                             1.1 um
   eco: spare_16_nand2_4   for u_regport.ahb_hrdata[23]$_SDFFE_PP0P_       2.6 um
   eco: spare_16_inv_0     for u_regport.ahb_hrdata[23]$_SDFFE_PP0P_       3.9 um
   eco: spare_16_oai21_1   for u_regport.ahb_hrdata[23]$_SDFFE_PP0P_       3.3 um
   eco: spare_17_aoi21_1   for u_config_cdc.hold[23]$_DFF_P_              12.2 um
   eco: spare_17_inv_0     for u_config_cdc.hold[23]$_DFF_P_              13.1 um
   eco: spare_13_ao22_3    for u_dispatch.query_ready$_DFF_P_              7.1 um
   eco: spare_16_nand2_1   for u_status.spare_low[1]$_DFF_P_               9.5 um
   eco: spare_16_nor2_1    for u_status.spare_low[1]$_DFF_P_              10.8 um
   eco: spare_16_ao22_0    for u_snapshot_cdc.hold[3]$_DFF_P_             10.5 um
   eco: 15 spare cells taken, 47 pin moves

``make check-c1-spares`` counts them from C1's netlist by the prefix of the
nets that they drive: 12 for the hold (``c1_hold_``) and 3 for ``HELD``
(``c1_held_``), at most 30 each, with 1,923 of 1,938 spare cells left. Gates
whose second input pair is not needed (the AO22 used as an AND) keep it on
the tie-low net. The tie-low cell that held the status flop's input is left
without a load, and no other C0 cell is.

Routing
=======

The script saves a database after the rewiring, after the incremental
global route and after detailed routing. It rerouted the 35 touched nets on
4 threads (``FLOW_THREADS=4``), and its step took 9 s:

.. code-block:: text

   eco: 35 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.

The total wire length went from 573,293 um (C0-3's route log) to 573,574 um.
C1-1's first pass had left one M2 marker, which its second pass cleared.

Checks
======

``make check-c1`` passed on C1-2 in 6 min: the spare count above, the XOR
of C0's and C1's GDS (44 layers, 10 differ, all metal or via: M2 to M6 and
V1 to V5, GDS numbers 20, 21, 25, 30, 35, 40, 45, 50, 55, 60), equivalence of
C1's routed netlist with C1's RTL, the scan shift through all eight chains
(1,906 flops each, one of 1,907), the four-state reset of the final and
synthesized netlists (``make c1-synth`` first), and the layout check, which
gives the spare share as a figure (1,923 of 1,938 spare cells free, 2.36% of
81,630 instances) and finds all 102 spare flops on chains and on leaves that
no gate drives.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make handoff-c1`` wrote and checked C1-1's views in 4 min 51 s. It was not
run on C1-2.

The three planted faults of C1's sign-off configuration were built on
copies of C1-2's results and their commands pointed at the copies, without
the sign-off command. The spare overuse fails the spare count (``FAIL
c1_held: 31 spare cells``), the moved cell fails the XOR (``14 layers
outside metal differ``), and the ungated ``query_ready`` fails the
equivalence step, whose verdict for it is inconclusive (exit 2) rather than
a difference found. The planters name no anonymous cell, so none needed a
change.

Timing and sign-off
===================

The runs in this section were made on C1-1. A sign-off run of C1's layout checks alone (``--only``, 22 checks, into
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

In C1-1 the new paths closed by routing alone: ``query_ready``'s input,
which had 133 ps of setup slack at SS in C0-2, and the fabric paths of the
register, whose read data bit 23 had 401 ps of setup slack in the flow's
final report.

No sign-off run was made on C1-2. Its flow's final report gives the figures
below, and both modes were timed on C0-3's and C1-2's final databases with
the flow's libraries, constraints and parasitics in a script outside the
make files. The new paths close by routing, but ``query_ready``'s input is
now the worst setup path of the design: the AO22 and its wire take 40.8 ps
off the 61.1 ps that C0-3 leaves it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Worst slack
     - C0-3
     - C1-2
   * - Setup, slow corner, func
     - +31.2 ps
     - +20.3 ps (``query_ready``)
   * - Hold, slow and fast corner, func
     - +26.4, +10.2 ps
     - +26.4, +10.2 ps
   * - Setup, fast corner, func
     - +297.4 ps
     - +297.4 ps
   * - Setup, slow and fast corner, shift
     - +1,058.9, +1,084.7 ps
     - +1,058.9, +1,084.7 ps
   * - Hold, slow and fast corner, shift
     - +26.4, +10.2 ps
     - +26.4, +10.2 ps
   * - Setup of ``query_ready``, slow corner
     - +61.1 ps
     - +20.3 ps
   * - Setup of read data bit 23, slow corner
     - +325.2 ps
     - +285.2 ps

The copy is the word's bit 23 under the word's bound,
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

On C1-2's routed netlist (``make lockstep-c1-netlist``, two runs at a time
of two threads each) the lockstep passed 3 of 4 runs and found no
mismatch. Run ``fabric_reset`` seed 1 was stopped by the testbench's own
check with every output matching C0's RTL up to then:

.. code-block:: text

   BENCH FAIL load_ready 0 after a drain with no context held and query_ready 0 for two cycles (test fabric_reset, core cycle 87305, 97083000)
   LOCKSTEP PASS 135846 cycles compared (clk_core 87305, clk_fabric 48541; ...)

The same check fails at the same cycle with C0's RTL on both sides of the
lockstep, and in C0's RTL alone under the testbench of the working tree, so
the failure is C0's or the testbench's and not C1-2's. It was not pursued
further here.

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
- ``query_ready``'s input has +20.3 ps of setup slack at the slow corner in
  C1-2's final report, the least in the design, and the sign-off timing
  with 5% OCV has not been run on C1-2.
- The script reads nine nets at gates of C0-3's netlist whose names change
  with every synthesis of C0, so they must be found again after the next.
