r33: release runs of both grades on commit 65eae4a
===================================================

``make signoff SIGNOFF_ARGS=--release`` and ``make signoff-1g2
SIGNOFF_ARGS=--release`` ran side by side on two clean clones of commit
65eae4a, each with an empty home and an empty build folder, beside the seeded
DRC draws of run r34. Each built its grade from synthesis to GDS, then the
hand-off views, the sign-off command, the own checks and their negative
tests. Both ended with exit status 0 (1.0 GHz: 2 h 6 min; 1.2 GHz: 3 h 20 min, with the second ``ir`` run).

Both final DEFs are byte-equal to the layouts that the earlier records
judged: the 1.0 GHz grade's to run r31's (MD5 1dca32b3...), the 1.2 GHz
grade's to runs r29 and r30 (07899f76...). So commit 87c7699, which changed
the settings file that both grades read, left the 1.2 GHz grade's layout as
it was, and the pictures of those runs show these layouts
(``doc/layout.png`` for the 1.0 GHz grade, ``runs/pictures/r29_1g2_final.png``
for the 1.2 GHz grade).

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
   SIGNOFF PASS hv_slicer-1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   drop/VDD 2.5359 % (at most 3), 17.8 mV at hold16170 (2.457, 93.69)
   drop/VSS 2.7766 % (at most 3), 19.4 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)
   second ir run, macros at 2.4 and 4.8 mW:
   PASS  ir           2 of 2 items passed, 1249 s
   drop/VDD 2.65 % (at most 3), 18.5 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro (266.404, 19.104)
   drop/VSS 2.7794 % (at most 3), 19.5 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)

The record item compares each run's figures with ``runs/signoff.csv``, whose
rows come from the ``--record`` runs of run r29 (the 1.0 GHz grade's row was
recorded on that grade's earlier layout; the final layout's figures lie
within 0.1 ps and 0.01 mW of it). Worst setup / hold per mode and corner
from the runs' reports (ps):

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

Power on the workload: 170.25 mW, of which 134.38 in the macros and 35.87
outside them (1.0 GHz); 196.82 mW, 152.80 and 44.03 (1.2 GHz). Cells after
layout 60,555 and 61,562; cell area 8,574.6 and 8,597.4 um2.

Own checks
----------

Every own check passed on both grades, each from the run's own build:

.. code-block:: text

   1.0 GHz grade:
   check_floorplan: all checks passed                      (routed layout)
   pass  slow: clk register skew 35.5 ps, at most 40.0
   pass  slow: cfg_clk registers +8.7 ps from their clk partners' mean at worst (...), at most 10.0
   pass  fast: clk register skew 23.1 ps, at most 40.0
   pass  fast: cfg_clk registers -9.1 ps from their clk partners' mean at worst (...), at most 10.0
   check_clocks: all checks passed
   worst setup 29.8 ps: func corner SS  sdc func.sdc  clk 60 ps  cfg_clk 5 ps  setup 29.8 ps  hold 21.8 ps
   worst hold 7.1 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 5 ps  setup 265.3 ps  hold 7.1 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   5 to 100 ps, reported only: worst setup 29.4 ps, worst hold 5.6 ps
   SCAN SHIFT PASS (46 s)                                  (32 chains, 0 wrong bits)
   bus-plan: wrote build/busplan/bus_plan.rst, 8 buses over 200.0 um
   Outside the macros: 35.87 mW (internal 19.47, switching 16.36, leakage 0.04)
   testbench, unit bench, long pair-drop run and container usage: every case PASS
   (these runs of the RTL are the same for both grades and run with the 1.0 GHz grade)
   timing models at SS and FF: check_liberty_model: all checks passed
   compare_slacks: every worst slack within 3.0 ps of that with constraints/
   pass  build/handoff/hv_slicer.lef equals handoff/hv_slicer.lef but for its obstructions: outline, 2035 pins and supply straps

   1.2 GHz grade:
   check_floorplan: all checks passed                      (routed layout)
   pass  slow: clk register skew 36.9 ps, at most 40.0
   pass  slow: cfg_clk registers -5.0 ps from their clk partners' mean at worst (...), at most 10.0
   pass  fast: clk register skew 22.8 ps, at most 40.0
   pass  fast: cfg_clk registers -3.3 ps from their clk partners' mean at worst (...), at most 10.0
   check_clocks: all checks passed
   worst setup 8.0 ps: func corner SS  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 8.0 ps  hold 27.1 ps
   worst hold 7.6 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 134.5 ps  hold 7.6 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   5 to 100 ps, reported only: worst setup 0.4 ps, worst hold 3.8 ps
   SCAN SHIFT PASS (48 s)                                  (32 chains, 0 wrong bits)
   bus-plan: wrote build/1g2/busplan/bus_plan.rst, 8 buses over 200.0 um
   Outside the macros: 44.03 mW (internal 23.95, switching 19.97, leakage 0.11)
   timing models at SS and FF: check_liberty_model: all checks passed
   compare_slacks: every worst slack within 3.0 ps of that with constraints/
   pass  build/1g2/handoff/hv_slicer.lef equals handoff/hv_slicer.lef but for its obstructions: outline, 2035 pins and supply straps

Negative tests
--------------

Each negative test gives its check a bad input and requires that it fails,
and all did so on both grades:

.. code-block:: text

   1.0 GHz grade:
   check_abstract_negative: every fault was caught
   check_pin_order_negative: every fault was caught
   handoff_negative: every check failed on its bad input
   pass  the margin check fails with cfg_clk moved late by 14.0 ps: clk to cfg_clk hold -5.0 ps
   pass  the margin check fails with cfg_clk moved early by -34.9 ps: cfg_clk to clk hold -5.0 ps
   bus_plan_negative: every fault was caught
   pass  check-pages fails on a changed page
   pass  the comparison fails on an abstract with a strap moved

   1.2 GHz grade:
   check_abstract_negative: every fault was caught
   check_pin_order_negative: every fault was caught
   handoff_negative: every check failed on its bad input
   pass  the margin check fails with cfg_clk moved late by 12.6 ps: clk to cfg_clk hold -5.0 ps
   pass  the margin check fails with cfg_clk moved early by -24.7 ps: cfg_clk to clk hold -5.0 ps
   bus_plan_negative: every fault was caught
   pass  check-pages fails on a changed page
   pass  the comparison fails on an abstract with a strap moved
   check_floorplan_negative: every fault was caught
   check_clocks_negative: every fault was caught
   0 of 3 negative cases failed                            (scan shift)

``make signoff`` runs the negative tests of the routed layout check, the clock
tree check and the scan shift only on the 1.2 GHz grade. On the 1.0 GHz
grade they were run by hand in the working tree on the same layout (final
DEF and netlist byte-equal to this run's), with the commands that ``make``
gives, and each ended with status 0:

.. code-block:: text

   scripts/check_floorplan_negative.sh (routed layout, 1.0 GHz): rc 0; every case failed as it must, e.g.
   pass  slvt: FAIL  SLVT share 41.0% of 46774 cells, at most 25%
   pass  m7_signal: FAIL  no signal wire or via on or beside a reserved M7 track: _0001_ at x 0.000
   pass  m1_arm: FAIL  no router M1 wire widens a cell pin's M1 arm on both sides: flit_valid
   check_floorplan_negative: every fault was caught
   scripts/check_clocks_negative.sh (1.0 GHz): rc 0
   check_clocks_negative: every fault was caught
   scripts/scan_shift_negative.py (1.0 GHz): rc 0
   PASS damaged netlist rejected: crossed_chains
   PASS damaged netlist rejected: tied_shift_input
   PASS damaged netlist rejected: gate_test_enable_low
   0 of 3 negative cases failed

Record of the 1.0 GHz grade's final layout
------------------------------------------

``runs/signoff.csv`` held the 1.0 GHz grade's figures from run r29, on its
layout before commit 87c7699. After the release run, ``signoff run
signoff/hv_slicer.toml -D grade=1g0 -j 4 --record --out build/signoff/record``
ran in the same clean checkout on the same layout (1 h 32 min beside the
DRC draws):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5324 s
   PASS  mutants      2 of 2 items passed, 5484 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS hv_slicer: 29 passed; not applicable: frozen, antenna, levels, faults, record

It changed four rows of the file, which the commit after this record takes
in: cell_area_um2 8572.21 to 8574.61, power_mw 170.25 to 170.254,
setup_slack_ns 0.027992 to 0.027977 and wire_length_um 826676 to 826735.
The 1.2 GHz grade's rows stay those of run r29, whose layout this run
rebuilt byte for byte.
