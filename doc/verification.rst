===============================
Tombua-NSE engine verification
===============================

The RTL of the engine is verified by one self-checking testbench,
``nse_engine_tb``, which holds the engine once as ``dut`` and works only at its
ports. It drives the query and load streams as the DMA does, takes the result
stream as the host does and reads and writes the registers as an AHB-Lite
master. Every expected result comes from the reference model, which gives each
query's summary beat, the IDs of its neighbors and its exact node and particle
test counts. The case generator builds the trees and queries, runs them through
the model and writes the load beats, query beats and expected results that the
testbench reads (``make cases``). The generated files are committed with the
generator and are never edited by hand.

Each run is one entry of the testbench's plusargs in the design description.
The sign-off command builds the testbench once and runs it once for each entry,
and a run passes when its last line is ``BENCH PASS``.

Checks in every run
===================

The testbench changes the core inputs and samples the core outputs at the
falling edge of ``clk_core``. It checks in every run:

* Every summary beat against the model's, bit for bit, with the tag that the
  testbench gave the query. The summary must follow exactly the expected
  neighbor beats, each received once.
* ``query_ready`` against the free-context count of the specification, section
  Dispatch and loading. It must be 0 outside the query state and whenever every
  context may still be held, and 1 in the query state whenever at least one
  context is surely free.
* ``load_ready`` exactly in the loading state, never with ``query_ready`` in the
  same or in adjacent cycles, 0 in the two cycles after the last load beat, and
  1 once a drain has no context busy and ``query_ready`` has been 0 for two
  cycles.
* ``result_valid`` and ``result_data`` held until the beat is taken, and
  ``query_ready``, ``load_ready`` and ``result_valid`` at 0 during a core
  reset.
* The AHB-Lite outputs during a fabric reset, OKAY on every transfer, no wait
  state except on a ``STATUS`` read, and a ``STATUS`` read within 64 fabric
  cycles at the nominal core clock.
* At the end of each part of a run, the eight counters against the model's
  totals and ``STATUS`` against the expected sticky bits, free count and load
  state.

A run fails when work is pending and no beat has been transferred for 40,000
core cycles, and after 500 us of simulated time.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - 128 typical queries on the uniform tree of 1,024 particles, with the
       cycles per query, tests per query and issue efficiency measured from
       the 24th to the 88th summary.
   * - saturate
     - ``result_ready`` held low: one query at a time with the free count read
       from ``STATUS``, exactly 32 queries accepted, the result merge's
       round-robin with every lane FIFO full, and releases under back-pressure.
       Then the issue rotation on the chain tree (see Issue rotation).
   * - stream_offsets
     - A query and a load raised in the same cycle, and loads requested from 2
       cycles before to 2 cycles after a query burst, with 0 or 4 queries in
       flight, on two trees of 256 particles and with gaps between load beats.
   * - radius
     - The radius controller from ``h0`` at +3%, -3%, +20%, -20% and twice the
       radius of 64 neighbors, on the uniform and on the clustered tree.
   * - corrupt
     - A tree whose child pointer loops back (walk-bound error), a group chain
       20 deep (stack overflow), a tree of 40 particles with ``h`` clamped at
       65535, a stack overflow in every context, the stack depth tree (see
       Stack depth), and walks of exactly 2,048 tests and of more tests that end
       at the bound.
   * - ahb
     - Reset values, ``CONFIG`` fields, transfers that must not write, a read in
       the data phase of a write, SEQ transfers, HREADY held low by another
       slave, transfer sizes, transfers around fabric resets, the sticky error
       bits and their clear, and ``STATUS`` reads right behind writes at the
       nominal core clock and at 7 ns.
   * - core_reset
     - Core resets in mid-traffic, in mid-load, during a snapshot and in each
       cycle of a snapshot and of a configuration copy, and no query accepted
       while the fabric clock is stopped after a core reset.
   * - fabric_reset
     - Fabric resets in each cycle of a configuration round with a write right
       after, in each cycle of a snapshot, and the configuration back to its
       defaults.
   * - both_resets
     - Core and fabric resets in mid-traffic, together and overlapping in four
       orders.
   * - config
     - The same queries under six configurations (a window of 64 to 64, 20 to
       40, 100 to 130, a restart cap of 0, an inverted window and the default),
       particles and leaf boxes at exactly ``h²`` and ``h² + 1``, and summaries
       with a count of 1,024.
   * - backpressure
     - 64 queries on the clustered tree with ``result_ready`` at 40%, gaps in
       the query stream and gaps between load beats. Then the service order:
       256 summary-only queries with one result transfer every 25 cycles and
       256 queries that restart to their stop on a root leaf of 12 particles,
       each query held in every cycle to a wait bound from the lane's eight
       contexts; and a cap of 11 cut to 2 at a query's third restart, whose
       result must be the model's for a cap of 2 to 5.

The sign-off bench lists eleven of these runs, and B0's testbench adds a
twelfth, which is the most that the sign-off design check accepts. One more
run, counter_carry, is therefore run by ``make check-counter-carry`` in the
simulator on the RTL (and in CI), and not by the sign-off bench:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - counter_carry
     - 65,536 queries on a tree whose root is a leaf with an empty bucket,
       under a window of 0 to 511, so that each query ends after one node
       test in each of its two walks. ``QUERIES_DONE`` and ``NODE_TESTS``
       carry into their high halves, and every counter is then read against
       the exact totals.

Issue rotation
--------------

The chain tree has 64 nodes, each with a single child at the next fourth
address, so that every node lies in node bank 0 and the last is a leaf with an
empty bucket. Each query walks the chain three times. 192 queries are sent
back to back, so all 32 contexts stay busy. Bank 0 reads one node per cycle, and
under a fair rotation each busy context gets a node step every 32 cycles on
average. The testbench therefore requires every summary within

    64 · (node tests of the query) + 200 · (restarts + 2)

core cycles of the query's transfer, which allows twice the fair share for
each node test and, for each walk, the radius controller's 20 cycles for each
of the lane's eight contexts. Every query of the chain tree makes 192 node tests
in three walks, so its limit is 12,888 cycles. In the saturate run at commit
df7d373 the longest summary latency was 9,237 cycles, 3,651 below the limit.
A lane whose class-1 rotation restarts from context 0 keeps serving its low
contexts while the stream lasts, and with mutant 100 the first summary over
the limit came 34,871 cycles after its transfer. The limit is not a worst case
derived from the issue policy, because a context that is dropped in class 3 in
the cycle before its lane owns bank 0 misses that cycle.

Stack depth
-----------

The stack depth tree nests 16 groups of eight nodes. In each group the first
child is internal and the other seven are leaves of one to five particles, so
every walk fills all 16 stack entries, spills and refills every entry below the
two top flops and tests every leaf on its way back. At depth 16 the first child
is a box of one unit around a trap point, whose push overflows, and the last
child pushes its eight leaves in place of its group. Queries at the trap
overflow in their first walk, queries offset from it by 2,000 to 6,000 units on
each axis overflow once ``h`` has doubled past the distance, and the other 16
queries complete with a full stack in every walk. A burst puts queries that
overflow and queries that complete into alternate contexts of every lane, and
a stream of 48 queries then reuses the contexts that overflowed. Every summary,
neighbor set and counter is checked against the model.

Coverage
========

The sign-off coverage check runs every testbench run on the RTL. The figures
are from its run at commit df7d373.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Measure
     - Required
     - Reached
     - Not reached
   * - Lines
     - 90%
     - 99.4% (700 of 704)
     - ``nse_dispatch.v`` line 90, ``nse_regport.v`` lines 135 to 137
   * - Branches
     - 90%
     - 99.4% (318 of 320)
     - the same two case items

The lines not reached are the default items of the dispatch's state case and of
the register port's ``STATUS`` read sequence. Both state registers are reset and
only ever loaded with named states, so no input reaches these items.

Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a run fails or hangs. The figures
are from its run at commit df7d373, in which mutant 100 failed the saturate run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Draw
     - Required
     - Caught
     - Proved equivalent
   * - All
     - 85%
     - 28 of 30 (93.3%)
     - 1
   * - Control
     - 70%
     - 19 of 20 (95.0%)
     - 1

Three mutants survive. The first two change no output of their lane, which
the project's own proofs show (see Survivor proofs), so no test can catch them.
The third is caught by the counter_carry run, which the sign-off bench does
not list.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 26
     - Bit 9 of ``top0`` cleared in the cycle in which a context overflows its
       stack.
     - After an overflow the context issues no further node step, and the
       only one that could update the stack is the one that overflowed.
       ``top0`` is next written by the radius controller at the start of a
       walk, before it is read. A core reset empties the stack, so ``top0`` is
       not read before that write either. The sign-off proof was undecided
       within its time limit. Proved to change no output of the lane, record
       Proofs of mutants 26 and 29.
   * - 29
     - ``top_last`` true also when the group's count of children left is 0.
     - A group enters the stack with 1 to 8 children left (the root group, or
       the population count of a non-zero child mask), and a group is advanced
       only while it has at least 2. A count of 0 can appear only in a stale
       ``top0``, after the last group has been popped or after a reset, and a
       context with an empty stack issues no node step, so ``top_last`` is then
       not used. As for mutant 26, the sign-off proof was undecided. Proved to
       change no output of the lane, record Proofs of mutants 26 and 29.
   * - 110
     - The carry into the high half of ``QUERIES_DONE`` lost.
     - The carry is first needed at the 65,536th summary. A query holds the
       radius controller of its lane for at least 22 cycles (19 at its start
       and 3 when its count is accepted), so the four controllers need at
       least 360,448 core cycles for 65,536 queries. The counter_carry run
       reaches that bound at 5.50 cycles per query and ends at 401 us of
       simulated time, below the 500 us limit of a run. It takes about 10 s
       in the simulator. It is not in the sign-off bench, whose list of runs
       is full, so the sign-off draw still counts the mutant as a survivor.
       With the carry held at 0 in counter 2, the run failed in the simulator
       and in Verilator (``BENCH FAIL counter_carry: QUERIES_DONE: read
       00000000 from 018, expected 00010000``). A sign-off mutant check of A0
       with the run added to the bench's list caught 20 of 20 control mutants,
       110 among them, but B0's design check then failed on 13 runs. And with the carry held at 0 in every counter
       ``make check-counter-carry`` failed on ``NODE_TESTS``. No gate-level
       run of it has been made; at the rate of the gate-level runs in the
       record Full sign-off of A0 (3.3 us per second) it would take about two
       minutes a start.

Survivor proofs
===============

``make check-survivors`` proves by k-induction that mutants 26 and 29 leave
every output of their lane unchanged. Each of the four checks under
``tests/formal`` is a SymbiYosys job, and the mutated contexts are copies of
the RTL made by ``tests/formal/mutate.py``. The checks take the core reset in
the first cycle, the same power-up state for both copies and the stack macro's
model. The radius controller and the distance unit are cut, so that their
outputs are free.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Statement
   * - Context gate
     - While the enable of the context's clock gate is low, no register of the
       context changes, so the other checks hold the gate open.
   * - Crossbar grant
     - With four lanes every owned request is granted, as the specification,
       section Lane issue policy, requires. It takes two lane properties that
       the pair check proves.
   * - Pair
     - A mutated context beside the original in the lane, on the original's
       inputs, gives the same outputs in every cycle, but ``node_address``
       while ``node_ready`` is low. It assumes the crossbar grant, and is
       also run in lanes 1 and 3 for the lane properties.
   * - View
     - Two lanes whose contexts and other units agree on their outputs, with
       the same exception, keep the same outputs and registers.

A proof passes only as a complete k-induction, and each check also runs one
planted fault that it must reject with a counterexample, in the same target.
A node step of the context left in the last pipeline stage at power-up is the
one case that the chain does not cover in full, and the record Proofs of
mutants 26 and 29 gives the argument for it.

Service-order proofs
====================

``make check-service-order`` proves by k-induction that, while a context
requests the radius controller or a summary and is not taken, no other context
of its lane is taken twice, so at most seven takes go to other contexts. The
proofs run on ``nse_radius`` with free inputs and on the whole lane with
``summary_request`` cut free, so they hold for requests that rise and drop in
any cycle. A core reset returns the pointer to context 7 and starts the count
again. The proofs bound the order of takes and not the cycles of a wait, which
depend on how long the controller is busy with each context and, for
summaries, on credits and neighbor beats, so the wait bounds of the
backpressure run remain a simulation check. Each proof must also fail with a
counterexample on a copy of its module with the lowest-first choice.

Checks seen to fail
===================

Each check added for the issue rotation and the stack depth was run once
against a copy of the RTL with a fault planted.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Fault
     - Failure
   * - Summary latency (saturate)
     - Mutant 100, the class-1 mask of lane 2 moved in every cycle
     - saturate: summary 34,871 cycles after its transfer, above 12,888
   * - Stack depth (corrupt)
     - A stack of 15 entries (``stack_full`` at a depth of 15)
     - corrupt: a completing query's summary with the overflow error
   * - Stack depth (corrupt)
     - The last child at depth 16 overflowing instead of pushing in place
     - corrupt: a completing query's summary with the overflow error
   * - Stack depth (corrupt)
     - The push that overflows spilled into entry 13 of the next context
     - corrupt: a neighbor beat received twice for a completing query

Revision B0
===========

B0's testbench is A0's with the patch ``eco/b0_testbench.patch``, which make
applies to a copy of the tree together with the RTL patch. It runs every A0 run,
with the checks that B0 changes (the ready threshold, ``STATUS`` bit 2,
``CONFIG`` bit 22) following the specification's section Revision B0, and one
more run, late_accept. The sign-off command runs it on B0's RTL and, at gate
level, on B0's synthesized and routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Check
   * - Threshold
     - In every cycle ``query_ready`` is 1 with at most 30 contexts held and 0
       with 31 or more. Run late_accept takes a same-cycle and a
       late-sampling source to two free contexts (ready stays 1) and to one
       (ready 0, nothing taken for 2,000 cycles); with ``query_valid`` held a
       same-cycle source gets exactly 31 queries accepted and a late one 32.
   * - Rule in force
     - A probe raises ``load_valid`` in one cycle and ``query_valid`` in the
       next, which only late acceptance takes. It runs before and after each
       load, after bit 22 is written while queries stream, after 8 fabric
       resets in mid-stream and the load that follows them, where the rule
       stays (run fabric_reset), after the host writes the bit again, and
       after a core reset (run core_reset).
   * - Fabric reset in a load
     - Run late_accept ends with a load of 1,001 beats that a fabric reset
       cuts 200 beats before its end, ``CONFIG`` and ``STATUS`` after it and
       80 queries sampled late, then the same with the fabric reset in the
       drain before a load; no result stream may stay silent for 2,000
       cycles while queries are in flight.
   * - No query lost or taken twice
     - The result checks of every run (tags in flight, neighbors received
       once, the no-progress watchdog), with random bubbles and releases and
       the stream owner offsets from -2 to +2 in late mode. Under late
       acceptance ``load_ready`` never rises before ``query_ready`` has been 0
       for three cycles, and ``query_ready`` never rises for a single cycle
       unless ``load_valid`` cuts it.
   * - Core reset in late mode
     - A core reset in each cycle from 4 before to 11 after a 12-query burst,
       and one with the fabric clock stopped and the tree reloaded at once
       (review table, R31); the next load brings the late rule back without a
       host write.
   * - Cap sticky bit
     - Set by a query that ends at the cap, held across queries inside the
       window and across writes of 0, cleared by writing 1 while bit 1 stays;
       the clear's write moves over 41 offsets across one cap event, and each
       outcome must agree with the event's place against the clear and the
       snapshot. ``CONFIG`` bit 22 reads back, also right behind its write,
       and a fabric reset returns it to 0.
   * - Event and clear in one cycle
     - The ports cannot place this case, so ``tests/b0/sticky_race_tb.sv``
       forces the events and the clear on B0's RTL one cycle before, in and
       one cycle after the clear's cycle, for bits 0, 1 and 2
       (``make check-b0-race``). An event in the clear's cycle wins.

Each B0 check was seen to fail on a copy of the B0 RTL with one fault planted:
the threshold back at 1, late acceptance applied outside ``LOADING``, the drain
not extended in late mode, a same-cycle transfer counted under the late rule,
bit 22 not carried to the core, ``CONFIG`` read-back without bit 22, the cap
bit never set, without its reset or without its clear, a clear that wins over
an event in its own cycle (the race test alone), and a clear held for a whole
round. The core reset with the fabric clock stopped fails with the
``LOADING``-only rule. The probe's own comparison and the sweep's two timing
checks were not seen failing on their own, because a wrong rule shows first as
a query lost or taken twice.

B0's routed netlist is proven equal to B0's RTL by ``make b0-equiv``. The
change script puts five of B0's registers (``late_accept``,
``query_ready_late``, ``late_select``, ``late_written`` and
``clears_waiting[2]``) into spare flip-flops, and the checker cannot pair
them by behaviour, since no ``CONFIG`` write reaches them in its own
simulation. ``flow/b0_spare_registers.txt`` names each by the net on its D
pin, and the checker's copy of the netlist gives those flip-flops the
registers' names. The renaming changes no connection: the same run reports a
difference with fault threshold_one planted, and gives no answer with two
names swapped in the table.

Speed grade 1066
================

The grade's RTL and testbench are B0's: make applies the patches of ``eco/``
to a copy of the tree (``make g1066-tree``), and no patch of the grade's own
exists, so the testbench, its B0 patch and its cases are those locked for the
grade. The sign-off command runs that testbench on the grade's RTL (bench,
coverage and mutants) and at gate level on its routed netlist (gatesim), with
the design description's clock at 0.9375 ns; the grade's record names the run
and its figures. The project's own checks on the grade's routed results
(``make check-g1066``) run the scan shift through all 8 chains and the
four-state reset of its final and synthesized netlists, hold its layout
targets (spares at 2%, SLVT share, chains, M7 reservation), prove its routed
netlist equal to its RTL, and compare its pins with A0's. Each was seen to
fail once on a bad input: the scan, reset, layout and equivalence checks on
faults planted in a copy of the grade's results by the grade's sign-off
configuration, and the pin comparison on the grade's first layout, whose
pins the pin placer had moved.

The grade's macro straps (``make check-g1066-macro-straps``, in ``make
check-g1066``) are checked on its routed DEF: at least 7 straps of each rail
over each stack macro and 12 over each bank macro, each on an M5 track,
inside the span of the macro's supply pins and with vias down to the pins
and up to M6. It was seen to fail on A0's routed DEF, which has no macro
straps (no macro with more than one strap of a rail).

Bump offsets
============

The finder of the bump grid's offsets (``scripts/bump_offsets.py``) has a
self-test on small made-up DEFs (``make check-bump-offsets``, in CI): its
fewest feed points per rail must equal those of a sweep in 0.05 um steps
through the listed origin, where a sweep in 5 um steps finds more; the file
it writes for ``rank:1`` must equal the one for the listed origin, with the
generator and the offsets in its header; and four bad inputs must fail with
their reason (a DEF without a die area, one without M9 straps of VSS, an
origin at which no feed point lies on a strap, a rank that does not exist).
The static IR drop itself is the sign-off command's; the candidates that
it judged and each level's worst offsets are in record IR drop at the bump
offsets.

Revision C0
===========

C0's testbench is B0's, unchanged: make applies the patches of ``eco/`` and
then C0's RTL patches of ``c0/`` to a copy of the tree (``make c0-tree``), and
C0 has no testbench patch, so the sign-off command runs B0's locked testbench
on C0's RTL (bench, coverage, mutants) and on its routed netlist (gatesim),
and the workload must give B0's cycle counts.

The testbench matches result beats by tag and reports cycles as window
averages, so a gate enable that misses a rare case could move a beat by a
cycle and still pass (design review, row W4). Three checks hold C0 to B0:

- Lockstep simulation (``make lockstep-sim4``, in CI). A wrapper takes the
  engine's place under the locked testbench, holds B0's RTL and C0's RTL
  (each copy's modules renamed by ``scripts/lockstep_rename.py``), drives both
  with the same inputs and the testbench from C0, and compares every output
  port just before each rising edge of either clock, in four states. Every
  run of the testbench runs for seeds 1 to 3 (late_accept, the twelfth, was
  left out of the list until 2026-12-25, and passed for seeds 1 to 3 when it
  was added); the resets alone, in mid-traffic
  and together are among them (core_reset, fabric_reset, both_resets). ``make
  lockstep`` runs the same in Verilator. ``make lockstep-netlist`` puts C0's
  routed netlist in place of its RTL for the workload and the three reset
  runs, with ``scan_out`` left out. ``make lockstep-self-test`` shows a
  wrapper with two equal copies pass and a copy of C0 whose count gate takes
  its enable a cycle late fail, with the port and cycle of the first
  difference.
- Formal proof of the gates (``make gate-proof``, in CI).
  ``scripts/gate_enables.py`` rewrites every clock gate of B0 and C0 as a load
  enable of its registers (``scan_en`` low), and Yosys proves each module of
  C0 equal to B0's by induction with the registers matched by name. The
  dispatch and the lane need one invariant each, proven on its own after a
  reset. The radius controller's registers that C0 holds while B0 reloads
  them, and the top's beat registers, differ by name in cycles in which
  nothing reads them, so the register-matched proof leaves them unproven by
  name; a cover run reaches such a difference for each of them one cycle
  after the reset. ``make gate-proof-held`` (in ``make gate-proof``) proves
  them on two output-level miters of B0 and C0, the top with its dispatch and
  loader and the lane with its radius controller and eight contexts, the
  other submodules cut as in the module proofs. From one power-up state and
  a reset, 3-induction holds every output, every cut submodule input and
  every other register equal in every cycle, and each register of the table
  below equal in the cycles in which it is read. The radius controller's own
  output miter (3-induction) is kept. ``make gate-proof-fault`` shows a term
  taken out of a context gate's enable (the count's ``particle_inside``, the
  control's reset) caught, and ``make gate-proof-held-fault`` three more (the
  query capture without ``query_ready_seen``, the load beat's gate opened a
  cycle late, the multiplier's enable without the decide state), each with a
  counterexample at the input of a lane, the crossbar or the issue unit. The
  module proofs alone pass the first two of these.

  .. list-table::
     :header-rows: 1
     :widths: 34 22 30 14

     * - Registers
       - May differ from B0
       - Proven equal
       - Miter
     * - ``query_data_q``
       - while no beat can be taken
       - on the dispatch's ``query_accept``
       - top
     * - ``load_target_q``, ``load_address_q``, ``load_record_q``
       - while ``load_valid`` is low
       - on the loader's ``load_accept``
       - top
     * - ``selected``, ``init``, ``h_q``, ``lower_q``, ``upper_q``,
         ``below_q``, ``above_q``, ``restarts_q``, ``count``, ``restart_q``,
         ``square_q``
       - in idle
       - in decide, check, multiply and write
       - lane
     * - ``product``, ``step``
       - in idle and decide
       - in check, multiply and write
       - lane

  Both miters assume one power-up state shared by B0 and C0, since registers
  without a reset load during the reset from their power-up values, and the
  cut submodules equal, as the module proofs do.
- The sign-off command's equivalence holds C0's netlist against C0's RTL, and
  ``make check-c0`` runs the project's checks on C0's routed results as on the
  grade's, with C0's own reference for the scan enable slew.

C0's spare flops must stay ungated (Specification, section Revision C0). The
layout check's spare-group item (``spare_groups``, in ``make check``, ``make
check-b0``, ``make check-g1066`` and ``make check-c0``) follows each spare
flop's clock net up through the tree's buffers and inverters to the clock
port and fails if a clock gate (a cell named ``ICG*``) drives it on the way.
On the layouts of release 1.3 it found all 102 spare flops of A0, B0, the
grade and C0 on leaves that no gate drives. ``make check-faults
CHECK_FAULTS=spare_flop_gated`` plants the fault in a copy of a final DEF
(the first spare flop clocked from a gate's output) and was seen to fail the
item with one flop behind a gate, on A0's DEF and, with ``CHECK_RESULTS`` set
to C0's results, on C0's. This part of the item came after release 1.3's
commit; the release run's checks held the spare flops to clock leaves and
chains only.

The scripts the checks rest on have their own tests: the lockstep's renamer,
wrapper generator and verdicts (``make lockstep-script-tests``), and the
rewrite of the gates, which refuses a gated clock that it cannot rewrite.

Revision C1
===========

C1's RTL and testbench are C0's with the patches of ``c1/`` (``make
c1-tree``). The testbench patch was written from the specification's section
Revision C1, apart from the RTL patches. Its checks are phases appended to
five inherited runs, so the bench keeps its twelve runs and each run behaves
as C0's up to its C1 phase.

Two monitors work in every run. One follows ``CONFIG`` bit 23 on the bus and
places the core's copy from ``query_ready``; ``query_ready`` must be 0 in
each cycle after one with the copy at 1, and must stay 0 after a core reset
while the fabric holds the bit. The other judges ``HELD`` in every
``STATUS`` read by the specification's rule. The snapshot's cycle does not
show at the ports, so ``HELD`` must match the rule in one cycle between the
read's address phase and its completion, with a context counted as busy from
the second to the twentieth cycle after its transfer and as free once its
summary has left the port. A read of ``HELD`` at 1 also needs ``BUSY`` at 0,
32 free contexts and ``CONFIG_RECEIVED``, and no query may be transferred
after it while bit 23 stays 1. The reference model gives the rule cycle by
cycle (``python3 model/nse_model.py hold``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - C1 phase
   * - ahb
     - Reads bit 23 back (mask 0x00FF_FFFF) and releases the all-ones write
       (design review, Q1); ``QUERY_HOLD``'s read-back, its fabric reset, and
       ``HELD`` unchanged by ``STATUS`` writes.
   * - late_accept
     - The hold set at six points of a burst under each acceptance rule, with
       a late query in the cycle in which ``query_ready`` falls, and once at
       the threshold.
   * - config
     - The host sequence twice with the source never stopped, each result
       matching the model under the word in force when the query was
       accepted; then the hold across three loads.
   * - core_reset
     - A core reset with the hold set, also with ``clk_fabric`` stopped, so
       that the first copy brings the hold with ``CONFIG_RECEIVED``; the first
       ``STATUS`` read swept across the first copy.
   * - fabric_reset
     - A fabric reset in mid-stream and in each of 16 fabric cycles after a
       round's request (design review, Q2): ``CONFIG`` reads the default
       first, ``query_ready`` returns within 1,000 ns, and a ``STATUS`` read
       behind a write shows ``HELD`` at 0.

All twelve runs passed on C1's RTL in the four-state simulator (``make
c1-sim``) and in the sign-off command's bench (record Revision C1).

Lockstep of C0 against C1 (``make lockstep-c1-sim4``, in CI). The wrapper of
the C0 lockstep holds C0's and C1's RTL under C0's testbench and compares all
eight outputs just before each rising edge of either clock, in four states,
on all twelve runs for seeds 1 to 3. It drives ``ahb_hwdata[23]`` to 0 into
both engines on every transfer: C1 reads that bit only on a ``CONFIG`` write
and C0 never, so ``QUERY_HOLD`` stays 0, as the plan's "driven 0 on
``CONFIG`` writes" asks. All 36 runs passed (5,732,254 cycles compared), and
the same 36 in Verilator (``make lockstep-c1``, not in CI). ``make
lockstep-c1-netlist`` puts C1's routed netlist in place of its RTL for the
workload and the three reset runs, seed 1, with ``scan_out`` left out: 4 of 4
passed on layout C1-1. Left out are C1's own hold phases of its testbench,
which set ``QUERY_HOLD`` by design.

``make lockstep-c1-self-test`` shows a copy of C1 whose copy of bit 23 is 1
for one core cycle (edge 4,487 of the workload, seed 1) fail with the first
difference at ``query_ready``, while the testbench alone passes; C1 against
an identical copy of itself pass through the tie; and C1 without the tie fail
at the ``CONFIG`` read-back of the register run. The fault's cycle was
chosen on one probe of that run, so a change of the testbench's timing makes
the self-test fail loudly rather than pass. The testbench checks
``query_ready`` at the falling edge and stops at once, so a fault that it
catches shows as a testbench failure before the lockstep compares; the
runner counts the run as failed either way.

``make check-c1`` runs the project's checks on C1's routed results: the
spare count of each part (12 and 3, at most 30 each), the XOR against C0's
GDS (metal and vias only), equivalence of the routed netlist with C1's RTL,
the scan shift through all eight chains, the four-state reset of the final
and synthesized netlists, and the layout check with the spare share given as
a figure. C1's sign-off configuration plants three faults in copies of C1's
results, and the sign-off command's fault check saw each fail: spare overuse
(31 cells for ``HELD``), ``query_ready`` fed past the hold's gate
(equivalence fails), and a cell moved by one site (the XOR fails outside
metal).
