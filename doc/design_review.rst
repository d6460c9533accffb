========================
Tombua-NSE design review
========================

The plan was reviewed before any design work, by working concrete cases through
it and recomputing its budgets. The architecture was reviewed again after the
lane issue policy and the crossings had changed, and the committed
specification and interface description a third time, against the requirements
alone. Every row below is a fault shown by a failing case. The design was
corrected for each, except where a row gives the reason for no change or the
plan for B0. Testbench runs are named as in the top-level testbench.

The first review also checked the stack depth and spill timing, the record
widths, the 2,048-test walk bound, the macro area against the outline, the
channel pin escape, the stage timing at the slow corner, the IR drop with the
planned bump model, the scan balance and the lockup latches, and found no fault
in them.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``query_ready`` was loaded from the free-count register, two edges after
       an acceptance. With one context free and ``query_valid`` held high, beats
       were taken in two successive cycles and the second found no context.
     - High
     - Both ready flops are loaded from the next cycle's state, the free count
       after the cycle's acceptance and releases.
     - Testbench assertion that every acceptance finds a free context, and
       testbench run saturate (exactly 32 accepted with ``result_ready`` low,
       then releases one at a time).
   * - R2
     - ``query_valid`` and ``load_valid`` rising together on an idle engine were
       both accepted, and the load rewrote the root under a running walk. A gap
       in ``load_valid`` let a query walk a half-loaded tree.
     - High
     - A registered stream owner in the dispatch. ``load_ready`` rises only with
       no context busy and ``query_ready`` low for a full cycle (two in B0). A
       load ends only at a beat with the last-beat bit.
     - Testbench run stream_offsets (both valids at offsets of -2 to +2
       cycles, random gaps in a load, every query checked against exactly one
       tree).
   * - R3
     - The bisection's upper bound started at 65535. A query whose ``h0`` was 3%
       low took nine walks and about 1,800 tests, and a query with a small ``h``
       ended at the cap.
     - High
     - ``h`` doubles or halves until the count has been seen on both sides,
       then bisects, so the first restart sets the bounds ``h0/2`` and
       ``2·h0``.
     - Testbench run radius (``h0`` at ±3%, ±20% and ×2 on uniform and
       clustered trees, restarts and cycles per query reported).
   * - R4
     - The throughput bound of 250 cycles per 800 tests was 25% looser than the
       stated 200 cycles, and four lanes drawing at random on four banks of one
       kind lose about a third of their requests.
     - High
     - The bound is 220 cycles. The issue logic avoids conflicts by rotating
       bank ownership (R16).
     - Testbench run workload, checked by the sign-off goal on cycles per 800
       tests.
   * - R5
     - The rule "lane count nearest 50,000 cells" picks 3 or 5 lanes on
       realistic counts, which gives 11 or 13 macros against the required 12,
       and 3 lanes cannot reach the rate.
     - High
     - ``NUM_LANES`` is 4. Three lanes come nearer the planned size but give
       11 macros and miss the rate, and five give 13 macros. The planned size
       of about 50,000 instances is corrected to the measured count, with
       neither padding nor cuts.
     - Trial synthesis by unit at 3, 4 and 5 lanes (51,246, 65,900 and 81,168
       cells with 11, 12 and 13 macros), synthesis of the RTL at commit
       3a5355e (66,709 cells, 15,118 registers), and the floorplan check in
       continuous integration, which counts 12 macros.
   * - R6
     - The B0 cap event is a one-cycle core pulse. A fabric flop sampling it
       catches it only about 56% of the time, and a write-one-to-clear had no
       path to the core.
     - High
     - The cap sticky bit lives in the core beside the error sticky bits. It is
       cleared through the configuration copy and read through the snapshot,
       both 32 bits wide in A0 with their spare bits kept.
     - Testbench run ahb for the A0 sticky bits. In B0, run ahb sets the bit
       by a capped query, holds it across further queries and clears it by
       writing one, with the clear moved over 41 offsets across one cap event;
       the race test places an event one cycle before, in and after the
       clear's cycle. ``make check-b0-spares`` counts 12 spare cells for the
       change.
   * - R7
     - B0 accepting a beat one cycle after ready loses a beat from the present
       DMA. Ready falls while the DMA waits and rises later, the DMA sees a
       transfer and the engine has missed it.
     - High
     - B0 keeps the same-cycle handshake as its default and gains configuration
       bit 22, a bit kept in A0, which selects acceptance one cycle after
       ready.
     - B0 testbench run late_accept with a same-cycle and a late-sampling
       source at two free contexts and at one, random bubbles and releases,
       and run core_reset with a core reset in each cycle from 4 before to 11
       after a burst, on the B0 RTL and, in the sign-off command's gate-level
       check, on B0's routed netlist.
   * - R8
     - With ``rst_fabric_n`` behind a two-flop synchronizer, an AHB write in the
       first cycle after the reset was lost while the master saw OKAY. A low
       ``ahb_hreadyout`` during reset breaks AHB-Lite.
     - High
     - ``rst_fabric_n`` is ``HRESETn``, deasserted synchronously by the system
       and timed as an AHB input. ``ahb_hreadyout`` is 1 during reset.
     - Testbench runs ahb and fabric_reset (write in the first cycle after the
       reset with read-back, assertion on ``ahb_hreadyout`` during reset).
   * - R9
     - A regular 30 um grid of spare groups misses the bank channels, so the
       arbiters and hold buffers beside the macro pins were over 75 um from a
       group against the 25 um limit.
     - High
     - Two or three spare groups are placed by query along the center line of
       each bank channel.
     - Spare-distance script over every logic instance of the placed database.

Review of the revised architecture
==================================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - A fabric reset during a configuration copy resets the fabric's register
       while the core captures it. Its bits change at different times, and the
       running core can load a word that is half old and half default.
     - High
     - Each crossing sends its word from a holding register with no reset,
       loaded only while the request and the synchronized acknowledge are both
       low, in both directions.
     - Testbench runs fabric_reset (a reset in each cycle of a copy and of a
       snapshot) and both_resets, also from a random start state.
   * - R11
     - A core reset during a tree load clears the loading state while the SRAMs
       keep a mix of the old and new trees, and the next queries walk it.
     - High
     - The dispatch resets into ``LOADING`` and accepts queries only after a
       load's last beat. A load cut by a core reset is sent again from its
       first beat.
     - Testbench run core_reset (reset of 4 cycles in mid-load and in
       mid-traffic, reload, correct results).
   * - R12
     - In B0 a core reset returns the late-acceptance bit to its default while
       the DMA still samples late, and one query is accepted twice.
     - High
     - Already in A0, ``query_ready`` stays low after a core reset until the
       first configuration copy has completed.
     - Testbench run core_reset (no query accepted before the copy). In B0,
       run core_reset with late acceptance selected and a core reset in each
       cycle of a burst, on the RTL and the routed netlist.
   * - R13
     - In a subdomain with too few particles ``h`` keeps doubling, and the
       16-bit value wraps to 0.
     - High
     - ``h`` and its bounds clamp at 65535 before squaring, in the
       specification and in the reference model.
     - Testbench run corrupt (40-particle tree, ``h0`` = 8192 at the center, all
       40 emitted with the cap flag).
   * - R14
     - With a second candidate that can lose arbitration, a particle test can be
       counted twice, or missed when its walk has already been declared over.
     - High
     - No particle request is ever lost. Particles are read only from the
       owned bank, so a selected particle is always granted and is marked
       taken at selection. The count is accumulated in the compare stage, one
       test per cycle, and a walk ends only when none of its tests is in
       flight.
     - Testbench runs workload and backpressure (neighbor sets and the test
       counters compared exactly with the reference model).
   * - R15
     - Rotating bank ownership with fixed context slots gives each context the
       same owned bank forever, since 4 divides 8, so six contexts of a lane
       never reach the root. A free choice among siblings cannot be stored in a
       group entry, which holds only a next address and a count.
     - High
     - Contexts are no longer bound to slots. A lane picks any ready context
       whose next node lies in its owned bank, siblings keep their order, and
       only particles are chosen freely, within an aligned group of four with
       a taken mask.
     - Testbench run workload (every query completes, issue efficiency
       reported).
   * - R16
     - Change of the lane issue policy from the plan's fixed slots (R15) to
       three request classes with owned banks first. Without a slot, a context
       could be picked again before its previous node step has updated the
       stack, and a context whose bank is always taken by another could
       starve.
     - High
     - A context has one node step in flight, and its next one issues from
       cycle 8. The owned bank comes round every four cycles and a rotating
       priority serves the contexts within a class. A dropped request changes
       nothing and is retried two cycles later. Final-walk particle tests issue
       only with a result credit.
     - Testbench run workload (``FIGURE issue_efficiency`` and cycles per 800
       tests against the goal of 220) and the reference model's ``estimate``
       command.

Review of the committed specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The last load beat is transferred in cycle ``e``. With both ready flops
       loaded from the registered beat, ``query_ready`` rose in cycle ``e+2``
       while ``load_ready`` was still 1 in ``e+1``, so the two were 1 in
       adjacent cycles. A beat offered in ``e+1`` had no defined outcome. If
       written, it changed the tree under the first queries, and if dropped,
       the next load lost its first beat.
     - High
     - The dispatch state and both ready flops take ``load_valid`` and the
       last-beat bit from the pins. ``load_ready`` is 0 from ``e+1`` and
       ``query_ready`` can be 1 from ``e+2``. A beat offered in ``e+1`` drains
       the engine with no query accepted and is transferred in ``e+3`` as the
       first beat of a new load.
     - Assertions in every testbench run that the two ready outputs are never
       1 in the same or adjacent cycles and that ``load_ready`` is 0 in the
       second cycle after a last beat, and testbench run stream_offsets. No
       run yet offers a beat in the cycle right after a last beat.
   * - R18
     - With one context free, a query is transferred in cycle ``t``. The
       dispatch saw the transfer only through the registered ``query_valid``
       in ``t+1``, so the ready flop loaded at the end of ``t`` still counted
       the context as free, and a second query was transferred in ``t+1``
       into no context.
     - High
     - ``query_valid`` from the pin selects between two comparisons made in
       advance. ``query_ready`` is 1 in cycle ``n+1`` only when the free
       contexts, counting every query transferred up to cycle ``n``, are at
       least the threshold. The port timing allows this gate behind
       ``query_valid``.
     - Testbench run saturate (``result_ready`` low with ``query_valid`` held
       high, exactly 32 queries accepted, then releases one at a time), and the
       assertion in every run that no query is accepted without a free
       context.
   * - R19
     - A one-cycle fabric reset in the middle of a round clears the request.
       The core side, which has no reset, may already have seen it and raises
       its acknowledge afterwards. A request raised right after the reset is
       answered by that stale acknowledge, the fabric copies the snapshot while
       the core loads it, and every later round is one behind.
     - High
     - After a fabric reset both crossings raise no request, and the
       configuration copy does not reload its holding register, until the
       synchronized acknowledge has been low for 8 fabric cycles (16 ns),
       longer than the core takes to answer a cut request (about 12 ns).
     - Testbench run fabric_reset (a one-cycle reset in 16 successive cycles of
       a configuration round and of a snapshot, results and counters checked)
       and both_resets.
   * - R20
     - In B0 with late acceptance selected, a fabric reset alone returns
       configuration bit 22 to 0, and the core takes the default within two
       rounds while queries flow. At that point the DMA and the engine
       disagree on which cycle's ready counts, so one query is lost or
       accepted twice.
     - Medium
     - The core applies a change of bit 22 only while the dispatch is in
       ``LOADING`` (or before its first configuration copy, R31), and the host
       writes bit 22 before the last beat of a load.
     - B0 testbench run fabric_reset with late acceptance selected and 8
       fabric resets in mid-stream, then a probe of the rule in force before
       and after the next load, on the RTL and the routed netlist.
   * - R21
     - A ``CONFIG`` read whose address phase is the data phase of a ``CONFIG``
       write loads its read data at the edge that also writes the register,
       so it returned the old value.
     - Medium
     - The read data takes ``ahb_hwdata`` through a mux when the read follows
       a ``CONFIG`` write, so the read returns the written value. The port
       timing allows this path.
     - No testbench run yet. The ahb run reads ``CONFIG`` back only after an
       idle cycle and checks a write followed at once by a read only on
       ``STATUS``.
   * - R22
     - With ``result_ready`` low and queries of at most 8 beats, each summary
       enters its FIFO and frees its context, so 32 more queries are accepted
       while 32 summaries wait in the FIFOs and one in the output register. A
       host with a table of 32 tags then reuses a live tag.
     - Medium
     - The interface description states the bound of 65 queries without a
       transferred summary, and the integration notes ask the host to keep
       that many tags apart.
     - No run reaches the bound. It follows from the 8 credits per lane and
       the output register.
   * - R23
     - The B0 sticky bit follows the cap flag, which is also raised when ``h``
       cannot move or the bounds meet before ``r`` reaches the cap (the
       40-particle tree stops after 3 restarts). The requirement sets the bit
       when a query ends at the iteration cap.
     - Medium
     - None. In those cases no further restart can bring the count into the
       window, because each further walk repeats one already made, so the
       query would go on to end at the cap. The summary's restart count shows
       which stop was taken.
     - Testbench run corrupt (40-particle tree, cap flag with 3 restarts). B0
       netlist simulation to come with the B0 change.
   * - R24
     - The die was 236.196 um wide, not a multiple of the 0.192 um period of
       the reserved M7 tracks, so in an abutted row the reserved tracks of
       engine ``i`` lay 0.036·``i`` um off the top's grid, and the top's buses
       crossed the block's M7 wires.
     - Medium
     - The die is 244.80 um wide, 1,275 periods of 0.192 um. The reserved
       tracks lie at 0.016 + 0.192·``j`` um from the block's origin, and the
       integration notes place each engine's origin on a multiple of 0.192 um.
     - Floorplan check in continuous integration (every third M7 track blocked
       over the die, no supply shape on one).
   * - R25
     - With ``WINDOW_LO`` = 70 and ``WINDOW_HI`` = 60, a count of 65 is both
       below ``lo`` and above ``hi``. The rules did not say which applies,
       which changes ``h``, the restarts and the final ``h``.
     - Medium
     - ``n < lo`` is tested first, in the RTL and in the reference model, so
       such a count is taken as below.
     - Testbench run config (case config_inverted, results compared with the
       reference model).
   * - R26
     - The requirement shares the IR-drop limit between the levels of the
       hierarchy, whose drops add, but the plan gave the whole 2.5% to the
       block and did not say what cell power the check takes.
     - Medium
     - The chip's bumps land on the block's own M9 straps, so no grid of the
       top lies between bump and block and the block takes the whole 2.5%.
       The integration notes forbid top metal in that path. Cell power is that
       of the workload run on the final netlist.
     - Sign-off IR-drop check, fed over the M9 straps.
   * - R27
     - With five lanes, lane 4 owns the same banks as lane 0, so two requests
       that are always granted reach one single-port bank. Three lanes issue
       at most three tests per cycle, at least 267 cycles per 800 tests
       against the goal of 220.
     - Low
     - The specification states that only four lanes meet the function and
       the throughput. Three and five lanes serve only the trial synthesis.
     - Trial synthesis by unit (cell counts only) and the floorplan check in
       continuous integration, which counts 12 macros.
   * - R28
     - Three figures were wrong or unfounded. 40 um of wire at 0.17 fF/um is
       6.8 fF, not 6.9. The south pin span was given without the gap between
       the stack macros that it comes from. The grant rate of 99.6% divided
       the dropped requests by all tests, though only class-3 requests can be
       dropped.
     - Low
     - Corrected. The load has 6.8 fF of wire and 2.7 fF to spare. The south
       span is 43.1 um, the 45.1 um gap less 1 um at each macro, whose halos
       lie inside the core. The estimate is quoted as 627 dropped requests in
       156,203 tests, without a grant rate, since it does not count class-3
       requests apart.
     - The reference model's ``estimate`` command and the pin script.
   * - R29
     - On a 30 um grid the farthest point from a group is 21.2 um away in a
       straight line but 30 um along the axes, over the 25 um limit, and the
       plan named no metric.
     - Low
     - The distance is Euclidean, between the instance's center and the
       group's center. The spare-cell script places groups so that every logic
       instance lies within 22 um and fills in where the grid does not reach.
     - Spare-distance check in the layout flow's final checks, which reports
       the worst distance.

The third review also named points that the documents left open. Each is now
settled in the specification or the interface description:

* The cycles from a query's transfer to its context, in the specification,
  section Dispatch and loading.
* Whether an overflow is judged after the pop, and whether the walk bound counts
  selected or granted tests, in the specification, section Limits and errors.
* The priority between a summary and final-walk particle tests for a credit,
  and how long a summary waits, in the specification, section Results.
* A ``STATUS`` read or a clear cut off by a fabric reset, in the interface
  description, section Register port.
* The B0 register view of ``CONFIG`` bit 22 and ``STATUS`` bit 2, in the
  interface description, section Registers.
* The equivalence constraint for ``scan_out``, in the specification, section
  Modes and scan.
* ``FREE_CONTEXTS`` while an accepted query is still in the input register, in
  the interface description, section Registers.

The B0 netlist simulations come with the B0 change, and the spare-distance
check runs on the routed database.

Found in implementation
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - A fabric reset of one cycle at power-up. The core's acknowledge flops
       have no reset and start unknown, and a request answer takes about
       7.3 ns to settle (two ``clk_core`` synchronizer cycles, one to answer,
       two ``clk_fabric`` cycles back). A one-cycle reset ends before that, the
       fabric's settle counter takes the unknown, and in a four-state netlist
       simulation ``ahb_hreadyout`` stays unknown and the first ``STATUS`` read
       never ends.
     - Medium
     - The minimum fabric reset is 4 ``clk_fabric`` cycles (8 ns), which
       covers the settling time. Real hardware would settle by the 8-cycle
       guard alone, so the limit removes the simulation pessimism and gives the
       handshake a defined start.
     - Four-state reset check on the final and synthesized netlists
       (``make check-xprop``), and testbench runs fabric_reset and
       both_resets at the minimum length.
   * - R31
     - In B0, with late acceptance selected, the fabric clock stopped across a
       core reset and a tree reloaded at once, the load ends before the first
       configuration copy since the reset. The copy then arrives in
       ``QUERIES``, the core keeps the same-cycle rule while the source samples
       late, and one query is taken twice.
     - Medium
     - Up to the first configuration copy since its reset, the core takes bit
       22 as the word takes it at the same edge, so it takes the copy's bit
       with the copy. ``query_ready`` is low all that time, so no query moves
       under either rule, and the rule is right when ready first rises. One
       more spare gate. A first fix that took the word's bit only while no
       copy had arrived took the default and failed the same test.
     - B0 testbench run core_reset with the fabric clock stopped, a core
       reset and an immediate reload in late mode; it fails with the
       ``LOADING``-only rule.

Review of the speed grade 1066 plan
===================================

The plan of the speed grade 1066 (engine specification, section Speed grade
1066) was read against the requirements, its locked limits and the release
run's reports for faults in its budgets and targets. Each finding changed the
plan; each row names the run that covers it (record Speed grade 1066 closure).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A first set of limits scaled the core port budgets with the period
       (result output 515 ps instead of 610). The top's flops, drivers,
       repeaters and wires at the ports do not speed up, so a block passing
       515 ps would miss the top by about 95 ps on the result path, and the
       requirements' figures would be relaxed.
     - High
     - The grade's limits keep the requirements' absolute budgets (query
       input 445 ps, ``query_ready`` 500 ps, load input 500 ps, result output
       610 ps, ``result_ready`` 500 ps, AHB-Lite 1.0 ns); the grade's
       constraints give them unscaled, against the mean clock arrival.
     - The grade's sign-off ``constrained`` and ``slack`` checks under those
       budgets, and the per-class table of every port class at placement,
       after the tree, at global route and routed (runs G-1 to G-3). Result
       output +46.1 ps and ``result_ready`` +66.2 ps routed, with no skid
       buffer and no flop moved.
   * - G2
     - The plan budgeted 115 ps on one stage of the distance unit. Estimated
       from the 900 MHz layout, stages 3, 4, 5 and 6 are each 80 to 115 ps
       short at 0.9375 ns and none has a neighbour with slack, so moving a
       register boundary closes nothing.
     - High
     - Each stage is judged on its own, with no stage added to the node step
       and no retiming between stages; the means named for each stage are
       threshold-voltage mix, adders, sizing and placement.
     - The per-class table of runs G-1 to G-3: synthesized at the grade's
       period, every distance-unit stage met after the tree and routed
       (stages 3 to 6 at +35.4, +27.5, +33.4 and +35.7 ps in G-3), with no
       change of RTL, threshold-voltage rule or floorplan.
   * - G3
     - About 125 endpoints outside the distance unit fail on the same
       estimate: the push into the stack, the bank request, the dispatch ready
       with B0's logic, the test counters and credits, the radius controller.
       Both ends of the 8-cycle recurrence are among them.
     - High
     - Every class is listed with its figure before work starts, stages 0
       and 7 close within their cycles, and ``query_ready`` is timed with
       B0's logic in.
     - The same table (stage 7 +33.2 ps, stage 0 +43.4 ps, dispatch +129.6
       ps, counters and credits +37.4 ps, radius +30.4 ps in G-3), and the
       locked testbench with B0's patch on the grade's RTL and routed netlist
       in the grade's sign-off run (bench and gatesim), where every query's
       results match the reference model and the workload's cycles per 800
       tests are held to the goal of at most 220. The node step keeps its 8
       cycles because the grade's RTL is B0's, unchanged, and its routed
       netlist is proved equal to that RTL (``make g1066-equiv``).

Review of the bump offsets and the grade's grid
===============================================

The engine specification's section Power grid was reviewed twice. First, with
the requirements, the plan and the release run's figures, for faults common
to every released level (rows C2 and C3). Then the grade's grid change was
read by one reader with only the requirements, that section and the change
(rows P1 to P8). Each row names the run or check that covers it (record IR
drop at the bump offsets).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C2
     - The bump grid falls on each engine of the array at another offset, and
       every level was judged at one offset only. A0's tile takes 20 VDD pads
       (168 feed points) there, and 12 at other offsets; VSS falls from 130
       feed points. The grade's VSS margin was 0.08 points at the judged
       offset. A sweep of offsets in 5 um steps misses the narrowest window.
     - High
     - Worst offsets found exactly from the breakpoints (a pad's edge over a
       strap, a feed point over a strap's end), per rail, ranked by feed
       points and longest way; each level's sign-off configuration takes its
       worst offset's feed points. A level that misses gets a stronger grid
       (the grade in its own flow; B0 would get a metal-only revision B1),
       and A0 would keep a listed miss.
     - ``make check-bump-offsets`` (the ranking against a 0.05 um sweep, four
       bad inputs that must fail); the power and IR runs of candidates c1 to
       c4 on each level (worst: A0 and B0 2.24% VDD, 1.98% VSS; the grade on
       A0's grid 2.66% VDD and 2.60% VSS, over the limit); each level's
       sign-off run at its worst offsets in the release run.
   * - C3
     - Judging a second offset as a second full sign-off run per level would
       add about 40 minutes a level to a release run that took 3 h 51 min,
       and merging two offsets' points into one source list would judge a
       milder case.
     - Medium
     - One offset per rail in each configuration, the worst; candidates
       judged with the power and IR checks alone; independent levels run
       side by side in ``make signoff``.
     - The candidate runs' times (14 to 25 minutes each, side by side) and
       the release run's wall time in its record.
   * - P1
     - The grade's VSS miss at G-3 (2.60%) sat on a cluster of clock buffers
       at the top edge, which macro straps do not reach; the trial's VSS
       figures could be read as taken at VDD's offsets.
     - High
     - Each rail is judged at candidates of its own ranking (VSS ranks 1, 3
       and 5) and at the case farthest from its worst place, on the final
       layout. The clock-buffer cluster of G-3 is not in G-4's placement, and
       nothing in the grid prevents another: that weakness is listed.
     - The grade's runs c1 to c4 on G-6 (record), and its sign-off run at
       its worst offsets.
   * - P2
     - With the offset counted from each macro's edge, strap centres fell off
       the M5 tracks (by 0.012 to 0.024 um), and an off-track strap blocks one
       more signal track.
     - Medium
     - ``-snap_to_grid`` on the macro straps.
     - ``make check-g1066-macro-straps``: every macro strap's centre on an M5
       track (G-6: all 12 macros).
   * - P3
     - At a quarter pitch from the edge, a stack's last VSS strap stood 0.052
       um past the macro's edge, over the pins' end by 0.020 um, without vias
       (176 warnings of a missing via in trial G-T1's grid log).
     - Medium
     - The first strap's centre 0.42 um from the macro's edge, which keeps
       every strap inside the pins' span on both macros (7 VDD and 7 VSS
       straps on a stack).
     - ``make check-g1066-macro-straps`` (every strap inside the span, with a
       via down to the pins); no missing-via warning in the grid log of G-4
       and G-6.
   * - P4
     - The core grid's M5 straps stop at a macro's halo, so the rows just
       above or below a macro lose the rails' via stacks over the macro's
       width.
     - Medium
     - No change to the grid: the rows are fed along their rails from the
       straps beside the macro, and their drop is part of the figure judged.
     - The grade's IR runs on G-6: the worst VSS standard cell at the worst
       offset is a clock buffer in the first row above a stack's halo, 10.1
       mV (1.44%), under the stack macro's 12.9 mV; the worst pins of both
       rails stay the stack macros.
   * - P5
     - The macro straps take 5 or 6 of every 12 M5 tracks over the macros
       (about 11% before), tracks that signals cross the macros on.
     - Medium
     - Kept at 1.152 um, judged by routing and timing; a wider pitch would
       halve the straps over a stack.
     - G-6: global routing 23 tracks over derated capacity (G-3: 23), no
       router violation, setup +19.1 ps in the flow's final report and +25.0
       ps in sign-off (G-3: +40.4 ps), and the grade's sign-off routing and
       slack checks.
   * - P6
     - The grade's settings reach the power-grid script through the
       environment, so a setting left in the shell would change A0.
     - Low
     - A0's flow settings set it empty.
     - A0's floorplan with the setting in the shell gave a power-grid DEF
       byte-identical to A0's; A0's and B0's final DEFs in the release run.
   * - P7
     - The specification's first text claimed a strap within 0.6 um of every
       pin point, 8 VSS straps on a stack, and named its heading twice.
     - Low
     - Corrected: straps every 0.576 um across the pins, 7 of each rail on a
       stack and 12 to 15 on a bank.
     - The specification's section Power grid against G-4's check output.
   * - P8
     - Nothing showed that the straps are in place in the final layout.
     - Medium
     - A check of the routed DEF.
     - ``make check-g1066-macro-straps`` in ``make check-g1066``: passes on
       G-4 and G-6, fails on A0's layout (no macro has more than one strap
       of a rail).

Review of revision C0's power plan
==================================

The plan's section Revision C0 and its draft limits (A0's with a goal of at
most 90.0 mW on the sign-off power figure) were read by one reader with the
requirements and the release 1.2 records. All four findings are serious. The
draft limits were withdrawn and the plan corrected before C0's work starts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The macros' timing views charge 1.345 pJ on every clock edge whatever
       the chip enable, about 39 mW over the 16 clock pins on top of the
       limits' 40 mW, while the standard cells draw about 19 mW. A goal of
       90.0 mW asked for about 40% of the cells, and gating idle macros'
       clocks would have met it from the views' clock energy alone.
     - High
     - C0's target is the cells' power (``power_mw - macro_power_mw``), the
       macro part is recorded and may not rise, and the macros' clocks are
       not gated.
     - Record Power breakdown of B0: macro part per macro from run W-B0,
       40.00 mW fixed and 38.70 mW clock-pin energy of 81.16 mW; cells
       18.98 mW.
   * - W2
     - The power figure averaged the whole workload run, of which the
       saturated window is under half, so busy power and static IR drop
       read low on every released level, and idle-time gating would look
       better than it is.
     - High
     - Power and IR of every level over the window
       (``window_start_ns`` to ``window_end_ns``); C0's goal set from B0's
       window figure.
     - Record Power and IR over the saturated window: runs W-A0, W-B0 and
       W-G6 beside release 1.2's whole-run figures; all under 2.5%.
   * - W3
     - The block leaks well under 1 mW, so threshold-voltage moves cannot
       help, and a slack-driven downsizing pass shrinks ``scan_en``, reset
       and spare nets that never switch, eating the slew margin that two
       ``scan_en`` inverters of the grade already lacked.
     - High
     - Threshold moves count as no saving. Downsizing only on nets that
       toggle in the workload, with ``scan_en``, resets and spares excluded.
     - B0's cells leak 0.081 mW in run W-B0 (record Power breakdown of B0).
       The flow's timer read no slew on the constant ``scan_en`` nets; the
       routed ECO stage now lifts their case analysis while it repairs slew
       (record Slew of the grade's scan enable inverters,
       ``make check-g1066-scan-enable-slew``). The sign-off slew check after
       C0's resize stage comes with C0.
   * - W4
     - The testbench matches result beats by tag and reports cycles as
       window averages, and equivalence compares C0's netlist with C0's own
       RTL, so an enable that misses a rare case can move a beat by a cycle
       and pass every listed check.
     - High
     - A lockstep simulation of B0's and C0's RTL comparing every output in
       every cycle on every run and seed, resets included, repeated on C0's
       final netlist.
     - ``make lockstep-sim4``: 33 of 33 runs (eleven runs, seeds 1 to 3)
       on C0's RTL, and the twelfth run (late_accept), left out of its list
       until 2026-12-25, 3 of 3 for seeds 1 to 3; ``make lockstep-netlist``: 4 of 4 (workload and the three
       reset runs) on C0-2's routed netlist; ``make lockstep-self-test``: a
       context gate's enable delayed by a cycle fails it. ``make
       gate-proof`` proves the gates against B0 by induction (record Power
       recovery of C0).

Review of revision C0's goal
============================

One reader, with the requirements, the plan's Revision C0 section and its
draft goal (the cells' power at most 15.2 mW over the window, 20% below B0's
18.98 mW, and the macro part at most 81.2 mW), the draft limits and B0's
breakdown, checked the goal against the measured budgets. The limits were
corrected before C0's work started.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W5
     - The goal asked for 3.78 mW, the centre of the plan's own estimate,
       which left out the added gates' cost (about 0.2 mW) and rested about
       1 mW on a leaf clock wire figure (0.35 uW a flop) that B0's breakdown
       never measured. Counted at the flops' clock pins only, the means save
       2.9 to 3.5 mW and the goal is missed.
     - High
     - Goal at the netted lower sum, 2.99 mW (``power_mw - 80.251`` at most
       16.9 mW): gates' cost counted, result registers added, leaf wire at
       half the estimate.
     - Record Power recovery of C0: each means' expected and measured
       saving, and the leaf clock wire per flop of C0's layout.
   * - W6
     - The macro part may rise by 0.04 mW, but 0.91 mW of it is the switching
       of the macros' output nets, which moves with placement and buffering
       (the four banks read at one rate and draw 0.05 to 0.22 mW). A bank
       placed farther from its loads fails the bound while total power falls.
     - High
     - One goal on all that layout and traffic move, ``power_mw - 80.251``,
       and a floor of 80.25 mW on the macro part, so that the fixed part is
       kept and the macros' clocks stay ungated.
     - C0's sign-off goals; the record's macro part per macro against
       B0's.

Review of revision C0's gating plan
===================================

One reader who had no part in the gating plan, with the specification, the
architecture's Revision C0 section and the plan, worked cases through B0's
RTL against each split enable, each new gate's reset and scan behaviour and
each enable's setup at SS. No enable was found to miss an event. The plan was
corrected for every row before the RTL patches were written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The query beat's gate took the port's ``query_valid``, which the
       workload holds high until each query is taken, so the gate stood open
       in every cycle of the window and saved nothing.
     - Medium
     - Enable ``query_valid & (query_ready | query_ready_seen)`` (the
       dispatch's ``query_capture``), which covers a beat taken under either
       acceptance rule.
     - Lockstep simulation on every run, backpressure and config among them;
       the gate's open share in C0's record.
   * - G2
     - The plan gave no total; the reviewer's estimate of its means came to
       2.97 mW against the goal's 2.99 mW, with the stack and stream split
       unestimated and the count group's open share understated.
     - Medium
     - A totals table in the plan (3.10 mW with G1 and G3 taken), each means'
       open share estimated, the added gates counted (193).
     - Record Power recovery of C0: expected against measured, per means.
   * - G3
     - The lanes' summary registers (13 bits each) and the load beat's
       target and address bits (11) load rarely or take the port's idle data,
       and were left ungated.
     - Low
     - A summary gate per lane (``rst | summary_go | query_done_q``); the
       load beat group takes all 98 bits.
     - ``make gate-proof`` (the lane with its summary invariant); lockstep
       simulation.
   * - G4
     - The specification says every gate is enabled in reset; in C0 only the
       gates of registers with a reset are.
     - Low
     - The specification's Revision C0 section states the rule.
     - Specification, section Revision C0.
   * - G5
     - The issue and drop terms that reach the control and stream gates
       start on the lane's longest paths, which B0 already ended at its one
       context gate.
     - Low
     - The worst clock gating setup of each gate class is listed.
     - Sign-off timing of C0 at SS (record Power recovery of C0).
   * - G6
     - The paths from ``query_valid`` and ``load_valid`` to their gates are
       outside the specification's port table.
     - Low
     - Both paths are named in the specification's Revision C0 section, and
       the port registers are timed at the gated clock.
     - Sign-off timing and port checks of C0.
   * - G7
     - The lockstep proves only what the testbench reaches; coincidences such
       as a reset during a radius write are hit by chance.
     - Medium
     - Split blocks keep B0's next-state expressions and priority, and a
       formal check proves C0 against B0 with the gates as load enables.
     - ``make gate-proof``: eight modules proven by induction with registers
       matched by name; the radius controller's outputs by 3-induction; the
       top's beat registers and the radius controller's held registers equal
       whenever they are read, on output-level miters of the top and the lane
       (``make gate-proof-held``). ``make gate-proof-fault``: five planted
       enable faults caught.
   * - G8
     - The kit's gate model keeps its state when its enable is X, so an X
       enable never shows in simulation; ``scan_out`` differs between a
       stitched netlist and the RTL.
     - Low
     - Outputs compared with case equality; ``scan_out`` left out of the
       netlist comparison.
     - Lockstep simulation (four-state on the netlist).
   * - G9
     - The radius controller's held registers are unobservable by trace, but
       unchecked.
     - Low
     - Its outputs are compared in every write cycle.
     - ``make gate-proof``: the radius controller's output-level proof, and
       the lane's miter, which holds each held register equal whenever it is
       read.

Review of revision C1's plan
============================

The plan for revision C1 (architecture, section Revision C1) was worked
through both acceptance rules, the drain and the load, each reset alone and
together, and the metal-change budget, with the existing interface,
specification, RTL and patches. No fault was found in the hold's protocol;
the estimate was about 11 gates and 2 flops for the hold and about 5 gates
for ``HELD``. The plan was corrected for each row before the patches were
written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 31 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The inherited register run writes ``CONFIG`` = 0xFFFF_FFFF and
       expects the mask 0x007F_FFFF back, so C1 reads bit 23 back and holds
       the stream; a lockstep of C0 against C1 with bit 23 never written
       fails on its first seed.
     - Medium
     - C1's testbench patch widens the mask to bit 23 and releases the hold
       after the all-ones write; the lockstep drives ``ahb_hwdata[23]`` to 0
       in both engines, runs every inherited run and seed, and names the hold
       phases that it leaves out.
     - ``make lockstep-c1-sim4``: 36 of 36 (twelve runs, seeds 1 to 3);
       without the tie the register run fails at the read-back. The ahb run
       on C1 passes with the widened mask.
   * - Q2
     - A fabric reset shortly after a round's request: the holding register
       has no reset, the core captures the old word with bit 23 at 1, and the
       defaults arrive only with the second copy, so ``HELD`` can read 1 while
       ``CONFIG`` reads 0.
     - Low
     - The specification says that the hold is released within two
       configuration copies and that ``HELD`` can read 1 until then.
     - C1's fabric_reset run: a fabric reset in each of 16 fabric cycles
       after a round's request with the hold set, checked against the rule.
   * - Q3
     - The plan asked for the core's ``word[23]`` to be tie-driven in C0; it
       loads from ``hold[23]`` at capture, and only ``hold[23]``'s input
       loads 0. Wiring ``hold[23]`` straight to the core would be an
       unsynchronized crossing.
     - Low
     - Precondition restated: ``hold[23]`` kept and loading 0, ``word[23]``
       kept and loaded from it at capture, so the copy reuses the capture
       path and its bound.
     - C0's final netlist read before the patch (record Revision C1);
       C1's sign-off crossings check passes with no constraint added.

Results
=======

Every testbench run named in the tables (workload, saturate, stream_offsets,
radius, corrupt, ahb, core_reset, fabric_reset, both_resets, config,
backpressure) passed in the sign-off command's bench and gate-level checks on
layout run 10, with the RTL at commit 3a5355e. The throughput row (R4) measured
205.2 cycles per 800 tests in the workload run. The four-state reset check, the
scan shift check and the spare-distance check (R9, R29, R30) passed on the same
layout, the worst spare distance being 17.1 um. The B0 rows (R6, R7, R12, R20)
name netlist simulations of the B0 change, which is not built, so they have not
run.
