================================
Tombua-NSE interface description
================================

The engine takes queries and tree loads on two 128-bit valid/ready streams and
returns results on a 64-bit valid/ready stream, all three on ``clk_core``. A
32-bit AHB-Lite slave on ``clk_fabric`` holds the configuration, the status and
the event counters. The function behind these ports, the reset timing and the
port timing budgets are given in the Tombua-NSE engine specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - Core clock, 900 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - south
     - Fabric clock, 500 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
     - Core reset, active low, synchronized inside
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - south
     - AHB-Lite ``HRESETn``, active low, synchronous
   * - ``query_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - Query beat valid
   * - ``query_data``
     - in
     - 128
     - ``clk_core``
     - west
     - Query beat
   * - ``query_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - Query beat ready
   * - ``load_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - Load beat valid
   * - ``load_data``
     - in
     - 128
     - ``clk_core``
     - west
     - Load beat
   * - ``load_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - Load beat ready
   * - ``result_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - Result beat valid
   * - ``result_data``
     - out
     - 64
     - ``clk_core``
     - east
     - Result beat
   * - ``result_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - Result beat ready
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - south
     - ``HSEL``
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - south
     - ``HADDR``, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - south
     - ``HTRANS``
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - south
     - ``HWRITE``
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - south
     - ``HSIZE``
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - south
     - ``HWDATA``
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - south
     - ``HREADY``, the bus's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - south
     - ``HRDATA``
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - south
     - ``HREADYOUT``
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - south
     - ``HRESP``, always 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - Scan chain outputs, 0 until the chains are stitched in the layout

Beat formats
============

Query beat
----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``x``
     - Position, unsigned
   * - [31:16]
     - ``y``
     - Position, unsigned
   * - [47:32]
     - ``z``
     - Position, unsigned
   * - [63:48]
     - ``h0``
     - Starting smoothing length, 0 is taken as 1
   * - [79:64]
     - ``tag``
     - Copied into every result beat of the query
   * - [127:80]
     - reserved
     - Ignored

Load beat
---------

A load beat carries one node or particle record in bits [86:0], in the record's
own positions, and its target and address above.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [86:0]
     - record
     - Node or particle record, stored as given
   * - [111:87]
     - reserved
     - Ignored, stored as 0
   * - [121:112]
     - ``address``
     - Record address (0 to 1023)
   * - [125:122]
     - reserved
     - Ignored
   * - [126]
     - ``target``
     - 0 node, 1 particle
   * - [127]
     - ``last``
     - 1 on the last beat of a load

.. list-table:: Node record
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - center ``x``
     -
   * - [31:16]
     - center ``y``
     -
   * - [47:32]
     - center ``z``
     -
   * - [51:48]
     - level
     - 0 to 15, half-size ``32768 >> level``
   * - [59:52]
     - child mask
     - 0 for a leaf
   * - [69:60]
     - first child
     - Node address of the first child
   * - [79:70]
     - bucket address
     - Particle address of the leaf's first particle
   * - [86:80]
     - bucket count
     - 0 to 127

.. list-table:: Particle record
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``x``
     -
   * - [31:16]
     - ``y``
     -
   * - [47:32]
     - ``z``
     -
   * - [79:48]
     - ID
     - Returned in neighbor beats
   * - [86:80]
     - unused
     - Stored, not used

Child and bucket addresses are 10-bit values and wrap modulo 1024 when a group
or a bucket runs past address 1023.

Result beats
------------

.. list-table:: Neighbor beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``tag``
     - The query's tag
   * - [16]
     - kind
     - 0
   * - [31:17]
     -
     - 0
   * - [63:32]
     - ID
     - ID of a particle inside the final walk's sphere

.. list-table:: Summary beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``tag``
     - The query's tag
   * - [16]
     - kind
     - 1
   * - [17]
     - cap
     - 1 when the radius controller stopped without reaching the window
   * - [18]
     - error
     - 1 when a counting walk failed
   * - [19]
     - error kind
     - 0 walk bound, 1 stack overflow, 0 without an error
   * - [31:20]
     - count
     - Particles inside in the final walk, 0 after an error
   * - [47:32]
     - ``h``
     - Smoothing length of the final walk, or of the failed walk
   * - [52:48]
     - restarts
     - Walks restarted by the radius controller (0 to 15)
   * - [63:53]
     -
     - 0

Streams
=======

Transfer rule
-------------

A beat is transferred at a rising edge of ``clk_core`` at which its valid and
ready are both 1. The sender raises valid when it has a beat and holds valid and
the data unchanged until the transfer. The engine's ready outputs and
``result_valid`` are flops and never depend on the same cycle's inputs. Once the
engine has raised ``result_valid``, it holds it and ``result_data`` until the
transfer, except across a core reset. ``result_ready`` may change in any cycle.

All three stream outputs are 0 while the core is in reset. The edges at which a
core reset takes effect and ends are given in the specification, section Core
reset.

Query stream
------------

``query_ready`` is 1 in a cycle only when all of these hold:

* A tree load has ended with its last beat in an earlier cycle, and
  ``load_valid`` has not been 1 since, the previous cycle included.
* The first configuration copy since the last core reset has completed.
* At least ``T`` of the 32 contexts are free, counting every query transferred
  up to the previous cycle as holding a context and every context released by
  the previous cycle as free. ``T`` is 1 in A0 and 2 in B0 and later revisions.
  The count is given in the specification, section Dispatch and loading.
* In C1, the core's copy of ``QUERY_HOLD`` was 0 in the previous cycle.

With ``T`` contexts free and ``query_valid`` held at 1, a query is transferred
and ``query_ready`` is 0 in the next cycle, unless a context is released in the
cycle of the transfer. No query is transferred without a free context.

Every transferred query gets exactly one summary beat, unless a core reset
takes effect before that beat is transferred. A context is freed once its
summary has entered its lane's result FIFO, so more queries than contexts can
be waiting for their summaries. At most 65 queries are without a transferred
summary: 32 in the contexts, 32 summaries in the four 8-beat result FIFOs and
one in the output register. The host keeps the tags of these queries distinct,
since the tag is the only link between a query and its results.

Load stream
-----------

``load_ready`` is 1 only while the engine is loading, which it does after a core
reset and after a load request has drained the running queries. Each beat is
written to the node or particle bank that its target and address select, in the
order of transfer, so a later beat to the same address replaces an earlier one.
Records that a load does not write keep their previous contents, so a load must
write every record that a walk can reach. The root is node 0.

A load ends with the beat whose last bit is 1. A load cut by a core reset must be
sent again from its first beat. A tree whose pointers form a loop or a chain of
more than 16 groups cannot hang a context, because its queries end with the
walk-bound or stack-overflow error.

Changes of stream owner
-----------------------

Cycles are counted by the rising edge of ``clk_core`` that ends them, and a beat
is transferred in the cycle at whose end its valid and ready are both 1.

* While queries are being accepted, the first cycle ``t`` in which
  ``load_valid`` is 1 starts a drain. A query can still be transferred in cycle
  ``t``. ``query_ready`` is 0 from cycle ``t+1`` until the load has ended, and
  every query transferred up to cycle ``t`` runs on the tree loaded before.
* During a drain, ``load_ready`` is 1 from cycle ``u+1`` for the first cycle
  ``u`` in which no context holds a query and ``query_ready`` is 0 in cycles
  ``u-1`` and ``u``. A query counts as
  held from the second cycle after its transfer up to the cycle in which its
  summary is written into the result FIFO. Beats of earlier queries may still be
  waiting in the result FIFOs and leave after the load has begun.
* When the last beat of a load is transferred in cycle ``e``, ``load_ready`` is
  0 from cycle ``e+1``. ``query_ready`` can be 1 from cycle ``e+2``, if
  ``load_valid`` is 0 in cycle ``e+1``.
* A beat offered in cycle ``e+1`` is not transferred then. It starts a drain
  with no query accepted, ``load_ready`` is 1 again from cycle ``e+3``, and the
  beat is transferred as the first beat of a new load.
* ``query_ready`` and ``load_ready`` are never 1 in the same or adjacent cycles.
  At least two cycles with both at 0 lie between the last cycle of
  ``query_ready`` and the first of ``load_ready``, and at least one between the
  last cycle of ``load_ready`` and the first of ``query_ready``.

Result stream
-------------

A query that ends without an error gets one neighbor beat for every particle
inside its final walk's sphere, each exactly once, followed by its summary beat.
A query that ends with an error gets only its summary. Beats of different
queries interleave in any order, and the order of the neighbor beats within a
query is free. Summaries need not come in the order of the queries.

Register port
=============

The register port is an AHB-Lite slave with 12 address bits. A transfer is taken
at a rising edge of ``clk_fabric`` at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1 (``NONSEQ`` or ``SEQ``), and each such transfer is
handled on its own. The register is chosen by ``ahb_haddr[11:2]``, and
``ahb_haddr[1:0]`` is ignored.

* Every response is OKAY (``ahb_hresp`` = 0).
* ``IDLE`` and ``BUSY`` transfers, and cycles without ``ahb_hsel``, get a
  zero-wait OKAY.
* A word transfer (``ahb_hsize`` = 2) reads or writes the register. A read of
  another size returns the word, and a write of another size is ignored.
* Unmapped addresses read 0 and ignore writes.
* Only a ``STATUS`` read inserts wait states. It completes within 64
  ``clk_fabric`` cycles while ``clk_core`` runs.
* A ``STATUS`` read returns a snapshot taken after every earlier ``CONFIG`` or
  ``STATUS`` write has reached the core. This holds for a ``STATUS`` write of
  any data, 0 included. A write whose configuration round completes while the
  core is in reset is applied by the first round after the reset instead, which
  completes before any query is accepted and sets ``CONFIG_RECEIVED``.
* A ``CONFIG`` read whose address phase is the data phase of a ``CONFIG`` write
  returns the written value.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 from the first rising edge at
  which ``rst_fabric_n`` is sampled low until the reset ends. A transfer whose
  address phase is sampled in the first cycle after the reset is taken.
* A fabric reset abandons a ``STATUS`` read in progress. ``ahb_hrdata`` is 0
  from the reset, no snapshot is copied, and the counter registers read 0 until
  the next ``STATUS`` read. A clear written to ``STATUS`` that has not yet left
  in a configuration round is lost, and one that has left may still be applied.
  The host writes such a clear again after the reset.

Registers
=========

``ID`` (0x000), read only
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [31:0]
     - ``ID``
     - 0x4E53_4541
     - Constant, "NSEA" in ASCII

``CONFIG`` (0x004), read and write
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [8:0]
     - ``WINDOW_LO``
     - 60
     - Least accepted count
   * - [17:9]
     - ``WINDOW_HI``
     - 68
     - Greatest accepted count
   * - [21:18]
     - ``RESTART_CAP``
     - 12
     - Most restarts of one query
   * - [31:22]
     -
     - 0
     - Read 0, writes ignored in A0. In B0 bit 22 is ``LATE_ACCEPT``, read and
       write, reset 0 by a fabric reset, read back as written (see the
       specification, section Revision B0). In C1 bit 23 is ``QUERY_HOLD``,
       read and write, reset 0 by a fabric reset, read back as written: while
       the core's copy of it is 1, ``query_ready`` is 0 (see the
       specification, section Revision C1).

A read returns the fabric's register at once. The core receives a new value in
the first configuration round that carries it and uses it in each decision of
the radius controller after that, a few cycles after each counting walk ends
(see the specification, section Radius controller). A query in flight during a
change can therefore be decided partly by the old and partly by the new value.
Results match the reference model when the configuration changes only while no
query is in flight, followed by a ``STATUS`` read. A window with ``WINDOW_LO``
above ``WINDOW_HI`` accepts no count, so every query then ends with the cap
flag or an error.

In C1 the host can change the window or the cap without stopping the query
source:

1. write ``CONFIG`` with ``QUERY_HOLD`` = 1;
2. read ``STATUS`` until ``HELD`` is 1;
3. write ``CONFIG`` with the new window and cap, ``QUERY_HOLD`` still 1;
4. read ``STATUS`` once, so that the word has reached the core;
5. write ``CONFIG`` with ``QUERY_HOLD`` = 0.

Results then match the reference model. Tree loads are not held. After a
fabric reset alone the hold is released within two configuration copies, and
``HELD`` can read 1 until then; after a core reset alone a hold still set in
the fabric is in force before the first query is accepted (see the
specification, section Revision C1). A fabric reset during the sequence
releases the hold, and the host then starts again from step 1.

``STATUS`` (0x008), read, write one to clear
--------------------------------------------

A read waits for a fresh snapshot of the core status word and of all eight
counters, taken in one core cycle. The reset column gives the value read after
a core reset and before the first configuration copy has completed, 0x0000_2020
in all.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 12 36

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ``WALK_BOUND``
     - read, W1C
     - 0
     - Sticky, set when a query ends with the walk-bound error
   * - [1]
     - ``STACK_OVERFLOW``
     - read, W1C
     - 0
     - Sticky, set when a query ends with the stack-overflow error
   * - [3:2]
     -
     - read
     - 0
     - Read 0, writes ignored in A0. In B0 bit 2 is ``CAP``, read and W1C,
       sticky, set when a query ends with the cap flag. In C1 bit 3 is
       ``HELD``, read only: the core's copy of ``QUERY_HOLD`` is 1, no context
       is busy, and no query is in the input register or can still be
       transferred.
   * - [4]
     - ``TREE_LOADED``
     - read
     - 0
     - A load has ended and queries are accepted or draining
   * - [5]
     - ``LOADING``
     - read
     - 1
     - The engine is loading
   * - [6]
     - ``BUSY``
     - read
     - 0
     - At least one context holds a query
   * - [7]
     - ``CONFIG_RECEIVED``
     - read
     - 0
     - The core has received a configuration word since its reset
   * - [13:8]
     - ``FREE_CONTEXTS``
     - read
     - 32
     - Free contexts (0 to 32)
   * - [31:14]
     -
     - read
     - 0
     - Read 0, writes ignored

Writing 1 to bit 0 or 1 clears that sticky bit in the core, and writing 0 leaves
it. The clear is applied once, when the configuration word that carries it
reaches the core.

``BUSY`` and ``FREE_CONTEXTS`` count a query from the second core cycle after
its transfer, so a query still in the input register when the snapshot is
taken is not yet counted. A context counts as free again from the cycle after
the one in which its summary is written into the result FIFO.

Counters (0x010 to 0x02C), read only
------------------------------------

Each counter register returns the value of its counter at the last ``STATUS``
read. The counters are 32 bits wide and wrap. A core reset clears the counters
and a fabric reset clears the registers that hold their last values.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Address
     - Register
     - Counts
   * - 0x010
     - ``NODE_TESTS``
     - Node tests, in counting and final walks
   * - 0x014
     - ``PARTICLE_TESTS``
     - Particle tests, in counting and final walks
   * - 0x018
     - ``QUERIES_DONE``
     - Summary beats enqueued
   * - 0x01C
     - ``RESTARTS``
     - Walks restarted by the radius controller
   * - 0x020
     - ``CAP_HITS``
     - Summaries with the cap flag
   * - 0x024
     - ``ERRORS``
     - Summaries with the error flag
   * - 0x028
     - ``CONFLICTS``
     - Node requests dropped by bank arbitration
   * - 0x02C
     - ``LOAD_BEATS``
     - Load beats written

For queries that end without an error, ``NODE_TESTS`` and ``PARTICLE_TESTS``
equal the reference model's totals once the engine is idle. ``CONFLICTS``
depends on timing. The counters trail their events by two core cycles, so a
snapshot taken while the engine runs leaves the events of its last two cycles
to the next one.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A load beat and a running walk
     - They never meet. Load beats are taken only while no context holds a
       query, each is written within two cycles of its transfer, and a query
       transferred after the last beat reads the banks only after that. A
       query runs wholly on the tree whose last beat was transferred last
       before the query itself.
   * - Two load beats to one address
     - The later beat's record is kept.
   * - Two lanes on one bank in one cycle
     - The bank's owner lane is served. Other lanes' node requests to that bank
       are served round-robin when the owner does not request it, and the rest
       are dropped, retried and counted in ``CONFLICTS``. Results and test
       counts do not depend on it, only timing does.
   * - A query and a load in the same or adjacent cycles
     - The rules under Changes of stream owner decide. A query transferred
       up to the first cycle in which ``load_valid`` is 1 runs on the old tree,
       and a query waiting behind the load runs on the new one once the load's
       last beat has been transferred.
   * - A write-one-to-clear and a new event on the same sticky bit
     - An event in the core cycle that applies the clear, or after it, leaves
       the bit set. An event before it is cleared. A ``STATUS`` read after the
       write shows the bit clear unless such a later event occurred.
   * - A ``STATUS`` write followed by a ``STATUS`` read
     - The read waits until the write, whatever its data, has reached the core
       and then takes its snapshot.
   * - A ``CONFIG`` write followed by a ``CONFIG`` read
     - The read returns the written value, also when its address phase is the
       write's data phase.
   * - A counter read while the core is in reset
     - A counter register returns its value from the last snapshot. A
       ``STATUS`` read during the reset completes, returns 0x0000_2020 and sets
       every counter register to 0.
   * - Result back-pressure and emission
     - No beat is lost or repeated. Counting walks go on, while final walks and
       summaries wait for free FIFO entries (8 per lane). With ``result_ready``
       held low, a context is freed only if its query's beats fit in its lane's
       free entries, so with queries of more than 8 beats exactly 32 queries
       are accepted in A0. B0 and later revisions accept 31 under the
       same-cycle rule, and under the late rule 32 when the source offers a
       query in the cycle after the 31st transfer and 31 otherwise. Each beat
       then transferred may free a context.
   * - A ``CONFIG`` write and a configuration round in progress
     - The core receives either the old or the new word whole, never a mix. The
       new word arrives within two rounds.
   * - A ``CONFIG`` write and a core reset
     - A round that completes while the core is in reset is acknowledged but
       not applied. The core takes the fabric's word in the first round after
       the reset, before any query is accepted.
   * - A reset of either domain during a configuration round or a snapshot
     - No mixed word is used. A fabric reset abandons a ``STATUS`` read in
       progress and may lose a clear not yet sent (see Register port). After a
       fabric reset neither handshake starts a round until its acknowledge has
       been low for 8 fabric cycles, and the defaults reach the core within two
       rounds. The core's configuration returns to the defaults with a core
       reset, and to the fabric's word within two rounds after it.
   * - A core reset and stream traffic
     - Beats transferred before the reset takes effect are lost with the rest
       of the core's state. A query whose summary was not transferred gets
       none, and neighbor beats of such a query may already have been
       transferred.
