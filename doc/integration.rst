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
