r01: trial synthesis and the choice of slot reach
==================================================

Synthesis of the full RTL at the slow corner (SS, LVT), commit 5fa2d87, with
``make synth`` and ``make synth-reach SLOT_REACH=N``.

.. list-table::
   :header-rows: 1

   * - ``SLOT_REACH``
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - Slack, synthesis estimate (ps)
   * - 32
     - 36,011
     - 35,977
     - 10,126
     - 5,681.5
     - +4
   * - 24
     - 33,454
     - 33,420
     - 10,126
     - 5,398.2
     - +4
   * - 16
     - 33,065
     - 33,031
     - 10,126
     - 5,201.7
     - 0

The counts include the 18 macros and 183 clock gates. A first run at medium
effort gave 37,500 cells at R = 32 and missed the clock by 4 ps; high effort
was kept. Adding RVT saved no area, so synthesis maps to LVT only.

Every reach stays below the planned 50,000 cells before layout buffers, so
R = 32 comes nearest and is chosen. The crossbar is smaller than planned
(about 3,000 cells between R = 16 and 32, against the 8,000 that the plan
estimated), because the multiplexers map to wide AO and OA cells.

The equivalence check of the R = 32 netlist against the RTL passed in 7 s,
and ``signoff run --early`` on the netlist passed sdc, constrained and
exceptions in both modes.
