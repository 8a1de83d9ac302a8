r20: the 1.2 GHz grade's two open items, found and closed
=========================================================

The machine was replaced before this run: its build folders were empty, and
every result below was built again from committed files.

The 1.0 GHz grade again, on the new machine
-------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 262c8ca,
with an empty home folder and an empty build folder, rebuilt the 1.0 GHz grade
from synthesis and ended with make's exit status 0 (every own check and
negative test passed) in 86 minutes 53 seconds of wall time, while other runs
shared the machine:

.. code-block:: text

   SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of runs r16 and r18: setup at SS +45.3 ps, hold at FF
+6.6 ps, 178.2 mW, 2.57% drop, 35,964 cells synthesized and 56,208 placed.

The 1.2 GHz grade's layout again
--------------------------------

``make layout-1g2`` on commit 262c8ca rebuilt the grade's layout, and
``signoff run ... -D grade=1g2 --only electrical`` on it failed on the same
two pins as run r17, with the same figures:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 961 s
           fail slew/func/SS: 2 pins over; worst load_slew25463/A 0.3754 ns (at most 0.32), load_slew25462/A 0.3647 ns (at most 0.32)

Slew: the cause
---------------

Each of the two pins is the input of a repeater that the routed slew repair
put at the far (east) end of a long net; the rest of the net stayed with its
driver, a BUFx2 that timing repair had added earlier:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Far repeater
     - Wire
     - Wire capacitance
     - Slew at SS (sign-off; flow)
   * - ``net8276``
     - ``rebuffer8276`` BUFx2 at (48, 51) um
     - ``load_slew25463`` at (284, 53) um
     - 234 um of M6, 111 vias
     - 46.6 fF
     - 375 ps; 362 ps
   * - ``net8263``
     - ``rebuffer8263`` BUFx2 at (57, 53) um
     - ``load_slew25462`` at (271, 51) um
     - 140 um of M6, 66 um of M2, 159 vias
     - 39.4 fF
     - 365 ps; 389 ps

The flow's own extraction of the final layout read both over the limit too, so
the miss was not one of extraction: the repair that inserted the repeaters
timed the nets it left behind on estimated wires, and nothing later looked at
slew again. The wire itself is the load here, so another repeater at the end
does not help (the second repair pass of run r17 only moved the miss); a
stronger driver does.

Fix: the final stage (``flow/slew_drivers.tcl``), where the grade asks for
routed slew repair, upsizes the driver of each net with a pin over 90% of its
limit on the extracted wires, in up to four rounds, before its hold repair and
routing. On the grade:

.. code-block:: text

   Slew round 1: 2 pins over 90% of their limit, 2 drivers
     rebuffer8263: BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
     rebuffer8276: BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
   Slew round 2: 2 pins over 90% of their limit, 2 drivers
     rebuffer8263: BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL
     rebuffer8276: BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL
   Slew round 3: 1 pins over 90% of their limit, 1 drivers
     rebuffer8263: BUFx4_ASAP7_75t_SL -> BUFx5_ASAP7_75t_SL
   Slew round 4: 1 pins over 90% of their limit, 1 drivers
     rebuffer8263: BUFx5_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL
   Upsized 2 drivers; 1 pins left over the bound: load_slew25462/A

The flow's extraction of the new final layout then read no pin over 320 ps and
one over 288 ps (``load_slew25462/A``, 299.6 ps). The 1.0 GHz grade does no
routed slew repair, and its final DEF after the change is byte for byte the
one before.

V0.M1.AUX.3: the cause
----------------------

At (168.40, 83.56) um the pin ``A2`` of ``u_drain.g_merge[5].u_merge._253_``
(an OAI22x1, flipped) has an upright M1 arm from x 168.390 to 168.408 um. The
router drew two M1 pieces of the same net ``_1739_`` beside it, one from x
168.372 to 168.390 and one from 168.408 to 168.426, both over y 83.538 to
83.582: M1 then stands past both sides of the arm where the cell has its V0,
and past all four sides of that V0. The final stage looked only for wires that
cross an arm at right angles (run r09), and did not see two wires along both
sides.

Fix: ``flow/m1_arms.tcl`` flags every stretch of a pin arm where router wires
of the net reach past both of its sides; a crossing is one such case. The final
stage routes those nets again from M2 up, as before, and the routed layout
check (``make check-routed``) runs the same search. On the layouts of commit
262c8ca it found exactly the one net on the 1.2 GHz grade and none on the
1.0 GHz grade. In the final stage it now takes 15 nets on each grade to be
routed again, and none is left; on the 1.0 GHz grade the old search took the
same 15. The check's negative test draws an M1 wire across a flat pin arm of a
net in the 1.0 GHz grade's routed DEF:

.. code-block:: text

   pass  m1_arm: FAIL  no router M1 wire widens a cell pin's M1 arm on both sides: flit_valid
   check_floorplan_negative: every fault was caught

Since sign-off draws only 71 of 352 windows, the rule's one line of the
platform's deck was also run alone, as a diagnostic and not as a project
check, on the whole GDS of each layout (KLayout, 4 threads; about 90 minutes
each while other runs shared the machine):

.. list-table::
   :header-rows: 1

   * - GDS
     - V0.M1.AUX.3 markers on the whole die
   * - 1.2 GHz grade, commit 262c8ca
     - 1, at (168.390 to 168.408, 83.556 to 83.574) um
   * - 1.0 GHz grade, commit 262c8ca (the released layout)
     - 0
   * - 1.2 GHz grade, commit 22869e1
     - 0

Sign-off on the new layout
--------------------------

``signoff run signoff/hv_slicer.toml -D grade=1g2 --only electrical,drc`` on
the grade's layout of commit 22869e1 (the same layout as that of the closing
commits; the final stage was redone since with a comment changed and gave the
same DEF):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1143 s
           fail pending/slew/*: nothing fails under the pending row hv_slicer-1g2:electrical:slew/*: remove the row
   FAIL  drc          3 of 4 items passed, 2320 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row hv_slicer-1g2:drc:rule/V0.M1.AUX.3: remove the row

Both checks failed only on their pending rows, which no longer match any
fault; the rows were removed, and ``signoff/pending`` is empty. The full
sign-off of this layout is run r21.

.. image:: pictures/r20_1g2_final.png
