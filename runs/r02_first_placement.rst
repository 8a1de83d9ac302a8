r02: first floorplan, placement and global route
=================================================

``make groute`` on the R = 32 netlist of r01, commit f813bb6, 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 311.148 x 103.680 um (3.001:1)
   * - Starting utilization
     - 46.01% (6,419.7 um2 of cells with scan flops, 7,606.5 um2 of macros)
   * - Placed utilization
     - 48% (393 repair buffers and the scan-enable tree added)
   * - Worst setup slack, placement
     - +34.2 ps, TNS 0 (SS, ideal clocks, estimated wires)
   * - Worst setup slack, global route
     - +16.4 ps, TNS 0
   * - Worst hold slack, placement
     - −9.6 ps (ideal clocks, AXI inputs, not yet repaired)
   * - Global-route overflow
     - 1,601 tracks on 1,548 gcell edges (M6 777, M4 658, M2 159)

The worst setup paths are logic-bound: the 32-bit increment of the event
counters (``u_counters.g_counter[0].count[31]``, +39 ps), the bank occupancy
count after the S3 profile fields, and the container bus into the bank
parity tree.

.. image:: pictures/r02_place.png

.. image:: pictures/r02_congestion.png

The first try placed the profile macros at x 20 to 96 um and the bank row
from 90 um, so both macro rows overlapped in x and left M2 and M4 a 21 um gap
at x 90 to 96 um for the whole header bus. The overflow there was 1,990
tracks. Moving the profile pair to x 14 to 90 um and starting the bank row at
92 um gave 1,533 (1,601 once the power grid's M5 straps were in).

What remains is where the 16 slot multiplexers sit: the placer packs all of
them at x 120 to 195 um, just east of the S3 container register, and leaves
the east third of the die almost empty. A fence of whole slot columns,
including the merge and output logic, pulled the output registers away from
the east pins (overflow 409,000, slack −470 ps) and was removed. The next run
gives each slot multiplexer alone its column.

The bus runs eastward only from the single S3 register at the west end of the
slot columns, and the bit bands run above the bank row, as planned.
