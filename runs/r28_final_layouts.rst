r28: the final layouts of release 1.2, and what stays open
=========================================================

1.0 GHz grade, clean checkout
-----------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit 3b283be
(layout with a delay cell on each ``cfg_clk`` register, commit 15101a9) with an
empty home and an empty build folder. The final DEF came out equal byte for
byte to the one built in the working tree (md5 8737559...). The commits
after 3b283be change the 1.2 GHz grade's register trim (inactive on this
grade, whose ``register_trim_limit`` is empty), documents and records.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults
   goals power_mw 170.47 (at most 171.6)
   ir drop/VDD 2.5621 % (at most 3), 17.9 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro
   ir drop/VSS 2.2039 % (at most 3), 15.4 mV at hold22213 (6.453, 100.98)

Then the own clock tree check failed, and ``make`` stopped there (status 2):

.. code-block:: text

   FAIL  slow: cfg_clk register skew 50.8 ps, at most 40.0
   FAIL  slow: cfg_clk registers +40.5 ps from their clk partners' mean at worst (u_axi.s_axi_rvalid$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: cfg_clk registers -9.1 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[6]$_SDFF_PP0_/CLK), at most 10.0

When the post-route stage chose the delay cells, it judged the worst crossing
register at +7.9 ps at SS and −9.4 ps at FF on its own extraction; the final
stage then repaired hold again (1,240 hold buffers), and the final layout
reads +40.5 ps. The cause was not found in this session: a first guess is that
the final hold repair, which may also change clock cells for small misses,
took the LVT and RVT delay cells, whose delay at SS grows far more than at FF.
Without the delay cells the worst register read +12.0 ps (run r27). The other
own checks and their negative tests were then run by hand in the same
checkout (``make -k`` with the targets of ``signoff-own``):

- routed layout check: passes (M7 reservation, layers, M1 arms, slot columns);
- clock-port margin over 5 to 60 ps: 16 runs, none negative; least setup
  +29.6 ps (SS, ``clk`` at 60 ps) and least hold +2.5 ps (FF, ``cfg_clk`` at
  60 ps), against release 1.1's +45.2 and +2.0 ps;
- 5 to 100 ps, reported only: least setup +29.2 ps, least hold −0.9 ps;
- scan shift: every chain passes;
- testbench (20 runs), unit benches with their four negative runs, the long
  pair-drop run and the container usage: all pass.

The hand-off checks, the bus plan, the page check and the remaining negative
tests were still running when this record was written, so they are not
reported here.

Figures of the grade (sign-off):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - TT
     - FF
   * - func
     - +27.8 / +21.7
     - +212.4 / +13.3
     - +263.1 / +7.1
   * - shift
     - +5,550.7 / +21.7
     - +5,685.6 / +13.3
     - +5,755.3 / +7.1

Power outside the macros 36.08 mW (release 1.1: 43.87 mW, 82.2%), SLVT
none, 61,764 cells after layout (37,371 synthesized), 8,669.4 um2.

1.2 GHz grade, final layout
---------------------------

The register trim of commit dbe95cd put a BUFx2 in front of each of 108
``clk`` registers more than 37 ps ahead of the latest at SS. The first form of
it (commit 3b283be), one buffer before all the early registers of a leaf net,
made those registers the latest by far: register skew 63.9 ps at SS, and
47.8 ps for ``cfg_clk`` once the delay cells followed them. On the final
layout the own clock tree check passes in full:

.. code-block:: text

   pass  slow: clk register skew 36.9 ps, at most 40.0
   pass  slow: cfg_clk register skew 34.4 ps, at most 40.0
   pass  slow: cfg_clk registers +6.8 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[28]$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: clk register skew 22.8 ps, at most 40.0
   pass  fast: cfg_clk registers -3.7 ps from their clk partners' mean at worst (u_axi.write_data[1]$_DFF_P_/CLK), at most 10.0

Its hand-off views and bus plan page were rebuilt and committed (972e496),
and ``make signoff-1g2 SIGNOFF_ARGS=--record`` was started on that commit:

it ended ``SIGNOFF PASS hv_slicer-1g2: 29 passed; not applicable: frozen,
antenna, levels, faults, record`` and rewrote the grade's rows of
``runs/signoff.csv``: power_mw 196.82 mW (goal at most 198.2; 44.03 mW outside
the macros, 82.2% of release 1.1's 53.54), worst setup / hold func SS
+44.8 / +26.8, TT +113.8 / +14.6, FF +150.4 / +7.9 ps, shift SS +5,652.1,
TT +5,751.3, FF +5,801.0 ps, drop 2.54% / 2.78% at 2.0 and 4.0 mW. Its second
``ir`` run at 2.4 and 4.8 mW and its own checks were still running when this
record was written, and it has not been signed off with ``--release`` from a
clean checkout.

DRC draws
---------

The seeded draws on the final layouts were started for the 1.0 GHz grade at
``-j 2`` beside the other runs; seed 2 passed (2,786 s), a second draw was stopped unfinished,
and the window coverage of the default draw and seed 2 could not be computed
in time (``scripts/drc_windows.py`` timed out on the loaded machine). So two
draws judged the 1.0 GHz final layout and one the 1.2 GHz grade's (its
sign-off run's own), far short of the 30 of runs r09 and r11. One draw on the 1.0 GHz layout of run
r27 (seed 2, 40 minutes) passed, but that layout was replaced. The windows
over the macros, never drawn in runs r09 and r11, remain undrawn.

CI
--

``.ci/run`` on a clean clone of commit 972e496 with an empty home: CI PASS in
624 s.
