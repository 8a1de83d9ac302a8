r14: the 1.2 GHz grade by implementation alone
==============================================

Three layouts of the unchanged RTL at 833.3 ps, at commit 4c4cb15 (``make
layout GRADE=1g2`` in build folders of their own, 4 threads), each timed after
routing with ``scripts/slack_classes.tcl`` on an extraction of its final DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - What changed
     - Result
   * - A
     - Synthesis at the grade's period with LVT cells, as released; repair
       free to use SLVT (``flow/grade_1g2.tcl``)
     - Routed. Setup −39.3 ps at SS on one endpoint, hold +7.2 ps at FF;
       SLVT 8,396 of 58,582 cells (14.3%); overflow 3 tracks
   * - B
     - As A, with SLVT offered to synthesis too (1,121 SLVT cells there)
     - Stopped at global route after the tree: 7 tracks over the limit of
       the time (5); −87.6 ps after the tree
   * - C
     - As A, with the place-and-route tool's high effort in every stage (a
       local change, not committed)
     - −53.4 ps at global route on the same endpoint as A

Synthesis for the shorter period and repair with SLVT closed every class of
run r13 but one: all 2,600 endpoints of the banks, counters, slot
multiplexers and flit outputs met timing in layout A. The one left is the
enable of the S1 clock gate, from the ``cfg_rst_n`` port:

.. code-block:: text

   Startpoint: cfg_rst_n (input port clocked by cfg_clk)
   Endpoint: u_capture.u_s1_gate.u_icg (rising clock gating-check end-point clocked by clk)
                      263.5  263.5   clock network delay (propagated)
                      500.0  763.5 ^ input external delay
     1    1.3   12.9    2.2  765.7 ^ cfg_rst_n (in)
     2    6.7   28.8   24.2  789.9 ^ input9571/Y (BUFx3_ASAP7_75t_SL)
     1    1.3   23.4   37.6  827.5 ^ u_capture._2114_/Y (AND4x1_ASAP7_75t_SL)
     2   12.4   28.0   24.0  851.5 ^ rebuffer12988/Y (BUFx6f_ASAP7_75t_SL)
     1    8.7   19.7   15.7  867.3 v rebuffer12989/Y (INVx8_ASAP7_75t_SL)
     1    7.5   18.3   13.9  881.2 ^ rebuffer12990/Y (INVx8_ASAP7_75t_SL)
                20.8    3.7  884.9 ^ u_capture.u_s1_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                      833.3  833.3   clock clk (rise edge)
                      105.6  938.9   clock network delay (propagated)
                      -55.0  883.9   inter-clock uncertainty
                      -47.3  836.5   library setup time
                             -48.4   slack (VIOLATED)

(the flow's own timing after detailed routing; the extracted final layout gave
−39.3 ps). The port sits at the middle of the north edge, the gate at the
west edge (x 10.8 um) beside the 1,055 S1 registers whose clock it gates, so
the 121 ps of logic and repeaters over about 150 um are already SLVT and
short. The rest is the clock: as the head of its registers' tree the gate
is clocked 158 ps ahead of ``cfg_clk``'s mean arrival, from which the port's
500 ps budget counts. Clocking the gate later moves its registers with it,
and their ``hv_data`` inputs have +14.8 ps of hold at FF, so each
picosecond of that skew would need hold buffers on about 1,000 inputs at the
west edge. Higher effort (C) and more SLVT (B) did not change the path, and B
crowded global routing. The class went to the RTL step (run r15).
