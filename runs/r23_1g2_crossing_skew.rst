r23: the 1.2 GHz grade with each cfg_clk register clocked near its partners
===========================================================================

Commits ef321bd to c6c394c. Run r21 left the grade's own clock tree check open:
a ``cfg_clk`` register that exchanges data with ``clk`` registers was clocked
+20.3 ps from its partners' mean at SS, against the project's bound of 10 ps.

Cause
-----

Read on run r21's layout, with the check's own pairing of the crossing
registers (88 ``cfg_clk`` registers, 211 ``clk`` partners):

- The ``cfg_clk`` chain levels the mean of all crossing registers with the
  mean of their partners. Its four LVT buffers and the compact ``cfg_clk``
  tree are all cells, whose delay roughly doubles from FF to SS, while the
  ``clk`` tree's long wires keep their delay: after the post-route chain the
  crossing registers' means were +8.8 ps apart at SS and +1.0 ps at FF, and
  the chain's trim could not set both (its log: 9.7 ps from its aims).
- The partners of different registers sit on different ``clk`` branches:
  ``u_engine.active_table`` and ``u_engine.traffic_en`` each behind a clock
  gate at 250.3 ps (SS), ``u_engine.engine_wdata`` on two leaves at 260 ps,
  ``u_engine.rsp_rdata`` up to 275.0 ps. Per register, the difference from
  its own partners' mean spread from +0.5 to +20.3 ps at SS and from −6.0 to
  +4.2 ps at FF.

No common shift of the chain meets 10 ps at both corners: the registers
differ by up to 15 ps in (SS difference − 2 × FF difference).

Fix
---

``flow/crossing_skew.tcl``, run by the post-route repair stage where the grade
sets ``crossing_skew_cells`` (the released grade leaves it empty):

- Every ``cfg_clk`` register gets a delay cell on its clock pin, and the chain
  moves earlier by their delay. The chain's buffers are SLVT, whose delay grows
  less from FF to SS and so follows the ``clk`` tree better.
- Each register's cell is chosen among 25 kinds (BUFx2 to BUFx6f and HB1 to
  HB4 in LVT, RVT and SLVT) so that a crossing register sits nearest its own
  partners' mean at both corners, and any other ``cfg_clk`` register nearest
  the crossing registers' mean; three rounds, since the cells of one leaf load
  it alike.

Tried first in a session on run r21's routed database (the stage's start, not
routed), the worst difference from the partners' mean at SS / FF:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst SS / FF (ps)
   * - Chain levelled by means (run r21's flow)
     - +21.1 / −5.5
   * - A cell only where it helps, LVT chain
     - +13.1 / −13.1
   * - A cell on every register, LVT chain
     - +9.0 / −8.3
   * - The same with SLVT cells among the kinds
     - +7.7 / −8.2
   * - The same with an SLVT chain
     - +4.1 / −3.9

The layout with the last was built (``make GRADE=1g2 layout``; the flow's log
repeats +4.1 / −3.9), and the 1.0 GHz grade, built again with the changed
scripts, gave a final DEF equal byte for byte to the one built before them. The grade's hand-off views were rebuilt (c6c394c).

Sign-off
--------

``make signoff-1g2 SIGNOFF_ARGS=--record`` on c6c394c (80 minutes while
another run shared the machine):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 2098 s
   PASS  drc          3 of 3 items passed, 2276 s
   PASS  clocks       16 of 16 items passed, 2908 s
   SIGNOFF PASS hv_slicer-1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   hv_slicer-1g2-ir:  drop/VDD 2.655 % (at most 3), drop/VSS 2.3839 % (at most 3)

   pass  slow: cfg_clk registers +4.7 ps from their clk partners' mean at worst (u_axi.s_axi_rvalid$_SDFF_PP0_/CLK), at most 10.0
   pass  fast: cfg_clk registers -4.2 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[9]$_SDFF_PP0_/CLK), at most 10.0
   check_clocks: all checks passed

   FAIL  func corner SS  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup -12.0 ps  hold 18.6 ps
   FAIL  func corner SS  sdc func.sdc  clk 60 ps  cfg_clk 60 ps  setup -3.1 ps  hold 18.6 ps
   FAIL  func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 129.4 ps  hold -2.5 ps
   FAIL  shift corner FF  sdc shift.sdc  clk 5 ps  cfg_clk 60 ps  setup 5751.1 ps  hold -2.5 ps

The clock tree check passed, and sign-off passed with worst setup +17.7 ps at
SS (was +25.6), hold +5.4 ps at FF, 60,949 cells (+1,381, of which 117 are
the delay cells and the rest hold buffers of the post-route stage's repair),
8,583.9 um2 and 206.3 mW. But the own clock-port margin check, the next target,
failed, so the sign-off target stopped there:

- Setup −12.0 ps at SS from ``cfg_rst_n`` to ``u_capture.s1_valid`` with
  ``cfg_clk`` at 60 ps. The path carries a hold buffer (``hold25585``, 28 ps)
  that run r21's layout did not have there. ``cfg_rst_n``'s budget counts from
  the ``cfg_clk`` register nearest the mean arrival, which the constraints
  pick as they are read; the post-route stage read them before the delay
  cells moved the registers, so its register had left the mean, and its hold
  repair mended a miss that sign-off, which picks the register anew, does not
  see.
- Hold −2.5 ps at FF from ``clk`` to ``u_axi.s_axi_rdata[11]`` with ``clk`` at
  5 ps and ``cfg_clk`` at 60 ps. With the crossing registers level with their
  partners, these paths lost the few ps that the early ``cfg_clk`` registers
  had given them, and the flow repairs hold at the driving cell's transition
  only.

Both are mended in the next run (r24): the post-route stages read the
constraints again once the delay cells are set, and time and repair the layout
with ``clk`` at 5 ps and ``cfg_clk`` at 60 ps in place of the constraints'
driving cells. A session on this run's routed database, read that way, showed
the same −3.4 ps of hold at that end, which the stage read with the driving
cell had seen as met.

.. image:: pictures/r23_1g2_final.png
