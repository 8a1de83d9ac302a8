r36: release runs of both grades on commit bee2e1f
==================================================

``make signoff SIGNOFF_ARGS=--release`` and ``make signoff-1g2
SIGNOFF_ARGS=--release`` ran side by side on two clean clones of commit
bee2e1f, each with an empty home and an empty build folder, with
``FLOW_HOME`` and ``PDK_ROOT`` set as ``.ci/run`` sets them. This was a newly
set up machine, whose build cache was empty. Each built its grade from
synthesis to GDS, then the hand-off views, the sign-off command (version
1.6d), the own checks and their negative tests. Both ended with exit status
0: the 1.0 GHz grade in 55 min, the 1.2 GHz grade in 1 h 40 min with its
second ``ir`` run.

Both final DEFs are byte-equal to those of runs r33 and r35 (1.0 GHz: MD5
1dca32b3..., 1.2 GHz: 07899f76...), so the pictures of those runs show these
layouts (``doc/layout.png`` for the 1.0 GHz grade,
``runs/pictures/r29_1g2_final.png`` for the 1.2 GHz grade). Every figure
below equals run r33's.

Sign-off
--------

.. code-block:: text

   1.0 GHz grade:
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=37371 cell_area_um2=8574.6 power_mw=170.25 period_ns=1
            setup_slack_ns=0.027977 hold_slack_ns=0.007072 timed_endpoints=45736 exceptions=2
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults
   drop/VDD 2.562 % (at most 3), 17.9 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro (266.404, 19.104)
   drop/VSS 2.1957 % (at most 3), 15.4 mV at hold15494 (6.183, 100.98)

   1.2 GHz grade:
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=36856 cell_area_um2=8597.4 power_mw=196.82 ...
   SIGNOFF PASS hv_slicer-1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   drop/VDD 2.5359 % (at most 3), 17.8 mV at hold16170 (2.457, 93.69)
   drop/VSS 2.7766 % (at most 3), 19.4 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)
   second ir run, macros at 2.4 and 4.8 mW:
   PASS  ir           2 of 2 items passed, 670 s
   drop/VDD 2.65 % (at most 3), 18.5 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro (266.404, 19.104)
   drop/VSS 2.7794 % (at most 3), 19.5 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)

Worst setup / hold per mode and corner, from the figures of each run's
``report.json`` (ps):

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - SS
     - TT
     - FF
   * - 1.0 GHz, func
     - +28.0 / +21.8
     - +212.4 / +13.3
     - +264.1 / +7.1
   * - 1.0 GHz, shift
     - +5,550.5 / +21.8
     - +5,685.4 / +13.3
     - +5,755.4 / +7.1
   * - 1.2 GHz, func
     - +44.8 / +27.1
     - +113.5 / +14.6
     - +149.5 / +7.9
   * - 1.2 GHz, shift
     - +5,653.7 / +27.1
     - +5,751.5 / +14.6
     - +5,802.0 / +7.9

The global route after the clock tree left 9 tracks of overflow on the
1.0 GHz grade and 15 on the 1.2 GHz grade (the ``Global route overflow``
lines of the stage's logs), and detailed routing ended with 0 violations on
both. Cells after layout 60,555 and 61,562; power on the workload 170.25 and
196.82 mW, of which 35.87 and 44.03 mW outside the macros.

Own checks
----------

Every own check that ``make`` runs passed on both grades, each from the
run's own build:

.. code-block:: text

   1.0 GHz grade:
   pass  1621 reserved M7 tracks, one in 3 from the first at the west edge (x 0.016), blocked full height
   pass  32 scan chains hold 10126 of 10126 scan flops, longest 323 of at most 600, one clock each
   check_floorplan: all checks passed                      (routed layout)
   pass  slow: cfg_clk registers +8.7 ps from their clk partners' mean at worst (...), at most 10.0
   pass  fast: cfg_clk registers -9.1 ps from their clk partners' mean at worst (...), at most 10.0
   check_clocks: all checks passed
   worst setup 29.8 ps: func corner SS  sdc func.sdc  clk 60 ps  cfg_clk 5 ps  setup 29.8 ps  hold 21.8 ps
   worst hold 7.1 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 5 ps  setup 265.3 ps  hold 7.1 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   SCAN SHIFT PASS (15 s)
   check_abstract: all 18 checks passed
   compare_slacks: every worst slack within 3.0 ps of that with constraints/

   1.2 GHz grade:
   pass  SLVT share 12.2% of 47122 cells, at most 25%
   check_floorplan: all checks passed                      (routed layout)
   pass  slow: cfg_clk registers -5.0 ps from their clk partners' mean at worst (...), at most 10.0
   pass  fast: cfg_clk registers -3.3 ps from their clk partners' mean at worst (...), at most 10.0
   check_clocks: all checks passed
   worst setup 8.0 ps: func corner SS  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 8.0 ps  hold 27.1 ps
   worst hold 7.6 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 134.5 ps  hold 7.6 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   SCAN SHIFT PASS (16 s)
   check_abstract: all 18 checks passed
   compare_slacks: every worst slack within 3.0 ps of that with constraints/

Negative tests
--------------

All negative tests that ``make signoff`` runs failed on their bad inputs as
they must, on both grades (``check_abstract_negative``,
``check_pin_order_negative``, ``handoff_negative``, the clock-port margin's
two cases, ``bus_plan_negative``, the page and released-abstract
comparisons; on the 1.2 GHz grade also ``check_floorplan_negative`` on the
routed layout, ``check_clocks_negative`` and the scan shift's three cases).
On the 1.0 GHz grade, whose ``make signoff`` leaves those three out, ``make
-k check-routed-negative check-clocks-negative scan-shift-negative
check-floorplan check-floorplan-negative SCAN_NETLIST=build/flow/final.v``
ran afterwards in the same clean clone and ended with status 0:

.. code-block:: text

   check_floorplan_negative: every fault was caught        (routed layout)
   check_clocks_negative: every fault was caught
   0 of 3 negative cases failed                            (scan shift)
   check_floorplan: all checks passed                      (placed layout)
   check_floorplan_negative: every fault was caught        (placed layout)

CI
--

``.ci/run`` on a clean clone of commit bee2e1f on the same machine, with an
empty home: CI PASS in 334 s.
