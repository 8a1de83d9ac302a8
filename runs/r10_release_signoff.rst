r10: make signoff with the release bars, after the M1 crossing repair
=====================================================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 24c50c0,
with an empty home folder and a new build folder, 6 minutes of layout and
33 minutes for the hand-off views, the sign-off command and the own checks.
The commits since run r07 took in the outline goal and the corrected cell
count of the limits, added the hand-off views and their checks, the
clock-port margin run, the bus plan's new trace, the tests for the surviving
mutants, and the final stage's repair of M1 crossings (run r09).

A first attempt asked for ``--release --record`` together, which the command
refuses (``CI and releases compare figures with the record; write it in a
run of your own``). A second one stopped at ``rebuilt``: the committed timing
models and stand-alone constraints were still those of the layout before the
repair, and the constraints carried a checksum of the database. The views
were committed again from the repaired layout, without the checksum, and the
run below is the third.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  drc          3 of 3 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hv_slicer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone stood outside the folder that holds the locked limits, so ``lock``
had nothing to compare here; run r12 repeats the release run where it does.

The repair moved no main figure beyond the record: setup slack is the same
(+54.2 ps at SS), hold at SS went from +17.1 to +16.5 ps, hold at FF stayed at
+7.1 ps, and the die, cell counts, power (178.3 mW) and drop (2.58%) are
unchanged. The own checks all passed, among them:

.. code-block:: text

   check_floorplan: all checks passed
   check_clocks: all checks passed
   worst hold 1.9 ps: func corner FF  sdc func.sdc  clk 5 ps  cfg_clk 60 ps  setup 239.1 ps  hold 1.9 ps
   clock-port transitions 5 to 60 ps: 16 runs, 0 with a negative slack
   scan-shift: 32 chains, 10126 flops, longest 323
   PASS pair_count: 529468 cycles in 2.082 s
   check_abstract: all 16 checks passed
   check_pin_order: all 10 checks passed
   compare_slacks: every worst slack within 2.0 ps of that with constraints/
   handoff_negative: every check failed on its bad input
   check_abstract_negative: every fault was caught
   check_pin_order_negative: every fault was caught
   pass  the margin check fails at 5 to 100 ps
   bus_plan_negative: every fault was caught

The manifest of this run named the commit as ``24c50c0-dirty``, because the
bus plan had already been written into ``doc/`` when the manifest was made.
The manifest now comes first in the own checks and lists the files that
differ from the commit.

The layout picture and the congestion map of this run are byte for byte those
of run r06 (``runs/pictures/r06_final.png``, ``r06_7_groute_congestion.png``):
the repair changed the wires of eleven nets and no cell. The README's picture
is that picture scaled down by ``make readme-picture``.
