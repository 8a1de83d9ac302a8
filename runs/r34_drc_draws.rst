r34: seeded DRC draws on release 1.2's final layouts, continued
===============================================================

Each draw is ``signoff run signoff/hv_slicer.toml [-D grade=1g2] --only drc
--seed N -j 2 --out build/[1g2/]drc/seedN`` in the working tree, on layouts
whose final DEFs are byte-equal to those of the release runs of run r33
(1.0 GHz: run r31's layout; 1.2 GHz: runs r29 and r30's). Four to seven
draws ran side by side beside the release runs, seeds in the order that
covered the most new windows in run r09 (2, 7, 15, 12, 9, 22, 5, 19, 21, 23,
8, 14, 3, 16, 17). A draw took 2,229 to 3,407 s. With run r32's draws of the
1.2 GHz grade (seeds 2, 7 and 15) this makes 15 seeded draws on that grade's
final layout and 12 on the 1.0 GHz grade's (run r32's three draws of that
grade were on its earlier layout and are not counted here), each with the
default draw of run r33's sign-off.

``scripts/drc_windows.py --die 311.148 103.680 --grid 32 11 --jobs 5
--macros-def build/[1g2/]flow/final.def --macro-lef ...`` places each drawn
window on the grid of 352 windows of 9.7 x 9.4 um and counts the windows
that overlap one of the 18 macros. It wrote
``runs/drc/r34_1g0_windows.json`` and ``runs/drc/r34_1g2_windows.json``
(generated; each draw's windows, markers and stock markers, the windows
never drawn and those over the macros). The first draw in each is the
default draw of run r33's sign-off, in that checkout's build folder.

Every draw passed: 0 markers judged in every window of every draw. The deck's
markers in the 15 rules that stock blocks break too (sign-off counts them
and does not judge them) were 37,061 to 41,027 a draw on the 1.0 GHz grade
and 39,574 to 45,084 on the 1.2 GHz grade.

1.0 GHz grade
-------------

.. code-block:: text

   build/signoff/hv_slicer (run r33): drc pass, 71 windows, 71 new, 71 of 352 covered, 0 markers judged
   build/drc/seed2: drc pass, 71 windows, 55 new, 126 of 352 covered, 0 markers judged
   build/drc/seed7: drc pass, 71 windows, 35 new, 161 of 352 covered, 0 markers judged
   build/drc/seed15: drc pass, 71 windows, 26 new, 187 of 352 covered, 0 markers judged
   build/drc/seed12: drc pass, 71 windows, 12 new, 199 of 352 covered, 0 markers judged
   build/drc/seed9: drc pass, 71 windows, 14 new, 213 of 352 covered, 0 markers judged
   build/drc/seed22: drc pass, 71 windows, 8 new, 221 of 352 covered, 0 markers judged
   build/drc/seed5: drc pass, 71 windows, 5 new, 226 of 352 covered, 0 markers judged
   build/drc/seed19: drc pass, 71 windows, 5 new, 231 of 352 covered, 0 markers judged
   build/drc/seed21: drc pass, 71 windows, 4 new, 235 of 352 covered, 0 markers judged
   build/drc/seed23: drc pass, 71 windows, 4 new, 239 of 352 covered, 0 markers judged
   build/drc/seed8: drc pass, 71 windows, 4 new, 243 of 352 covered, 0 markers judged
   build/drc/seed14: drc pass, 71 windows, 3 new, 246 of 352 covered, 0 markers judged
   covered 246 of 352 windows
   138 windows lie over the 18 macros: 48 judged, 90 never drawn
   214 windows lie beside the macros: 198 judged, 16 never drawn: [(0, 0), (0, 1), (0, 2), (0, 3),
       (4, 6), (4, 7), (4, 9), (4, 10), (5, 8), (5, 9), (5, 10), (6, 10), (31, 0), (31, 1), (31, 5), (31, 9)]

1.2 GHz grade
-------------

.. code-block:: text

   build/1g2/signoff/hv_slicer-1g2 (run r33): drc pass, 71 windows, 71 new, 71 of 352 covered, 0 markers judged
   build/1g2/drc/seed2 (run r32): drc pass, 71 windows, 54 new, 125 of 352 covered, 0 markers judged
   build/1g2/drc/seed7 (run r32): drc pass, 71 windows, 34 new, 159 of 352 covered, 0 markers judged
   build/1g2/drc/seed15 (run r32): drc pass, 71 windows, 28 new, 187 of 352 covered, 0 markers judged
   build/1g2/drc/seed12: drc pass, 71 windows, 12 new, 199 of 352 covered, 0 markers judged
   build/1g2/drc/seed9: drc pass, 71 windows, 14 new, 213 of 352 covered, 0 markers judged
   build/1g2/drc/seed22: drc pass, 71 windows, 10 new, 223 of 352 covered, 0 markers judged
   build/1g2/drc/seed5: drc pass, 71 windows, 4 new, 227 of 352 covered, 0 markers judged
   build/1g2/drc/seed19: drc pass, 71 windows, 6 new, 233 of 352 covered, 0 markers judged
   build/1g2/drc/seed21: drc pass, 71 windows, 4 new, 237 of 352 covered, 0 markers judged
   build/1g2/drc/seed23: drc pass, 71 windows, 4 new, 241 of 352 covered, 0 markers judged
   build/1g2/drc/seed8: drc pass, 71 windows, 4 new, 245 of 352 covered, 0 markers judged
   build/1g2/drc/seed14: drc pass, 71 windows, 3 new, 248 of 352 covered, 0 markers judged
   build/1g2/drc/seed3: drc pass, 71 windows, 1 new, 249 of 352 covered, 0 markers judged
   build/1g2/drc/seed16: drc pass, 71 windows, 2 new, 251 of 352 covered, 0 markers judged
   build/1g2/drc/seed17: drc pass, 71 windows, 3 new, 254 of 352 covered, 0 markers judged
   covered 254 of 352 windows
   138 windows lie over the 18 macros: 53 judged, 85 never drawn
   214 windows lie beside the macros: 201 judged, 13 never drawn: [(0, 0), (0, 1), (0, 2), (0, 3),
       (4, 6), (4, 7), (4, 10), (5, 8), (5, 9), (5, 10), (31, 0), (31, 5), (31, 9)]

(Window (column, row) counts from the die's lower left corner; the macros
stand in rows 0 to 5, up to y = 49 um. The folders without a run name were
drawn in this run; the coverage lines were run again over all of them.)

What is not covered
-------------------

- Runs r09 and r11 made 28 seeded draws besides the default ones. This run
  and run r32 made 15 on the 1.2 GHz grade and 12 on the 1.0 GHz grade's
  final layout, so 13 and 16 are still to be made.
- Later draws add few windows: the last five added 1 to 4 each. The windows
  never drawn are mostly over the macros (85 and 90 of the 138 there), where
  the deck sees the macros as their LEF pins and checks the wires and straps
  above them; beside the macros 13 and 16 windows of 214 were never drawn,
  among them the die's left and right columns and a few over the logic
  above the profile macros.
- No draw found a marker, so this run shows nothing of a window that was not
  drawn.
