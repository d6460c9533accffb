=============================
Proofs of mutants 26 and 29
=============================

The sign-off mutant check leaves mutants 26 and 29 alive, and its own proof of
each was undecided within its time limit. Both change the stack top of one
context (``nse_lane_context``):

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Mutant
     - Place
     - Change
   * - 26
     - lane 2, context 3
     - Bit 9 of ``top0`` cleared in the cycle in which the context overflows
       its stack (``if (stack_full)``, line 280).
   * - 29
     - lane 0, context 2
     - ``top_left[0]`` stuck at 1 in ``top_left == 4'd1`` (line 120), so that
       ``top_last`` is also true for a count of 0.

Both are now proved to leave every output of their lane unchanged, by
``make check-survivors`` at commit d715f14 (SymbiYosys 0.68 with Yices,
k-induction at depth 4 and 2 threads).

Why the context alone is not enough
===================================

With free inputs the two copies of the context differ at their ports, and the
equivalence checker showed it at once. Mutant 26 differs on ``node_address``
after an overflow, since ``node_address`` is ``top0`` itself and an overflow
leaves ``node_ready`` low. Mutant 29 differs on ``node_address`` and, among 40
points, on ``spill``, ``refill`` and ``stack_index`` after a node step taken
with a count of 0, which the lane never sends. The proof is therefore made at the lane, which produces the context's
inputs. The equivalence checker was also run on the whole lane (lane 2, RTL
against the synthesized lane with mutant 26) and gave no answer after 449 s.
Its lines are kept in the tools description, section Survivor equivalence.

Checks
======

Each check is a SymbiYosys job under ``tests/formal``. The mutated contexts are
copies of ``rtl/nse_lane_context.v`` with the change applied by
``tests/formal/mutate.py``, which fails unless its text matches exactly once.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Check
     - Statement
     - Result
   * - Context gate
     - In a cycle in which the enable of the context's clock gate is low, no
       register of the context changes (all 257 bits). The other checks can
       therefore hold the gate open.
     - proved, 0 s
   * - Crossbar grant
     - In the engine's four lanes, every owned request is granted, given that
       each lane sends particle requests as owned and owned requests to the
       bank that the previous phase gave it.
     - proved, 0 s
   * - Pair 26, pair 29
     - In the lane, the mutated context beside the original and fed the
       original's inputs gives the same value on every output in every cycle,
       except ``node_address`` while ``node_ready`` is low. The lane issues a
       node step of the context only with ``node_ready`` high. Both lane
       properties that the crossbar grant check takes are proved here too,
       and mutant 26's pair is also run in lanes 1 and 3 so that they hold
       for all four lanes.
     - proved, 2 to 3 s each
   * - View 26, view 29
     - Two copies of the lane from one power-up state, whose contexts,
       radius controller, distance unit and stack give the same outputs
       (``node_address`` of the context under test excepted while its
       ``node_ready`` is low), keep the same outputs, registers and inputs of
       those units in every cycle.
     - proved, 5 s each

The pair checks rest on invariants that they prove with the equality itself.
At most one node step of the context is in the pipeline, and ``node_busy`` is
high exactly while one is. With a step in flight the stack is not empty and
has not overflowed. ``top0`` of the two copies differs only in bit 9, and only
while the context has overflowed or its stack is empty, with no step in
flight. Every count of children left is non-zero: in ``top0`` with a non-empty
stack, in ``top1`` with two or more levels, in the 14 stack entries below
those, in a refilled word and in every node record in the pipeline stages 4
to 7. The stack entries in use were all written since the last reset.

The radius controller and the distance unit are cut in the pair checks (their
outputs are free in every cycle), which admits more behaviour than the design
has. The contexts, the issue logic, the pipeline and the stack with its macro
model are the RTL.

Assumptions
===========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assumption
     - Ground
   * - The core reset is high in the first cycle, and both copies power up in
       the same state.
     - The specification, section Core reset, requires at least three reset
       edges after power-up. One is assumed.
   * - Every owned request is granted.
     - The specification, section Lane issue policy, and the crossbar grant
       check, for the engine's four lanes (``NUM_LANES`` of 4, as synthesis and
       the testbench use it).
   * - The context's clock gate is open.
     - The context gate check.
   * - The stack macro behaves as ``models/fakeregfile_128x64.v``.
     - The project's model of the macro, which the sign-off configuration
       also gives for it.

Without the grant assumption the pair check's induction fails, and a bounded
run of 30 cycles found why: a particle request of the context dropped in
stage 1 clears ``node_busy`` while the context's node step is still in the
pipeline (cycle 22 of the trace), after which a second node step can be
issued. The crossbar never drops an owned request, and particle requests are
always owned, so this cannot happen in the engine, but it would with more than
four lanes.

Power-up
--------

A node step of the context left in the last pipeline stage by the power-up
state can meet a stale ``top0`` in the reset cycle. Mutant 29 then drives other
values on ``spill``, ``refill`` and ``stack_index`` in that one cycle, which
can write one stack entry of the context and load the stack's read register
differently. The pair checks compare these three outputs in the reset cycle
only without such a step, so the chain above is proved for every other
power-up state, a start of zeros included. For that one case the argument is
not proved end to end. The entry so written lies in the context's own part of
the stack, the pair checks prove that every entry in use was written since the
last reset, and the read register is read only in the cycle after a read.

Seen to fail
============

Each check runs one planted fault in every ``make check-survivors`` and must
reject it with a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Fault
     - Failure
   * - Context gate
     - ``refill_valid`` left out of the gate's enable
     - a register changed with the gate closed, cycle 1
   * - Crossbar grant
     - two lanes with the same bank offset (as with eight lanes)
     - an owned request not granted, cycle 1
   * - Pair 26
     - bit 9 of ``top0`` cleared on a push that does not overflow
     - the copies' ``top0`` differ with a node step in flight, cycle 18
       (44 s)
   * - Pair 29
     - ``top_left[1]`` stuck at 1 in the same comparison, so ``top_last`` is
       never true
     - ``stack_index`` differs, cycle 10 (10 s)
   * - View
     - ``node_address`` of the context free also while ``node_ready`` is high
     - the issue logic's outputs to the contexts differ, cycle 0

The whole target took 79 s and 105 MB::

    PASS m26: proved by k-induction, 3 s
    PASS m29: proved by k-induction, 2 s
    PASS m26_lane1: proved by k-induction, 3 s
    PASS m26_lane3: proved by k-induction, 2 s
    PASS m26_open: rejected with a counterexample, 44 s
    PASS m29_bit1: rejected with a counterexample, 10 s
    PASS view26: proved by k-induction, 5 s
    PASS view29: proved by k-induction, 5 s

Not done
========

The proofs name lane 2, context 3 and lane 0, context 2, the places of the two
mutants, and mutant 26's pair check also runs in context 3 of lanes 1 and 3.
Other places were not run. No run showed the mutant's change
being reached: a cover of the overflow that mutant 26 needs takes about 125
cycles from reset and had reached only cycle 12 after 30 s, so it was stopped.
The sign-off command's own verdict on the two mutants is unchanged by these
checks.
