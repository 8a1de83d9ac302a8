r27: held-container layouts signed off with --record, and the clock tree misses
===============================================================================

Both grades were laid out again with the hold repair at 8 ps and slew repair on
the routed wires of both grades (commit 905a09e, with the post-route reroute of
commit 72d5192), their hand-off views rebuilt, and signed off with
``make signoff SIGNOFF_ARGS=--record`` and ``make signoff-1g2
SIGNOFF_ARGS=--record`` in the working tree of commit 6f8d473, with the views
of that layout copied into ``handoff/``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS hv_slicer: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hv_slicer-1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  ir           2 of 2 items passed, 1653 s      (hv_slicer-1g2-ir, macros at 2.4 and 4.8 mW)
           drop/VDD 2.65 % (at most 3), 18.5 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro
           drop/VSS 2.7766 % (at most 3), 19.4 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)

The goals pass: ``power_mw`` 170.23 mW against at most 171.6 mW, and
196.64 mW against at most 198.2 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 1.1 (r22)
     - 1.0 GHz, r27
     - 1.2 GHz, release 1.1 (r24)
     - 1.2 GHz, r27
   * - power_mw
     - 178.22
     - 170.23
     - 206.29
     - 196.64
   * - outside the macros (mW)
     - 43.87
     - 35.85 (81.7%)
     - 53.54
     - 43.84 (81.9%)
   * - worst setup, func, SS / TT / FF (ps)
     - +45.3 / +239.8 / +297.0
     - +27.8 / +213.0 / +265.4
     - +25.6 / +95.2 / +133.7
     - +44.5 / +115.7 / +152.7
   * - worst hold, func and shift, SS / TT / FF (ps)
     - +20.5 / +13.1 / +6.6
     - +23.1 / +13.3 / +7.1
     - +19.3 / +11.2 / +5.4
     - +25.6 / +14.8 / +7.0
   * - drop, VDD / VSS (main run)
     - 2.57% / 2.04%
     - 2.56% / 2.19%
     - 2.54% / 2.38%
     - 2.54% / 2.77%
   * - cells after layout
     - 56,208
     - 60,384
     - 60,955
     - 61,420
   * - cell area (um2)
     - 8,278.7
     - 8,559.0
     - 8,583.4
     - 8,586.6

Power by unit and role is in ``runs/power/r27_1g0.rst`` and
``runs/power/r27_1g2.rst``. The hold margin of 8 ps cost little power: the
1.0 GHz layout drew 35.85 mW outside the macros against 35.80 mW at a margin
of 5 ps (run r26), with 798 more cells. The 1.0 GHz grade's worst setup path
is now the engine's read-merge path (``u_table0`` read data into
``u_engine.engine_ce``), +27.8 ps; at 1.2 GHz the ``cfg_rst_n`` path of R44
is no longer the worst.

What failed
-----------

- The own clock tree check failed on both grades, so neither ``make`` target
  reached the rest of the own checks.

  .. code-block:: text

     FAIL  slow: cfg_clk registers +12.0 ps from their clk partners' mean at worst (u_axi.write_strobe[2]$_DFF_P_/CLK), at most 10.0
     FAIL  slow: clk register skew 45.8 ps, at most 40.0

  The first is the 1.0 GHz grade, which had levelled only the means of the
  crossing registers; with the S3 containers behind gates of their own the
  ``clk`` partners moved. The grade now takes the delay cells of the 1.2 GHz
  grade, in LVT and RVT (commit 15101a9): +7.9 ps at SS and −9.4 ps at FF in
  the flow's own extraction. The second is the 1.2 GHz grade: six registers
  of the engine and of S2 were clocked at 252.6 ps at SS and the latest at
  298.4 ps (single registers behind gates of their own, among them the 16
  ``s4_live`` registers that the S4 data gates left alone on their gates). The
  grade now puts a buffer in front of the registers more than 34 ps ahead of
  the latest, one per clock net, after routing (commit 3b283be).
- One routing violation on the 1.2 GHz grade, a corner spacing on the M1 of a
  ``cfg_clk`` leaf net, survived the three router calls of the post-route
  stage, and routing that net alone again left an open at its pin. The stage
  now routes the nets of every cell within a micron of a violation once more
  (commit 72d5192), which ended clean.
- The first seeded DRC draw on the 1.0 GHz layout (seed 2, 40 minutes on a
  loaded machine) passed, but that layout was replaced by the one with the
  delay cells, so it does not count.

The 1.0 GHz figures above are of the layout before the delay cells, whose
sign-off record is in ``runs/signoff.csv``; the final layouts of both grades
are judged in run r28.

.. image:: pictures/r27_1g2_final.png

*Routed layout of the 1.2 GHz grade, run r27.*

.. image:: pictures/r27_1g2_7_groute_congestion.png

*Global-route congestion after the clock tree, 1.2 GHz grade, run r27.*
