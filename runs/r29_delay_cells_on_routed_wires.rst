r29: the crossing delay cells chosen on the routed wires, and the record of both grades
======================================================================================

The fault
---------

On the 1.0 GHz grade's layout of run r28 the own clock tree check failed:
one ``cfg_clk`` register (``u_axi.s_axi_rvalid``) was clocked 40.5 ps after
its ``clk`` partners' mean at SS, and the ``cfg_clk`` register skew was
50.8 ps, where the post-route stage had judged every crossing register within
+7.9 / −9.4 ps when it chose the delay cells. The check was run again on that
layout at the start of this run and read the same.

The cause: the post-route stage inserts the delay cells and chooses their kind
on the wires it extracted before the cells existed. The nets that the cells
create have no wires then, and the leaf net's extraction does not hold the
cells' inputs. The register of the fault had an ``HB2xp67_ASAP7_75t_R`` delay
cell (weak output), 6.4 um from it once legalized. The final stage, which
extracts the routed layout again before its hold repair, was made to print
the crossing registers' spread on its own extraction first: +40.5 ps at SS
and −9.1 ps at FF, the figures of the check, so the hold repair (which was the
guess of run r28) was not the cause.

The fix (commit c1f32f7): the final stage chooses each delay cell's kind again
on the routed and extracted wires, before its hold repair, with the same
procedure and the same list of cells as the post-route stage. A change of
kind leaves the nets as routed, so the choice sees their wires; the cells
that change are legalized and their nets routed again with the hold buffers.
The final stage's log:

.. code-block:: text

   1.0 GHz: Crossing skew on the routed wires: 117 delay cells, 88 crossing registers, worst +40.5 ps at the slow corner and -9.1 at the fast one
   1.0 GHz: Crossing skew: 117 delay cells, worst +8.7 ps at the slow corner and -9.1 at the fast one
   1.2 GHz: Crossing skew on the routed wires: 117 delay cells, 88 crossing registers, worst +6.5 ps at the slow corner and -3.7 at the fast one
   1.2 GHz: Crossing skew: 117 delay cells, worst -5.0 ps at the slow corner and -3.2 at the fast one

The own clock tree check on the final layouts built in the working tree:

.. code-block:: text

   1.0 GHz  pass  slow: cfg_clk register skew 20.4 ps, at most 40.0
   1.0 GHz  pass  slow: cfg_clk registers +8.7 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[12]$_SDFF_PP0_/CLK), at most 10.0
   1.0 GHz  pass  fast: cfg_clk registers -9.1 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[6]$_SDFF_PP0_/CLK), at most 10.0
   1.0 GHz  check_clocks: all checks passed
   1.2 GHz  pass  slow: cfg_clk register skew 34.7 ps, at most 40.0
   1.2 GHz  pass  slow: cfg_clk registers -5.0 ps from their clk partners' mean at worst (u_axi.s_axi_rdata[3]$_SDFF_PP0_/CLK), at most 10.0
   1.2 GHz  pass  fast: cfg_clk registers -3.3 ps from their clk partners' mean at worst (u_axi.write_data[13]$_DFF_P_/CLK), at most 10.0
   1.2 GHz  check_clocks: all checks passed

On the 1.0 GHz grade the late ``cfg_clk`` registers of run r28 had also
cost hold from ``clk`` to ``cfg_clk``: its final stage then inserted 1,240
hold buffers, while with the cells chosen again it finds no hold miss and
inserts none. The layout has 60,524 cells and 8,572.2 um2 against 61,764 and
8,669.4 um2 in run r28, and power_mw is 170.25 mW against 170.47. On the
1.2 GHz grade the final stage's hold repair inserted 1,269 buffers for
5 endpoints, as before (61,562 cells against 61,560).

The ``clk`` trees are those of run r28 (skew 35.5 ps SS and 23.1 ps FF at
1.0 GHz, 36.9 and 22.8 ps at 1.2 GHz); only the final stage changed. The
1.0 GHz grade's margin to the bound stays thin at FF (−9.1 ps against 10).
Design review row R52 holds the fault.

The record runs
---------------

Both grades were built from empty build folders and empty homes on clean
clones: commit 3c6a9c1 for the 1.0 GHz grade and 0f75227 for the 1.2 GHz
grade (the commits between change only the other grade's views and the
review table). The final DEFs came out equal byte for byte to those of the
working tree (md5 4c2e684... and 07899f7...), and so did the timing models and
constraints. A first attempt ran ``make signoff SIGNOFF_ARGS="--release
--record"``: the sign-off command refuses that pair (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the figures were recorded in a run of their own, ``signoff run
signoff/hv_slicer.toml [-D grade=1g2] -j 6 --record``, on the same builds:

.. code-block:: text

   SIGNOFF PASS hv_slicer: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals power_mw 170.25 (at most 171.6)
   ir drop/VDD 2.562 % (at most 3), 17.9 mV at u_sideband.g_bank[13].u_bank.u_ram.u_macro (266.404, 19.104)
   ir drop/VSS 2.195 % (at most 3), 15.4 mV at hold15494 (6.183, 100.98)

   SIGNOFF PASS hv_slicer-1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals power_mw 196.82 (at most 198.2)
   ir drop/VDD 2.5359 % (at most 3), 17.8 mV at hold16170 (2.457, 93.69)
   ir drop/VSS 2.7766 % (at most 3), 19.4 mV at u_capture.s1_data[351]$_DFF_P_ (6.291, 100.98)

Worst setup / hold by mode and corner (ps, sign-off):

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - SS
     - TT
     - FF
   * - 1.0 GHz, func
     - +28.0 / +21.8
     - +213.2 / +13.3
     - +264.1 / +7.1
   * - 1.0 GHz, shift
     - +5,550.4 / +21.8
     - +5,683.6 / +13.3
     - +5,755.8 / +7.1
   * - 1.2 GHz, func
     - +44.8 / +27.1
     - +113.5 / +14.6
     - +149.5 / +7.9
   * - 1.2 GHz, shift
     - +5,653.7 / +27.1
     - +5,751.5 / +14.6
     - +5,802.0 / +7.9

Power outside the macros by unit (mW; ``make power-record`` on the same
runs, in ``runs/power/r29_1g0.rst`` and ``r29_1g2.rst``), against release
1.1 (runs r22 and r24):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 GHz, r22 -> r29
     - 1.2 GHz, r24 -> r29
   * - capture S1 and S2
     - 9.62 -> 10.10
     - 12.25 -> 11.91
   * - profile and configuration
     - 0.28 -> 0.32
     - 0.37 -> 0.38
   * - container bus S3
     - 12.18 -> 5.74
     - 14.33 -> 6.95
   * - crossbar S4
     - 4.11 -> 3.81
     - 4.94 -> 4.86
   * - side-band logic
     - 8.60 -> 6.93
     - 10.54 -> 8.72
   * - drain and merge S5
     - 3.21 -> 3.15
     - 4.08 -> 4.17
   * - flit register S6
     - 5.24 -> 5.15
     - 6.34 -> 6.33
   * - event counters
     - 0.63 -> 0.66
     - 0.68 -> 0.72
   * - all, outside the macros
     - 43.87 -> 35.87 (81.8%)
     - 53.54 -> 44.03 (82.2%)

power_mw is 170.25 mW (release 1.1: 178.22) and 196.82 mW (206.29), with the
macro share unchanged at 134.38 and 152.80 mW. Cells after layout (sign-off's
``placed_cells``) 60,524 and 61,562, cell area 8,572.2 and 8,597.4 um2. SLVT
cells in the final DEF: none at 1.0 GHz, 6,335 of 61,562 (10.3%) at 1.2 GHz.

``runs/signoff.csv`` holds both grades' rows of these runs (commit ba8d48c).

Pictures
--------

Final layouts and the global-route congestion maps (``make layout``, which
draws them; the congestion stage is unchanged since run r28):

.. image:: pictures/r29_1g0_final.png
.. image:: pictures/r29_1g0_7_groute_congestion.png
.. image:: pictures/r29_1g2_final.png
.. image:: pictures/r29_1g2_7_groute_congestion.png

The 1.0 GHz grade's layout negatives
------------------------------------

``make signoff`` runs the negative tests of the routed layout check, the
clock tree check and the scan shift on the 1.2 GHz grade only. On the
1.0 GHz grade's final layout they were run by hand in the working tree:
``make -k check-routed-negative scan-shift-negative
SCAN_NETLIST=build/flow/final.v`` passed (every damaged case failed the
check, for example ``m7_open``, ``slvt``, ``layers_m8``, ``m8_signal``), and
so did ``scripts/check_clocks_negative.sh`` on the same layout (the target
``check-clocks-negative`` with 3 threads in place of 8):

.. code-block:: text

   PASS unchanged: the check passes
   PASS registers_late: FAIL  slow: clk macros 104.8 ps ahead of the registers' mean, 20 to 80
   PASS cfg_chain_slow: FAIL  slow: cfg_clk registers +42.4 ps from their clk partners' mean at worst (u_axi.req_op[1]$_SDFF_PP0_/CLK), at most 10.0
