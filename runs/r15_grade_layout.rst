r15: the S1 enable change, fixed pins and the layouts of both grades
====================================================================

The S1 registers now load on ``hv_valid`` alone (commit 435f91b); ``rst_n``,
``cfg_rst_n`` and traffic enable still decide ``s1_valid``, which the S2 gate
and the profile read wait for, so no port sees the change. ``signoff run
--only mutants`` on the changed RTL drew the same mutants as release 1.0 and
caught as many (27 of 30, 19 of 20 in control logic, the same four
survivors). The grade's first layout with it met timing everywhere: +12.1 ps
of setup at SS and +6.1 ps of hold at FF on the extracted final DEF, with no
failing endpoint.

The new RTL changes the layout of the released grade too, and its first
layout moved 230 of the 289 east pins below the flit bands, which release 1.0
had left to the pin placer. The floorplan now places those pins from the
released pin table (commits 4adbcd6 to a8c2b2d), drawn as boxes in database
units so that the M6 pins of odd length stay on the edge. With the pins held,
the placer packed cells into the mouth of the profile pair's pin channel
(x 56 to 58 um, y 48 to 55 um): global routing after the tree overflowed by
11 tracks there in the released grade, and the faster grade's detailed
routing left two shorts at the same place after three calls. A soft placement
blockage over each channel's mouth, 6 um high and reaching 6 um past the
channel, cleared it. The faster grade then kept 14 single-track overflows
along the top edge of the east profile macro and in the slot columns
(``runs/pictures/r15_1g2_7_groute_congestion.png``); its detailed routing
closed them in its first call, and the global-route stop was raised from 5
to 20 tracks for such scattered single tracks, with a clean detailed route
still required.

.. list-table::
   :header-rows: 1

   * - Layout (commit a8c2b2d, 8 threads)
     - Overflow
     - Router violations
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - 1.0 GHz grade
     - 4
     - 0
     - +35.9
     - +7.1
     - 56,208
     - 0
   * - 1.2 GHz grade
     - 14
     - 0
     - +30.3
     - +7.2
     - 58,534
     - 5,476 (9.4%)

Slacks here are the flow's own, on its extraction of the final layout; the
sign-off figures of both layouts are in runs r16 and r17. The pin tables
built from both layouts equal release 1.0's byte for byte, and both abstracts
equal release 1.0's outside their obstructions (``make
check-abstract-released``).

.. image:: pictures/r15_1g2_final.png
