Release notes
=============

Release 1.2
-----------

Release 1.2 lowers the workload power of both grades with the same function,
ports, cut latency, outline, pins, reserved M7 tracks and supply straps. In
the workload about 19.6 of the 32 containers of a header vector are neither
selected by a live slot nor deferred (run r26), yet every container loaded the
S3 container register and toggled the container bus, the longest and most
heavily loaded wires of the block. Both grades meet the power target and pass
``--release`` from one commit (run r33). Release 1.2 is not cut yet, and
release 1.1 stays the die's release (see What is open below).

Changes
~~~~~~~

* A profile write forms the profile's used-container mask from the registered
  write data and keeps it in bits 191:160 of the macro word; the S2 read
  returns it beside the profile, and readback is unchanged (design review
  R45).
* The S3 container register loads a container only when the S2 header uses
  it, through four clock gates a container, one for each group of eight bit
  bands (R46). The S4 slot data and index load only when the slot is live.
  Nothing at the ports changes, and both grades take the change.
* Each ``cfg_clk`` register of the 1.0 GHz grade has a delay cell of its own
  (R50), and each ``clk`` register of the 1.2 GHz grade more than 37 ps ahead
  of the latest at SS gets a buffer after routing (R51). On both grades the
  final stage chooses the delay cells' kinds again on the routed wires (R52).
* Hold is repaired with 8 ps in hand (5 before): the scan links between S3
  registers of different gates were the least hold at FF on the first layouts
  of both grades (run r26). Slew is repaired on the routed wires of the
  1.0 GHz grade too.
* The post-route stage routes the nets of any violation that the router
  leaves once more, with the nets of the cells around it.
* Each grade's sign-off has a goal on ``power_mw``: at most 171.6 mW
  (1.0 GHz) and 198.2 mW (1.2 GHz), release 1.1's figures less 15% of their
  part outside the macros.
* The clock-port margin's negative test moves the ``cfg_clk`` port's arrival
  past the least hold that the passing run leaves on each crossing direction,
  so it fails on any layout and on the crossing paths; the range 5 to
  100 ps is timed and reported for each grade (R49).
* ``make power-record`` splits sign-off's power table by unit and cell role,
  and ``make usage`` counts the workload's used containers.
* The README is shorter; the history of the runs is in ``runs/`` and in these
  notes.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade (run r33, release 1.1 in brackets)
     - 1.2 GHz grade (run r33, release 1.1 in brackets)
   * - power_mw on the workload
     - 170.25 mW (178.22)
     - 196.82 mW (206.29)
   * - outside the macros
     - 35.87 mW (43.87), 81.8%
     - 44.03 mW (53.54), 82.2%
   * - container bus S3 / side-band logic (mW)
     - 5.74 / 6.93 (12.18 / 8.60)
     - 6.95 / 8.72 (14.33 / 10.54)
   * - worst setup, func, SS / TT / FF (ps)
     - +28.0 / +212.4 / +264.1
     - +44.8 / +113.5 / +149.5
   * - worst hold, SS / TT / FF (ps)
     - +21.8 / +13.3 / +7.1
     - +27.1 / +14.6 / +7.9
   * - worst setup, shift, SS / TT / FF (ps)
     - +5,550.5 / +5,685.4 / +5,755.4
     - +5,653.7 / +5,751.5 / +5,802.0
   * - clock-port range 5 to 60 ps, least setup / hold (ps)
     - +29.8 / +7.1
     - +8.0 / +7.6
   * - crossing registers from their partners' mean, SS / FF (ps)
     - +8.7 / −9.1
     - −5.0 / −3.3
   * - cells after layout, cell area
     - 60,555, 8,574.6 um2 (56,208, 8,278.7)
     - 61,562, 8,597.4 um2 (60,955, 8,583.4)
   * - SLVT cells
     - none (none)
     - 10.3% (8.2%)
   * - static drop, VDD / VSS
     - 2.56% / 2.20%
     - 2.54% / 2.78%; 2.65% / 2.78% at 2.4 and 4.8 mW a macro

What each change saved and cost: the held containers took the container bus
from 12.2 to 5.7 mW and the side-band logic from 8.6 to 6.9 mW at 1.0 GHz
(14.3 to 7.0 and 10.5 to 8.7 mW at 1.2 GHz), for 1,400 more synthesized cells
(the 144 clock gates and the mask's decode) and 0.7 mW more clock power at
1.2 GHz (run r26). The hold margin of 8 ps cost 0.05 mW and 798 cells at
1.0 GHz (run r27). The delay cells cost 117 cells a grade; chosen again on
the routed wires, they left the 1.0 GHz grade's final stage no hold miss to
repair, where the first choice was followed by 1,240 hold buffers; power_mw
fell by 0.22 mW and the cells by 1,240 between the two layouts (runs r28 and
r29). The register trim of the 1.2 GHz grade is 108 BUFx2.

What is open
~~~~~~~~~~~~

* Both grades passed ``make signoff SIGNOFF_ARGS=--release`` and ``make
  signoff-1g2 SIGNOFF_ARGS=--release`` on clean checkouts of commit 65eae4a,
  with every own check and negative test (run r33). The 1.0 GHz grade's
  layout change of commit 87c7699 (31 hold buffers on the paths from ``clk``
  to ``cfg_clk``, run r31) is in that layout.
* The seeded DRC draws on the final layouts are fewer than the 28 a grade of
  runs r09 and r11: 15 on the 1.2 GHz grade and 12 on the 1.0 GHz grade, all
  passing with no marker, which judge 254 and 246 of the 352 windows (runs
  r32 and r34).
* Release 1.2 is cut once those draws are made; until then release 1.1 stays
  the die's release.

Release 1.1
-----------

Release 1.1 adds the 1.2 GHz grade of ``hv_slicer``: the same function, ports,
slot reach and six-cycle cut latency at 833.3 ps, for 960 Gb/s a cut, in the
outline, pins, reserved M7 tracks and supply straps of release 1.0, so that
the die can place either grade in the same place. The 1.0 GHz grade stays the
released grade and is signed off again with this release's RTL.

Changes
~~~~~~~

* The S1 registers load on ``hv_valid`` alone; the resets and traffic enable
  still decide ``s1_valid``. At 833.3 ps their clock gate's enable from
  ``cfg_rst_n`` missed setup by 39 ps after layout with nothing left to do in
  the layout (run r14). No port sees the change, and the mutant draw is
  unchanged.
* Both grades place the east pins below the flit bands from release 1.0's pin
  table, and keep logic out of the mouths of the macro pin channels.
* The 1.2 GHz grade's own layout settings (``flow/grade_1g2.tcl``): repair may
  use SLVT cells (8.2% of the cells after layout), slew is repaired again on the routed
  wires, and the macro grids have wider M5 straps and more cuts up to M8.
* Its sign-off is ``signoff run signoff/hv_slicer.toml -D grade=1g2``
  (``make signoff-1g2``), named ``hv_slicer-1g2``, with goals on the period and
  on 960 Gb/s, and a second ``ir`` run at the grade's macro power of 2.4 and
  4.8 mW (``signoff/hv_slicer-1g2-ir.toml``).
* Its hand-off views are in ``handoff/1g2/``, with the same file names as the
  released ones. The stand-alone constraints of each grade give its clocks as
  numbers.
* The 1.2 GHz grade builds its ``cfg_clk`` chain of SLVT buffers and gives
  every ``cfg_clk`` register a delay cell of its own, chosen so that a
  register that exchanges data with ``clk`` registers sits near its own
  partners' mean clock arrival at both corners (design review R41,
  ``flow/crossing_skew.tcl``). Its post-route stages read the constraints
  again after those cells, and repair hold from ``clk`` to ``cfg_clk`` with
  12 ps more uncertainty than the constraints give, for the clock ports'
  transitions (R43). The 1.0 GHz grade's layout is unchanged.
* The clock-port margin's negative test adds the range 5 to 250 ps (R42).
* Generated pages are written into the build folder, and a sign-off run no
  longer edits tracked files; ``make release-pages`` copies them in.
* The final stage finds every router M1 wire that widens a cell pin's M1 arm on
  both sides, not only those that cross it (V0.M1.AUX.3, design review R39),
  and the routed layout check looks for them too. Where the grade repairs slew
  on routed wires, the final stage also upsizes the drivers of nets that come
  within 10% of the slew limit (R40). Neither changes the 1.0 GHz grade's
  layout.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade (runs r16, r18, r22, r24, r25)
     - 1.2 GHz grade (runs r24, r25)
   * - Worst setup, func, SS / TT / FF (ps)
     - +45.3 / +239.8 / +297.0
     - +25.6 / +95.2 / +133.7
   * - Worst hold, func and shift, SS / TT / FF (ps)
     - +20.5 / +13.1 / +6.6
     - +19.3 / +11.2 / +5.4
   * - Worst setup, shift, SS / TT / FF (ps)
     - +5,504.5 / +5,658.5 / +5,740.8
     - +5,517.1 / +5,667.6 / +5,750.8
   * - Power on the workload
     - 178.2 mW
     - 206.3 mW (about 219.8 mW with the macros scaled to the clock)
   * - Static drop, ``VDD`` / ``VSS``
     - 2.57% / 2.04%
     - 2.65% / 2.39% at 2.4 and 4.8 mW a macro
   * - Cells after layout, SLVT
     - 56,208, none
     - 60,955, 5,021
   * - Least setup / hold over the clock-port range (ps)
     - +45.2 / +2.0
     - +13.4 / +5.4
   * - ``cfg_clk`` crossing registers from their partners' mean, SS / FF (ps)
     - −8.4 / −5.6
     - +5.0 / −4.0

What is open
~~~~~~~~~~~~

Nothing is open in sign-off for either grade, and ``signoff/pending`` is
empty, and every own check passes on both grades. One negative test is a
listed miss on the 1.2 GHz grade: the clock-port margin check at 5 to 100 ps
keeps every slack positive on its layout, so that case, which must fail, does
not; the added case at 5 to 250 ps fails on both grades as it must. The
weaknesses of release 1.0 stand, each listed in the README, with one added:
the least hold at FF inside the block is about what flat timing of a die can
lose against the block timed alone (see the integration notes).

Run r25 rebuilt both grades from synthesis in clean checkouts of commit
de8499a, each with an empty home and an empty build folder, and signed them
off with ``--release``: SIGNOFF PASS on both, with final DEFs equal byte for
byte to those of the recorded runs.

Release 1.0
-----------

Release 1.0 of ``hv_slicer`` is the flat ASAP7 block at slot reach 32, signed
off at 1.0 GHz with the M7 reservation untouched and the cut latency at six
cycles. Run r12 built it from a clean checkout of the release commit, with an
empty home folder, and signed it off with ``--release``; the README and the
record of run r12 name that commit.

Contents
~~~~~~~~

* The RTL, frozen at commit 7310cc0, with its reference model, testbench, unit
  benches and the long pair-drop run.
* The layout scripts from synthesis to GDS, one stage a script, and the
  constraints of the two modes.
* The hand-off views that ``make handoff`` builds from the signed-off layout:
  GDS, netlist, SPEF at SS and FF, the abstract LEF, timing models at SS and
  FF, stand-alone constraints of both modes, the pin table and the bank
  macro's crowded pins. The text views are committed in ``handoff/``, and
  sign-off holds them equal to the built ones. The manifest of run r12, with
  the size and checksum of every file, is ``runs/r12_manifest.txt``.
* The documents: the specification (``Interface of hv_slicer``), the plan,
  the design review, the integration notes, the bus plan and the pin order.

Figures
~~~~~~~

The figures of the release layout are in the README's table of targets, and
these are the main ones.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +54.2
     - +16.5
   * - func, TT
     - +192.9
     - +13.3
   * - func, FF
     - +254.4
     - +7.1
   * - shift, SS
     - +5,557.1
     - +16.5
   * - shift, TT
     - +5,689.7
     - +13.3
   * - shift, FF
     - +5,754.4
     - +7.1

The die is 311.148 x 103.680 um (32,259.8 um2). The static drop is 2.58% on
``VDD`` and 2.19% on ``VSS``, at 178.3 mW on the testbench's sustained
workload (the macros' share is an estimate). Over clock-port transitions of
5 to 60 ps the least hold is +1.9 ps at FF.

What is open
~~~~~~~~~~~~

Nothing that the sign-off command judges is open, and ``signoff/pending`` is
empty. These weaknesses stand, each with its reason in the README:

* The bank macro's platform view crowds 78 of its pins; the layout uses a
  view with the supply stripes clipped, which the memory's provider has to
  confirm.
* Macro timing and power come from typical-only views, so timing through the
  macros, power and drop are estimates.
* The macros have no bypass, and no fault coverage is measured.
* Four mutants of sign-off's draw survive its bench runs; the long run
  catches one of them, and the other three change no output at legal inputs.
* Counter wrap at 2\ :sup:`32` is shown on a unit bench from a deposited
  count, not through the ports.
* DRC is judged on sampled windows; runs r09 and r11 record which windows
  have been judged on the release layout or are unchanged since, and which
  never were.
* The least hold over the clock-port range is thin, so the die's flat timing
  must include the paths from ``clk`` to ``cfg_clk``.
* ``rtl`` equivalence rests on random simulation for 11 compare points, and
  LVS traces metal only, since the kit has no LVS deck.
