r18: the 1.0 GHz grade with the release bars
============================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 821741f with
an empty home folder and an empty build folder: synthesis, the layout, the
hand-off views, the sign-off command and the own checks, all rebuilt from
committed files (about 45 minutes, beside other runs).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults

The layout came out as in run r16: every sign-off figure is equal to that run's,
and the committed hand-off views equal the rebuilt ones. The own checks, among
them:

.. code-block:: text

   worst hold 2.0 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 281.5 ps  hold 2.0 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   check-pages: 3 pages pass
   check_pin_order_negative: every fault was caught
   handoff_negative: every check failed on its bad input
