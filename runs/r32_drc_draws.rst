r32: seeded DRC draws on release 1.2's layouts
===============================================

Each draw is ``signoff run signoff/hv_slicer.toml [-D grade=1g2] --only drc
--seed N -j 2 --out build/[1g2/]drc/seedN``, one grade at a time in a stream
of its own beside the other runs, seeds in the order that covered the most
new windows in run r09 (2, 7, 15, 12, 9, 22, ...). ``scripts/drc_windows.py
--die 311.148 103.680 --grid 32 11`` places each drawn window on the grid of
352 windows. A draw took 2,690 to 3,222 s on the loaded machine.

1.2 GHz grade (layout of run r29, equal to run r30's)
-----------------------------------------------------

.. code-block:: text

   default draw (run r29): drc pass, 71 windows, 71 new, 71 of 352 covered, 0 markers judged
   seed 2:  drc pass, 71 windows, 54 new, 125 of 352 covered, 0 markers judged
   seed 7:  drc pass, 71 windows, 34 new, 159 of 352 covered, 0 markers judged
   seed 15: drc pass, 71 windows, 28 new, 187 of 352 covered, 0 markers judged

187 of the 352 windows are judged, every one without a marker; 165 never
were, among them nearly all windows of the four rows over the macros (y
below 37.7 um), where the draws seldom fall, as in runs r09 and r11. The
windows are in ``runs/drc/r32_1g2_windows_a.json`` (the first three draws)
and ``runs/drc/r32_1g2_windows.json`` (seed 15, and the windows never drawn).

1.0 GHz grade
-------------

The draws of the default, seed 2, seed 7 and seed 15 were made on the layout
of run r29 (187 windows, 0 markers; ``runs/drc/r29_1g0_windows.json``).
The layout of run r31 differs from it in 181 windows
(``scripts/drc_layout_change.py``, within 2 um of a changed shape;
``runs/drc/r31_1g0_changed_windows.json``): the 31 hold buffers moved their
neighbours and their nets were routed again, over most of the logic. Only
35 of the windows judged on the earlier layout are unchanged. The default
draw of the layout's own sign-off run (run r31) adds 61:

.. code-block:: text

   35 of 352 windows judged on the earlier layout and unchanged since; 181 windows changed
   build/signoff/hv_slicer: drc pass, 71 windows, 61 new, 96 of 352 covered, 0 markers judged

(``runs/drc/r32_1g0_windows.json``).

What is not covered
-------------------

Runs r09 and r11 made 28 seeded draws besides the default ones; this run
made 3 a grade that count on the final layouts (on the 1.0 GHz grade only on
its earlier layout), so whole-die coverage stays far short: 187 of 352
windows on the 1.2 GHz grade, and 96 on the 1.0 GHz grade's final layout. More draws were left running when this record was
written; they are not counted here.
