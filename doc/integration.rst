Integration notes
=================

``hv_slicer`` is placed sixteen times on the die, once at each cut. This page
lists what the die top must provide and what it can rely on. The behaviour at
the ports is in ``Interface of hv_slicer``; the floorplan and budgets are in
``Plan of hv_slicer``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement at the port
   * - ``clk``
     - 1.0 GHz
     - Enters at the middle of the south edge.
   * - ``cfg_clk``
     - 500 MHz
     - ``clk``'s source divided by two outside the block, rising with every
       other rising edge of ``clk``. Enters at the north edge beside the AXI
       pins.

The arrival of ``cfg_clk`` at its port must lie within 25 ps of the arrival of
``clk`` at its port, early or late, at every placement and corner. The
block's constraints add these 25 ps to the setup and hold uncertainty of every
path between the two clocks, so the block meets timing for any difference
within that bound and for none beyond it. There are no synchronizers between
the clocks.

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

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``hv_*``
     - ``clk``
     - 450 ps of input delay
   * - ``flit_*``
     - ``clk``
     - 400 ps of output delay
   * - ``s_axi_*``
     - ``cfg_clk``
     - 1,000 ps of input and of output delay
   * - other ports
     - own clock
     - 500 ps

Delays count from the mean clock arrival at the block's registers. Each port
is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF in the block's
timing.

Routing and power
-----------------

The block uses M1 to M7 for signals and leaves every third M7 track, counted
from its west edge, empty for the die's own crossing buses. M8 and M9 carry
the block's power mesh. The die top must feed each rail through a point on
the M9 straps at least every 30 um in x and in y; the block's drop analysis
assumes exactly that.

Hand-off views
--------------

``make handoff-views`` builds the files that the die top takes from the final
layout in ``build/flow`` into ``build/handoff``. The constraints and the
timing models are also committed in ``handoff/``, and the target says whether
the committed files still equal the built ones.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hv_slicer.v``
     - The netlist as signed off, without tap and filler cells
   * - ``hv_slicer.gds``
     - The GDS as signed off, with the macros as empty cells
   * - ``hv_slicer_SS.spef``, ``hv_slicer_FF.spef``
     - Parasitics that the router extracts from the final database with the
       platform's rules. ASAP7 has one set of rules, so the two files are
       equal.
   * - ``hv_slicer_func.sdc``, ``hv_slicer_shift.sdc``
     - Stand-alone constraints of each mode
   * - ``hv_slicer_SS.lib``, ``hv_slicer_FF.lib``
     - Timing models of the functional mode
   * - ``MANIFEST.txt``
     - Size and sha256 of each file, the commit and the layout, from
       ``make handoff-manifest``

The stand-alone constraints source no other file. Set ``hv_slicer_corner``
to ``SS``, ``TT`` or ``FF`` before you read one, for example
``set hv_slicer_corner SS`` ahead of ``read_sdc hv_slicer_func.sdc``. Without
it, or with another value, the file stops with an error. The block's own
constraints count each port budget from the register nearest the mean clock
arrival, which the sign-off helper picks on the routed tree. The stand-alone
files count from the mean itself, late in setup checks and early in hold
checks, as a register's arrival is taken under the derates. Their clocks are
always propagated. The means of the signed-off layout of runs r06 and r07, as
the router measured them on its own extraction, are these (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early, late
     - ``cfg_clk`` early, late
   * - SS
     - 238.3, 279.7
     - 249.5, 287.1
   * - TT
     - 176.7, 206.4
     - 183.2, 209.8
   * - FF
     - 142.9, 166.3
     - 144.9, 165.4

The timing models are written from the functional constraints without a
driving cell on ``clk`` and ``cfg_clk``, so that the driver's delay stays out
of the arcs, each in a session with only its corner's libraries and
parasitics. Their clock-to-output arcs and checks hold the block's own clock
tree, which the timer counts only on a propagated clock, so propagate your
clocks when you time with them. With 20 ps edges at the inputs and 10 fF on
the outputs, the models give these times (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``clk`` to ``flit_data[0]``, early and late
     - 528.6, 551.7
     - 298.2, 311.2
   * - ``hv_data[5]`` setup and hold to ``clk``
     - −22.8, 113.4
     - −44.8, 92.5
   * - ``cfg_clk`` to ``s_axi_rdata[0]``, early and late
     - 425.1, 442.9
     - 236.8, 244.2
   * - ``s_axi_wdata[0]`` setup and hold to ``cfg_clk``
     - −118.1, 192.4
     - −76.5, 118.7

Note that the models' setup and hold checks hold the block's clock
uncertainty and derates, and their clock-to-output arcs do not. A model of
the SS corner written without those lines gave the same clock-to-output
times, and setup and hold checks at ``hv_data[5]`` and ``s_axi_wdata[0]``
18 to 20 ps smaller.

``make handoff-timing`` times the final layout with sign-off's parasitics,
once with ``constraints/`` and once with the stand-alone files, in both modes
at SS and FF, and fails if a worst slack moves by more than 2 ps. With
``constraints/`` the worst setup and hold slacks equal sign-off's. With the
stand-alone files they moved by at most 1.01 ps, and the worst slacks of the
paths from and to the ports by at most 1.69 ps, because the mean and the
register nearest it differ slightly and the router's extraction is not
sign-off's. ``make handoff-negative`` shows that each of these checks fails on
a bad input.
