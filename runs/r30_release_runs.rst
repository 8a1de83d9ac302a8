r30: release runs of both grades on commit ba8d48c
===================================================

``make signoff SIGNOFF_ARGS=--release`` and ``make signoff-1g2
SIGNOFF_ARGS=--release`` ran on clean clones of commit ba8d48c (the layouts
of run r29 and their record), each with an empty home and an empty build
folder, side by side with the seeded DRC draws.

1.2 GHz grade
-------------

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer-1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   second ir run, macros at 2.4 and 4.8 mW:
   PASS  ir           2 of 2 items passed, 1521 s
   drop/VDD 2.65 % (at most 3), 18.5 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro (266.404, 19.104)
   drop/VSS 2.7794 % (at most 3), 19.5 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)

Then every own check passed: the routed layout, the clock tree
(crossing registers −5.0 ps at SS and −3.3 ps at FF), the clock-port margin
over 5 to 60 ps (16 runs, least setup +8.0 ps at SS and least hold +7.6 ps at
FF, both with ``clk`` at 5 ps and ``cfg_clk`` at 60 ps), the scan shift of
32 chains, the bus plan, the power record, the hand-off checks (timing models,
stand-alone constraints within 3.0 ps), the abstract against release 1.0's and
the pages. The negative tests were still running when the record was
written.

1.0 GHz grade
-------------

Sign-off passed, and the own checks stopped at the clock-port margin, whose
hold at FF with ``clk`` at 5 ps and ``cfg_clk`` at 60 ps was −2.7 ps against
the target of +2.0 ps:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults
   check_clocks: all checks passed
   pass  func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 5 ps  setup 265.3 ps  hold 6.9 ps
   FAIL  func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 265.1 ps  hold -2.7 ps
   pass  func corner FF  sdc func.sdc  clk 60 ps  cfg_clk 60 ps  setup 264.1 ps  hold 2.2 ps
   FAIL  shift corner FF  sdc shift.sdc  clk 5 ps  cfg_clk 60 ps  setup 5756.0 ps  hold -2.7 ps
   make: *** [Makefile:224: signoff] Error 1

The layout of run r28 had passed this check with +2.5 ps, on the 1,240 hold
buffers that its final stage inserted after the first choice of the delay
cells. With the cells chosen again on the routed wires that repair found
nothing to do, and the paths from ``clk`` to ``cfg_clk`` kept only the hold
margin of the repair, which a slower ``cfg_clk`` edge at the port takes. The
1.2 GHz grade repairs those paths at 12 ps more uncertainty (design review
R43); the 1.0 GHz grade did not, so its repair is changed in run r31. The
first failure of this check on this grade's layout shows that the check
fails on a bad layout as it must.
