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

``make clock-port-margin`` runs ``scripts/time_layout.tcl`` in OpenROAD, the
timer of sign-off, for func and shift at SS and FF with sign-off's parasitics
of run r07, one session a mode and corner. The script sets an input transition
on the two clock ports in place of the constraints' driving cell and keeps the
rest of the constraints. It reads the run-time copies of the sequential
libraries that ``make handoff-views`` makes (the clock gates' clock arcs
without their condition), so that the registers behind a clock gate held open
by ``scan_en`` are timed in shift mode, as sign-off times them. A first
version of the run used the place-and-route tool's timer and the platform's
libraries: it read shift setup at SS 33 ps low and hold at SS 2.4 ps low, so
its figures were replaced by the ones below.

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
     - +54.2 at all four
     - +18.0 / +18.0 / +17.6 / +17.6
   * - func, FF
     - 5, 5 / 5, 60 / 60, 5 / 60, 60
     - +248.2 / +239.0 / +251.3 / +242.1
     - +7.1 / **+1.8** / +7.1 / +4.9
   * - shift, SS
     - the same four
     - +5,558.5 / +5,554.3 / +5,558.4 / +5,558.4
     - +18.0 / +18.0 / +17.6 / +17.6
   * - shift, FF
     - the same four
     - +5,748.2 / +5,739.1 / +5,751.3 / +5,742.1
     - +7.1 / **+1.8** / +7.1 / +4.9

The worst hold, +1.8 ps at FF, is on paths from ``clk`` to ``cfg_clk`` when
the ``cfg_clk`` port has the slowest transition and ``clk`` the fastest:

.. code-block:: text

   corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 239.0 ps  hold 1.8 ps
     clk     -> clk     hold       7.1 ps  u_xbar.s3_data[987]$_DFF_P_/SI
     cfg_clk -> cfg_clk hold       8.1 ps  u_axi.write_addr[1]$_DFF_P_/SI
     clk     -> cfg_clk hold       1.8 ps  u_axi.s_axi_rdata[9]$_SDFF_PP0_/D
     cfg_clk -> clk     hold      34.3 ps  u_engine.refuse$_DFF_P_/D

   Startpoint: u_engine.rsp_rdata[9]$_DFF_P_ (clocked by clk)
   Endpoint: u_axi.s_axi_rdata[9]$_SDFF_PP0_ (clocked by cfg_clk)
                         146.9  146.9   clock network delay (propagated)
              2    2.9   23.3   37.5  184.4 ^ u_engine.rsp_rdata[9]$_DFF_P_/QN
              1    0.6    5.4   16.9  217.5 v hold12197/Y (BUFx2_ASAP7_75t_R)
                                      217.5   data arrival time
                         176.3  176.3   clock network delay (propagated)
                          35.0  211.3   inter-clock uncertainty
                           4.4  215.7   library hold time
                                  1.8   slack (MET)

Paths within one clock do not move with the port's transition, since both ends
share the port and its first buffers: their hold stays at +7.1 ps (``clk``)
and +8.1 ps (``cfg_clk``). Between the clocks a slow ``cfg_clk`` edge delays
the capture, on top of the 25 ps of port arrival difference that the
constraints already allow. The margin is thin, and flat timing of the die may
read hold within a block a few ps worse than the block alone, so the
integration notes ask the die's timing to include these paths.

``make clock-port-margin-negative`` times the range 5 to 100 ps and is seen to
fail there: hold from ``clk`` to ``cfg_clk`` at FF goes to −1.5 ps with
``clk`` at 5 ps and ``cfg_clk`` at 100 ps, in both modes. The two targets take
about 2.5 minutes each, four sessions side by side.

What this run did not do: it timed no TT corner (sign-off's TT slacks lie
between the SS and FF ones), and it changed no layout.
