r07: make signoff after the testbench change
============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 0a966ff,
with an empty home folder and a new build folder, about 25 minutes in all. The
commits since run r06 changed the testbench (an enabling CTRL write swept
across a core reset in the ``core_reset`` runs), the specification's wording
of that rule, the clock check's negative test and documents. No input of the
layout changed, and the layout came out the same: ``runs/signoff.csv`` holds
the same 17 figures as in r06.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS hv_slicer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Coverage stayed at 98.8% of lines and 96.6% of branches, and the mutation
draw kept the same four survivors (27 of 30 caught in all, 19 of 20 in
control). The own checks on the final layout, the 17 simulator runs and the
unit benches passed as in r06, and ``doc/bus_plan.rst`` was generated again
with the same buses.
