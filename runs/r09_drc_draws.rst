r09: DRC draws over the die, and one V0 marker
===============================================

Sign-off's ``drc`` judges 71 of the die's 352 windows on each draw (a grid of
32 x 11 equal windows), and the draws of runs r06 and r07 (the default one
and seeds 2 to 4, drawn in run r06 on the same database) covered 175
windows. This run drew again on the layout of run r07 (commit 0a966ff), with
``signoff run signoff/hv_slicer.toml --only drc --seed N -D layout=... --out ...``
for seeds 5 to 24, each in a folder of its own, two at a time at ``-j 4``
(about 11 minutes a draw).

The reports do not list the windows judged, but each draw keeps the GDS of
every window it cut (``drc/window*.gds``) beside that window's report.
``scripts/drc_windows.py`` places each of these on the die's grid: the cut
keeps the shapes and cells that touch the window and its halo, so the window
touched by nearly all of them is the one judged. It fails on a window that it
cannot place unambiguously, on a window without a report and on two windows
of one draw that fall on the same place, and was seen to stop on such windows
while a first way of placing them (by the extent of each layer) was tried on
seeds 2 to 4. Its output for every draw is in
``runs/drc/r09_windows.json``.

.. code-block:: text

   default draw (run r07): drc pass, 71 windows, 71 new, 71 of 352 covered, 0 markers judged
   seed 2: drc pass, 71 windows, 52 new, 123 of 352 covered, 0 markers judged
   seed 3: drc pass, 71 windows, 31 new, 154 of 352 covered, 0 markers judged
   seed 4: drc pass, 71 windows, 21 new, 175 of 352 covered, 0 markers judged
   seed 5: drc pass, 71 windows, 15 new, 190 of 352 covered, 0 markers judged
   seed 6: drc pass, 71 windows, 7 new, 197 of 352 covered, 0 markers judged
   seed 7: drc pass, 71 windows, 12 new, 209 of 352 covered, 0 markers judged
   seed 8: drc pass, 71 windows, 8 new, 217 of 352 covered, 0 markers judged
   seed 9: drc pass, 71 windows, 8 new, 225 of 352 covered, 0 markers judged
   seed 10: drc pass, 71 windows, 5 new, 230 of 352 covered, 0 markers judged
   seed 11: drc pass, 71 windows, 5 new, 235 of 352 covered, 0 markers judged
   seed 12: drc fail, 71 windows, 6 new, 241 of 352 covered, 1 markers judged in rule/V0.M1.AUX.3
   seed 13: drc pass, 71 windows, 2 new, 243 of 352 covered, 0 markers judged
   seed 14: drc pass, 71 windows, 1 new, 244 of 352 covered, 0 markers judged
   seed 15: drc pass, 71 windows, 6 new, 250 of 352 covered, 0 markers judged
   seed 16: drc pass, 71 windows, 2 new, 252 of 352 covered, 0 markers judged
   seed 17: drc pass, 71 windows, 2 new, 254 of 352 covered, 0 markers judged
   seed 18: drc pass, 71 windows, 3 new, 257 of 352 covered, 0 markers judged
   seed 19: drc pass, 71 windows, 3 new, 260 of 352 covered, 0 markers judged
   seed 20: drc pass, 71 windows, 1 new, 261 of 352 covered, 0 markers judged
   seed 21: drc pass, 71 windows, 2 new, 263 of 352 covered, 0 markers judged
   seed 22: drc pass, 71 windows, 1 new, 264 of 352 covered, 0 markers judged
   seed 23: drc pass, 71 windows, 4 new, 268 of 352 covered, 0 markers judged
   seed 24: drc pass, 71 windows, 2 new, 270 of 352 covered, 0 markers judged
   covered 270 of 352 windows

The draws are not uniform: windows over the two macro rows (rows 0 to 3 of the
grid) are seldom drawn, and after 24 draws 82 windows, nearly all of them
over the macros, had never been judged. The last twelve draws added one to
six windows each.

The marker
----------

Seed 12 judged one window that no earlier draw had, and found a marker of
V0.M1.AUX.3 ("V0 must exactly be the same width as M1 along the direction
perpendicular to the M1 length") at (152.83, 37.66) um, in the side-band
logic of bank 4:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 698 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (152.83, 37.66) in hv_slicer;
           stock blocks have none

The router had drawn an M1 jog of net ``u_sideband.g_bank[4].u_bank._0118_``
from y 37.638 to 37.728 um at x 152.82 um, straight across the horizontal M1
arm of its pin on ``_1367_`` (an ``OR2x2``), where the cell has a V0. With the
jog, M1 stands past all four sides of that V0. The jog was drawn as two
segments of the net's wire, each shorter than the crossing.

To find every place of this kind, the rule alone was run as a diagnostic on
the whole GDS of run r07 (KLayout, the rule's one line of the platform's deck,
40 minutes; not a project check). It found that one marker and no other. The
class is wider than the marker: a router wire on M1 that crosses a pin's M1
shape at right angles, once the collinear pieces of the net's wire are joined.
Nine nets of the layout had one; eight of them cross where the cell has no V0.

Fix
---

The final stage (``flow/10_final.tcl``) now finds those nets after its hold
repair, routes them again with M2 as their lowest layer, and stops if a
crossing or a routing violation is left. On the layout of run r07 it took
14 seconds and changed the wires of eleven nets (the nine and two neighbours
that the router moved); no cell moved. Runs r10 and r11 judge the result.
