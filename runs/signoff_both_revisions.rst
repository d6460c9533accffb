=====================================================
make signoff of both revisions from a clean checkout
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 3115c37,
with ``build/`` a link to an empty folder and 8 threads throughout. It built
A0 from the RTL to GDS (synthesis, scan, floorplan, power grid, placement,
spare cells, clock trees, routing with the shift-mode hold repair), then B0 from
A0's final database by the change script, synthesized B0's patched RTL, checked
the bump feed points of both layouts, and ran the sign-off command on A0 and
its own checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 95 of the die's 475 windows; --seed draws others
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS nse_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Lock is not applicable in a clone that has no locked folder beside it, and
record because the run wrote its figures. The layout is the same as in the
whole A0 run on the build of commit 28f305d, with the same figures.

The sign-off command then failed B0 on one path:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail setup/func/SS: -0.16552 ns (at least 0), u_config_cdc.hold[22]$_DFF_P_/QN to
       spare_14_flop_1/D; 1 of 31283 endpoints miss

The change for review case R31 makes the core's copy of configuration bit 22
load the word's next value, so it now reads the holding register of the fabric
domain at the same edge as the word. The functional constraints bound the path
from the holding register to the word by one core period with no hold check,
but nothing covered the new destination, so the path was timed between the two
asynchronous clocks as an ordinary one. Commit 6ee52d8 adds B0's own
constraints file with the same bound for that path; the crossings check had
passed it already as qualified by the synchronized request. The run was
stopped, the clone moved to 6ee52d8 (which changes the constraints, the
sign-off configurations and the hand-off rule only), and the B0 part of
``make signoff`` ran again in the same build:
``signoff run signoff/nse_engine_b0.toml -j 8 --record``, then
``make check-b0 check-xor handoff``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS nse_engine_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   PASS b0_ready: 19 spare cells (at most 30), query_ready threshold and late acceptance
   PASS b0_cap: 12 spare cells (at most 30), cap sticky status bit
   PASS b0 equivalence: the routed netlist equals B0's RTL
   PASS gds xor: 44 layers, 12 metal layers differ, none outside metal
   signoff rc=0 checks rc=0 wall=4849

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - A0
     - B0
   * - Setup slack (SS)
     - +58.8 ps
     - +58.8 ps
   * - Hold slack (FF)
     - +9.5 ps
     - +9.5 ps
   * - IR drop, VDD and VSS (estimate)
     - 1.78%, 1.61%
     - 1.77%, 1.61%
   * - Power on the workload (estimate)
     - 97.96 mW
     - 98.09 mW
   * - Cycles per 800 tests
     - 205.2
     - 205.7
   * - Wall time of the sign-off part
     - about 42 minutes
     - 81 minutes, with the own checks, XOR and hand-off

Release 1.0 is not cut from this run: its B0 part was rerun after a fix, and
``signoff run --release`` has not run on either revision.
