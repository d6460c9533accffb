=======================
Power breakdown of B0
=======================

B0 draws 100.14 mW at the typical corner over the workload's saturated window
(run W-B0, record Power and IR over the saturated window). The SRAM macros
take 81.16 mW of it and the standard cells 18.98 mW. This record splits both
parts, as the baseline from which revision C0's goal on the cells' power is
set. Every table here comes from W-B0's instance power table
(``power/instances.tsv``, one row per placed instance), its window activity,
B0's routed netlist and database, and, for the idle buses, a simulation of
B0's RTL on the same workload. The full tables are in ``runs/breakdown_b0/``,
with the commands that wrote them.

Method
======

``scripts/power_breakdown.py`` (``make power-breakdown-b0``) places every
instance in a unit. Registers and cells under a module instance are placed by
their names. The flat netlist's own cells (``_NNNN_``) and the buffers that
the layout added (``rebuffer``, ``hold``, ``remap``, port buffers) carry no
hierarchy, so each is split over the units of the registers, macros and ports
that its outputs reach through other such cells, in proportion to those
endpoints, or of its inputs where its outputs reach none. An instance that
ends in no known unit stops the script. The class and kind sums equal the
run's figures to the last digit (clock 4.1872, sequential 8.4085,
combinational 6.3875 mW), and its self-test (``make check-power-breakdown``,
in CI) fails on a missing column, an instance or flop in no known unit,
unread lines and sums that disagree.

``scripts/clock_activity.tcl`` (``make clock-activity-b0``) traces each clock
from its port through the tree and the 74 clock gates to every flop and
macro on W-B0's own database: ``clk_core`` reaches 770 tree buffers, 73 gates,
14,801 flops and the 12 macros, ``clk_fabric`` 47 buffers, one gate and 421
flops. The flops' clock-pin power is timed with W-B0's parasitics and window
activity on the clock network's pins only, every other pin keeping its share
of time high but no transitions; the tree buffers and the 2,819 flops whose
data never toggles draw the same internal power there as in W-B0 (1.4091 and
0.7435 mW), which checks the method. A gate's open share is the transitions
of its gated clock over those of its root, and a flop's load rate the
transitions of its output per clock cycle.

The unit list adds four rows to the plan's: the walk lane's own pipeline
registers and logic (``nse_lane`` outside its submodules: the request, return
record, payload and result stages), the event counters, the scan chain's two
lockup latches and port buffers, and the clock tree. Because cells without
names count with the registers they feed, a unit's output logic counts with
its consumer: the crossbar's return multiplexers, which feed the lanes'
``record_3`` registers, are in the walk lane pipeline's row, so the
crossbars' row (0.07 mW) holds only their own registers and request logic.

Macro part
==========

.. list-table:: Per macro, mW
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Macro
     - Limits' fixed power
     - View's clock-pin energy
     - Other internal
     - Switching
     - Leakage
     - Total
   * - Stack, each of 4 (``fakeregfile_128x64``)
     - 2.000
     - 4.838
     - 0.001
     - 0.000
     - 0.129
     - 6.968
   * - Node banks 0 to 3 (``fakeram_256x128``)
     - 4.000 each
     - 2.419 each
     - 0.005
     - 0.034 to 0.109
     - 0.129
     - 6.587 to 6.662
   * - Particle banks 0 to 3
     - 4.000 each
     - 2.419 each
     - 0.005
     - 0.053 to 0.222
     - 0.129
     - 6.606 to 6.775
   * - All 12
     - 40.000
     - 38.704
     - 0.044
     - 0.864
     - 1.547
     - 81.159

The clock-pin energy is the views' 1.345 pJ on every edge of each clock pin
(two on a stack, one on a bank), at W-B0's 1.7985 edges per ns, whatever the
chip enable; the clock trace's own timing of the macros gives the same 38.704
mW. The fixed power and the clock-pin energy make up 97% of the macro part
and do not depend on the traffic.

Standard cells
==============

.. list-table:: By kind and class, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock network (tree buffers and gates)
     - 1.496
     - 2.655
     - 0.036
     - 4.187
   * - Sequential
     - 7.484
     - 0.914
     - 0.011
     - 8.408
   * - Combinational
     - 2.310
     - 4.043
     - 0.035
     - 6.388
   * - All cells
     - 11.290
     - 7.613
     - 0.081
     - 18.983

The cells leak 0.081 mW, 0.4% of their power, so threshold-voltage moves can
save nothing worth counting (design review, finding W3).

.. list-table:: Clock network, mW
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Power
     - Taken from
   * - Tree buffers (817)
     - 1.442
     - internal and leakage power of the buffers
   * - Clock gates (74)
     - 0.090
     - internal and leakage power of the gates
   * - Clock wire
     - 2.655
     - switching power of the nets that buffers and gates drive
   * - Flop clock pins (15,222)
     - 5.987
     - internal power of the flops with only the clock toggling, part of the
       sequential class
   * - Clock network with the flops' clock pins
     - 10.174
     - 54% of the cells' power

The flops' clock pins take 5.99 of the sequential class's 8.41 mW: 4.19 mW on
the 4,110 flops not behind a gate and 1.80 mW on the 11,112 behind one. The
first net of each tree, driven by the clock port, is in neither figure (about
0.5 uW from its wire and pin capacitance, an estimate).

.. list-table:: By unit, mW
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total
     - Share of cells
   * - Distance units
     - 2.733
     - 2.065
     - 0.015
     - 4.813
     - 25.4%
   * - Walk lane pipeline
     - 2.899
     - 1.556
     - 0.006
     - 4.461
     - 23.5%
   * - Clock tree
     - 1.409
     - 2.629
     - 0.033
     - 4.071
     - 21.4%
   * - Contexts
     - 2.141
     - 0.768
     - 0.012
     - 2.921
     - 15.4%
   * - Radius controller
     - 0.563
     - 0.008
     - 0.005
     - 0.576
     - 3.0%
   * - Loader
     - 0.413
     - 0.080
     - 0.000
     - 0.493
     - 2.6%
   * - Result merge
     - 0.224
     - 0.112
     - 0.004
     - 0.339
     - 1.8%
   * - Dispatch
     - 0.262
     - 0.003
     - 0.001
     - 0.266
     - 1.4%
   * - Bank wrappers
     - 0.045
     - 0.198
     - 0.001
     - 0.244
     - 1.3%
   * - Lane issue
     - 0.143
     - 0.058
     - 0.001
     - 0.202
     - 1.1%
   * - Event counters
     - 0.112
     - 0.019
     - 0.001
     - 0.131
     - 0.7%
   * - Stack interface
     - 0.030
     - 0.088
     - 0.000
     - 0.118
     - 0.6%
   * - Spares
     - 0.110
     - 0.003
     - 0.002
     - 0.114
     - 0.6%
   * - Synchronizers
     - 0.090
     - 0.004
     - 0.001
     - 0.095
     - 0.5%
   * - Crossbars
     - 0.050
     - 0.022
     - 0.000
     - 0.072
     - 0.4%
   * - Register port
     - 0.066
     - 0.000
     - 0.001
     - 0.067
     - 0.4%
   * - Scan chain
     - 0.001
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - Tap and fill
     - 0
     - 0
     - 0
     - 0
     - 0%

The clock tree's row holds the tree buffers; the clock gates sit in the units
whose registers they clock. The spares draw 0.11 mW, all of it the clock pins
of their 102 flops on the ungated ``clk_core``.

The 20 instances with the most power, after the 12 macros, are all clock
buffers: the four ``sram_clock_buffer`` cells that drive the stack macros'
clock pins (0.029 mW each), then tree buffers (``clkbuf_5_2__f_clk_core``
0.027 mW down to ``sram_clock_buffer_7`` 0.021 mW); the list is
``runs/breakdown_b0/top_instances.tsv``.

Clock gates
===========

.. list-table:: Open share over the window, by group
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Group
     - Gates
     - Flops each
     - Least
     - Mean
     - Most
   * - Contexts (``g_context[*].u_clock_gate``)
     - 32
     - 257
     - 0.000
     - 0.202
     - 0.240
   * - Event counters (``g_counter[*].u_gate``)
     - 8
     - 33
     - 0.000
     - 0.223
     - 0.987
   * - Result FIFO entries (``g_entry[*].u_gate``)
     - 32
     - 64
     - 0.009
     - 0.010
     - 0.012
   * - Snapshot copy and hold
     - 2
     - 288
     - 0.0001
     - 0.0001
     - 0.0001

Lane 3's context 7 and counters 4, 5 and 7 never open in the window; without
that context the contexts' least share is 0.182. Each gate's enable is high
for the same share of the window as its clock pulses, within 1e-4. The
context gates open in about a fifth of the cycles, while the 8,224 flops
behind them change in 0.39% of the cycles on average: one enable opens the
gate for any event of the context (an issue, a walk step, a particle inside,
a refill, a radius write), and most of its registers, such as the query
loaded once, change on few of them.

Registers not behind a gate
===========================

.. list-table:: By unit
   :header-rows: 1
   :widths: 26 12 16 16 14 16

   * - Unit
     - Flops
     - Mean load rate
     - Under 1% of cycles
     - Clock pins (mW)
     - Of which under 1%
   * - Walk lane pipeline
     - 1,580
     - 0.374
     - 158
     - 1.610
     - 0.171
   * - Distance units
     - 1,012
     - 0.414
     - 54
     - 1.035
     - 0.059
   * - Radius controller
     - 520
     - 0.005
     - 381
     - 0.555
     - 0.409
   * - Dispatch
     - 250
     - 0.002
     - 250
     - 0.259
     - 0.259
   * - Loader
     - 198
     - 0.247
     - 100
     - 0.206
     - 0.109
   * - Spares
     - 102
     - 0.000
     - 102
     - 0.109
     - 0.109
   * - Result merge
     - 103
     - 0.081
     - 31
     - 0.105
     - 0.033
   * - Lane issue
     - 96
     - 0.107
     - 42
     - 0.099
     - 0.044
   * - Synchronizers
     - 103
     - 0.013
     - 96
     - 0.084
     - 0.078
   * - Register port
     - 90
     - 0.000
     - 90
     - 0.066
     - 0.066
   * - Crossbars
     - 30
     - 0.307
     - 16
     - 0.032
     - 0.016
   * - Event counters
     - 24
     - 0.094
     - 17
     - 0.026
     - 0.019
   * - Scan chain
     - 2
     - 0.000
     - 2
     - 0.001
     - 0.001
   * - All
     - 4,110
     - 0.266
     - 1,339
     - 4.187
     - 1.374

A flop's load rate is the share of window cycles in which its output changes,
from the gate-level activity; a cycle that loads the value already held is
not counted, and a group's share of cycles with any new value lies between
its bits' largest rate and their sum. The largest groups by clock-pin power:

.. list-table:: Ungated register groups
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - Group
     - Bits
     - Mean rate
     - Largest bit's rate
     - Clock pins (mW)
   * - ``u_loader.load_wdata``
     - 87
     - 0.000
     - 0.000
     - 0.095
   * - ``g_lane[0..3].u_lane.record_3``
     - 87 each
     - 0.469 to 0.473
     - 0.506 to 0.511
     - 0.088 to 0.090 each
   * - ``load_record_q``
     - 87
     - 0.500
     - 0.512
     - 0.086
   * - ``u_dispatch.ctx_load_query``
     - 80
     - 0.002
     - 0.005
     - 0.080
   * - ``query_data_q``
     - 80
     - 0.002
     - 0.005
     - 0.080
   * - ``u_result_merge.result_data``
     - 64
     - 0.093
     - 0.165
     - 0.066
   * - ``g_lane[0..3].u_lane.res_data_q``
     - 64 each
     - 0.019 to 0.027
     - 0.037 to 0.052
     - 0.066 each
   * - ``u_config_cdc.word``
     - 32
     - 0.000
     - 0.000
     - 0.035
   * - ``u_dispatch.busy_q``, ``u_dispatch.choice``
     - 32 each
     - 0.000, 0.001
     - 0.001, 0.009
     - 0.035 each
   * - ``g_lane[0..3].u_lane.u_radius.product``
     - 33 each
     - 0.012 to 0.016
     - 0.016 to 0.020
     - 0.035 each

These are the gating candidates: registers that load on a valid slot, a grant
or a load beat but are clocked in every cycle. ``load_record_q`` takes the
``load_data`` port in every cycle, and the testbench drives random words
there between beats, so its rate of 0.5 in a window without a load beat is
the port's, not the loader's; the 87 bits of ``u_loader.load_wdata`` behind
it hold. The pipeline's ``record_3`` and ``payload`` stages, and the distance
unit's registers, load in most cycles because the lanes are busy in 97% of
the window's slots, so a gate would save little there in this window.

Wide buses on idle slots
========================

``make idle-toggles`` runs the workload on B0's RTL in the simulator (seed 1,
4 threads, about 11 s) with a monitor that dumps the buses, and
``scripts/bus_idle_toggles.py`` counts, per bus, the bit transitions in the
window's cycles (13,573 of them) in which the bus's qualifier says no slot
or grant uses its value. Rates are bit transitions per bit and cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 14 14 14

   * - Bus, each of four
     - Bits
     - Qualifier
     - Idle cycles
     - Idle rate
     - Used rate
   * - Crossbar return data to a lane
     - 87
     - lane's ``valid_2``
     - 346 to 435
     - 0.320 to 0.348
     - 0.469 to 0.473
   * - Crossbar write data to a bank (eight)
     - 87
     - bank's write enable
     - 13,573
     - 0
     - no write in the window
   * - Node bank read data
     - 87
     - read in the cycle before
     - 9,393 to 9,527
     - 0
     - 0.189 to 0.203
   * - Particle bank read data
     - 87
     - read in the cycle before
     - 4,268 to 4,666
     - 0
     - 0.497 to 0.498
   * - Stack read data
     - 64
     - read in the cycle before
     - 13,287 to 13,319
     - 0
     - 0.048 to 0.052
   * - Distance unit inputs
     - 101
     - lane's ``valid_3``
     - as the lane's return
     - 0.337 to 0.379
     - 0.462 to 0.471
   * - Distance unit products
     - 138
     - lane's ``valid_5``
     - as the lane's return
     - 0.345 to 0.375
     - 0.394 to 0.399
   * - Distance unit sums
     - 66
     - lane's ``valid_6``
     - as the lane's return
     - 0.376 to 0.399
     - 0.418 to 0.431

The crossbar's return data and the distance unit's operands toggle in 87% to
95% of their idle slots, at about three quarters of their busy rate, because
the return select is registered from the lane's request fields in every
cycle and every stage of the distance unit loads in every cycle. The lanes
are idle in only 2.8% of the window's slots, so this is about 2% to 2.6% of
those buses' toggles in the window; the rest of the run is far less busy.
The bank read data holds between reads only because the simulation used a
copy of the kit's bank model that keeps its last word: the kit's model
drives unknown values after a cycle without chip enable, so the banks' idle
behaviour is an assumption about the macro, not a measurement.

What was not checked
====================

- Glitch power: the activity comes from a simulation without cell delays.
- The split of unnamed cells by endpoints places a unit's output logic with
  its consumer, as above; the unit rows are therefore not the RTL modules'
  own cells, and the synthesis trial by unit (``make synth-trial``) was not
  used to check them.
- Load rates are per bit from the gate-level activity; a group's share of
  cycles with any new value was not counted cycle by cycle.
- The idle-slot toggles come from one seed of the workload, in the window
  only, on the RTL; the two-state simulator was not run, and idle slots
  outside the window were not measured.
- The macro figures rest on the typical-only views and the limits' fixed
  power.
