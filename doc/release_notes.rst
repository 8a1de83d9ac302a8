Release notes
=============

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
