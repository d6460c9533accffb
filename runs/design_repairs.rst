==============
Design repairs
==============

Five faults were found after release 1.3 by simulation at the ports and by
reading the hand-off abstract. Four are in the RTL and one in the hand-off
flow. This record gives each mend, the test that shows it, and the layouts
and sign-off runs that followed. Figures are from the working build of
2026-12-26 unless a run is named.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause
     - Mend
   * - A waiting context of the radius controller could wait for as long as
       the stream lasted (A0 and every revision)
     - The controller took the lowest requesting context, and the dispatch
       fills the lowest free context
     - Contexts are taken in turn: the lowest waiting context above the one
       served last, else the lowest (3-bit pointer, reset to 7)
   * - The same at the lane's summary choice
     - Lowest waiting summary first
     - The same turn rule, with its own pointer
   * - A cap lowered below a running query's restart count was never met,
       and the 4-bit count wrapped
     - The stop compared the count with the cap for equality
     - The controller stops at ``r >= cap``; the reference model takes the
       same rule
   * - B0 and later: a fabric reset inside a load, or in the drain before
       it, set the core's rule to same-cycle while the source still sampled
       late, so a query was lost or accepted twice
     - The core's copy of bit 22 loaded from every round while loading,
       the defaults' round included
     - The regport's ``late_written`` (set by a ``CONFIG`` write, cleared by
       the fabric reset) crosses in the spare bit 27 of the word; the copy
       loads while loading only from such a word, or with the first copy
       after a core reset
   * - The hand-off abstract obstructed the reserved M7 tracks
     - The abstract was written with the occupied-layer option, which covers
       every used layer over the whole die
     - The abstract script writes its own obstructions: the die on the
       implants and M1 to M6, M8 and M9, and M7 strips that leave a 0.096 um
       corridor around every reserved track

Tests
=====

Each fault has a test in the project's testbench that failed on the sources
of commit 8fb12ba and passes on the mended ones, in the two-state and the
four-state simulator. The sign-off bench takes at most 12 runs and B0 adds
one, so the tests are phases of existing runs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Phase (run)
     - What it holds
     - On the previous sources
   * - summaries in turn (``backpressure``)
     - 256 summary-only queries at full rate, one result transfer every 25
       cycles; each query's wait within 2,011 cycles plus its restarts
     - ``query 0 of set 0 (tag 16, 0 restarts), transferred in cycle 65,
       still without its summary after 2012 cycles``
   * - restarts in turn (``backpressure``)
     - 256 queries on a root leaf of 12 particles, each restarting to its
       stop; each wait within ``(r + 2)`` walks of 272 cycles plus the drain
     - ``query 17 of set 1 (tag 17, 5 restarts), transferred in cycle 81,
       still without its summary after 2323 cycles``
   * - cap lowered in flight (``backpressure``)
     - cap 11 cut to 2 at the third restart; the result must be the
       model's for a cap of 2 to 5, and the counters must agree
     - ``unexpected neighbor 5c2cf533 for query 0 of set 2``
   * - fabric reset in a load and in a drain (``late_accept``, B0 and later)
     - the run of the fault's description with cheap queries: 60 queries,
       a load of 1,001 beats with a fabric reset 200 beats before its end,
       ``CONFIG`` and ``STATUS`` again, 80 queries sampled late
     - ``result beat 0000ffff0003005c with a tag not in flight`` (a query
       accepted twice)

On the mended sources the longest wait was 1,622 cycles in the first phase
and the smallest margin 1,035 cycles in the second. The walk and drain
allowances of the bounds are reasoned from the lane's structure, not proven.

The mended late rule broke three existing runs of B0's testbench, whose
model of the rule was the old one: ahb and fabric_reset on B0, C0 and C1, and
core_reset on C1. The bench now follows the configuration words through the
whole loading state with a monitor of bits 22 and 27, and fails with a
``bench:`` message where the rule after a load would depend on whether a
write reached the core in time (run ahb does so at a 2.0 ns core period).
The probe of fabric_reset that expected the same-cycle rule after the load
that followed the fabric resets now expects the rule to stay, and a new
probe shows that a write alone changes nothing before the next load. With
the mend taken out of B0's RTL and the new bench, fabric_reset, ahb and
late_accept fail. C1's core_reset sweep moves a ``STATUS`` read in steps of
one fabric cycle, and the new service order moved the reads off the one core
cycle that shows the middle outcome (configuration received, ``HELD`` still
0); a second sweep at a 2.5 ns core period, where a step is shorter than a
core cycle, must now give all three outcomes. Every run of B0 and C1 passes
in both simulators (seeds 1 to 3 in the four-state one), and of C0 in the
two-state one.

Layouts
=======

A0, the grade and C0 were synthesized and laid out again from the mended
sources (record Layout runs: 13, G-7 and C0-3); B0 (B0-3) and C1 (C1-2) are
their change scripts on the new databases of A0 and C0. Every layout keeps
the released pins: A0 now places them from the commands written from
release 1.3's final DEF, as the grade and C0 did, and ``make check-pins-a0``
passes on run 13. A0 gains the routed ECO stage of the other levels without
power recovery, because run 13's detailed routing left a scan input at
-1.0 ps of hold at the fast corner. The grade's resize list named cells of
the old netlist; its tree is now counted as switching, as the list's own
note asked of a new layout, and the list is read by no build. The scan
enable slew references of the grade and C0 were written again from runs
T-G-7 and T-C0-3 (the timing checks alone on each new layout).

.. list-table:: Flow figures of the final reports (setup at the slow corner, hold at the fast one)
   :header-rows: 1

   * - Level
     - Layout
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Spares taken
   * - A0
     - 13
     - +37.8
     - +10.3
     - 11,635
     -
   * - B0
     - B0-3
     - +21.3 (B0's bound)
     - +10.3
     - 11,635
     - 35 (23 and 12)
   * - Grade
     - G-7
     - +16.7 (at 937.5 ps)
     - +10.1
     - 11,739
     -
   * - C0
     - C0-3
     - +31.2
     - +10.2
     - 11,744
     -
   * - C1
     - C1-2
     - +20.3
     - +10.2
     - 11,744
     - 15 (12 and 3)

The DEFs begin (sha256) ``be8084c5`` (13), ``7237be14`` (B0-3), ``f8896a71``
(G-7), ``26762e04`` (C0-3) and ``50938da4`` (C1-2); C0-3 was rebuilt once
more after C0's settings dropped the lines that A0's now give, with the same
DEF.

B0's and C1's setup fell because their changes put spare gates on the path
into ``query_ready``. The timing checks alone (runs T-A0-13, T-G-7, T-C0-3)
gave setup +45.3, +23.8 and +39.7 ps and hold +10.1, +9.9 and +9.6 ps at
sign-off's corners with 5% OCV.

Own checks and hand-off
=======================

On the new layouts ``make check`` (A0), ``make check-c0``, ``make
check-g1066`` and ``make check-c1`` passed. Of ``make check-b0`` the spare
count, the race check, scan shift, four-state reset, layout and the XOR
against A0 passed; B0's equivalence with its RTL first gave no answer and
then passed once the registers in spare flops were named (below).
``make handoff-a0``, ``handoff-b0``, ``handoff-g1066``, ``handoff-c0`` and
``handoff-c1`` passed, each abstract with 1,276 of 1,276 M7 corridors open,
and each level's constraints with the project's slack on every port path
(1,694 for A0, 1,696 for B0, the grade and C0, 1,698 for C1).

The lockstep of C0's RTL against C1-2's routed netlist (``make
lockstep-c1-netlist``) was run again on run fabric_reset, seed 1, after the
testbench's model of the late rule was mended. It passed (``BENCH PASS``,
``LOCKSTEP PASS 180281 cycles compared``) in 640 s, so all four of its runs
have now passed on C1-2.

``make bump-offsets-a0``, ``bump-offsets-g1066`` and ``bump-offsets-c0``
ranked the bump offsets again on layouts 13, G-7 and C0-3. Each gives the
same worst case of each rail as on the released layouts (VDD at origin
(46.860, 46.817) um with 12 pads, 99 feed points and a longest way of
57.8 um; VSS at (44.160, 46.817) um with 15 pads, 108 feed points and
55.8 um), which is where the sign-off runs judge IR drop. The other
candidates of record IR drop at the bump offsets were not judged again by
IR runs on the new layouts.

B0's equivalence
================

The project's equivalence of B0-3's routed netlist with B0's RTL first ended
with no answer (exit 2): the checker left ``late_accept``,
``query_ready_late`` and ``clears_waiting[2]`` unpaired and asked for a reset
to be named. Its simulation makes no ``CONFIG`` write, so ``late_select`` and
``late_written``, both in spare flops, stay 0 and cannot be told apart. Runs
with both resets named were stopped without an answer after 40, 27 and 10
minutes. A stand-in with the open tools (an event model of both clocks, a reset phase,
signal correspondence and ``dprove``) on B0-3 against B0's synthesized
netlist gave no answer after 20 frames either, and was not kept.

The step that closed it names the five registers of B0's spare flops. The
change script names the net on each one's D pin, and
``flow/b0_spare_registers.txt`` pairs those nets with the RTL registers
(``late_accept``, ``query_ready_late``, ``late_select``, ``late_written`` and
``clears_waiting[2]``). ``scripts/rename_registers.py`` renames the five
flip-flops in the checker's copy of the netlist, which changes no
connection. With it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Candidate
     - Result
   * - B0-3's routed netlist
     - equivalent (exit 0), 49 s with ``make b0-equiv``
   * - the same with fault threshold_one planted
     - not equivalent (exit 1)
   * - the same with ``late_select`` and ``late_written`` swapped in the
       table
     - no answer (exit 2)

B0's synthesized netlist was also proved equal to B0's RTL (exit 0) by the
same checker.

Recording runs
==============

The runs below each ran in a clone of the commit named, beside the locked
specification folder, with the layouts of this record copied into the
clone's build folder, with ``--record``. Two to four ran at once, the later
ones each with a watchdog that paused the run while the machine had less than
5 to 7 GB free (B0's second run was paused once, for two minutes). Their figures
are the rows of ``runs/signoff.csv`` and the first targets table of the
README, and excerpts of their logs are in ``runs/excerpts``
(``record_*.txt``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 54

   * - Level
     - Commit
     - Started
     - Length
     - Result
   * - A0 (13)
     - 31b6450
     - 06:24
     - 72 min, 7 threads
     - SIGNOFF PASS, 29 checks; setup +45.3 ps, hold +10.1 ps, IR drop
       2.29% and 2.02%, power 99.85 mW; peak 19.2 GB
   * - B0 (B0-3)
     - 31b6450
     - 06:24
     - 134 min, 7 threads
     - SIGNOFF FAIL: 29 checks passed and faults failed, since its fault
       threshold_one is caught by ``make b0-equiv``, which then gave no
       answer on the clean design. Setup +40.0 ps, hold +9.7 ps.
   * - B0 (B0-3)
     - fb13b5b
     - 09:30
     - 143 min, 5 threads
     - SIGNOFF PASS, 30 checks, faults 3 of 3 with ``make b0-equiv``
       proving the clean netlist; setup +40.0 ps, hold +9.7 ps, IR drop
       2.29% and 2.02%, power 99.84 mW; peak 17.7 GB
   * - Grade (G-7)
     - 31b6450
     - 07:47
     - 108 min, 7 threads
     - SIGNOFF PASS, 29 checks; setup +23.8 ps at 937.5 ps, hold +9.9 ps,
       IR drop 2.08% and 1.86%, power 118.38 mW; peak 19.4 GB
   * - C0 (C0-3)
     - 31b6450
     - 08:28
     - 123 min, 5 threads
     - SIGNOFF PASS, 29 checks; setup +39.7 ps, hold +9.6 ps, IR drop 2.23%
       and 1.98%, power 96.85 mW (16.60 mW less the fixed macro part, goal
       at most 16.9; macros 81.21 mW, goal at least 80.25); peak 18.1 GB
   * - C1 (C1-2)
     - 31b6450
     - 08:40
     - 220 min, 5 threads
     - SIGNOFF PASS, 30 checks; setup +33.7 ps, hold +9.6 ps, IR drop 2.23%
       and 1.98%, power 96.85 mW (16.60 mW less the fixed macro part);
       peak 17.0 GB

Earlier runs
============

The runs below, of the previous session, were stopped or killed before they
ended and wrote no row of the run table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Commit
     - Result
   * - A0
     - e31d691
     - Whole run on 5 threads, started 02:26. 24 checks passed (lock,
       placement, size, structure, design, grid, crossings, lvs, equiv,
       electrical, parasitics, slack, corners, macros, power, routing,
       bench, exceptions, constrained, clocks, sdc, coverage, ir, rtl), then
       the run was killed (exit 137) at 4,740 s, when four sign-off runs and
       CI shared the machine's 48 GB; its peak was 20.6 GB summed over its
       processes. It wrote no report and no row of the run table. IR drop
       in its logs: 2.29% on VDD, 2.02% on VSS. The remaining checks ran as
       ``--only drc,mutants,gatesim,faults,goals`` on 2 threads from 04:09;
       gatesim passed in it before it was stopped for the session's end.
   * - B0
     - 0268063
     - Whole run on 4 threads, started 03:47: lock, placement, design, size,
       structure, grid, crossings, frozen and lvs passed; stopped at 04:38 to
       leave the machine to the others, since it could not end inside the
       session.
   * - Grade
     - f1a5bc8
     - Whole run on 4 threads, started 03:28: lock, placement, size,
       structure, design, grid, lvs, equiv, crossings, electrical,
       parasitics, slack, corners, exceptions, constrained, clocks and sdc
       passed; stopped unfinished at the session's end, while its testbench
       builds were still compiling.
   * - C0
     - f1a5bc8
     - Whole run on 4 threads, started 03:28: lock, placement, size,
       structure, design, grid, crossings, lvs and equiv passed; stopped
       unfinished at the session's end, while its testbench builds were
       still compiling.
   * - C1
     - none
     - Not run.

The testbench of B0 and later revisions takes 40 to 100 minutes to compile
in the two-state simulator on this machine, which sets the length of these
runs. Earlier timing-only runs on the same layouts (T-A0-13, T-G-7, T-C0-3)
passed slack, electrical, clocks, corners, parasitics, structure, crossings
and equivalence, and a layout-only run of A0 passed placement, grid, lvs,
macros, routing and drc (0 violations in its window draw).
