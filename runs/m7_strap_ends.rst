=============
M7 strap ends
=============

The first design-rule run on a finished layout (run 7) passed every rule but
one, on the sampled 95 of the die's 475 windows:

.. code-block:: text

   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
     at (184.98, 2.74) in nse_engine, (179.60, 2.74) in nse_engine, (185.04, 5.44) in nse_engine
     and 19 more; stock blocks have none

Every marker sat on a V7 cut at the lowest or highest M8 strap. The M7 straps
are of minimum width, so that they stay off the tracks that the top reserves,
and a V7 cut on them has no enclosure at its sides. The power grid generator
had trimmed each M7 strap at the middle of its last M8 via, which left 4 nm of
M7 beyond the cut against the 11 nm that the rule asks.

The M7 straps now run to the die edge (run 8). The design-rule check then
passed on the same windows, as did LVS, routing and the supply grid checks.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 strap ends
     - V7.M7.EN.1 markers
   * - 7
     - at the last M8 via
     - 22
   * - 8
     - at the die edge
     - 0
