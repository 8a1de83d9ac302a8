r19: the 1.2 GHz grade with the release bars
============================================

``make signoff-1g2 SIGNOFF_ARGS=--release`` on a clean clone of commit 28db731
with an empty home folder, on the grade's layout of run r17 copied into its
build folder (the layout's inputs are unchanged since; the stages were not
redone). The sign-off command's run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 5 s
   FAIL  electrical   11 of 13 items passed, 471 s
           fail slew/func/SS: 2 pins over; worst load_slew25463/A 0.3754 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 472 s
   PASS  ir           2 of 2 items passed, 1092 s
   FAIL  drc          3 of 4 items passed, 1315 s
   PASS  mutants      2 of 2 items passed, 1369 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL hv_slicer-1g2 (not signed off): 28 passed; failed: drc, electrical; not applicable: frozen, antenna, levels, faults

The two failures are exactly the rows of ``signoff/pending``, which the run
marks as open; with ``--release`` nothing may be open, so the verdict is a
failure rather than open. Every figure lies within 2% of the record of run r17,
and the goals on the period (0.8333 ns) and on 960 Gb/s pass.

Not recorded: the ``ir`` run at the grade's macro power and the own checks of
this run (clock-port margin, scan shift, bus plan, abstract, pin order,
stand-alone timing, pages and their negative tests) were still running when
this record was committed, so their results on the final layout of the grade
are not stated here. The ``ir`` figures of run r17 (2.65% and 2.36%) are from
the same layout.
