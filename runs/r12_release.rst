r12: release 1.0
================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit bb158e4
under the project's parent folder, so that ``lock`` compares the locked
limits, with an empty home folder, 37 minutes in all. The build folder was a
copy of run r10's (the same layout of commit 24c50c0): the content stamps of
every stage matched, so no stage was rebuilt, and only the GDS merge and the
pictures ran again from their dates. The commits since r10 changed documents,
records and the order of the own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  drc          3 of 3 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed:

.. code-block:: text

   check_floorplan: all checks passed
   check_clocks: all checks passed
   worst hold 1.9 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 239.1 ps  hold 1.9 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   scan-shift: 32 chains, 10126 flops, longest 323
   PASS pair_count: 529468 cycles in 3.137 s
   check_abstract: all 16 checks passed
   check_pin_order: all 10 checks passed
   compare_slacks: every worst slack within 2.0 ps of that with constraints/
   check_abstract_negative: every fault was caught
   check_pin_order_negative: every fault was caught
   handoff_negative: every check failed on its bad input
   pass  the margin check fails at 5 to 100 ps
   bus_plan_negative: every fault was caught

The figures equal those of run r10: worst setup / hold (ps) func SS +54.2 /
+16.5, TT +192.9 / +13.3, FF +254.4 / +7.1; shift SS +5,557.1 / +16.5, TT
+5,689.7 / +13.3, FF +5,754.4 / +7.1. Die 32,259.8 um2, 35,993 cells after
synthesis and 57,383 after layout, 178.3 mW, drop 2.58% on VDD and 2.19% on
VSS. ``runs/signoff.csv`` needed no new record: a separate
``--only slack --record`` run on r10's layout wrote the same figures.

The run's manifest is ``runs/r12_manifest.txt``; it names commit bb158e4 and
the one file that the run had regenerated in the checkout before it
(``doc/pin_order.rst``, which differs only in the commit it names). The pin
order and bus plan pages of this run are committed. CI (``.ci/run`` on a
clean clone of bb158e4 with an empty home) passed in 2 minutes 49 seconds.
