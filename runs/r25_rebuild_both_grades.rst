r25: both grades rebuilt from an empty build folder and signed off with ``--release``
==================================================================================

Commit de8499a, which changes only the README and the integration notes
against run r24's commits. Each grade was built in a clean clone of that
commit, with an empty home folder and an empty build folder (a link to a
folder of its own outside the clone), and only ``FLOW_HOME``,
``PYTHON_EXE``, ``HOME`` and ``PATH`` in the environment:

- ``make signoff-1g2 SIGNOFF_ARGS=--release``, started first;
- ``make signoff SIGNOFF_ARGS=--release``, started 51 minutes later, while
  the grade's ``ir`` run and own checks were running.

Neither checkout was modified by its run (``git status`` empty).

The layouts
-----------

Both grades were synthesized and laid out again from the RTL. Each final DEF
is equal byte for byte to the one of the build folder that made the recorded
runs (MD5 ``0d7e67f55691211c63afea6f4e3c335c`` for the 1.0 GHz grade, as in
run r24; ``a7b6e4ad3e7fb2b18c4f62356750342f`` for the 1.2 GHz grade, the
layout of run r24), and so are the grade's synthesized netlist and its final
picture. Synthesis and layout took 7 minutes for each grade.

.. image:: pictures/r25_final.png

The 1.0 GHz grade's final layout of this run. The 1.2 GHz grade's picture is
equal to ``pictures/r24_1g2_final.png``.

.. image:: pictures/r25_7_groute_congestion.png

The 1.0 GHz grade's congestion map at global route after the clock tree.

The 1.2 GHz grade
-----------------

The hand-off views and the sign-off command (39 minutes), then the ``ir`` check alone at the
grade's macro power (24 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 867 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 1898 s
   PASS  mutants      2 of 2 items passed, 2044 s
   PASS  clocks       16 of 16 items passed, 2191 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer-1g2: 30 passed; not applicable: frozen, antenna, levels, faults

   setup/func/SS 0.02555 ns (at least 0), u_profile.u_table1.u_macro/rd_out[123] to u_engine.engine_ce$_SDFF_PP0_/D
   hold/func/FF 0.00544 ns (at least 0), u_xbar.s3_data[109]$_DFF_P_/QN to u_xbar.s3_data[876]$_DFF_P_/SI
   drop/VDD 2.5403 % (at most 3), drop/VSS 2.3843 % (at most 3)
   hv_slicer-1g2-ir:  PASS  ir  drop/VDD 2.6549 % (at most 3), drop/VSS 2.387 % (at most 3)

The ``record`` check held every figure equal to the grade's rows in
``runs/signoff.csv`` (run r24). The own checks then passed, and the negative
tests stopped at the listed miss, as in run r24:

.. code-block:: text

   pass  slow: cfg_clk registers +5.0 ps from their clk partners' mean at worst (u_axi.s_axi_rvalid$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: cfg_clk registers -4.0 ps from their clk partners' mean at worst (u_axi.waiting$_SDFF_PP0_/CLK), at most 10.0
   worst setup 13.4 ps: func corner SS  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 13.4 ps  hold 19.3 ps
   worst hold 5.4 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 5 ps  setup 142.0 ps  hold 5.4 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   scan-shift: 32 chains, 10126 flops, longest 323
   compare_slacks: every worst slack within 3.0 ps of that with constraints/
   check-pages: 3 pages pass
   handoff_negative: every check failed on its bad input
   FAIL  the margin check passed the range 5 to 100 ps
   pass  the margin check fails at 5 to 250 ps, on a negative slack

The negative tests that the target had not reached were run by hand in the
same checkout (``make -k GRADE=1g2 bus-plan-negative check-pages-negative
check-abstract-released-negative check-routed-negative check-clocks-negative
scan-shift-negative``), all passing, with status 0:

.. code-block:: text

   bus_plan_negative: every fault was caught
   pass  check-pages fails on a changed page
   pass  the comparison fails on an abstract with a strap moved
   check_floorplan_negative: every fault was caught
   check_clocks_negative: every fault was caught
   0 of 3 negative cases failed            (scan shift)

Since commit 87183f5, ``make signoff`` runs the negative tests with ``-k``,
so the ones after a failing case run in the same target, which still fails.

The 1.0 GHz grade
-----------------

Its whole target passed (85 minutes, status 0); the hand-off views and the sign-off command took 40
minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1895 s
   PASS  drc          3 of 3 items passed, 2144 s
   PASS  mutants      2 of 2 items passed, 2234 s
   PASS  clocks       16 of 16 items passed, 2209 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults

   setup/func/SS 0.045342 ns (at least 0), u_counters.increment[1][0]$_SDFF_PP0_/QN to u_counters.g_counter[1].count[28]$_SDFF_PP0_/D
   hold/func/FF 0.006558 ns (at least 0), u_xbar.s3_data[16]$_DFF_P_/QN to u_xbar.s3_data[48]$_DFF_P_/SI
   drop/VDD 2.5714 % (at most 3), drop/VSS 2.0377 % (at most 3)

   worst setup 45.2 ps: func corner SS  sdc func.sdc  clk 60 ps  cfg_clk 5 ps  setup 45.2 ps  hold 21.2 ps
   worst hold 2.0 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 281.5 ps  hold 2.0 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   PASS pair_count: 529468 cycles in 2.873 s (log build/long/pair_count.log)
   check-pages: 3 pages pass
   handoff_negative: every check failed on its bad input
   pass  the margin check fails at 5 to 100 ps, on a negative hold slack
   pass  the margin check fails at 5 to 250 ps, on a negative slack
   bus_plan_negative: every fault was caught
   pass  check-pages fails on a changed page
   pass  the comparison fails on an abstract with a strap moved

Figures
-------

Every figure equals that of the recorded runs: the 1.0 GHz grade's those of
runs r22 and r24, the 1.2 GHz grade's those of run r24. The worst setup per
mode and corner in the README and the release notes is the lesser of the
sign-off command's ``setup`` and ``output_setup`` items; on the 1.0 GHz grade
the output paths give the worst setup at TT and FF in func mode
(``output_setup/func/TT`` 0.2398 ns against ``setup/func/TT`` 0.2503 ns) and
at every corner in shift mode (``output_setup/shift/SS`` 5.5045 ns).
