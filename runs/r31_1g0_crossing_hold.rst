r31: the 1.0 GHz grade's hold from clk to cfg_clk over the clock-port range
============================================================================

Commit 87c7699 sets ``crossing_hold_uncertainty`` to 47 ps in
``flow/settings.tcl``, as ``flow/grade_1g2.tcl`` does for the 1.2 GHz grade:
the post-route stages repair hold from ``clk`` to ``cfg_clk`` with the
constraints' 35 ps of uncertainty between the clocks and 12 ps more, for the
slower ``cfg_clk`` edge that the die may give at the port (run r30). The
layout was built again in the working tree (all stages, since the settings
file is an input of each). The only change came in the post-route stage: it
inserted 1,296 hold buffers where run r29's inserted 1,265, so the layout has
60,555 cells against 60,524. The final stage again found no hold miss.

Own checks on this layout, in the working tree:

.. code-block:: text

   check_clocks: all checks passed
   pass  slow: cfg_clk register skew 20.4 ps, at most 40.0
   pass  slow: cfg_clk registers +8.7 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[12]$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: cfg_clk register skew 9.3 ps, at most 40.0
   pass  fast: cfg_clk registers -9.1 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[6]$_SDFF_PP0_/CLK), at most 10.0

``make clock-port-margin CLOCK_MARGIN_SPEF=build/signoff_slack/parasitics``,
on the parasitics of a ``signoff run --only slack`` of this layout (its own
``--out``), 16 runs over 5 to 60 ps, none negative:

.. code-block:: text

   pass  func corner SS  sdc func.sdc  clk 60 ps  cfg_clk 5 ps  setup 29.8 ps  hold 21.8 ps
   pass  func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 265.1 ps  hold 7.1 ps
   pass  shift corner FF  sdc shift.sdc  clk 5 ps  cfg_clk 60 ps  setup 5756.9 ps  hold 7.1 ps
   5 to 100 ps, reported only:
   worst setup 29.4 ps: func corner SS  sdc func.sdc  clk 100 ps  cfg_clk 5 ps  setup 29.4 ps  hold 21.8 ps
   worst hold 5.6 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 100 ps  setup 261.6 ps  hold 5.6 ps

So the least hold over the range is +7.1 ps (target +2.0; run r28 +2.5, run
r30 −2.7), which is the least hold of the whole layout at FF, and the least
setup +29.8 ps. At 5 to 100 ps the grade now keeps +5.6 ps of hold, where
release 1.1's layout read −0.9 ps.

Sign-off's slack on the same layout (``--only slack``; ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT
     - FF
   * - func
     - +28.0 / +21.8
     - +212.4 / +13.3
     - +264.1 / +7.1
   * - shift
     - +5,550.5 / +21.8
     - +5,685.4 / +13.3
     - +5,755.4 / +7.1

These lie within 0.1 ps of the record of run r29 (setup 27.977 ps against
27.992), so the record stands for this layout.

``make signoff SIGNOFF_ARGS=--release`` in the working tree at commit
1d6a85d (the views and pages of this layout committed), on the layout built
above:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults
   power_mw=170.25 setup_slack_ns=0.027977 hold_slack_ns=0.007072 cell_area_um2=8574.6
   ir drop/VDD 2.562 %, drop/VSS 2.1957 %

60,555 cells after layout, power outside the macros 35.87 mW (81.8% of
release 1.1's 43.87). Its own checks were still running when this record was
written, and the run was not from a clean checkout, so the grade's release
run stays to be made.
