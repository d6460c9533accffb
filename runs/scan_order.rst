===========================
Scan order and hold buffers
===========================

Run 4 took the next netlist, with the constraints that bound the scan lockup
paths as crossings, to the final layout. Setup met at the slow corner with
25.2 ps to spare, but hold repair had inserted 3,641 buffers (1,411 after the
clock tree and 2,230 at global route), and one scan input still missed hold by
0.5 ps at the fast corner on extracted parasitics.

The chains had been ordered by location alone, in 10 um columns. A count over
the routed netlist sorted each scan link by the clock branch of its two flops:

.. list-table::
   :header-rows: 1

   * - Flops at the two ends of the link
     - Links
     - Links with hold buffers
   * - on the same leaf net
     - 4,364
     - 4
   * - behind the same clock gate
     - 1,619
     - 86
   * - behind different clock gates, or one gated and one not
     - 9,209
     - 2,723

Of the 3,641 hold buffers, 2,915 sat on scan links, 554 on functional data
inputs and 139 on SRAM inputs. Each context's registers hang on their own
clock gate and mix with ungated registers in the same rows, so neighbours on
a chain saw the skew between gated branches.

Run 5 cuts the die into 30 um tiles, taken column by column, and within each
tile takes the flops of one clock gate (or of none) together, each group in
5 um columns. Chains stay 1,902 to 1,903 flops long and the scan links grew
from 54.5 mm to 57.5 mm.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers after the tree
     - Hold buffers at global route
     - Hold WNS, fast corner (ps)
     - Setup WNS, slow corner (ps)
   * - 4
     - 1,411
     - 2,230
     - -0.5
     - +25.2
   * - 5
     - 555
     - 265
     - +10.1
     - +26.3
