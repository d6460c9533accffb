=====================================
Revision C0: clock gating plan
=====================================

This plan gives every register group of revision C0 that gets a clock gate of
its own, the events that load it, the gate's enable and where the enable comes
from. C0 is B0's RTL with one patch per unit applied after the B0 patches
(architecture, section Revision C0). Every gate is an instance of
``nse_clock_gate`` (the kit's integrated clock gate, ``ICGx1``), with its test
enable on ``scan_en`` as the gates of A0 and B0 have it. The macros' clocks,
the spare cells, the synchronizer stages and the clock-domain crossing
registers are not touched.

The rule for every group: a register of the group may take a value other
than its present one only in a cycle in which its gate's enable is high. The
split always blocks keep B0's next-state expressions and the priority of its
conditions, reset first. Where
B0's code reloads a register with a value that no port can observe (the
radius controller's working registers while it is idle), the plan says so and
the lockstep simulation of B0 against C0 is what covers it.

Figures of load rate and clock-pin power are those of B0's breakdown over the
saturated window (record Power breakdown of B0): a flop clocked in every
cycle draws about 1.02 uW at its clock pin on ``clk_core``, and a gate costs
about 1.2 uW.

Contexts (``nse_lane_context``, 32 instances, 257 flops each)
=============================================================

B0 has one gate per context, open in 0.20 of the cycles. C0 replaces it by six
gates. Every register that has a reset is in the control group, whose enable
holds ``rst``; the other groups have no reset, as in B0.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Group
     - Registers
     - Bits
     - Enable (the events that load the group)
   * - query
     - ``query_x_q``, ``query_y_q``, ``query_z_q``, ``tag_q``
     - 64
     - ``load_valid``
   * - radius
     - ``h_q``, ``lower_q``, ``upper_q``, ``below_q``, ``above_q``,
       ``restarts_q``, ``final_q``, ``cap_q``, ``square_q``
     - 88
     - ``load_valid | radius_write`` (``square_q`` keeps its data enable
       ``radius_write & radius_square_write``)
   * - count
     - ``count_q``
     - 12
     - ``radius_write | particle_inside``
   * - stack
     - ``top0``, ``top1``
     - 28
     - ``radius_write | step_valid | refill_valid``
   * - stream
     - ``stream_group_q``, ``stream_last``, ``stream_taken``,
       ``queue_address``, ``queue_count``
     - 39
     - ``promote | issue_particle | step_valid`` (``radius_write`` clears only
       the valid bits, which are in the control group)
   * - control
     - ``state``, ``init_pending``, ``error_q``, ``error_kind_q``,
       ``node_busy``, ``overflow``, ``depth``, ``queue_valid``,
       ``stream_valid``, ``tests``
     - 26
     - ``rst | load_valid | radius_write | walk_end | summary_taken |
       issue_node | issue_particle | drop | step_valid | promote``

The sum is 257 bits, as in B0. B0's enable also held ``particle_inside`` and
``refill_valid``; only the count group and the stack group load on those.

Sources of the enables: ``load_valid`` is the dispatch's ``ctx_load_valid``
register decoded by the context index; ``radius_write`` is the radius
controller's state register; ``step_valid``, ``particle_inside`` and
``refill_valid`` come from stage 7's valid, kind and context registers, the
distance unit's ``hit_q`` register and ``refill_pending``; ``issue_node`` and
``issue_particle`` from the lane's issue choice, which is decoded from the
contexts' own registers in the same cycle (as B0's enable already was);
``walk_end`` and ``promote`` from the context's registers and the lane's
in-flight decode; ``summary_taken`` from the summary choice. None passes
through the node-step recurrence's adders.

Expected saving: the query and radius groups (152 bits) open only on a query
load or a radius write, well under 1% of cycles per context, and the count
group on a particle inside, about 3%; so about 164/257 of the 1.69 mW that
the contexts' clock pins draw, 1.08 mW. The stack group opens on node steps
and refills (about 0.04 of cycles), the stream group on particle issues and
steps (about 0.12) and the control group on the walk's events (about 0.17),
against 0.20 for B0's single gate, about 0.27 mW more. The 160 added gates
cost about 0.19 mW.

Radius controller (``nse_radius``, 4 instances, 520 flops in all)
===================================================================

In B0 the working registers reload from the contexts' multiplexers in every
idle cycle (from context 0 when no context requests), and the multiplier
reloads in every cycle outside its multiply state.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Group
     - Registers
     - Bits
     - Enable
   * - working
     - ``selected``, ``init``, ``h_q``, ``lower_q``, ``upper_q``, ``below_q``,
       ``above_q``, ``restarts_q``, ``count``, ``candidate``, ``final_q``,
       ``cap_q``, ``restart_q``, ``square_q``
     - 90
     - ``(state == IDLE & request != 0) | state == DECIDE | state == CHECK``
   * - multiplier
     - ``product``, ``step``
     - 37
     - ``state == DECIDE | state == CHECK | state == MULTIPLY``

``state`` (3 bits, reset) stays ungated. While idle with no request, B0 loads
the working registers with context 0's values; C0 holds them. Their outputs
are read only by the context that ``write`` selects, and ``write`` is reached
only through an idle cycle with a request, which loads them in both
revisions. The multiplier's ``product`` is read only in the write state, after
a multiply that a decide or check cycle loaded. Enables are decoded from
``state`` and from the contexts' state registers (``request``).

Expected saving: about 0.5 mW of the radius controller's 0.56 mW at its clock
pins, less 8 gates.

Dispatch (``nse_dispatch``)
===========================

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Group
     - Registers
     - Bits
     - Enable
   * - occupancy
     - ``busy_q``, ``choice``, ``free_q``
     - 70
     - ``rst | query_accept | ctx_done != 0``
   * - context load
     - ``ctx_load_index``, ``ctx_load_query``
     - 83
     - ``query_accept``

``choice`` is always ``next_choice(busy_q)`` after a reset (the reset value,
context 0, is the choice of an empty occupancy), and ``free_q`` and ``busy_q``
change only on an acceptance or a release, so none of the three changes while
the enable is low. ``query_accept`` is ``query_valid_q`` and the registered
ready, one gate deep; ``ctx_done`` is the lanes' ``ctx_done_q`` registers.
``threshold``, the metal-change register, stays ungated, as do the state,
the ready registers, ``ctx_load_valid`` and the late-acceptance registers.

Expected saving: about 0.16 mW, less 2 gates.

Port registers and loader (``nse_engine``, ``nse_loader``)
===========================================================

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - Group
     - Registers
     - Bits
     - Enable
   * - query beat
     - ``query_data_q``
     - 80
     - ``query_valid & (query_ready | query_ready_seen)`` (the dispatch's
       ``query_capture``)
   * - load beat
     - ``load_target_q``, ``load_address_q``, ``load_record_q``
     - 98
     - the port ``load_valid``
   * - loader
     - ``load_target``, ``load_address``, ``load_wdata``
     - 98
     - ``load_accept`` (``load_valid_q`` and ``load_ready_seen``)

``query_data_q`` is read only through ``query_accept`` in the next cycle,
which needs ``query_valid_q`` and, under the rule in force, ``query_ready``
(normal acceptance) or ``query_ready_seen`` (late acceptance) in the cycle of
the capture; the enable holds both, so the register is clocked only around
acceptances (in the workload ``query_valid`` stays high, so the port's valid
alone would keep the gate open). The load beat registers are read only through
``load_accept`` (``load_valid_q`` and ``load_ready_seen``), so holding them
while ``load_valid`` is low changes no port. Both enables start at input
ports, whose budgets are 0.445 and 0.5 ns of the 1.111 ns period; the gates'
setup is timed at SS and FF.

Expected saving: about 0.09 mW for the load beat (B0 captured the port's idle
data at a rate of 0.5), about 0.08 mW for the query beat and 0.11 mW for the
loader.

Result registers (``nse_lane``, ``nse_result_merge``)
======================================================

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - Group
     - Registers
     - Bits
     - Enable
   * - lane result (4)
     - ``res_data_q``
     - 64
     - ``neighbor | summary_go``
   * - merged result
     - ``result_data``
     - 64
     - ``advance & found``
   * - lane summary (4)
     - ``ctx_done_q``, ``query_done_q``, ``cap_q``, ``error_bound_q``,
       ``error_overflow_q``
     - 13
     - ``rst | summary_go | query_done_q``

``neighbor`` is decoded from stage 7's valid and kind registers, the distance
unit's ``hit_q`` and the context's ``final_q``; ``summary_go`` from the
contexts' state registers and the credit count. ``advance`` takes the port
``result_ready`` (input budget 0.5 ns) through one gate, and ``found`` comes
from the FIFO pointers. Both registers already had these as data enables. The
lane's summary registers are non-zero only in the cycle after
``summary_go``, when ``query_done_q`` is 1, so with the enable low their next
value, 0, is the present one.

Expected saving: about 0.28 mW for the result registers, less 5 gates, and
about 0.05 mW for the summary registers, less 4 gates.

Arbitration masks and register port
===================================

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - Group
     - Registers
     - Bits
     - Enable
   * - issue mask (4)
     - ``other_mask`` of ``nse_lane_issue`` (the node and particle masks move
       in most cycles and stay ungated)
     - 8
     - ``rst | take_other``
   * - bank masks (4)
     - ``other_mask`` of each bank in ``nse_bank_xbar``
     - 4
     - ``rst | (~owner_present & other_request != 0)``
   * - read data
     - ``ahb_hrdata`` (``clk_fabric``)
     - 32
     - ``rst`` or the cases of the status state machine that load it
   * - configuration
     - ``window_lo``, ``window_hi``, ``restart_cap``, ``late_select``
       (``clk_fabric``)
     - 23
     - ``rst | write_config``
   * - data word
     - ``data_word`` (``clk_fabric``)
     - 10
     - ``address_valid``

A gate is kept for a mask group only if its measured open share makes it pay
for itself (at least two flop-equivalents saved); the run's record says which
were kept.

Expected savings in all
=======================

Estimated from B0's tables over the window, at the flops' clock pins, with
each group's open share taken from B0's counters and load rates. The figures
are estimates until C0's record gives the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - Means
     - Flops
     - Gates
     - Saving (mW)
   * - Contexts: query, radius and count groups
     - 5,248
     - 96
     - 1.08
   * - Contexts: stack, stream and control groups apart
     - 2,976
     - 64
     - 0.27
   * - Radius controller
     - 508
     - 8
     - 0.52
   * - Dispatch
     - 153
     - 2
     - 0.16
   * - Query beat, load beat, loader
     - 276
     - 3
     - 0.28
   * - Result and summary registers
     - 372
     - 9
     - 0.33
   * - Masks and register port
     - 113
     - 11
     - 0.06
   * - Added gates, about 193 at 1.2 uW
     -
     -
     - -0.23
   * - Sum at the clock pins
     -
     -
     - 2.47
   * - Leaf clock wire of about 2,500 freed flops at 0.175 uW
     -
     -
     - 0.43
   * - Tree per gated group and downsizing (architecture's row)
     -
     -
     - 0.20
   * - Sum
     -
     -
     - 3.10

The goal asks for 2.99 mW, so the margin is about 0.1 mW, and the leaf clock
wire and the tree are the least certain rows. The count group (12 bits) and
the stream group (39 bits) save about 1 to 2 uW each a context over the
control gate they would otherwise share; both still pay for their gates.

Left ungated
============

- Spare flops, the status word's spare bits, ``threshold``: kept for metal
  changes, as the specification's spare-cell rule asks.
- Synchronizer stages and the clock-domain crossing holding registers
  (``nse_config_cdc``, ``nse_snapshot_cdc``, ``nse_reset_sync``): left as B0
  has them, so that the crossing structure is unchanged.
- The pipeline, distance-unit and request registers: they load in most
  cycles, since the lanes are busy in 97% of the window's slots.
- The event counters' increment registers (3 bits a counter), the lanes'
  ``res_valid_q`` and the single-bit valid registers of the pipeline: a gate
  would cost about as much as it saves, or they load in most cycles.

Enable timing
=============

Each gate's clock arrives a tree's depth earlier than its flops' clocks, so an
enable must settle by the gate's clock edge less the gate's setup. Every
enable above is decoded from registers through a few levels of logic, or from
an input port within its budget; the sign-off timing checks the gates' setup
and hold at SS and FF in both modes, and the flow's reports give their worst
slack.

Scan and reset
==============

- Every new gate's test enable is ``scan_en``, so that shift clocks every
  flop, as in A0 and B0. The scan flops behind a gate are on chains as
  before.
- Every register with a synchronous reset sits behind a gate whose enable
  holds ``rst``, or behind no gate. A group whose registers have no reset
  holds its value through a reset, as the same registers do in B0 when their
  own condition is low.
