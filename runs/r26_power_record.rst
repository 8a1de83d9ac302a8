r26: where the power goes, and the first held-container layouts
===============================================================

This run measured the power of release 1.1 on its own layouts, with no
rebuild, and then laid out both grades once with the held containers of the
plan (section "Held containers") on commit bbc4905, with the layout settings
of release 1.1. The power is sign-off's ``power`` check (TT, the workload,
extracted parasitics). ``scripts/power_record.py`` splits its
``power/instances.tsv`` by unit and cell role (``make power-record``); the
tables are in ``runs/power/``.

Release 1.1
-----------

The 1.0 GHz layout was measured on run r25's rebuild, whose final DEF equals
run r22's byte for byte, and the 1.2 GHz layout on run r25's rebuild of run
r24's layout (also equal byte for byte). Sign-off's figures, in mW:

.. list-table::
   :header-rows: 1

   * - Grade
     - power
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - outside the macros
   * - 1.0 GHz (r22)
     - 178.22
     - 113.28
     - 22.58
     - 2.36
     - 6.73
     - 15.87
     - 21.27
     - 134.35
     - 43.87
   * - 1.2 GHz (r24)
     - 206.29
     - 136.86
     - 27.02
     - 2.41
     - 7.48
     - 19.32
     - 26.74
     - 152.75
     - 53.54

Outside the macros, by unit (mW; the full tables by cell role are
``runs/power/r22_1g0.rst`` and ``runs/power/r24_1g2.rst``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 GHz
     - of which repeaters
     - 1.2 GHz
     - of which repeaters
   * - capture S1 and S2
     - 9.62
     - 1.25 (hold buffers 1.67)
     - 12.25
     - 1.41 (hold buffers 2.78)
   * - profile and configuration
     - 0.28
     - 0.05
     - 0.37
     - 0.05
   * - container bus S3
     - 12.18
     - 9.24
     - 14.33
     - 10.83
   * - crossbar S4
     - 4.11
     - 0.66
     - 4.94
     - 0.76
   * - side-band logic
     - 8.60
     - 2.23
     - 10.54
     - 3.01
   * - drain and merge S5
     - 3.21
     - 0.32
     - 4.08
     - 0.44
   * - flit register S6
     - 5.24
     - 2.81
     - 6.34
     - 3.33
   * - event counters
     - 0.63
     - 0.01
     - 0.68
     - 0.02
   * - all
     - 43.87
     - 16.57
     - 53.54
     - 19.85

By role on the 1.0 GHz grade: clock tree buffers 5.77, clock gates 0.23,
registers 15.87, repeaters 16.57, hold buffers 2.39 and other logic 3.04 mW.
Leakage outside the macros is 0.04 mW at TT, so threshold swaps have little to
recover there. The container bus is the largest row: 4,753 repeaters carry
the 1,024 bits over 221 um into every slot column, with 7.9 of its 9.2 mW in
switching.

``make usage`` counts, over the 2,400 header vectors of the workload's
measured window (1,258 to 3,663 ns), the containers that a live slot selects
or the profile defers:

.. code-block:: text

   USAGE headers 2400 selected 11.27 deferred_only 1.18 used 12.44 unused 19.56 unused_share 0.6111

So 61.1% of the container-cycles are used by nothing after S2. That is the
row the RTL change acts on: the S3 container register, the container bus, the
slot multiplexers' inputs and the side-band gather behind them.

The change
----------

The mask is formed when a profile is written and kept in bits 191:160 of the
macro word, so the S2 read and the engine's read-merge path decode nothing
(design review R45). Each container has four clock gates, one for each group
of eight bit bands (R46). The S4 slot data and index load only when the slot
is live. The locked testbench passes all 20 runs on the RTL; the new unit
benches ``profile_table_tb`` and ``slice_xbar_tb`` pass, and each fails on its
mutated copy (``tests/run_unit.sh``).

First layouts
-------------

Both grades were laid out from synthesis with release 1.1's settings, and
timed and measured by ``signoff run ... --only power`` and ``--only
slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, release 1.1
     - 1.0 GHz, r26
     - 1.2 GHz, release 1.1
     - 1.2 GHz, r26
   * - power_mw
     - 178.22
     - 170.19
     - 206.29
     - 196.04
   * - outside the macros (mW)
     - 43.87
     - 35.80 (81.6%)
     - 53.54
     - 43.25 (80.8%)
   * - container bus S3 (mW)
     - 12.18
     - 5.72
     - 14.33
     - 6.86
   * - side-band logic (mW)
     - 8.60
     - 6.96
     - 10.54
     - 8.53
   * - clock (sign-off's figure, mW)
     - 6.73
     - 6.31
     - 7.48
     - 8.20
   * - worst setup, SS (ps)
     - +45.3
     - +45.2
     - +25.6
     - +15.8
   * - worst hold, FF (ps)
     - +6.6
     - **+4.3**
     - +5.4
     - **+5.2**
   * - slew
     - met
     - **322.4 ps at SS, limit 320**
     - met
     - met
   * - cells after layout
     - 56,208
     - 59,586
     - 60,955
     - 59,704
   * - cell area (um2)
     - 8,278.7
     - 8,510.5
     - 8,583.4
     - 8,472.5
   * - global-route overflow after the tree
     - 
     - 20 (limit 20)
     - 
     - 12

Synthesis gives 37,389 cells (35,964 in release 1.1): the 144 new clock gates,
the mask's decode on the write data and the S4 data gates. Both grades meet
the power target by a wide margin on the first layout. The saving is where the
record pointed: the container bus fell by 6.5 mW at 1.0 GHz and 7.5 mW at
1.2 GHz, the side-band logic by about 1.7 and 2.0 mW.

What failed
-----------

- Hold at FF fell below release 1.1's on both grades. The least hold ends are
  scan links between S3 registers of different gates, for example
  ``u_xbar.s3_data[417]`` into ``u_xbar.s3_data[34]`` (SI) at +5.2 ps in the
  flow's own report, with 29 ps between the two gates' clock arrivals. The
  repair keeps 5 ps in hand, and sign-off read 0.9 ps less.
- On the 1.0 GHz grade one repair buffer's input (``load_slew20420/A``) came
  to 322.4 ps at SS against the limit of 320 ps; that grade had no slew repair
  on the routed wires.
- The 1.2 GHz grade's worst setup is the ``cfg_rst_n`` port into
  ``u_capture.s1_valid`` (+15.8 ps), the path on which the clock-port margin
  check reads about 12 ps below sign-off (R44); release 1.1 had +25.6 ps on
  the engine's read-merge path.
- The clock power of the 1.2 GHz grade rose by 0.7 mW with the 144 gates.

The next layouts (run r27) repair hold with 8 ps in hand and repair slew on the
routed wires of both grades (commit 905a09e). A first try also let the hold
repair use the platform's delay cells (HB1xp67 to HB4xp67) in place of the
chains of BUFx4 on the header inputs (1.7 mW at 1.0 GHz). The 1.0 GHz layout
came out the same byte for byte with and without it, so the repair chose none,
and that setting was dropped.

.. image:: pictures/r26_1g0_final.png

*Routed layout of the 1.0 GHz grade, run r26.*

.. image:: pictures/r26_1g0_7_groute_congestion.png

*Global-route congestion after the clock tree, 1.0 GHz grade, run r26.* The
highest demand is, as in release 1.1, in the pin channel above the profile
macros and along the slot columns' south edge.

Not checked in this run: the full sign-off, the own checks and the clock-port
margin; those ran on the layouts of run r27.
