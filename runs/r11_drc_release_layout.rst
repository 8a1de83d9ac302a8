r11: DRC windows of the release layout
======================================

The repair of run r09 changed the wires of eleven nets, so the draws of run
r09 count on the release layout only where that layout is the same.
``scripts/drc_layout_change.py`` compared the GDS of run r07 with that of run
r10: no cell moved or changed, 175 placements of via cells and the shapes
of M1 to M7 differ, all between x 91.8 and 253.2 um. The
35 windows within 2 um of a change are in ``runs/drc/r10_changed_windows.json``;
the other windows judged in run r09 keep their judgment.

The draws of run r09 showed that a seed draws the same windows on both
layouts, so the seeds whose earlier draws held the changed windows were drawn
again on the layout of run r10 (commit 24c50c0), each with its own ``--out``,
two at a time at ``-j 4``. With the default draw of run r10 itself:

.. code-block:: text

   236 of 352 windows judged on the earlier layout and unchanged since; 35 windows changed
   default draw (run r10): drc pass, 71 windows, 7 new, 243 of 352 covered, 0 markers judged
   seed 18: drc pass, 71 windows, 15 new, 258 of 352 covered, 0 markers judged
   seed 4: drc pass, 71 windows, 5 new, 263 of 352 covered, 0 markers judged
   seed 2: drc pass, 71 windows, 4 new, 267 of 352 covered, 0 markers judged
   seed 12: drc pass, 71 windows, 2 new, 269 of 352 covered, 0 markers judged
   seed 15: drc pass, 71 windows, 1 new, 270 of 352 covered, 0 markers judged
   covered 270 of 352 windows

Seed 12 judged window (15, 3) again, where run r09 found the V0.M1.AUX.3
marker, and found none there. Every draw of this run passed with 0 judged
markers. The release run r12 drew the default windows once more on the same
database and passed.

What is not covered
-------------------

270 of the 352 windows have been judged on the release layout, or on the
earlier one where the two are the same. 82 windows never were: 73 of them lie
in the four rows over the macros (y below 37.7 um), where the draws seldom
fall, and 9 at the west end and the top edge. One of the 82, window (18, 3),
holds a wire that the repair changed. The list is in
``runs/drc/r11_windows.json``. In 30 draws in all, each of the last ten added
at most six windows, so further draws were stopped; full coverage of the die
by sign-off's sampled deck is not reached, and this stays listed in the
README.
