r21: the 1.2 GHz grade's sign-off on the mended layout
=====================================================

``make signoff-1g2 SIGNOFF_ARGS=--record`` on commit 46268e3, on the grade's
layout with the M1 arm repair and the slew driver upsizes of run r20: its
hand-off views, the sign-off command, the ``ir`` check alone at the grade's
macro power, then the grade's own checks (76 minutes of wall time while other
runs shared the machine).

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 11 s
   PASS  electrical   13 of 13 items passed, 1288 s
   PASS  slack        36 of 36 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  drc          3 of 3 items passed, 2393 s
   PASS  mutants      2 of 2 items passed, 2530 s
   PASS  clocks       16 of 16 items passed, 2789 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hv_slicer-1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

   hv_slicer-1g2-ir:  PASS  ir  drop/VDD 2.6546 % (at most 3), 18.6 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro
                                drop/VSS 2.3609 % (at most 3), 16.5 mV at u_capture.s1_data[702]$_DFF_P_

``record`` is not applicable in a run that records; the run wrote the grade's
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade (run r21)
     - Run r17, before the two mends
   * - Setup at SS / TT / FF, func, at 833.3 ps (ps)
     - +25.6 / +112.3 / +153.2
     - +25.5 / +112.3 / +153.5
   * - Hold at SS / TT / FF, func and shift (ps)
     - +18.3 / +11.5 / +5.4
     - +18.3 / +11.5 / +5.4
   * - Setup at SS / TT / FF, shift (ps)
     - +5,517.2 / +5,665.2 / +5,750.0
     - +5,517.1 / +5,665.2 / +5,750.0
   * - Slew over the limit
     - none
     - 2 pins, up to 376 ps at SS
   * - V0.M1.AUX.3 markers, drawn windows / whole die (run r20)
     - 0 / 0
     - 1 / 1
   * - Workload throughput, cut latency
     - 960 Gb/s, 6 cycles in every run
     - the same
   * - Cells after synthesis / after layout, SLVT after layout
     - 35,744 / 59,568, 4,960 (8.3%)
     - the same
   * - Cell area
     - 8,475.6 um2
     - 8,475.5 um2
   * - Power on the workload (TT, macros at 2.0 and 4.0 mW)
     - 205.9 mW, of which 152.8 mW in the macros
     - the same
   * - Drop with the macros at 2.0 and 4.0 mW (main run)
     - 2.54% on VDD, 2.36% on VSS
     - the same
   * - Drop with the macros at 2.4 and 4.8 mW (``ir`` run alone)
     - 2.65% on VDD, 2.36% on VSS
     - the same
   * - Mean clock arrival at the registers, ``clk`` / ``cfg_clk``, SS (ps)
     - 246.4 / 257.2
     - the same

The own floorplan check counts SLVT at placement: 12.5% of 45,963 cells,
within its 25%.

The grade's own checks
----------------------

The sign-off target stopped at the first own check that failed, the clock tree
check, so the rest were run by hand on the same build folder with make's
``-k`` (the targets that ``make signoff-own`` names, in its order), then the
page check and the negative tests:

.. code-block:: text

   FAIL  slow: cfg_clk registers +20.3 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[0]$_DFF_P_/CLK), at most 10.0
   pass  fast: cfg_clk registers -6.0 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[12]$_SDFF_PP0_/CLK), at most 10.0
   worst setup 7.3 ps: func corner SS  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 7.3 ps  hold 18.3 ps
   worst hold 5.4 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 5 ps  setup 149.9 ps  hold 5.4 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   scan-shift: 32 chains, 10126 flops, longest 323 (every chain PASS)
   bus-plan: wrote build/1g2/busplan/bus_plan.rst, 9 buses over 200.0 um
   compare_slacks: every worst slack within 3.0 ps of that with constraints/
   pass  build/1g2/handoff/hv_slicer.lef equals handoff/hv_slicer.lef but for its obstructions: outline, 2035 pins and supply straps
   check_abstract: all 16 checks passed
   pass  no router M1 wire widens a cell pin's M1 arm on both sides
   pass  SLVT share 12.5% of 45963 cells, at most 25%
   check_abstract_negative: every fault was caught
   check_pin_order_negative: every fault was caught
   handoff_negative: every check failed on its bad input
   bus_plan_negative: every fault was caught
   FAIL  the margin check passed a range that has a negative slack
   FAIL unchanged: unexpected verdict, see build/1g2/flow/negative_clocks/unchanged.log
   check_clocks_negative: some cases went wrong
   0 of 3 negative cases failed            (scan shift)
   check_floorplan_negative: every fault was caught   (routed check, run again after commit 1bf5150)

The clock tree check's bound of 10 ps on the crossing registers is the
project's own (the specification bounds the ports' arrival difference at
25 ps, which the constraints add to every crossing path, and sign-off's
timing of those paths passes). The cfg_clk delay chain levels the means of
the crossing registers with their clk partners at both corners at once; the
flow's report gives 9.7 ps between the means after routing, and the worst
register adds the rest. The two trees scale differently between SS and FF
on this grade (+20.3 ps at SS, −6.0 ps at FF), so no chain length meets 10 ps
at both. This stands as a listed miss of the grade; the released grade passes
the same check (−8.4 ps and −5.6 ps, run r22). The least setup over the
clock-port range, +7.3 ps at SS with ``cfg_clk`` at 60 ps and ``clk`` at
5 ps, is on those crossing paths. The clock tree check's negative test fails
with it, since its unchanged case must pass first.

Two negative tests did not hold on the grade:

- The clock-port margin's negative test times the range 5 to 100 ps, which
  breaks hold on the 1.0 GHz grade; on this grade every slack stays positive
  there (least setup +2.2 ps at SS, least hold +3.3 ps at FF), so the test
  fails: its input is not a bad one here. It stands as a listed miss.
- The routed layout check's negative test stopped on its M8 case, whose
  edited copy of the settings could not find ``flow/grade_1g2.tcl``. Commit
  1bf5150 copies the grade files beside it; run again on this layout, every
  fault was caught, the new ``m1_arm`` case included.

The page check failed on the grade's bus plan page, which still held the
layout of run r17 (worst slacks up to 0.2 ps apart); ``make release-pages-1g2``
copied in the new one, and ``make check-pages-1g2`` then passed.

.. image:: pictures/r20_1g2_final.png
