r03: layout from the netlist to GDS
===================================

The layout of the 36,011-cell netlist (commit ecf111d) runs from the floorplan to a merged
GDS with ``make layout`` in about 3.5 minutes on 8 threads. It ends with no
router violation, setup met by 2.0 ps at the slow corner and hold met by
7.2 ps at the fast corner, both on extracted wires.

Congestion
----------

The committed flow placed the 16 slot multiplexers in a cluster at x 120 to
195 um and overflowed global routing by 1,601 tracks, all of them horizontal.
Fences were tried one idea at a time, each judged at global route. A fence in
this placer keeps every other cell out, so a fence of whole columns pushed the
rest of the design into 20% of the core. Strips of 3.5 um for each slot
multiplexer and of 5.5 um for each bank, over the bank's pin channel, leave the
gaps between them to the merge logic and the repeaters.

With the strips, the overflow moved to x 85 to 95 um. The header bus crossed
the profile macros on M6 alone and met the bank row's M1 to M4 blockage in a
19 um gap. Both macro rows now stand on the south edge, with the metadata pins
beside the profile macros and the bands above both rows. The container bus
register is fenced over the profile macros at the west end of the columns,
together with the inverters that drive the bus, which synthesis names after
the top level and which the placer had put on the west side of the fence.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Placed WNS (ps)
     - Routed WNS (ps)
   * - Committed flow
     - 1,601
     - +34.2
     - +16.4
   * - Slot multiplexers fenced to whole columns
     - 228,295
     - -428.8
     - -735.1
   * - Slot strips of 4 um
     - 2,549
     - -130.5
     - -11.3
   * - Bus register fenced at x 91 to 102 um
     - 3,516
     - +7.6
     - -8.9
   * - Both macro rows on the south edge
     - 1,591
     - +21.5
     - +15.7
   * - Bank strips, bus register over the profile macros
     - 2,494
     - +1.7
     - -278.4
   * - Bus driver inverters in the bus register fence
     - 732
     - +7.0
     - -2.0
   * - Bank strips of 5.5 um with a 2 um gap
     - 279
     - -21.9
     - -39.8
   * - Flit headers below the bands, density 0.45, router shares given to the placer
     - 150
     - +15.8
     - +4.7
   * - A tie cell for each tied macro pin, port buffers
     - 134
     - +16.9
     - +8.2
   * - Shares of 0.25 on M1 to M3 and 0.10 on M4 to M7
     - 1
     - -30.0
     - -53.6
   * - M5 to M8 via stacks held to 6 rows of cuts
     - 0
     - -21.8
     - -51.2
   * - Placement density back to 0.60
     - 2
     - +33.4
     - +8.9

After the clock tree the global route overflowed by about 500 tracks with a
share of 0.25 on every layer. In the slot region M4 and M6 carry the bus and
the bands as straight wires, so they keep 0.10. The last overflow lay in the
gcell rows under the M8 straps, where each M5 to M8 via stack filled the
1 um strap and cut 14 M6 tracks. Six rows of cuts leave 7.

The negative placed slacks above are one path in the event counters, a 32-bit
count that synthesis built as a ripple of full adders (about 950 ps of logic).
Repair after the clock tree meets it. A placement density of 0.45 moved the
overflow by 2 tracks and was not kept.

Pin access of the bank macros
-----------------------------

The first detailed route stopped after 11 rounds with 1,759 violations, all on
M4 at the pin edge of the side-band macros. The platform's view of
``fakeregfile_128x64`` runs its M4 supply stripes to 0.024 um from 78 of its
210 signal pins, where the wide-metal rule wants 0.072 um. The flow now reads a
run-time copy of the view with the stripes clipped to the macro's M4
obstruction, as the view of ``fakeram7_64x256`` already has them. The route
then closed with no violation.

Clocks
------

The macros' clock pins have a tree of their own from a buffer on the ``clk``
port, and a chain of buffers sets its mean arrival 30 ps ahead of the
registers' at the fast corner. A second chain delays ``cfg_clk`` to the
arrival of the ``clk`` registers that share paths with it. Both chains are set
on estimated wires after the tree and again on extracted wires after routing.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Slow min/mean/max (ps)
     - Fast min/mean/max (ps)
   * - ``clk`` registers (10,009)
     - 250.9 / 263.5 / 282.2
     - 122.0 / 132.2 / 146.4
   * - ``clk`` macros (34)
     - 204.3 / 206.6 / 213.4
     - 104.3 / 106.5 / 110.6
   * - ``clk`` registers crossing to ``cfg_clk``
     - 253.6 / 264.4 / 273.2
     - 125.3 / 133.4 / 137.3
   * - ``cfg_clk`` registers crossing to ``clk``
     - 261.6 / 263.5 / 266.7
     - 132.4 / 134.4 / 135.9

The macros come 57 ps ahead at the slow corner and 26 ps at the fast one, 4 ps
short of the aim, because the chain in front of their tree is already down to
one buffer.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS/TNS, slow (ps)
     - Hold WNS/TNS, fast (ps)
     - Overflow
     - Router violations
     - Cells
     - Cell area (um²)
   * - 4_place
     - +33.4 / 0
     - ideal clocks
     -
     -
     - 44,949
     - 7,182.5
   * - 5_groute
     - +8.9 / 0
     - ideal clocks
     - 2
     -
     - 44,949
     - 7,182.5
   * - 6_cts
     - +18.8 / 0
     - +4.6 / 0
     -
     -
     - 52,894
     - 7,896.3
   * - 7_groute
     - +19.6 / 0
     - +3.8 / 0
     - 3
     -
     - 54,615
     - 8,050.2
   * - 8_route, extracted
     - +30.4 / 0
     - +0.3 / 0
     -
     - 0
     - 54,615
     - 8,050.2
   * - final, extracted
     - +2.0 / 0
     - +7.2 / 0
     -
     - 0
     - 55,881
     - 8,145.8

Cells exclude taps, fillers and macros. The final utilization is 52% of the
core (311.1 x 103.7 um die). The last setup path runs from ``cfg_clk`` to
``clk`` through six hold buffers that the crossing's 35 ps of hold uncertainty
asked for. In shift mode the final layout meets setup by 5,486 ps and hold by
7.2 ps.

Not checked
-----------

The IR drop with the smaller M5 to M8 via stacks, and sign-off itself, were
not run. Sign-off's routing check needs the clipped view of the bank macro
under its ``[[macro]]`` entry. Port skew and clock slew at the typical corner
were not measured. The layout holds 10,037 hold buffers, 7,300 of them from
the clock tree stage: 3,677 stand west of x 60 um on the header inputs, and
most of the rest on scan links and the prefetch registers in the bank strips.

Pictures
--------

Congestion at global route once both macro rows were on the south edge, then
after the clock tree with the final settings, and the final layout:

.. image:: pictures/r03_04_macros_south_congestion.png

.. image:: pictures/r03_7_groute_congestion.png

.. image:: pictures/r03_final.png
