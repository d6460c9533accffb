===============================
Tombua-NSE engine specification
===============================

The Tombua-NSE engine (``nse_engine``) finds the neighbors of particles in one
spatial subdomain of an SPH simulation. It holds the octree of its subdomain, up
to 1,024 nodes and 1,024 particles, in its own SRAM banks. A query brings a
particle position and a starting smoothing length ``h0``. The engine walks the
tree, counts the particles within the smoothing length, adjusts the length until
the count falls inside a programmable window (64 ± 4 by default), and then
returns the IDs of the particles inside together with a summary. The
accelerator carries 64 identical engines.

The block is built flat in ASAP7. Its core clock ``clk_core`` runs at 900 MHz
and its register port runs on the fabric clock ``clk_fabric`` at 500 MHz, which
is asynchronous to the core. Four walk lanes do the searching. Each lane
interleaves eight query contexts around one distance unit, which completes one
node or particle test per cycle. A typical query takes about 800 tests, so four
fully used lanes finish one query every 200 cycles.

The ports, beat formats, registers and transfer rules are given in the
Tombua-NSE interface description.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Query dispatch
     - ``nse_dispatch``
     - Owns the query and load streams, picks a free context and writes the
       query into it.
   * - Tree loader
     - ``nse_loader``
     - Writes each load beat into the bank that its address selects.
   * - Walk lane (4)
     - ``nse_lane``
     - Eight contexts, the issue logic, stack control, the distance unit, the
       radius controller and the result credits.
   * - Bank crossbar
     - ``nse_bank_xbar``
     - Bank ownership phase, arbitration of node requests to banks that a lane
       does not own, bank address muxes and the read-data return muxes.
   * - Node banks (4)
     - ``nse_bank_ram``
     - One ``fakeram_256x128`` each, 256 node records per bank.
   * - Particle banks (4)
     - ``nse_bank_ram``
     - One ``fakeram_256x128`` each, 256 particle records per bank.
   * - Walk stacks (4)
     - ``nse_stack_ram``
     - One ``fakeregfile_128x64`` per lane, 16 entries for each of its 8
       contexts.
   * - Result merge
     - ``nse_result_merge``
     - An 8-beat FIFO per lane, credits back to the lanes, round-robin onto the
       result stream.
   * - Register port
     - ``nse_regport``
     - AHB-Lite slave on ``clk_fabric`` with the configuration, status and
       counter registers.
   * - Crossings
     - ``nse_config_cdc``, ``nse_snapshot_cdc``
     - Configuration copy to the core and status snapshot to the fabric.
   * - Event counters
     - ``nse_counters``
     - Eight 32-bit counters in the core domain.

SRAMs, clock gates and synchronizers sit behind the wrappers ``nse_bank_ram``,
``nse_stack_ram``, ``nse_clock_gate``, ``nse_sync`` and ``nse_reset_sync``.

The lane count is the parameter ``NUM_LANES``. The function and the throughput
are specified for four lanes only, and only four lanes meet both. With five,
lane 4 owns the same banks as lane 0 in every cycle, so two requests that are
always granted can reach one single-port bank. With three, at most three tests
issue per cycle, so 800 tests take at least 267 cycles against the goal of 220.
The values 3 and 5 serve only the trial synthesis.

Synthesis of the RTL at commit 3a5355e with four lanes gives 66,709 cells,
including the 12 macros, of which 15,118 are registers. This measured count
replaces the planned size of about 50,000 instances (Tombua-NSE design review,
item R5).

Records and streams
===================

A node record holds the node's center (three 16-bit coordinates), its level
(0 to 15), an 8-bit child mask, the 10-bit address of its first child, and the
10-bit address and 7-bit count (0 to 127) of its particle bucket. A particle
record holds the particle's position (three 16-bit coordinates) and its 32-bit
ID. Both records fit in 87 bits. The bit positions of the records and of the
query, load and result beats are given in the interface description, section
Beat formats.

A record address has 10 bits. Bits [1:0] select one of the four banks of the
record's kind and bits [9:2] select the row of the 256-word bank, so consecutive
addresses lie in consecutive banks. A bank stores the 87 record bits of a load
beat and zeros above them, and the crossbar carries only those 87 bits.

The tree's root is node address 0. The children of a node are stored at
consecutive node addresses from its first child, and their number is the
population count of its child mask. A node is a leaf when its child mask is
zero. A leaf's bucket is the run of ``bucket count`` particle records from its
bucket address. The tree loader writes each record from a self-addressed load
beat, so the beats of a load may come in any order.

Walk
====

Geometry
--------

Coordinates are unsigned 16-bit numbers. A node at level ``l`` has the half-size
``s = 32768 >> l`` and covers ``[c - s, c + s]`` on each axis around its center
``c``. The distance of the query point ``p`` to a node is taken per axis as
``d = max(0, |p - c| - s)``, and ``D = dx² + dy² + dz²`` (34 bits). A particle is
treated as a node with ``s = 0``. A node overlaps the query sphere, and a
particle is inside it, when ``D <= h²``. The smoothing length ``h`` is at most
65535, so ``h²`` fits in 32 bits.

Node steps and buckets
----------------------

Each context keeps a stack of sibling groups. An entry holds the address of the
next child to test and the number of children left (1 to 8). A walk starts with
the single group (0, 1), so its first test is the root.

A node step takes the next node of the top group, reads it from its bank and
tests it. The group then advances to its next child, or is popped when that node
was its last. An overlapping internal node pushes the group of its children. An
overlapping leaf with a non-zero bucket count queues its bucket for streaming. A
node that does not overlap, and an overlapping leaf with an empty bucket, change
nothing else. The walk is therefore depth first, and siblings are tested in
address order.

A context holds one streaming bucket and one queued bucket. When no bucket is
streaming, the queued one starts. Each particle of the streaming bucket is read
and tested once. A particle with ``D <= h²`` is counted in a counting walk and
emitted as a neighbor beat in the final walk.

A walk ends when the stack is empty, no bucket is queued or streaming, and no
test of the context is in flight. Its count is the number of bucket particles
found inside.

Test counts
-----------

Every node read and tested is one node test, and every bucket particle read and
tested is one particle test. Counting walks and final walks count alike. For a
walk that ends without an error, the set of tests does not depend on timing
(their order does), so the reference model gives the exact node and particle
test counts of every query.

Limits and errors
-----------------

The stack holds 16 groups per context. A node step that would push a 17th group
is a stack overflow. The tested node's group is advanced or popped before the
push is judged, so the last child of a group at depth 16 pushes its children in
place of that group without an overflow.

A walk may make at most 2,048 tests. The bound counts granted tests, because a
context counts a test when it is selected and takes it back when the request
is dropped. After its 2,048th test a context selects no further test in that
walk. Once its tests in flight have finished, the walk ends normally if it is
complete and with the walk-bound error if it is not. A walk that would both
overflow its stack and pass 2,048 tests may end with either error, depending on
the order in which its tests issue.

On either error the query ends. It gets no further walk and no neighbor beat,
and its summary has the error flag, the error kind, a count of 0, the ``h`` of
the failed walk and the restarts made so far. The summary is enqueued once the
context's tests in flight have finished. Errors can occur only in counting
walks, because the final walk repeats a walk that has completed.

For a walk that ends in an error, the tests issued depend partly on timing. A
walk that hits the bound has issued exactly 2,048 tests, but their split between
node and particle tests varies. A walk that overflows its stack has issued the
same node tests in every run, but a varying number of particle tests.

Node step pipeline
==================

A node step runs through eight stages of ``clk_core``. A particle test uses the
same stages and leaves at stage 6.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Select a request (see the issue policy below) and register it.
   * - 1
     - Request at the banks, arbitration, address into the SRAM.
   * - 2
     - SRAM read, return mux, lane read register.
   * - 3
     - Per-axis distance outside the box, clamped at zero.
   * - 4
     - Squares, first half.
   * - 5
     - Squares, second half, and the three-way sum.
   * - 6
     - Compare with ``h²``, count, push or pop decision.
   * - 7
     - Stack top update, spill to or refill from the stack SRAM, context
       write-back.

A context has at most one node step in flight. Its next node step may issue in
cycle 8 after the previous one, once the stack has been updated. The two top
stack entries are flops and the deeper entries live in the lane's stack SRAM
(16 entries per context, entry in bits [13:0]), so a pop never waits for the
SRAM. A spill or refill of the second entry completes before the context's next
node step. Particle tests have no such recurrence, and a context may have
several in flight.

The SRAM read of stage 2 takes 218 ps in the macro's typical view, 240 ps with
its 10% derate, which leaves the return mux and the wire to the lane within the
1111.1 ps period.

Lane issue policy
=================

Each lane has one distance unit and issues at most one test per cycle. A 2-bit
phase counter ``p``, common to all lanes, advances every cycle. In the cycle in
which its request reaches the banks, lane ``L`` owns node bank ``(p + L) mod 4``
and particle bank ``(p + L) mod 4``. Each bank thus has exactly one owner in
every cycle, and each lane owns every bank once in any four consecutive cycles.

Each cycle a lane selects one request, taking the first class that has one:

1. A node step of a ready context whose next node lies in the owned node bank.
   It is always granted.
2. A particle of a streaming context's current group that lies in the owned
   particle bank. It is always granted, because only the owner reads a particle
   bank.
3. A node step of a ready context to another node bank. It is granted when that
   bank's owner does not request it, and otherwise dropped. Several such lanes
   on one bank are served round-robin.

Within a class a rotating priority over the 8 contexts chooses. A dropped
request changes nothing in its context, which is ready again two cycles later,
and counts one bank conflict event (register ``CONFLICTS``).

A context is ready for a node step when its stack is not empty, its previous
node step has updated the stack, and its queued-bucket slot is empty. A context
may take node steps while it streams a bucket.

A context streams its bucket in aligned groups of four particle addresses, one
in each bank, with a 4-bit taken mask. The first and last groups of a bucket may
hold fewer than four of its particles. A particle is marked taken when it is
selected, and the group advances once all of its particles are taken. Because
the owned bank visits all four banks in any four consecutive cycles, a single
context drains a full group in four cycles. Node steps keep their sibling order
and are never reordered, so only the choice among the particles of a group is
free.

Particle requests are never dropped and node requests are dropped only in class
3, so every grant that a lane misses is a dropped class-3 request. A class-3
request is dropped when the owner of its bank takes a class-1 node step to that
bank in the same cycle, or when another lane wins the round-robin. The
throughput follows in section Throughput.

Radius controller
=================

Each lane has one radius controller, which serves its eight contexts one at a
time. The configuration gives the window ``lo`` and ``hi`` and the restart cap
(register ``CONFIG``). For each context the controller keeps ``h``, a lower
bound ``hl``, an upper bound ``hu``, the flags ``below`` and ``above``, and the
restart count ``r``. A query starts with ``h = h0`` (``h0 = 0`` is taken as 1),
both flags clear and ``r = 0``.

A walk at ``h`` gives the count ``n``. At the end of each counting walk:

* ``lo <= n <= hi``: the count is accepted. A final walk at ``h`` emits the
  neighbor beats and then the summary with the cap flag clear.
* ``n < lo``: ``below`` is set and ``hl = h``. The next length ``h'`` is
  ``(hl + hu) >> 1`` when ``above`` is set and ``min(2h, 65535)`` otherwise.
* ``n > hi``: ``above`` is set and ``hu = h``. The next length ``h'`` is
  ``(hl + hu) >> 1`` when ``below`` is set and ``max(h >> 1, 1)`` otherwise.

The test ``n < lo`` is made before ``n > hi``, in the RTL and in the reference
model. With an inverted window (``lo > hi``) no count is accepted, every count
below ``lo`` is taken as below, and every other count as above.

The controller stops with the cap flag when ``r`` has reached the restart cap
(``r >= cap``), when ``h'`` equals ``h``, or when both flags are set and
``hu - hl <= 1``. The final walk then runs at the last walked ``h`` and emits
every particle with ``D <= h²``. Otherwise ``r`` is incremented, ``h`` takes
``h'`` and the walk restarts from the root. ``r`` therefore never exceeds 15,
and the summary's restart count equals the walks restarted, also when
``CONFIG`` lowers the cap below the count of a running query.

The length and both bounds are 16-bit values clamped at 65535 before squaring.
The first restart doubles or halves ``h``, which is where the plan placed the
initial bounds ``h0/2`` and ``2·h0``, and bisection starts once the count has
been seen on both sides.

As an example, a tree of 40 particles queried at its center with
``h0 = 8192`` walks at 8192, 16384, 32768 and 65535, each with fewer than 60
particles inside. The next length, ``min(2 · 65535, 65535)``, equals ``h``, so
the controller stops. The final walk at 65535 emits all 40 particles, and the
summary has the cap flag, a count of 40, a final ``h`` of 65535 and 3 restarts.

The cap flag thus marks every query that ends without a count in the window,
not only those whose ``r`` has reached the cap. When ``h'`` equals ``h`` or the
bounds have met, no further restart can bring the count into the window,
because each further walk would repeat a walk already made (at ``h``, or at the
lower bound ``hl``), and the query would go on restarting until ``r`` reached
the cap. The summary's restart count shows which stop was taken.

The summary gives the count of the final walk (equal to that of the last
counting walk), the final ``h`` and ``r``.

The controller takes a waiting context in the cycle after its walk has ended or
its query has been written. Waiting contexts are taken in turn, the lowest
waiting context above the one taken last, else the lowest waiting context
(after a core reset the lowest first), so a waiting context is taken after at
most the other seven contexts of its lane. The controller reads the window in
the next cycle and the restart cap in the cycle after that, so a configuration
change takes effect in every decision whose context the controller takes after
the core has received it. The controller is busy with a context for 3 cycles
when the count is accepted, 4 when it stops, 20 for a restart, which includes a
16-cycle multiply for ``h²``, and 19 at the start of a query. A context whose
walk ends while the controller serves other contexts of its lane waits for it.

Results
=======

Each lane has an 8-beat result FIFO in the result merge and holds one credit per
free FIFO entry. A lane issues a final-walk particle test only while it holds a
free credit. The credit returns when the test finds the particle outside, or
when the particle's neighbor beat leaves the FIFO. The FIFO therefore never
overflows, and back-pressure on the result stream stalls only final walks and
summaries while counting walks go on.

A summary is requested once its walk has ended and none of its tests is in
flight. While a summary of the lane waits, no final-walk particle test issues,
and the summary takes a credit in the first cycle that has a free credit and no
neighbor beat being written. With the result stream flowing, a summary thus
waits only for the neighbor beats of tests already in flight and for a FIFO
entry to drain. Under back-pressure it waits as long as the FIFO is full.
Several waiting summaries of one lane are taken in turn, the lowest waiting
context above the one taken last, else the lowest (after a core reset the lowest
first).

The result merge serves the lanes round-robin onto the 64-bit result stream, and
``result_valid`` and ``result_data`` come straight from flops. A query's
neighbor beats precede its summary beat. Beats of different queries interleave,
and the order of the neighbor beats within a query is free.

Dispatch and loading
====================

The dispatch owns both input streams through a registered state.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Behavior
     - Next state
   * - ``LOADING``
     - ``load_ready`` is 1 and every load beat is written to its bank. No query
       is accepted.
     - ``QUERIES`` after the cycle that transfers the beat with the last-beat
       bit.
   * - ``QUERIES``
     - A query is accepted when a context is free. No load beat is accepted.
     - ``DRAINING`` after the first cycle in which ``load_valid`` is 1.
   * - ``DRAINING``
     - Neither stream is accepted. Running queries complete.
     - ``LOADING`` after a cycle in which no context is busy and
       ``query_ready`` is 0 and was 0 in the cycle before.

A core reset puts the dispatch in ``LOADING``. Queries are accepted only after a
complete tree load and after the first configuration copy since the reset has
completed. A load beat passes the input register and the loader's register and
is written to its bank at the end of the second cycle after its transfer. A
query transferred after the last beat waits at least 20 cycles for its first
``h²`` before it issues a test, and loads start only with no context busy, so a
walk never sees a partly written tree.

Both ready outputs are flops. Their next state is formed from the dispatch state
and from the port inputs ``query_valid``, ``load_valid`` and the last-beat bit
(``load_data[127]``) of the same cycle, taken at the pins, while the beats
themselves pass the input registers. Both outcomes of the cycle's query transfer
are compared in advance, so that ``query_valid`` only selects between them.

Let ``F(n)`` be the dispatch's count of free contexts in cycle ``n``, ``R(n)``
the number of contexts released in cycle ``n``, and ``A(n)`` 1 when a query is
transferred in cycle ``n`` and 0 otherwise. Then::

    F(n+1) = F(n) + R(n) - A(n-1)

and ``query_ready`` is 1 in cycle ``n+1`` when the state is ``QUERIES`` in cycle
``n``, the first configuration copy since the core reset has completed,
``load_valid`` is 0 in cycle ``n``, and::

    F(n+1) - A(n) >= T

``T`` is the threshold, 1 in A0. It is held in a register of kept flops whose
inputs are tied, so that B0 can move it to 2 in metal. Every query transferred
up to cycle ``n`` therefore holds a context when ``query_ready`` for cycle
``n+1`` is decided, and no query can be transferred without a free context.
``load_ready`` is 1 in cycle ``n+1`` when the state after cycle ``n`` is
``LOADING``. The cycle rules that follow at the ports are given in the interface
description, section Changes of stream owner.

A query transferred in cycle ``n`` sits in the input register in cycle
``n+1``. Its context counts as busy, and ``F`` as one lower, from cycle ``n+2``,
and the lane writes the query into the context at the end of cycle ``n+2``. A
context whose summary the lane takes in cycle ``s`` is released in cycle
``s+1`` and counted free from cycle ``s+2``.

An accepted query goes into a free context of the lane with the most free
contexts, the lowest lane index among equals, and the lowest free context index
in that lane. The choice is made one cycle ahead, so releases of the cycle in
which the query is written are not yet counted in it.

Throughput
==========

Four lanes at one test per cycle finish a query of 800 tests in 200 cycles. The
goal of at most 220 cycles per 800 tests needs an issue efficiency (tests per
lane and cycle) of at least 800 / (4 · 220) = 0.909.

Without ownership, four lanes that each draw one of four banks at random are
granted with the probability ``1 - (3/4)⁴ = 0.684``, which gives 292 cycles per
800 tests. Fixed issue slots with rotating ownership fail in another way. With
8 slots and 4 banks each slot meets the same owned bank forever, and six of a
lane's eight contexts never own bank 0, which holds the root. The policy above
avoids both. Class-1 and class-2 requests are always granted, and a lane loses a
cycle only when none of its 8 contexts has a test for its owned banks and its
class-3 request is absent or dropped.

The supply of owned-bank tests is large. A streaming context with a full group
offers one particle in every bank and drains the group in four consecutive
cycles. A ready context's node bank comes round within three cycles, so each
context can take a node step every 8 to 11 cycles (9.5 on average), and the 8
contexts of a lane can supply about 0.84 node steps per cycle between them.
Cycles are lost mainly where most contexts of a lane descend from the root at
the same time with no bucket streaming, and at the partial groups at the ends
of buckets.

The reference model estimates the policy cycle by cycle, with every context
kept busy with typical queries (``h0`` within 2% of the 64-neighbor radius) on a
1,024-particle uniform tree with buckets of 16, over 40,000 cycles::

    python3 model/nse_model.py estimate

It gives an issue efficiency of 0.976, or 204.9 cycles per 800 tests, with 627
requests dropped in 156,203 tests. Only class-3 requests can be dropped, and the
estimate does not count them apart from the others, so it gives no grant rate
for that class.

The testbench measures the rate on the RTL in its workload run, over the window
from the 32nd to the 112th summary of 128 typical queries, with the test count
taken from the counters. Run in the simulator at commit 933eded, it gave an
issue efficiency of 0.966 and 180.2 cycles per query for 696.3 tests per query,
which is 207.1 cycles per 800 tests against the goal of 220, and the RTL of
commit 3a5355e gives the same figures. Over the whole run the queries need 812.0
tests each by the reference model. The window holds fewer tests per summary,
because it starts with every context busy and ends with at most 16 queries left.
The sign-off goal holds the measured rate to 220 cycles per 800 tests.

Registers
=========

The register port is a 32-bit AHB-Lite slave on ``clk_fabric`` with 12 address
bits. The fields of each register and the access rules are given in the
interface description, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 18 28

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x4E53_4541
     - constant
   * - 0x004
     - ``CONFIG``
     - read, write
     - 0x0030_883C
     - window and restart cap
   * - 0x008
     - ``STATUS``
     - read, write one to clear
     - 0x0000_2020 (read after a core reset)
     - core status word, fresh on every read
   * - 0x010
     - ``NODE_TESTS``
     - read
     - 0
     - node tests
   * - 0x014
     - ``PARTICLE_TESTS``
     - read
     - 0
     - particle tests
   * - 0x018
     - ``QUERIES_DONE``
     - read
     - 0
     - summaries enqueued
   * - 0x01C
     - ``RESTARTS``
     - read
     - 0
     - walks restarted by the radius controller
   * - 0x020
     - ``CAP_HITS``
     - read
     - 0
     - queries ended with the cap flag
   * - 0x024
     - ``ERRORS``
     - read
     - 0
     - queries ended with the error flag
   * - 0x028
     - ``CONFLICTS``
     - read
     - 0
     - dropped node requests
   * - 0x02C
     - ``LOAD_BEATS``
     - read
     - 0
     - load beats written

The counters live in the core domain. The counter registers in the fabric
domain hold the values of the last snapshot, which every ``STATUS`` read
takes.

Configuration word
------------------

The fabric copies a 32-bit configuration word to the core. Its spare bits are
carried through the copy with their sources tied to 0 and are kept through
synthesis for B0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Function
   * - [21:0]
     - The ``CONFIG`` register (window ``lo``, window ``hi``, restart cap)
   * - [22]
     - Spare, 0 (B0: accept a query one cycle after ready)
   * - [23]
     - Spare, 0
   * - [24]
     - Clear the walk-bound sticky bit
   * - [25]
     - Clear the stack-overflow sticky bit
   * - [26]
     - Spare, 0 (B0: clear the cap sticky bit)
   * - [27]
     - Spare, 0 (B0: the word comes from a ``CONFIG`` write since the last
       fabric reset)
   * - [31:28]
     - Spares, 0

A write of one to ``STATUS`` bit 0 or 1 sets bit 24 or 25 for exactly one
configuration round, and the core applies the clear once, when it receives that
word.

The core status word is the ``STATUS`` register. Its spare bits (2, 3 and
[31:14]) read 0 and are kept for B0.

Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty, setup and hold
   * - ``clk_core``
     - 1111.1 ps (900 MHz)
     - 10 ns
     - 33 ps and 8 ps
   * - ``clk_fabric``
     - 2.0 ns (500 MHz), asynchronous to ``clk_core``
     - 10 ns
     - 60 ps and 8 ps

``clk_core`` is the chip's LPDDR5X command clock (7,200 MT/s over eight). Both
clocks enter at the south edge. Timing uses 5% derates on cells and nets and
10% on the SRAM macros, which have a typical view only, so timing figures that
involve the macros are estimates.

No flop has an asynchronous reset, because the ASAP7 scan flop has none. Every
reset in the block is synchronous to its clock. Each context's registers, each
result FIFO and the counters sit behind integrated clock gates
(``nse_clock_gate``, test enable on ``scan_en``), and the gates are enabled
while their domain is in reset, so that every gated register sees the reset.

Core reset
----------

``rst_core_n`` is asynchronous and may be asserted at any time. It passes a
two-flop synchronizer and one more register that drives the reset tree. The
core registers are therefore cleared on the fourth rising edge of ``clk_core``
after ``rst_core_n`` falls (the fifth when the first synchronizer flop resolves
the fall late), and the core runs again from the fourth or fifth edge after
``rst_core_n`` rises.

A core reset alone clears the contexts, the pipelines, the result FIFOs (beats
not yet transferred are lost), the dispatch (to ``LOADING``), the counters, the
sticky status bits and the core's copy of the configuration (back to the
defaults and marked as not received). ``query_ready``, ``load_ready`` and
``result_valid`` are 0 while the core is in reset. The SRAMs keep their
contents, but a complete tree load is required before the next query, and a
load cut by the reset must be restarted from its first beat. The register port
keeps working, the configuration copy delivers the fabric's word within two
rounds after the reset ends, and a ``STATUS`` read completes with the core's
reset values. A configuration round that completes while the core is in reset
is acknowledged but not applied, so a ``CONFIG`` write whose round falls in the
reset reaches the core in the next round, before any query is accepted.

The minimum assertion is 4 ``clk_core`` cycles. One cycle can be lost when the
first synchronizer flop resolves the falling edge late, which leaves the
synchronized reset asserted on at least three rising edges. One edge clears
every register with a reset, since every pipeline valid bit, context state and
FIFO pointer has one and the clock gates are open. The two further edges are
margin. The synchronizers and the core side of both handshakes have no reset and
need none, because the handshakes recover by their protocol (see Crossings).
``clk_core`` must run during the reset.

Fabric reset
------------

``rst_fabric_n`` is the AHB-Lite ``HRESETn``. It is asserted at any time and
deasserted synchronously to ``clk_fabric`` by the system, so it is timed as an
AHB input and has no synchronizer. A fabric reset alone clears the AHB slave,
the fabric's configuration register (back to the defaults) and the counter
copies. The slave's outputs during the reset and the first transfer after it
are given in the interface description, section Register port. Queries, loads
and results go on. The core keeps its copy of the configuration until the next
round delivers the defaults, which it does within two rounds.

The minimum assertion is 4 ``clk_fabric`` cycles (8 ns). Every fabric register
with a reset is cleared on the first edge, and the slave holds no state beyond
one data phase. The request flops of both handshakes are reset to 0. A request
raised just before the reset takes up to two ``clk_core`` cycles to pass the
core's synchronizer and one more to be answered, and the answer takes two
``clk_fabric`` cycles to return, about 7.3 ns in all, so the core's side of both
handshakes has settled by the end of the minimum reset. This matters most at
power-up, where the core's acknowledge flops have no reset. With a shorter
reset a four-state simulation of the netlist leaves ``ahb_hreadyout`` unknown.
Neither handshake starts a new round until its synchronized acknowledge has
been low for 8 fabric cycles (see Crossings), so a round cut by the reset is
finished by the core's side of the protocol and no half-copied word is used.

Both resets
-----------

The two resets are independent. Either may be asserted alone, together with the
other, or overlapping it in any order. After both have ended the core receives
the fabric's default configuration within two rounds, and queries are accepted
after a complete load.

Crossings
---------

Two four-phase handshakes cross between the clocks, each with two-flop
synchronizers (``nse_sync``) on the request and the acknowledge. The fabric
raises the request and the core answers with the acknowledge. Each word is sent
from a holding register that has no reset, and the receiving side takes it only
on the synchronized handshake.

* Configuration copy. The fabric sends its 32-bit configuration word to the
  core continuously, one round after another. The holding register is loaded,
  and the request raised, only while the request and the synchronized
  acknowledge are both low, so the word is stable from before the request rises
  until after the acknowledge has fallen. The core takes the word in the cycle
  in which it first sees the synchronized request. Its receive synchronizer and
  acknowledge logic work through a core reset, and its copy takes the word of
  the first round that completes after its reset. A ``CONFIG`` write reaches the
  core within two rounds, and at the rated clocks a round takes at most 8
  ``clk_fabric`` cycles (16 ns).
* Snapshot. A ``STATUS`` read starts a round that takes the core status word and
  all eight counters in one core cycle and returns them to the fabric, while the
  read waits. The core loads the holding register in the cycle in which it sees
  the synchronized request and has not yet acknowledged, so the word is stable
  from before the acknowledge rises until the next request. The fabric copies it
  when it sees the synchronized acknowledge. The core's responder works while
  the core is in reset, so the snapshot then completes with the reset values.

Each event counter is built of two 16-bit halves with a registered carry
between them, so that no 32-bit carry chain lies in one cycle. A counter reads
65,536 short in the cycle in which its carry is in flight, so the snapshot is
taken in a cycle in which no counter has one. Events reach their counter two
core cycles after they occur.

A ``STATUS`` read starts its snapshot only once every earlier ``CONFIG`` or
``STATUS`` write has reached the core, that is, once a configuration round
loaded after the write has been acknowledged. This holds for a ``STATUS`` write
of any data, 0 included.

The core side of both handshakes has no reset, so after a fabric reset it may
still answer a request that the reset cut off. It sees the request within three
core cycles and acknowledges in the next cycle (the snapshot one cycle later
while a counter carry is in flight), and the fabric sees the acknowledge within
three fabric cycles, about 12 ns after the request rose. Both handshakes
therefore raise no request after a fabric reset, and the configuration copy does
not reload its holding register, until the synchronized acknowledge has been low
for 8 consecutive fabric cycles (16 ns). Without this wait a request raised
right after a one-cycle reset could be answered by the acknowledge of the cut
round, the fabric would copy the snapshot while the core loads it, and every
later round would be one behind. With it, a reset of either side in any cycle of
a round cannot deliver a mixed word.

The ordering and the wait of ``STATUS`` reads are given in the interface
description, section Register port. No other signal crosses between the
clocks.

Modes and scan
==============

The block has two modes. In ``func`` both clocks run at their functional
periods and ``scan_en`` is 0. In ``shift`` both clocks come from the tester at
100 MHz on a common edge and ``scan_en`` is 1.

Every flop is a scan flop. Eight chains of lengths within 10% run from
``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after global
placement. A chain crosses between the clock domains only through a lockup
latch. ``scan_out`` is tied low in the RTL and in the synthesized netlist,
until the chains are stitched in the layout. After a shift both resets must be
applied before functional use.

Equivalence with the RTL is proven in functional mode, with ``scan_en`` held at
0. ``scan_in`` and ``scan_out`` are left out of the comparison of the layout's
netlist, because the chains rewire them after synthesis. The chains are traced
in the final netlist by the layout flow's final checks and compared with the
list of stitched flops.

Floorplan and clocking
======================

Outline
-------

The macros take 12,359 um² (8 banks of 16.72 × 84.0 um and 4 stacks of
8.36 × 33.6 um). The core was sized from a synthesized netlist whose standard
cells took 9,477 um², so that cells and macros fill 50.7% of it, close to the
starting utilization of 50%. The die is a 4:3 landscape rectangle with a margin
of about 2.16 um around the core for the pins. The core has whole rows (0.27 um)
and sites (0.054 um), and its north edge lies on a 2.16 um step, so that the
banks' M4 pins fall on tracks. The die is 1,275 periods of the reserved M7
tracks (0.192 um) wide, so that the reservation continues unbroken from one
engine to the next in an abutted row (see Routing layers).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 244.80 × 183.60 um
   * - Core
     - 240.462 × 179.28 um (43,110 um²), from (2.16, 2.16) to
       (242.622, 181.44) um
   * - Utilization at sizing
     - 50.7% (9,477 um² of cells and 12,359 um² of macros)

Macros
------

The eight banks stand along the north edge in four facing pairs, every bank
flush with the north core edge. Pair ``k`` is node bank ``k`` (instances
``u_node_bank0`` to ``u_node_bank3``), mirrored so that its pins face east, a
channel, and particle bank ``k`` (``u_particle_bank0`` to ``u_particle_bank3``)
with its pins west. The pairs stand back to back, so
their pinless sides meet, and the row ends at the east core edge. With
20 um channels the row is 4 · (2 · 16.72 + 20) = 213.76 um long and leaves
26.7 um at the west for the tree loader. Lane ``k`` lies under pair ``k``, and
its stack macro (``g_lane[k].u_lane.u_stack``) stands on the south core edge
below the middle of the pair's channel. Every macro has a 2 um halo. Dispatch
and the tree loader sit in the west next to their pins, the result merge in the
east, and the register port, counters and synchronizers in the south beside the
AHB pins.

Channel width
-------------

The channel holds the bank-side registers, the arbiters and the hold buffers at
the SRAM inputs, and its wires leave southward on M5 and M7. The wires that cross
the south end of one channel are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires
     - Count
   * - Read data of the two banks, 87 bits each
     - 174
   * - Lane requests (valid, kind, 10-bit address) from four lanes
     - 48
   * - Grants back to the lanes
     - 4
   * - Loader write port (enable, target, 10-bit address, 87-bit data)
     - 99
   * - Phase
     - 2
   * - Total
     - 327

M5 offers one vertical track every 48 nm and M7 one every 64 nm, of which the
top takes one in three. A channel ``w`` um wide therefore offers
``w / 0.048 + (2/3) · w / 0.064 = 31.25 · w`` tracks. The 327 wires need 10.5 um
at full use. A 15 um channel uses 70% of its 469 tracks and a 20 um channel 52%
of its 625, which leaves room for the power straps, the hold buffers and the
spare groups. The channels are 20 um. M5 and M7 over the macros, whose
obstructions stop at M4, give further vertical capacity.

Read-data band
--------------

Each lane's return mux selects among all eight banks, so every bank's 87 read
bits run east and west over the lanes in a band on M4 and M6. A vertical cut
between pairs 1 and 2 crosses all eight banks' read data and the shared request
and write wires, about 850 wires. M4 and M6 offer 1/0.048 + 1/0.064 = 36.5
horizontal tracks per um, so the band needs 23 um at full use and about 40 um at
60%. It lies over the northern part of the 95.3 um between the banks and the
south core edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 20 30

   * - Ports
     - Edge and span
     - Pins
     - Tracks
     - Pitch
   * - ``load_*``
     - west, beside the banks, 86.2 um
     - 130
     - 1,795 on M4
     - one pin every 0.66 um
   * - ``query_*``
     - west, below the banks, 97.4 um
     - 130
     - 2,030 on M4
     - one pin every 0.75 um
   * - ``result_*``
     - east, below the banks, 95.4 um
     - 66
     - 1,989 on M4
     - one pin every 1.45 um
   * - ``ahb_*``, ``clk_*``, ``rst_*``, ``scan_*``
     - south, between the two middle stack macros, 43.1 um
     - 107
     - 897 on M5
     - one pin every 0.40 um

The west edge is split at the banks' lower edge, 97.44 um above the die's, and
the result pins stop 2 um below that height. The two middle stack macros leave a
gap of 45.1 um, and the south pins keep 1 um from each macro. The macros' halos
lie inside the core and do not reach the pins at the die edge. The block has 433
signal pins. The densest span, the south one, uses one M5 track in eight. The
load stream enters beside the bank row that it writes and the query stream below
it beside the lanes. The south pins sit beside the register port and the root of
the clock tree.

Routing layers
--------------

The block routes on M1 to M7. The top runs memory-controller buses over
the engine array on M7 and owns one M7 track in three. Every third M7 track,
counted from the first track at the block's west edge (x = 0.016 + 0.192·j um
from the block's origin, 1,275 tracks), is blocked from die edge to die edge by
routing obstructions and carries no signal or supply wire. Because the die
width is a whole number of 0.192 um periods, these tracks stay on one grid
across an abutted row of engines whose origins lie on that grid (see the
Tombua-NSE integration notes, section M7 reservation). M8 and M9 carry the power
grid.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps (also across the macros' M4
supply pins), M7 straps off the reserved tracks, and M8 and M9 straps. VDD and
VSS alternate every 2.7 um on M6, M8 and M9 (1.6 um wide on M8 and M9), and the
M5 straps come in VDD and VSS pairs every 5.4 um. The block's supply pins are
its M9 straps, on which the chip's bumps land.

The requirement shares the static IR-drop limit of 2.5% per rail between the
levels of the hierarchy. No grid of the top lies between bump and block, so the
block takes the whole 2.5%, and the top adds no metal in that path. The sign-off
check takes the drop at the power of the testbench's workload run on the final
netlist, with 4 mW for each bank and 2 mW for each stack, feeding each rail at
the points where the chip's bumps meet its M9 straps.

Bumps and their offsets. The chip's bumps lie on one 50 um square grid per
rail over the whole engine array, with 16 um pads. A pad feeds every M9 strap of
its rail whose centre line lies under it, at three points spread over the pad's
height. The array's pitch (244.80 x 183.60 um) is no multiple of 50 um, so each
engine of the array sees each rail's grid at another offset, and the top
chooses where the array starts: every offset can occur, and the two rails'
offsets are independent. The limit holds for every engine, so each level is
judged at the worst offset of each rail. The feed points change only where a
pad's edge crosses a strap of its rail or a feed point crosses a strap's end,
so the project's offset finder computes every case of each rail from those
breakpoints (504 VDD and 510 VSS cases on A0's grid) and ranks them by feed
points and by the longest way from a supply pin to a feed point; the sign-off
command's power and IR checks then judge the worst candidates, and each
level's sign-off configuration takes its worst offset of each rail. At the
offset judged before (VDD grid origin at 25, 25 um from the tile's corner, VSS
at 0, 0) A0's tile takes 20 VDD pads with 168 feed points; the worst VDD case
takes 12 pads with 99 feed points, in a window 0.2 um wide, and the worst VSS
case 15 pads with 108. In every worst case the pad rows miss the tile's bottom
36 um, where the stack macros sit.

Where the drop is taken. On A0's and B0's grid the worst offset puts the worst
drop of both rails on a stack macro (2.24% VDD, 1.98% VSS, record IR drop at
the bump offsets), and the drop there is mostly local: a stack macro's supply
pins are M4 stripes, crossed by one VDD and one VSS M5 strap of the core grid,
so its whole current leaves through one strap and its vias, while the standard
cells around it sit about a third lower. The grade's higher macro powers and
clock raise that to 2.66% on VDD, and on VSS its worst case falls on a cluster
of clock buffers at the top edge, far from the pad rows, where the current of
a few strong cells leaves through the rails' via stacks to the nearest M5
straps: 2.60%, with the rows around it at about 1.3%.

The grade's grid. The grade, a full-mask derivative, gives every macro M5
straps of its own: VDD and VSS alternating every 0.576 um (each rail every
1.152 um, 24 M5 tracks), 0.12 um wide, on M5 tracks, the first centred 0.42
um from the macro's edge so that all lie inside the span of the macro's M4
supply pins, each joined by vias to the pin stripes it crosses and to the M6
straps above. They take the place of the core grid's M5 straps over the
macro. A stack macro (8.36 um wide) is then crossed by 7 VDD and 7 VSS straps
instead of one of each, and a bank macro (16.72 um) by 12 to 15 of each (core
straps that cross a bank take the place of up to two). The derivation: with
the core grid alone, the worst offset put the grade's VDD drop at 18.6 mV
(2.66%) on a stack macro, against 12.9 mV at the worst standard cell; the
local part, about 6 mV, is the path from the macro's pin stripes through the
one M5 strap and its vias. Seven straps in parallel cut that path's
resistance several times over and leave the drop of the grid around the
macro. The straps take 5 or 6 of every 12 M5 tracks over the macros, which
signals cross the macros on; the layout routed with as little overflow as
before and no router violation (record IR drop at the bump offsets). Denser
core M5 straps (every 2.7 um, which doubles the rails' via stacks) gained a
further 0.03 points in a trial and cost 15 ps of setup, so they were left
out. A0's and B0's grids are unchanged, since both pass at their worst
offsets. At the grade's worst offsets
the drop is 2.06% on VDD and 1.85% on VSS, both on a stack macro, against
2.66% and 2.60% with A0's grid (layout runs G-6 and G-3). The figures are
estimates, since the macros' views and powers are typical only.

Clock tree
----------

``clk_core`` enters at the south edge and is built as one tree whose leaves
include the SRAM clock pins. Clock wires use M5 and above. The port registers
are leaves close to the mean clock arrival, from which the port budgets count.
``clk_fabric`` drives only the register port and its side of the crossings.

Spare cells
-----------

Spare groups of mixed gates, tie cells and two scan flops on clock leaves and
chains make up at least 2% of the instances. They sit on a grid of at most
30 um pitch over the open standard-cell area, and three more are placed by
query along the center line of each bank channel, which a regular grid misses.
No logic instance is farther than 25 um from a group, measured straight
(Euclidean) between the instance's center and the group's center. The
spare-cell script places groups so that every logic instance lies within 22 um,
which keeps 3 um for legalization and later repair, and the layout flow's final
checks report the worst distance. The groups beside the register port carry
``clk_fabric`` flops.

Port timing
===========

Every port beat is registered at the boundary, with input registers right
behind the pins and output ports driven straight from flops. The budgets count
from the mean clock arrival at the registers, and minimum delays are 0. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 10 fF, which
covers a boundary repeater (0.51 fF) and 40 um of wire at 0.17 fF/um (6.8 fF)
with 2.7 fF to spare.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16 22

   * - Ports
     - Clock
     - Budget outside
     - Time inside
     - Logic allowed
   * - ``query_valid``, ``query_data``
     - core
     - input 445 ps
     - 633 ps
     - ``query_valid`` into the ready flops
   * - ``query_ready``
     - core
     - output 500 ps
     - 578 ps
     - none
   * - ``load_valid``, ``load_data``
     - core
     - input 500 ps
     - 578 ps
     - ``load_valid`` and ``load_data[127]`` into the dispatch state and the
       ready flops
   * - ``load_ready``
     - core
     - output 500 ps
     - 578 ps
     - none
   * - ``result_valid``, ``result_data``
     - core
     - output 610 ps
     - 468 ps
     - none
   * - ``result_ready``
     - core
     - input 500 ps
     - 578 ps
     - result merge pop
   * - ``scan_in``, ``scan_out``
     - core
     - 500 ps each way
     - 578 ps
     - none
   * - ``ahb_*`` inputs, ``rst_fabric_n``
     - fabric
     - input 1.0 ns
     - 940 ps
     - address-phase decode, ``ahb_hwdata`` into the read data
   * - ``ahb_*`` outputs
     - fabric
     - output 1.0 ns
     - 940 ps
     - none

The time inside is the period less the budget and the setup uncertainty. At the
slow corner a flop's clock-to-output is about 60 ps and its setup about 15 ps,
so a registered port keeps about 390 ps or more for its wire and buffers.
Where the budget leaves room, a few gates lie between the pin and its register.
``query_valid``, ``load_valid`` and the last-beat bit ``load_data[127]`` feed
the next state of the dispatch and of both ready flops (see Dispatch and
loading), and ``result_ready`` feeds the result merge's pop logic. The AHB
inputs feed the address-phase decode, and ``ahb_hwdata`` also feeds the read
data of a ``CONFIG`` read whose address phase is the data phase of a ``CONFIG``
write, so that the read returns the written value.
``rst_core_n`` is asynchronous and reaches only the first synchronizer flop,
within one core period.

Revision B0
===========

B0 is a metal-only revision that changes two things, each within 30 gates taken
from the spare cells. No instance is added, moved or resized, the clock tree
stays as it is, and B0 is proven equivalent to its changed RTL. Its RTL is A0's
with the patch in ``eco/``, and its layout is A0's final database with the
change script ``flow/eco_b0.tcl`` applied (see the integration notes, section
Revisions).

Query threshold and late acceptance
-----------------------------------

``T`` is 2 in B0: the tie cells of threshold bits 0 and 1 swap their loads, so
``query_ready`` falls when fewer than two contexts would be free.

``CONFIG`` bit 22 (``LATE_ACCEPT``) is a fabric register, reset to 0 by a fabric
reset, written and read back like the other ``CONFIG`` bits. It travels to the
core as bit 22 of the configuration word. Bit 27 of the word is 1 in every
word that the fabric loads after a ``CONFIG`` write made since the last fabric
reset, and 0 otherwise. It is no register bit. The core keeps its own copy of
bit 22, the acceptance rule. In every cycle in which the dispatch is in
``LOADING`` and the word's bit 27 is 1, and in every cycle in which the core
has had no configuration copy since its reset, the copy takes bit 22, both bits
as the word takes them at the same edge. Otherwise it holds. A core reset
returns it to 0 within the reset, through the reset of the dispatch state and of
the configuration word.

With the core's copy at 0 a query is transferred in cycle ``n`` when
``query_valid`` and ``query_ready`` are both 1 in cycle ``n``, as in A0. With it
at 1 a query is transferred in cycle ``n`` when ``query_valid`` is 1 in cycle
``n`` and ``query_ready`` was 1 in cycle ``n-1``. The count rule of section
Dispatch and loading is unchanged, with ``A(n)`` the transfer under the rule in
force. At ``T`` = 2, every query that a late source can still send after
``query_ready`` was decided has a free context. ``DRAINING`` ends only once
``query_ready`` has been 0 in the current and the previous cycle, and with the
late rule in the cycle before that too.

A change of the rule takes effect only in ``LOADING``, when no query can be
transferred under either rule. A fabric reset alone returns the fabric's bit 22
to 0 but never changes the core's rule, so no query is lost or accepted twice.
The rule stays as it was until the host writes ``CONFIG`` again and a load
follows. After a core reset, ``query_ready`` stays 0 until the first
configuration copy has completed, and the core takes bit 22 with that copy,
also when the load has ended before the copy arrives (with ``clk_fabric``
stopped, for example), so it has the rule before it accepts a query. The host
writes bit 22, and reads ``STATUS`` so that the write has reached the core,
before the last beat of a load. A host recovering from a fabric reset writes
``CONFIG``, with bit 22 as it wants it, and reads ``STATUS`` before the next
load, as after power-up.

Cap sticky bit
--------------

``STATUS`` bit 2 (``CAP``) is set in the cycle after a lane reports a query that
ends with the cap flag, and stays set until it is cleared. Writing 1 to
``STATUS`` bit 2 sets configuration word bit 26 for one round, and the core
clears the bit when it receives that word, as for bits 0 and 1. An event in the
cycle of the clear wins, so the bit stays set. A core reset clears it. Since it
follows the cap flag, it also marks queries stopped because ``h`` cannot move or
the bounds have met (see Radius controller). The bit lives in the core in the
first spare status flop, because a one-cycle core pulse cannot be caught by a
fabric flop.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Function
     - Cells
     - Place
   * - Threshold 2
     - 2 tie cells
     - Loads of the threshold's own tie cells swapped
   * - Core copy of bit 22, ``query_ready`` one cycle later
     - 2 spare flops
     - Spare group 13, ``clk_core``
   * - Transfer, acceptance and drain under the late rule
     - 9 spare gates
     - Spare group 13, beside the dispatch
   * - ``LATE_ACCEPT`` register, read-back and copy into the holding register
     - 1 spare flop, 7 spare gates
     - Spare groups 16 (``clk_fabric``), 17 and 20 (input buffer of
       ``ahb_hwdata[22]`` and read-back)
   * - Register of a ``CONFIG`` write since the fabric reset, and its copy
       into bit 27 of the holding register
     - 1 spare flop, 3 spare gates
     - Spare group 17 (``clk_fabric``), beside the holding register
   * - Cap sticky bit
     - 6 spare gates, first spare status flop
     - Spare groups 17 and 21, beside the status register and the lanes
   * - Waiting clear of bit 26 and its copy into the holding register
     - 1 spare flop, 5 spare gates
     - Spare groups 16 and 17

The change script picks each spare as the nearest free one of its kind to the
cell that it serves. The first change takes 23 spare cells and the second 12,
counted from B0's netlist by ``make check-b0-spares``. Both changes keep their
flops on the scan chains they were stitched into in A0.

Speed grade 1066
================

The speed grade 1066 (``nse_engine_1066``) is a full-mask derivative of the
released block for a product that pairs the engine with LPDDR5X-8533: its
``clk_core`` is that memory's command clock, 8,533 MT/s over eight, 1,066.7 MHz
(a period of 0.9375 ns). It carries B0's function, sits in A0's tile and is
synthesized and laid out anew.

The same as B0
--------------

- The function: A0's RTL with B0's RTL change (section Revision B0), now built
  as logic rather than in spare cells. ``T`` is 2, ``CONFIG`` bit 22 selects
  late acceptance as in B0, and ``STATUS`` bit 2 is the cap sticky bit. The
  register map, the streams, the walk, the result order and every error case
  are B0's.
- The ports, their names, widths, sides and order, the outline (die 244.80 x
  183.60 um), the 12 SRAM macros and their places, the power grid with its M7
  reservation (one M7 track in three free), and the routing layers M1 to M7.
- Four lanes, eight contexts a lane, and the 8-cycle node step with no stage
  added. Throughput in core cycles is held to the same goal: at most 220
  cycles for a query of 800 tests.
- ``clk_fabric`` at 2.0 ns, both clocks at 10 ns in the shift mode, and the
  setup uncertainty of 33 ps (``clk_core``) and 60 ps (``clk_fabric``) and
  hold uncertainty of 8 ps.
- Spare groups of at least 2% of the instances, mixed, with scan flops on
  clock leaves and chains, every logic instance within 25 um of a group, for
  the grade's own later metal changes; 8 scan chains within 10% of each
  other.

Clock and port timing
---------------------

The port budgets are the requirements' figures, unscaled: the top's flops,
drivers, repeaters and wires at these ports take the same time at the faster
clock. The time inside the block shrinks by the 173.6 ps of the period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget outside
     - Time inside at 1111.1 ps
     - Time inside at 937.5 ps
   * - ``query_valid``, ``query_data``
     - input 445 ps
     - 633 ps
     - 459.5 ps
   * - ``query_ready``, ``load_ready``
     - output 500 ps
     - 578 ps
     - 404.5 ps
   * - ``load_valid``, ``load_data``, ``result_ready``
     - input 500 ps
     - 578 ps
     - 404.5 ps
   * - ``result_valid``, ``result_data``
     - output 610 ps
     - 468 ps
     - 294.5 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 500 ps each way
     - 578 ps
     - 404.5 ps
   * - ``ahb_*``, ``rst_fabric_n``
     - 1.0 ns each way
     - 940 ps
     - 940 ps

The crossings keep their scheme, with bounds of one core period, now
937.5 ps: the asynchronous ``rst_core_n`` into the first synchronizer flop,
each handshake's request and acknowledge into their synchronizers, the
configuration holding register into the core's word and into the dispatch's
copy of bit 22 (``late_accept``), and the snapshot holding register into the
fabric's copies. Each bound still leaves a core period to spare, since the
core takes the word two core clocks after the first synchronizer stage.

Power
-----

The static IR-drop limit stays at 2.5% per rail. The macros' powers scale with
the clock: 4.74 mW for each bank and 2.37 mW for each stack.

Revision C0
===========

Revision C0 (``nse_engine_c0``) is an all-layer revision of B0 that draws less
power in its standard cells. It has B0's function, cycle for cycle at every
port, at B0's clocks (``clk_core`` at 1.1111 ns, ``clk_fabric`` at 2.0 ns),
and it sits in A0's tile with A0's pins, macro places and orientations, bump
grid, power grid and M7 reservation, so it takes A0's place in the array. It
is synthesized and laid out anew from B0's RTL with C0's patches (``c0/``, one
a unit), and keeps spare groups of at least 2% for its own later metal
changes. Every target of this specification holds for it as for A0; its power
goals are in its limits (power over the saturated window, less the macros'
fixed part, at most 16.9 mW; the macro part at least 80.25 mW).

Clock gating
------------

C0 adds clock gates, all ``nse_clock_gate`` with the test enable on
``scan_en``, to the register groups that load rarely (plan: Revision C0 clock
gating plan). The macros' clocks, the spare flops, the synchronizers and the
crossings' holding registers stay ungated.

- Each context has six gates in place of one: query, radius, count, stack,
  stream and control. Only the control gate, which holds every context
  register with a reset, is enabled by the reset. The registers behind the
  other five have no reset and load during a reset only on their own events,
  as they do in B0.
- The radius controller, the dispatch, the loader, the result registers, the
  lanes' summary registers, the other-bank masks and the register port get
  gates of their own. Where a group has a reset, its gate's enable holds the
  reset, so that one edge of the reset still clears every register that has
  one.

The core reset's timing (section Core reset) is unchanged: every register
with a reset is cleared on the first edge of the synchronized reset.

Port timing
-----------

The budgets are A0's. C0 adds two paths from input ports to clock gates, each
within the port's time inside: ``query_valid`` with the ready registers into
the gate of the query beat register, and ``load_valid`` into the gate of the
load beat registers. The beat registers stay right behind their pins and are
timed at the gated clock's arrival. The gate of ``result_data`` takes
``result_ready`` through the merge's pop logic, as its data enable did in B0.

Revision C1
===========

Revision C1 (``nse_engine_c1``) is a metal-only revision of C0's final routed
database that lets the host hold one engine's query stream and see when the
engine is empty, so that a window or cap change can be made between walks
without stopping the query source. With ``QUERY_HOLD`` never written 1, C1 is
C0 at every port in every cycle. Its RTL is C0's with the patches of ``c1/``
(one a unit) applied after those of ``eco/`` and ``c0/``, and its layout is
C0's final database with the change script ``flow/eco_c1.tcl`` applied. C1
keeps B0's rules for a metal change: each of its two parts (the hold, and
``HELD``) stays within 30 gates taken from the spare cells, no instance is
added, moved or resized, the clock tree stays as it is, and C1 is proven
equivalent to its changed RTL. Its limits are C0's.

Query hold
----------

``CONFIG`` bit 23 (``QUERY_HOLD``) is a fabric register, reset to 0 by a
fabric reset, written and read back like the other ``CONFIG`` bits; a read
right behind a ``CONFIG`` write returns the written bit, as for the others. It
travels to the core as bit 23 of the configuration word, through the holding
register and the capture of section Crossings, with the rest of the word.

The core's copy of the bit is bit 23 of the core's configuration word, ``Q``.
It takes the fabric's bit at every configuration copy, in every dispatch state
(unlike bit 22, which the dispatch takes only in ``LOADING``), holds it between
copies, and is 0 after a core reset, as the word returns to its defaults.

Let ``Q(n)`` be the copy in cycle ``n``. ``query_ready`` is 1 in cycle ``n+1``
only when ``Q(n)`` is 0, besides the conditions of section Dispatch and
loading; with ``Q`` at 0 those conditions alone decide it, as in C0. So
``query_ready`` is 0 from the cycle after the copy becomes 1, and it may rise
again from the cycle after the copy becomes 0. The acceptance rules and the
count rule are unchanged. Under the late rule a source that saw
``query_ready`` at 1 in the cycle before it fell may still send one query in
the cycle in which it is 0; that query is transferred, and, at ``T`` = 2, it
has a free context.

Tree loads are not held. A load request moves the dispatch to ``DRAINING`` and
then ``LOADING`` as in C0, and a load that starts while the hold is set runs
as in C0; ``query_ready`` stays 0 after the load for as long as ``Q`` is 1.

``HELD``
--------

``STATUS`` bit 3 (``HELD``) is read only. Let ``D(n)`` be 1 when, in cycle
``n``, no context is busy, ``query_ready`` is 0 in cycles ``n`` and ``n-1``,
and, with the late rule in force, also in cycle ``n-2``: the condition under
which ``DRAINING`` ends. The core status word's bit 3 is 1 in cycle ``n+1``
when the core is not in reset in cycle ``n`` and ``Q(n)``, ``D(n)`` and
``Q(n+1)`` are all 1, and 0 otherwise. It is taken in the same snapshot as
the other bits of ``STATUS``. When it reads 1, the copy is 1, ``BUSY`` is 0,
no query is in the input register, and none can still be transferred under
the rule in force, for as long as the copy stays 1. ``HELD`` reads 1 in the
snapshot after a core reset only once a copy with bit 23 at 1 has arrived.

Host sequence
-------------

1. Write ``CONFIG`` with ``QUERY_HOLD`` = 1 (the other fields as they stand).
2. Read ``STATUS`` until ``HELD`` is 1.
3. Write ``CONFIG`` with the new window and cap, and ``QUERY_HOLD`` still 1.
4. Read ``STATUS`` once, so that the word has reached the core (section
   Crossings: a read waits for every earlier write to reach the core).
5. Write ``CONFIG`` with ``QUERY_HOLD`` = 0.

Every query accepted before step 2's ``HELD`` has then been decided wholly by
the old word, and every query accepted after step 5 by the new one, so the
results match the reference model.

Resets with the hold set
------------------------

* Fabric reset alone. The fabric's bit is 0 from the first edge of the reset.
  A round that the reset cuts can still deliver the old word, with bit 23 at
  1; the rounds after the reset carry 0 (section Crossings: no round starts
  until the synchronized acknowledge has been low for 8 fabric cycles). So the
  core's copy is 0 from the first or the second configuration copy that
  completes after the reset began, ``query_ready`` can rise again from the
  cycle after that copy, and ``HELD`` can read 1 until then, also in a
  ``STATUS`` read while ``CONFIG`` already reads 0 (design review, Revision C1
  plan, Q2). A ``STATUS`` read after a ``CONFIG`` or ``STATUS`` write made
  after the reset reads the released copy, since its snapshot waits for a
  round loaded after that write (section Crossings).
* Core reset alone. The copy is 0 from the first edge of the synchronized
  reset, and ``query_ready`` and ``HELD`` are 0 while the core is in reset.
  After the reset ``query_ready`` stays 0 until the first configuration copy
  since the reset has completed (section Dispatch and loading), and that copy
  brings the fabric's bit, so with ``QUERY_HOLD`` still 1 in the fabric the
  hold is in force before the first query is accepted: ``Q`` and the received
  flag change at the same edge.
* Both resets. Each has the effect above; after both have ended the copy is 0
  from the first configuration copy that carries the fabric's default.

The reset lengths are those of sections Core reset and Fabric reset.

Crossing
--------

The copy is the configuration word's own bit 23, loaded from the holding
register at the same edge and under the same synchronized request as the rest
of the word, so the existing bound from the holding register to the word
(1111.1 ps, no hold check; section Crossings) covers it, and C1 adds no
crossing path. Every new path of C1 lies within one clock: the fabric
register, its read-back and its load into the holding register on
``clk_fabric``; the gate on ``query_ready``'s input and ``HELD`` on
``clk_core``.

Implementation
--------------

C0's final netlist already holds what the change rewires:
``hold[23]`` of the configuration holding register, kept, whose input loads
0 with the rest of the word; ``word[23]`` of the core's configuration word,
kept and loaded from ``hold[23]`` at every capture; the second spare status
flop (status word bit 3), kept with its input on a tie cell; two free spare
flops on ``clk_fabric`` in each of spare groups 16 and 17, group 16 beside the
register port, on clock leaves that no gate drives; and free spare gates
within 12 um of the ``query_ready`` flop and of the status flop. The change
script picks each spare as the nearest free one of its kind to the cell that
it serves.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Function
     - Cells
     - Spare groups
   * - ``QUERY_HOLD`` register, its reset and write
     - 1 spare flop, 4 spare gates
     - 16 (``clk_fabric``)
   * - Input buffer of ``ahb_hwdata[23]``
     - 1 spare gate
     - 20, beside the pin
   * - Read-back into read data bit 23
     - 3 spare gates
     - 16
   * - Load of ``hold[23]`` from the register
     - 2 spare gates
     - 17
   * - Gate on ``query_ready``'s input
     - 1 spare gate
     - 13, beside the dispatch
   * - ``HELD``: next state of the status flop and its mask by the copy
     - 3 spare gates, the second spare status flop
     - 16

The hold takes 12 spare cells and ``HELD`` 3, counted from C1's netlist by
``make check-c1-spares``. The flop keeps its place on the scan chain it was
stitched into in C0.
