r22: both grades with the release bars
======================================

Both runs were made on clean clones of commit 46268e3 with empty home folders,
side by side with other runs on the machine.

The 1.0 GHz grade
-----------------

``make signoff SIGNOFF_ARGS=--release`` with an empty build folder rebuilt the
grade from synthesis, its hand-off views, the sign-off command's run and every
own check and negative test, and ended with make's exit status 0 in 93 minutes
7 seconds of wall time. The checkout was left unmodified.

.. code-block:: text

   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults
   pass  slow: cfg_clk registers -8.4 ps from their clk partners' mean at worst (u_axi.core_reset_seen$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: cfg_clk registers -5.6 ps from their clk partners' mean at worst (u_axi.req_op[1]$_SDFF_PP0_/CLK), at most 10.0
   worst setup 45.2 ps: func corner SS  sdc func.sdc  clk 60 ps  cfg_clk 5 ps  setup 45.2 ps  hold 21.2 ps
   worst hold 2.0 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 281.5 ps  hold 2.0 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack

Its figures equal those of runs r16 and r18: setup +45.3 / +239.8 / +297.0 ps
(func, SS / TT / FF), hold +20.5 / +13.1 / +6.6 ps, shift setup +5,504.5 /
+5,658.5 / +5,740.8 ps, 178.2 mW, drop 2.57%, 35,964 cells synthesized and
56,208 placed, 8,278.7 um2 of cells. The same run on commit 262c8ca (run r20)
gave the same verdict and figures; the final stage's changes since leave this
grade's DEF unchanged.

The 1.2 GHz grade
-----------------

``make signoff-1g2 SIGNOFF_ARGS=--release`` on the grade's layout of run r21
copied into the clone's build folder (its stages' content stamps matched, so
no layout stage was redone; the GDS was merged again and equalled the
database). The sign-off command's run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  electrical   13 of 13 items passed, 1093 s
   PASS  slack        36 of 36 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 2777 s
   PASS  mutants      2 of 2 items passed, 2901 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer-1g2: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of run r21 (setup at SS +25.6 ps, hold at FF +5.4 ps,
205.9 mW, drop 2.54%, 960 Gb/s), and ``record`` holds them equal to the rows
that run r21 wrote. The ``ir`` check alone at 2.4 and 4.8 mW a macro passed
with the figures of run r21 (2.6546% on ``VDD``, 2.3609% on ``VSS``). The
grade's own checks are those of run r21; in this run they stopped at the
clock tree check, which failed as there (+20.3 ps at SS against 10 ps), so
make ended with a failure after 77 minutes 33 seconds of wall time. The
checkout was left unmodified.
