======================
Stack macro pin access
======================

Runs 1 to 3 took the first netlist with spare groups and scan chains through
the clock tree and routing. Global routing ended with no track over capacity,
108 tracks over the derated capacity and the tightest spot at 109% of what the
detailed router can fill, at the mouth of the second bank channel. Detailed
routing stopped after four rounds with 314 violations, all on M4 at the west
edge of two of the four stack macros:

.. code-block:: text

   Violations left: 110 Metal Spacing on M4, 86 Short on M4, 59 Lef58EolKeepOut on M4,
     44 Lef58SpacingEndOfLine on M4, 15 Corner Spacing on M4.
   violation type: Short
     srcs: net:_016308_ net:VSS
     bbox = (104.8850, 2.2080) - (104.9050, 2.2320) on Layer M4

The stack macro's signal pins are squares of 24 nm at its west edge on M4, and
its M4 supply pins start 48 nm inside the same edge, while M3 is obstructed over
the whole macro. Where an M5 track crossed a pin, the router dropped a via onto
the pin from M5 and grew the M4 under it eastward to the minimum area, into the
supply pins. The stacks stood where the middle of each bank channel put them,
so each met the M5 grid at a different offset, and only two were hit.

Run 2 moved each stack so that both an M3 and an M5 track crossed its pins. That
made three stacks fail (455 violations), which showed that the M5 via was the
fault. Run 3 moved each stack by at most a few nanometres so that no M5 track
comes within 6 nm of its pins, and the pins are reached on M4 from the west.
Detailed routing then closed with no violation, and the block reached its GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Stack placement
     - Router violations
   * - 1
     - middle of the bank channel
     - 314 (two stacks)
   * - 2
     - M3 and M5 tracks over the pins
     - 455 (three stacks)
   * - 3
     - no M5 track over the pins
     - 0

The same runs settled how the SRAM clock pins join the register tree. Hung
directly on the nearest free leaf, the banks' pins at the north edge were up to
76 um from the leaf driver and were clocked up to 123 ps after the earliest
register at the slow corner. A copy of the nearest leaf driver for each macro,
fed from the same net, brought that to 88 ps on placement estimates. On the
extracted layout of run 3, the two banks checked (node bank 0 and particle
bank 3) are clocked at 205 and 226 ps, inside the spread of the registers' own
arrivals. The worst clock pin slew is 53 ps
at the slow corner.
