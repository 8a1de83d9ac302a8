r24: the 1.2 GHz grade's sign-off with every own check passing
==============================================================

Commits 9fbd4d4 to 9ef38ef. Run r23 closed the clock tree check but failed
the clock-port margin check: hold −2.5 ps at FF into
``u_axi.s_axi_rdata[11]`` with ``clk`` at 5 ps and ``cfg_clk`` at 60 ps, and
setup −12.0 ps at SS from ``cfg_rst_n`` through a hold buffer that sign-off
does not need (design review R43).

Attempts
--------

Each was laid out (``make GRADE=1g2 layout``, about 8 minutes) and judged with
the clock tree check and the clock-port margin check timed on the flow's own
parasitics of the final layout, before any sign-off run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock tree check, SS / FF (ps)
     - Margin check, least setup / hold (ps)
     - Outcome
   * - The post-route stage reads the constraints again after the delay
       cells, and both post-route stages time the layout with ``clk`` at
       5 ps and ``cfg_clk`` at 60 ps in place of the driving cells
     - not run (the flow's own figure: +8.1 / −7.4, since the cells were
       chosen at those transitions)
     - +16.9 / −1.7 (hold from ``cfg_rst_n`` into ``u_capture.s1_valid``
       with ``clk`` at 60 ps and ``cfg_clk`` at 5 ps)
     - dropped
   * - The same, with only the final stage at those transitions
     - +5.1 / −4.2
     - +2.4 / +6.0
     - dropped: the flow's report at the driving cells gave −11.3 ps of
       setup at SS from ``scan_in[7]`` into ``u_axi.req_addr[2]/SI``, whose
       path now held 198 ps of buffers
   * - The constraints read again after the delay cells, and hold repaired
       at the driving cells with 47 ps of uncertainty from ``clk`` to
       ``cfg_clk`` (the constraints' 35 ps and 12 ps for the ports'
       transitions), commit 9fbd4d4
     - +5.0 / −4.0
     - +10.6 / +6.5
     - kept

A clock port keeps a driving cell in preference to an input transition, and
no command takes one off, so a stage that times at the transitions must never
set the cell on those ports. With their driving cells, the slew at the first
buffer is 47 to 71 ps on ``clk``'s long port net and 7 to 14 ps on
``cfg_clk``'s (read at FF and SS on the first attempt's layout), so 5 ps on ``clk`` and
60 ps on ``cfg_clk`` move the two trees apart far more than the driving cells
do. Cells chosen and buffers added in that view were off in the driving cells'
view, which sign-off and the clock tree check use.

The 1.0 GHz grade, built again with commit 9fbd4d4's scripts, gave a final
DEF equal byte for byte to the one built before this release's changes.
The grade's hand-off views were rebuilt (2a29568) and its bus plan page
regenerated (9ef38ef).

Sign-off
--------

``make signoff-1g2 SIGNOFF_ARGS=--record`` on commit 9ef38ef: the grade's
hand-off views, the sign-off command, the ``ir`` check alone at the grade's
macro power, then the grade's own checks and their negative tests
(115 minutes while other runs shared the machine).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1022 s
   PASS  slack        36 of 36 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 2047 s
   PASS  drc          3 of 3 items passed, 2438 s
   PASS  mutants      2 of 2 items passed, 2600 s
   PASS  clocks       16 of 16 items passed, 3022 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hv_slicer-1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS 0.02555 ns (at least 0), u_profile.u_table1.u_macro/rd_out[123] to u_engine.engine_ce$_SDFF_PP0_/D
   port_skew/func/SS/cfg_clk 0.0099073 ns (at most 0.08333), mean 0.2492
   drop/VDD 2.5403 % (at most 3), drop/VSS 2.3843 % (at most 3)
   hv_slicer-1g2-ir:  PASS  ir  drop/VDD 2.6549 % (at most 3), drop/VSS 2.387 % (at most 3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
     - Run r21, before the delay cells
   * - Setup at SS / TT / FF, func, at 833.3 ps (ps)
     - +25.6 / +95.2 / +133.7
     - +25.6 / +112.3 / +153.2
   * - Hold at SS / TT / FF, func and shift (ps)
     - +19.3 / +11.2 / +5.4
     - +18.3 / +11.5 / +5.4
   * - Setup at SS / TT / FF, shift (ps)
     - +5,517.1 / +5,667.6 / +5,750.8
     - +5,517.2 / +5,665.2 / +5,750.0
   * - ``cfg_clk`` crossing registers from their partners' mean, SS / FF (ps)
     - +5.0 / −4.0
     - +20.3 / −6.0
   * - Least setup / hold over the clock-port range (ps)
     - +13.4 / +5.4
     - +7.3 / +5.4
   * - Cells after layout, SLVT
     - 60,955, 5,021 (8.2%)
     - 59,568, 4,960 (8.3%)
   * - Cell area
     - 8,583.4 um2
     - 8,475.6 um2
   * - Power on the workload (TT, macros at 2.0 and 4.0 mW)
     - 206.3 mW, of which 152.8 mW in the macros
     - 205.9 mW, of which 152.8 mW in the macros
   * - Drop, main run / ``ir`` run alone at 2.4 and 4.8 mW
     - 2.54% / 2.65% on VDD, 2.38% / 2.39% on VSS
     - 2.54% / 2.65% on VDD, 2.36% / 2.36% on VSS
   * - Workload throughput, cut latency
     - 960 Gb/s, 6 cycles in every run
     - the same

The worst setup at TT and FF is now from ``scan_in[7]`` into
``u_axi.req_addr[2]/SI``, a scan input captured by a ``cfg_clk`` register,
whose clock the delay cells moved. The stages up to global route after the
tree are those of run r21, so the congestion map is too.

The grade's own checks
----------------------

``make signoff-1g2`` ran the own checks in its order. Every check passed;
the negative tests then stopped at the clock-port margin's, so those that
the target had not reached were run by hand on the same build folder
(``make -k GRADE=1g2 bus-plan-negative check-pages-negative
check-abstract-released-negative check-routed-negative check-clocks-negative
scan-shift-negative``):

.. code-block:: text

   pass  SLVT share 12.5% of 45963 cells, at most 25%
   pass  no router M1 wire widens a cell pin's M1 arm on both sides
   check_floorplan: all checks passed
   pass  slow: cfg_clk registers +5.0 ps from their clk partners' mean at worst (u_axi.s_axi_rvalid$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: cfg_clk registers -4.0 ps from their clk partners' mean at worst (u_axi.waiting$_SDFF_PP0_/CLK), at most 10.0
   check_clocks: all checks passed
   worst setup 13.4 ps: func corner SS  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 13.4 ps  hold 19.3 ps
   worst hold 5.4 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 5 ps  setup 142.0 ps  hold 5.4 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   scan-shift: 32 chains, 10126 flops, longest 323
   bus-plan: wrote build/1g2/busplan/bus_plan.rst, 9 buses over 200.0 um, in 15.3 s
   check_abstract: all 16 checks passed
   compare_slacks: every worst slack within 3.0 ps of that with constraints/
   pass  build/1g2/handoff/hv_slicer.lef equals handoff/hv_slicer.lef but for its obstructions: outline, 2035 pins and supply straps
   check-pages: 3 pages pass
   handoff_negative: every check failed on its bad input
   FAIL  the margin check passed the range 5 to 100 ps
   pass  the margin check fails at 5 to 250 ps, on a negative slack
   bus_plan_negative: every fault was caught
   pass  check-pages fails on a changed page
   pass  the comparison fails on an abstract with a strap moved
   check_clocks_negative: every fault was caught
   0 of 3 negative cases failed            (scan shift)

The routed layout check's negative test then finished: its unchanged case
passed and every fault was caught (square_die, small_core, bank_orient,
pin_side, slot_column, m7_open, slvt, layers_m8, m7_signal, m8_signal,
m1_arm; ``check_floorplan_negative: every fault was caught``), and the
by-hand make ended with status 0.

The grade's sign-off with ``--release`` (``signoff run signoff/hv_slicer.toml
-D grade=1g2 --release``) on a clean checkout of commit cbddedc, with an empty
home and this run's layout and hand-off views copied in, took 37 minutes and
gave ``SIGNOFF PASS hv_slicer-1g2: 30 passed; not applicable: frozen,
antenna, levels, faults``, its ``record`` check holding the figures equal to
the rows this run wrote; the checkout was left unmodified.

The clock tree check's unchanged case passes now, and both of its faults
are caught. The clock-port margin at 5 to 100 ps leaves least setup +8.4 ps
and least hold +5.4 ps on this layout, so that case is still no bad input
here and stays a listed miss; at 5 to 250 ps the least setup is −2.9 ps (SS,
``cfg_clk`` at 250 ps), so the added case fails as it must, though by little.

The 1.0 GHz grade
-----------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit c6c394c,
with an empty home and an empty build folder (93 minutes while the grade's
runs shared the machine): ``SIGNOFF PASS hv_slicer: 30 passed; not
applicable: frozen, antenna, levels, faults``, with the figures of run r22,
and its own checks passed up to the clock-port margin's negative test. That
test's timing sessions were stopped by a ``pkill`` of this work's own probe,
which matched them by script name, so it failed (``timing of func SS
stopped``) and the target ended there. It was run again by hand in the same
checkout, with the negative tests that the target had not reached:

.. code-block:: text

   pass  the margin check fails at 5 to 100 ps, on a negative hold slack
   pass  the margin check fails at 5 to 250 ps, on a negative slack
   bus_plan_negative: every fault was caught
   pass  check-pages fails on a changed page
   pass  the comparison fails on an abstract with a strap moved

The scripts of commit 9fbd4d4 gave the same final DEF for this grade, byte
for byte (``make layout``), so these results stand for the closing commit.

.. image:: pictures/r24_1g2_final.png

.. image:: pictures/r24_1g2_7_groute_congestion.png
