Integration notes
=================

``hv_slicer`` is placed sixteen times on the die, once at each cut. This page
gives what the die top must do and what it can rely on when it places, powers,
clocks and times the block. The behaviour at the ports is in ``Interface of
hv_slicer``, the floorplan and budgets in ``Plan of hv_slicer``, and the order
of the pins in ``Pin order of hv_slicer``. Figures name the run that made
them (see ``runs/``).

Grades
------

The block comes in two grades that fit the same place on the die. The
released grade runs ``clk`` at 1.0 GHz; the 1.2 GHz grade runs it at 833.3 ps
and carries 960 Gb/s a cut. Both have the same function, ports, cut latency,
outline, pins, reserved M7 tracks and M8 and M9 supply straps, and their
abstracts are equal (``make check-abstract-released`` allows them to differ
only in their obstructions). Everything below holds for both grades unless a
table gives a figure for each.

To choose a grade, the die top takes that grade's views and clocks:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - Views
     - ``handoff/``, ``make handoff`` (``build/handoff/``)
     - ``handoff/1g2/``, ``make handoff-1g2`` (``build/1g2/handoff/``)
   * - ``clk`` and ``cfg_clk``
     - 1.0 GHz and 500 MHz
     - 1.2 GHz and 600 MHz
   * - Sign-off of release 1.2's layouts
     - ``hv_slicer``, passed with ``--release`` (run r33)
     - ``hv_slicer-1g2``, passed with ``--release`` (run r33)
   * - Power on the workload, macros at the specification's 2.0 and 4.0 mW
     - 170.3 mW (run r33)
     - 196.8 mW (run r33)
   * - Power with the limits' power per macro scaled to 2.4 and 4.8 mW (estimate)
     - not applicable
     - about 204.8 mW
   * - Current a feed point a rail, 30 points, 0.7 V (estimate)
     - 8.1 mA
     - 9.8 mA
   * - The block's own drop, ``VDD`` / ``VSS``
     - 2.56% / 2.20% (run r33)
     - 2.65% / 2.78% with the macros at 2.4 and 4.8 mW (run r33)

The faster grade draws about a fifth more current through the same 30 feed
points a rail, so the die's own drop to those points rises by as much: check
the die's grid at the faster grade's current wherever it may be placed. Its
grid inside the block is stronger over the macros (wider M5 straps and more
cuts up to M8), which changes no strap on M8 or M9.

Hand-off files
--------------

``make handoff`` builds every view from the signed-off layout into
``build/handoff/``. The small text views are also committed in ``handoff/``,
and sign-off holds each committed view equal to the one just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``hv_slicer.gds``
     - Layout as signed off, with both macros as empty cells
     - no
   * - ``hv_slicer.v``
     - Final netlist as signed off, without tap and filler cells
     - no
   * - ``hv_slicer_SS.spef``, ``hv_slicer_FF.spef``
     - Parasitics that the router extracts from the final layout with the
       platform's rules. ASAP7 has one set of rules, so the two files are
       equal.
     - no
   * - ``hv_slicer.lef``
     - Abstract: size, pins as placed, the M8 and M9 supply straps as pins,
       obstructions on M1 to M7 with every reserved M7 track left open
     - yes
   * - ``hv_slicer_SS.lib``, ``hv_slicer_FF.lib``
     - Timing models of the functional mode at the slow and the fast corner
     - yes
   * - ``hv_slicer_func.sdc``, ``hv_slicer_shift.sdc``
     - Stand-alone constraints of the two modes, with the clock references of
       the port budgets written as numbers
     - yes
   * - ``hv_slicer_pins.csv``
     - Every port with its edge, layer, position, order and band
     - yes
   * - ``fakeregfile_128x64_pins.csv``
     - The bank macro's pins that its platform view crowds (see `Bank macro
       view`_)
     - yes
   * - ``MANIFEST.txt``
     - Size and SHA-256 of every file above, with the commit and the layout
       they came from
     - no

Placement
---------

The block is 311.148 x 103.680 um. Place it in orientation R0. Mirroring about
the x axis (MX) would also keep the reserved M7 tracks in place, but it moves
the AXI pins to the south edge and was never timed; the abstract declares no
symmetry, so placers keep R0.

Put the block's origin on a multiple of 0.576 um in x and 0.192 um in y,
counted from the die's origin, with the die's tracks made as the platform
makes them. In x this keeps the M3, M5 and M7 tracks of block and die on one
grid, and every third M7 track of the block (x = 0.016 + 0.192 n um from its
west edge) on the die's reserved tracks. In y it keeps the M4 and M6 tracks
of the west and east pins on the die's grid.

Keep the die's cells out of the block's outline and at least 2 um clear of the
edges that carry pins, so that a wire reaches every pin on its own layer. Over
the block the die may route only on the reserved M7 tracks, with wires of the
minimum M7 width. The abstract leaves each reserved track open for 0.048 um on
either side of its centre and obstructs the rest of M1 to M7. M8 and M9 over
the block belong to its supply straps.

Power
-----

The block's mesh ends in straps of 1.6 um on M8 (horizontal, 10 um apart for
each rail) and on M9 (vertical, 7.5 um apart for each rail), which the
abstract gives as the pins of ``VDD`` and ``VSS``. The die joins them on M9:
either its own M9 straps over the block lie exactly on the block's, or it feeds
the block's M9 straps from above. Put no other die metal on M8 or M9 over the
block.

Feed each rail at least every 30 um in x and in y on its M9 straps. The drop
analysis assumed exactly that: one source point a rail every 30 um where an M8
and an M9 strap of the rail cross (60 points in all, listed in
``signoff/hv_slicer.sources.toml``).

.. list-table::
   :header-rows: 1

   * - Figure (TT)
     - 1.0 GHz grade (run r33)
     - 1.2 GHz grade (run r33)
   * - Power on the testbench's sustained workload
     - 170.3 mW, of which 134.4 mW in the macros (estimate)
     - 196.8 mW, of which 152.8 mW in the macros (estimate)
   * - Static drop on ``VDD``
     - 2.56% (17.9 mV)
     - 2.54% (17.8 mV); 2.65% with the macros at 2.4 and 4.8 mW
   * - Static drop on ``VSS``
     - 2.20%
     - 2.78%; 2.78% with the macros at 2.4 and 4.8 mW

The specification allows 3% a rail for the block alone. The die's own drop
adds to these figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement at the port
   * - ``clk``
     - 1.0 GHz (1.2 GHz in the faster grade)
     - Enters at the middle of the south edge.
   * - ``cfg_clk``
     - 500 MHz (600 MHz in the faster grade)
     - ``clk``'s source divided by two outside the block, rising with every
       other rising edge of ``clk``. Enters at the north edge beside the AXI
       pins.

The arrival of ``cfg_clk`` at its port must lie within 25 ps of the arrival of
``clk`` at its port, early or late, at every placement and corner. The
block's constraints add these 25 ps to the setup and hold uncertainty of every
path between the clocks, so the block meets timing for any difference within
that bound and for none beyond it. There are no synchronizers between the
clocks.

The transition at each clock port must stay between 5 and 60 ps at every
corner. ``make clock-port-margin`` times the final layout at the four ends of
that range in both modes. The figures of release 1.1 were: on the 1.0 GHz
grade (run r18) least setup +45.2 ps at SS and least hold +2.0 ps at FF, on
paths from ``clk`` to ``cfg_clk`` with 5 ps at ``clk`` and 60 ps at
``cfg_clk``; on the 1.2 GHz grade (run r24) least setup +13.4 ps and least
hold +5.4 ps. On release 1.2's layouts (run r33): on the 1.0 GHz grade
least setup +29.8 ps at SS and least hold +7.1 ps at FF, on the 1.2 GHz grade
least setup +8.0 ps at SS and least hold +7.6 ps at FF, both with
``clk`` at 5 ps and ``cfg_clk`` at 60 ps. Each ``cfg_clk``
register of both grades has a delay cell of its own, chosen on the routed
wires, that places it near the mean clock arrival of the ``clk`` registers it
exchanges data with: within +8.7 ps at SS and −9.1 ps at FF on the 1.0 GHz
grade, and −5.0 ps and −3.3 ps on the 1.2 GHz grade (run r33). Include
those paths in the die's flat timing, because these margins are thin.
On this platform, flat timing of a die has been seen to read hold inside a
block 4 to 6 ps worse than the block timed alone (at about 160,000 cells;
this block has not been timed inside a die). That is about the least hold
of either grade at FF (+7.1 ps and +7.9 ps) and over the clock-port range
(+7.1 ps and +7.6 ps, run r33), so the die's own hold check at FF decides.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers (ps)
     - SS
     - TT
     - FF
   * - ``clk``, 1.0 GHz grade (runs r31 and r33)
     - 259.5
     - 195.0
     - 159.3
   * - ``cfg_clk``, 1.0 GHz grade
     - 264.2
     - 191.8
     - 150.2
   * - ``clk``, 1.2 GHz grade (runs r29 and r33)
     - 254.6
     - 188.6
     - 151.9
   * - ``cfg_clk``, 1.2 GHz grade
     - 259.4
     - 191.1
     - 152.5

The macros' branch of the ``clk`` tree is clocked ahead of the registers
(about 33 ps at FF) to give the macro inputs their hold. The timing models
carry these insertion delays in their arcs.

In shift mode both clocks run at 100 MHz with ``scan_en`` at 1.

Resets
------

Both resets are synchronous. The die's reset controller must assert and
release ``rst_n`` synchronously to ``clk`` and ``cfg_rst_n`` synchronously to
``cfg_clk``, for at least 4 cycles of that clock. After power-up, apply both.

Configuration
-------------

Software reads ``SLOT_REACH`` from the ID register. Traffic stays disabled
after reset until software has written every profile it uses and sets CTRL
bit 0. To change a profile in use, write it into the shadow table, swap, and
write the same change into the new shadow.

Ports
-----

Delays outside the block count from the mean clock arrival at the block's
registers. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output
loaded with 10 fF in the block's timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``: outside the block
     - ``shift``: outside the block
   * - ``hv_*``
     - ``clk``
     - 450 ps of input delay
     - 4,000 ps
   * - ``flit_*``
     - ``clk``
     - 400 ps of output delay
     - 4,000 ps
   * - ``s_axi_*``
     - ``cfg_clk``
     - 1,000 ps of input and of output delay
     - 4,000 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - 4,000 ps
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 500 ps
     - 4,000 ps

The minimum delay outside the block is 0 for every port.

Stand-alone constraints
-----------------------

The stand-alone constraints source no other file. Set ``hv_slicer_corner``
to ``SS``, ``TT`` or ``FF`` before you read one, for example
``set hv_slicer_corner SS`` ahead of ``read_sdc hv_slicer_func.sdc``. Without
it, or with another value, the file stops with an error. The block's own
constraints count each port budget from the register nearest the mean clock
arrival, which sign-off's helper picks on the routed tree. The stand-alone
files count from the mean itself, late in setup checks and early in hold
checks, as a register's arrival is taken under the derates, and their clocks
are always propagated. The means of the 1.0 GHz grade's layout of release 1.2
(runs r31 and r33), as the router measured them on its own extraction, are these (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early, late
     - ``cfg_clk`` early, late
   * - SS
     - 238.3, 280.6
     - 244.1, 284.4
   * - TT
     - 179.6, 210.4
     - 177.7, 206.0
   * - FF
     - 147.0, 171.6
     - 139.5, 160.9

``make handoff-timing`` times the final layout with sign-off's parasitics,
once with ``constraints/`` and once with the stand-alone files, in both modes
at SS and FF, and fails if a worst slack moves by more than 3 ps. With
``constraints/`` the worst setup and hold slacks equal sign-off's. On the
1.0 GHz layout (run r16) the stand-alone files moved the worst slacks of the
paths to the output ports at SS by up to 2.3 ps, because the mean and the
register nearest it differ slightly and the router's extraction is not
sign-off's.

Timing models
-------------

The timing models are of the functional mode. Each was written in a session
of its own with only its corner's libraries and parasitics, from the
functional constraints without a driving cell on ``clk`` and ``cfg_clk``, so
that the driver's delay stays out of the arcs. Their clock-to-output arcs and
checks hold the block's own clock tree, which the timer counts only on a
propagated clock, so propagate your clocks when you time with them. With
20 ps edges at the inputs and 10 fF on the outputs, the 1.0 GHz grade's models
of release 1.2 (run r33) give these times (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``clk`` to ``flit_data[0]``, early and late
     - 557.9, 591.1
     - 324.7, 337.4
   * - ``hv_data[5]`` setup and hold to ``clk``
     - −15.8, 106.4
     - −46.2, 95.1
   * - ``cfg_clk`` to ``s_axi_rdata[0]``, early and late
     - 465.8, 484.9
     - 250.2, 259.1
   * - ``s_axi_wdata[0]`` setup and hold to ``cfg_clk``
     - −104.2, 180.1
     - −72.4, 114.7

Note that the models' setup and hold checks hold the block's clock
uncertainty and derates, and their clock-to-output arcs do not. A model of
the SS corner written without those lines gave the same clock-to-output
times, and setup and hold checks at ``hv_data[5]`` and ``s_axi_wdata[0]``
18 to 20 ps smaller. Do not add the block's uncertainty again at the die for
paths that end in the block.

Bank macro view
---------------

The platform's view of ``fakeregfile_128x64`` draws its M4 supply stripes to
0.024 um from 78 of its signal pins, closer than a wire into those pins may
come. The layout and sign-off use a copy of the view with those stripes
clipped to the macro's M4 obstruction, as the profile macro's view draws them.
``handoff/fakeregfile_128x64_pins.csv`` lists the 78 pins, generated by
``scripts/macro_view_pins.py`` from the platform's view, so that the memory's
provider can confirm that the real macro keeps its stripes that far from them.

What is estimated
-----------------

Both macros have typical-only Liberty views and no layout. Timing through
them (with 10% of derate each way in place of 5%), their power and the static
drop are estimates, and the GDS holds them as black boxes.
