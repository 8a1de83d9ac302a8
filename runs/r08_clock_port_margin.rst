r08: timing over the range of clock-port transitions
=====================================================

Sign-off times the block with a ``BUFx4_ASAP7_75t_L`` driving each clock port,
which gives the ports a transition of about 7 ps at FF. On the die the ports
are driven by the die's clock trees, with another transition, and the block's
clock chains (the macros' branch, clocked about 33 ps ahead at FF, and the
``cfg_clk`` tree) start at those ports. This run chose the range of transition
that the die must keep at each clock port, 5 to 60 ps at every corner, and
timed the final layout of run r07 (commit 0a966ff, the same database as r06)
at the four ends of that range, with each port's transition set on its own.

``make clock-port-margin`` runs ``scripts/time_layout.tcl`` for func and
shift at SS and FF with sign-off's parasitics of run r07. The script replaces
the driving cell of the two clock ports with an input transition and keeps the
rest of the constraints. With the driving cell kept, it gives the sign-off
figures within 0.7 ps, except hold at SS, which it reads 2.4 ps lower
(14.7 ps against sign-off's 17.1 ps).

Result
------

No slack goes negative anywhere in the range.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk, cfg_clk transition (ps)
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - 5, 5 / 5, 60 / 60, 5 / 60, 60
     - +54.1 at all four
     - +18.5 / +18.5 / +18.0 / +18.0
   * - func, FF
     - 5, 5 / 5, 60 / 60, 5 / 60, 60
     - +247.5 / +238.4 / +250.6 / +241.5
     - +7.1 / **+1.9** / +7.1 / +5.0
   * - shift, SS
     - the same four
     - +5,523.5 at all four
     - +18.5 / +18.5 / +18.0 / +18.0
   * - shift, FF
     - the same four
     - +5,741.1 / +5,738.4 / +5,741.2 / +5,741.2
     - +7.1 / **+1.9** / +7.1 / +5.0

The worst hold, +1.9 ps at FF, is on paths from ``clk`` to ``cfg_clk`` when
the ``cfg_clk`` port has the slowest transition and ``clk`` the fastest:

.. code-block:: text

   corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 238.4 ps  hold 1.9 ps
     clk     -> clk     hold       7.1 ps  u_xbar.s3_data[987]$_DFF_P_/SI
     cfg_clk -> cfg_clk hold       8.1 ps  u_axi.write_addr[1]$_DFF_P_/SI
     clk     -> cfg_clk hold       1.9 ps  u_axi.s_axi_rdata[9]$_SDFF_PP0_/D
     cfg_clk -> clk     hold      31.7 ps  u_profile.u_table0.u_macro/addr_in[2]

   Startpoint: u_engine.rsp_rdata[9]$_DFF_P_ (clocked by clk)
   Endpoint: u_axi.s_axi_rdata[9]$_SDFF_PP0_ (clocked by cfg_clk)
                         146.9  146.9   clock network delay (propagated)
              2    2.9   23.4   37.5  184.4 ^ u_engine.rsp_rdata[9]$_DFF_P_/QN
              1    0.6    5.4   16.9  217.5 v hold12197/Y (BUFx2_ASAP7_75t_R)
                                      217.6   data arrival time
                         176.3  176.3   clock network delay (propagated)
                          35.0  211.3   inter-clock uncertainty
                           4.4  215.7   library hold time
                                  1.9   slack (MET)

Paths within one clock do not move with the port's transition, since both ends
share the port and its first buffers: their hold stays at +7.1 ps (``clk``)
and +8.1 ps (``cfg_clk``). Between the clocks a slow ``cfg_clk`` edge delays
the capture, on top of the 25 ps of port arrival difference that the
constraints already allow. The margin is thin, and flat timing of the die may
read hold within a block a few ps worse than the block alone, so the
integration notes ask the die's timing to include these paths.

``make clock-port-margin-negative`` times the range 5 to 100 ps and is seen to
fail there: hold from ``clk`` to ``cfg_clk`` at FF goes to −1.5 ps with
``clk`` at 5 ps and ``cfg_clk`` at 100 ps.

What this run did not do: it timed no TT corner (sign-off's TT slacks lie
between the SS and FF ones), and it changed no layout.
