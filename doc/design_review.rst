========================
Tombua-NSE design review
========================

The plan was reviewed before any design work, by working concrete cases through
it and recomputing its budgets. The architecture was reviewed again after the
lane issue policy and the crossings had changed. Every row below is a fault
shown by a failing case, and the design was corrected for each. Testbench runs
are named as in the top-level testbench.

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
     - ``NUM_LANES`` stays 4 unless another value comes far nearer the planned
       size. A missed count corrects the planned size, with neither padding
       nor cuts.
     - Trial synthesis at 3, 4 and 5 lanes reported by unit, and the floorplan
       check in continuous integration, which counts 12 macros.
   * - R6
     - The B0 cap event is a one-cycle core pulse. A fabric flop sampling it
       catches it only about 56% of the time, and a write-one-to-clear had no
       path to the core.
     - High
     - The cap sticky bit lives in the core beside the error sticky bits. It is
       cleared through the configuration copy and read through the snapshot,
       both 32 bits wide in A0 with their spare bits kept.
     - Testbench run ahb for the A0 sticky bits. B0 netlist simulation with
       single cap events at every phase of ``clk_fabric``, a clear racing a new
       event, and a gate count of at most 30.
   * - R7
     - B0 accepting a beat one cycle after ready loses a beat from the present
       DMA. Ready falls while the DMA waits and rises later, the DMA sees a
       transfer and the engine has missed it.
     - High
     - B0 keeps the same-cycle handshake as its default and gains configuration
       bit 22, a bit kept in A0, which selects acceptance one cycle after
       ready.
     - B0 netlist simulation with a same-cycle DMA and a late-sampling one,
       random bubbles and releases, and a core reset in each cycle of a burst.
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
     - Testbench run core_reset (no query accepted before the copy). B0 netlist
       simulation with a core reset in each cycle of a burst.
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

The B0 netlist simulations come with the B0 change, and the spare-distance
script runs on the placed database.
