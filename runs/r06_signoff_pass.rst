r06: make signoff passes from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 15e314e,
with an empty home folder and a new build folder: synthesis, the layout to GDS
(8 threads), the sign-off command with 6 jobs and the project's own checks on
the final layout. About 35 minutes in all, of which sign-off took 23.

What led to it
--------------

A whole run on commit 4393c50, in the working checkout, passed every check
but one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 60 of 'Max. vertical width of M6 : 640nm' at (58.83, 40.66) in hv_slicer,
                (59.60, 40.66) in hv_slicer, (60.37, 40.66) in hv_slicer and 57 more; stock blocks have none
   figures: setup_slack_ns=0.039395 hold_slack_ns=0.006894 power_mw=177.55
   SIGNOFF FAIL hv_slicer (not signed off): 28 passed; failed: drc

The markers stand 0.768 um apart, the pitch of the macro grids' M5 straps,
over the profile macros, and each is 1.574 um tall: the M6 pad of a stack from
M5 to M8 that fills the whole width of a 1.6 um M8 strap. The core grid's
stacks were already held to four rows of cuts; the macro grids' were not.
r04 and r05 could not show it, since their GDS merge was faulty, and the deck
runs on a sample of the die's windows.

Commit a2f9bc2 held the macro grids' stacks to four rows too. That layout
stopped after the tree, with global routing 27 tracks over the adjusted
capacity (limit 5), every overflowing gcell edge on M6 in the rows under the
M8 straps, where the stacks' M6 pads take tracks. Two layouts were then run
side by side from the floorplan: three rows of cuts left 10 tracks of
overflow, two rows left 3. Sign-off's drc, ir, slack, routing and electrical
checks passed on the two-row layout (drop 2.58% at the bank macros), and
commit 15e314e made two rows the setting.

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.5781 % (at most 3), 18 mV at u_sideband.g_bank[2].u_bank.u_ram.u_macro (121.738, 19.104)
           drop/VSS: 2.1883 % (at most 3), 15.3 mV at clkbuf_leaf_2_u_capture__1053_ (6.696, 98.28)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
           note: 41392 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.054174 hold_slack_ns=0.007113 power_mw=178.254
            cell_area_um2=8368.73 wire_length_um=795551
   SIGNOFF PASS hv_slicer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Since the deck runs on a sample of windows, three further draws were run on
the same layout with ``signoff run signoff/hv_slicer.toml --only drc --seed N``
for N = 2, 3 and 4, each with its own output folder. Each passed:
``PASS  drc  3 of 3 items passed``, with 38,677, 40,326 and 40,219 markers in
the 15 rules that stock blocks break too. The draws may overlap, so the
four draws of the record cover at most 284 of the 352 windows.

``runs/signoff.csv`` holds the 17 figures that this run recorded. Worst slack
by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +0.054
     - +0.017
   * - func
     - TT
     - +0.193
     - +0.013
   * - func
     - FF
     - +0.254
     - +0.007
   * - shift
     - SS
     - +5.556
     - +0.017
   * - shift
     - TT
     - +5.690
     - +0.013
   * - shift
     - FF
     - +5.754
     - +0.007

Worst paths: setup at SS from ``u_sideband.g_bank[6].u_bank.flush_drop_count[1]``
to ``u_counters.flush_group[1][8]`` (the flush-drop count into the counters'
adder); hold at FF from ``u_drain.g_merge[15].u_merge.s5_header[14]`` to the
scan input of ``u_drain.g_merge[14].u_merge.s6_header[14]`` (a scan shift
path). Clock ports: ``clk`` register arrivals within 21.5 ps of their mean at
SS, ``cfg_clk`` within 3.1 ps; clock slew at most 36.6 ps at TT. Power 178.3 mW
at TT over the workload window, of which the macros' estimated share is
134.3 mW.

Layout
------

57,383 cells after layout (fillers aside), 8,368.7 um2 of standard cells;
global routing after the tree 3 tracks over the adjusted capacity, all on M6
under the M8 straps; detailed routing left 0 violations.

.. image:: pictures/r06_final.png

Global-route congestion after the tree:

.. image:: pictures/r06_7_groute_congestion.png

Own checks on the final layout
------------------------------

All passed, in this order after the sign-off command:

.. code-block:: text

   pass  die 311.148 x 103.680 um has aspect 3.001, target 3.0 within 2%
   pass  starting utilization 46.01% without 4864 taps, target 46.0% within 1 point
   pass  signal nets routed on M1-M7 only
   pass  no signal wire or via on or beside a reserved M7 track
   pass  no supply shape on or beside a reserved M7 track after routing (0 found)
   pass  SLVT share 0.0% of 44950 cells, at most 25%
   pass  32 scan chains hold 10126 of 10126 scan flops, longest 323, one clock each
   check_floorplan: all checks passed
   pass  slow: clk register skew 36.9 ps, at most 40.0
   pass  slow: clk insertion delay up to 300.9 ps, at most 330.0
   pass  slow: clk macros 59.6 ps ahead of the registers' mean, 20 to 80
   pass  fast: clk macros 33.2 ps ahead of the registers' mean, 20 to 80
   pass  fast: cfg_clk registers -8.8 ps from their clk partners' mean at worst, at most 10.0
   check_clocks: all checks passed
   SCAN SHIFT PASS (4 s)
   bus-plan: wrote doc/bus_plan.rst, 6 buses over 200.0 um, in 3.89 s

The 17 simulator runs and the unit benches passed after it.

On the same layout, ``make check-routed-negative``, ``make
check-clocks-negative`` and ``make scan-shift-negative
SCAN_NETLIST=build/flow/final.v`` each caught every fault they put in. The
clock check's negative test first failed to reach the check, since its
damaged layouts had wires on pins of other nets and extraction refused them
(RCX-0577); commit ca8caa6 damages by swapping clock buffers to RVT instead,
and the check then failed with the macros 125.8 ps ahead of the registers
(limit 80) and with ``cfg_clk`` 44.4 ps off its ``clk`` partners (limit 10). The bus plan in
``doc/bus_plan.rst`` is the one this run generated.
