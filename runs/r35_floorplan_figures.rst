r35: floorplan and abstract checks held to the specification's figures
=======================================================================

The floorplan check (``scripts/check_floorplan.tcl``, run by ``make
check-floorplan`` in CI and by ``make check-routed`` in sign-off) and the
abstract check (``scripts/check_abstract.tcl``, ``make check-abstract``) took
their targets from ``flow/settings.tcl``: the reserved M7 tracks from
``reserved_track_step``, the aspect from ``core_aspect``, the starting
utilization from ``core_utilization`` and the chain length from
``scan_chain_limit``. A layout rebuilt after one of those settings moved
would have passed both checks, so they could not hold it to the figures of
the specification: a 3:1 outline at 46% starting utilization, every third M7
track counted from the die's west edge left to the die, and chains of at most
600 flops (Plan of hv_slicer: Outline, Layers, Clocks and resets).

Fix
---

Both checks now hold these figures as constants of their own: aspect 3.0
within 2%, 46.0% within one point, every third track of M7 from the first
track at the west edge, and 600 flops a chain. Each also checks that the
settings equal them (``reserved_layer`` and ``reserved_track_step`` in the
abstract check, those two and the other three in the floorplan check), and
each message gives the figure it checked. The abstract check takes a settings
copy through ``CHECK_SETTINGS``, as the floorplan check already did.

The negative tests gained a case for each figure, once with the setting moved
in a copy and the layout unchanged, and once with a layout that keeps to the
moved setting, as a rebuild would give:

.. list-table::
   :header-rows: 1

   * - Case
     - Setting in the copy
     - Layout of the case
   * - ``reserved_layer_setting`` (both checks)
     - ``reserved_layer M6``
     - unchanged
   * - ``aspect_setting``, ``aspect_layout``
     - ``core_aspect 2.0``
     - unchanged; floorplan DEF with a die of 207.360 x 103.680 um
   * - ``utilization_setting``, ``utilization_layout``
     - ``core_utilization 0.40``
     - unchanged; floorplan DEF with one row added above the core, which
       takes the core 16% higher (40.0% starting utilization)
   * - ``track_step_setting``, ``track_step_layout`` (both checks)
     - ``reserved_track_step 4``
     - unchanged; every fourth M7 track blocked, the nets and supply vias on
       or beside the new reserved tracks taken out, and for the abstract
       check the abstract written again by a copy of the writer that reads
       the moved setting
   * - ``chain_limit_setting``, ``chain_limit_layout``
     - ``scan_chain_limit 1000``
     - unchanged; the chains of ``scan_in[10]`` and ``scan_in[11]`` joined
       into one of 646 flops

``scripts/damage_figures.tcl`` makes the layouts of the track step and chain
cases, from the placed DEF for the floorplan check and from the routed
database for the abstract check.

Before the fix
--------------

The new cases were run first against the checks as they stood at commit
2f7b9ac, on the 1.0 GHz grade's placed and routed layout. Every case of the
floorplan check went wrong, and two of the three of the abstract check. The
four layouts that keep to a moved setting passed the floorplan
check outright, and both setting cases of the abstract check passed, since
that check read only ``flow/settings.tcl``:

.. code-block:: text

   FAIL  aspect_layout: the check passed
   FAIL  utilization_layout: the check passed
   FAIL  track_step_layout: the check passed
   FAIL  chain_limit_setting: the check passed
   FAIL  chain_limit_layout: the check passed
   check_floorplan_negative: 9 cases went wrong
   (aspect_layout)       pass  die 207.360 x 103.680 um has aspect 2.000, target 2.0 within 2%
   (utilization_layout)  pass  starting utilization 40.04% without 4864 taps, target 40.0% within 1 point
   (track_step_layout)   pass  1216 reserved M7 tracks blocked full height from the west edge
   (chain_limit_layout)  pass  32 scan chains hold 10126 of 10126 scan flops, longest 646, one clock each

   FAIL  reserved_layer_setting: the check passed
   FAIL  track_step_setting: the check passed
   check_abstract_negative: 2 cases went wrong

The other four setting cases failed the old check only because the unchanged
layout no longer matched the moved setting, with messages that named the
moved figure (``target 2.0``, ``target 40.0%``, 1216 or 2161 reserved
tracks). In the abstract check's ``track_step_layout`` case the old check
still read the committed settings, so it failed. With the settings file of a
copy of that commit set to ``reserved_track_step 4``, the old abstract check
passed the same layout and abstract, in all 16 checks:

.. code-block:: text

   pass  1216 of 4862 M7 tracks reserved, every third from the first at x 0.016, each with the layout's full-height blockage and no other
   pass  every one of 3646 used M7 tracks obstructed over the whole block
   check_abstract: all 16 checks passed

After the fix
-------------

Both grades were built from synthesis to GDS with ``make layout`` and ``make
layout-1g2`` in empty build folders. Their final DEFs are byte-equal to
those of run r33 (1.0 GHz: MD5 1dca32b3..., 1.2 GHz: 07899f76...). The
comment of ``flow/crossing_skew.tcl`` was corrected (the 1.0 GHz grade's
``cfg_clk`` chain is of LVT buffers, the 1.2 GHz grade's of SLVT buffers),
which made both grades redo their repair and final stages. The final DEFs
stayed byte-equal to run r33, so the pictures of that run show them
(``doc/layout.png`` and ``runs/pictures/r29_1g2_final.png``).

On each grade's final layout, ``make check-floorplan check-floorplan-negative
check-routed check-routed-negative check-abstract check-abstract-negative``
(with ``GRADE=1g2`` for the 1.2 GHz grade) passed. These are the targets that
CI and ``make signoff`` run, together with the routed negative test that
``make signoff`` runs only on the 1.2 GHz grade. Lines from the 1.0 GHz
grade's logs:

.. code-block:: text

   pass  setting core_aspect 3.0 equals the specification's 3.0
   pass  setting core_utilization 0.46 equals the specification's 0.46
   pass  setting reserved_track_step 3 equals the specification's 3
   pass  setting scan_chain_limit 600 equals the specification's 600
   pass  setting reserved_layer M7 equals the specification's M7
   pass  die 311.148 x 103.680 um has aspect 3.001, the specification's 3.0 within 2%
   pass  starting utilization 46.44% without 4864 taps, the specification's 46.0% within 1 point
   pass  1621 reserved M7 tracks, one in 3 from the first at the west edge (x 0.016), blocked full height
   pass  32 scan chains hold 10126 of 10126 scan flops, longest 323 of at most 600, one clock each
   check_floorplan: all checks passed
   pass  aspect_layout: FAIL  die 207.360 x 103.680 um has aspect 2.000, the specification's 3.0 within 2%
   pass  utilization_layout: FAIL  starting utilization 40.04% without 4864 taps, the specification's 46.0% within 1 point
   pass  track_step_layout: FAIL  1621 reserved M7 tracks, one in 3 from the first at the west edge (x 0.016), blocked full height: open at x = 0.208, ...
   pass  chain_limit_layout: FAIL  32 scan chains hold 10126 of 10126 scan flops, longest 646 of at most 600, one clock each: scan_in[10] chain holds 646 flops
   check_floorplan_negative: every fault was caught
   pass  1621 of 4862 M7 tracks reserved, one in 3 from the first at the west edge (x 0.016), each with the layout's full-height blockage and no other
   check_abstract: all 18 checks passed
   pass  track_step_layout: FAIL  1621 of 4862 M7 tracks reserved, one in 3 from the first at the west edge (x 0.016), ...
   check_abstract_negative: every fault was caught

The 1.2 GHz grade gave the same lines but for its starting utilization
(46.42%, and 40.02% in its ``utilization_layout`` case) and its placed SLVT
share (12.2%); its negative tests also joined the chains of ``scan_in[10]``
and ``scan_in[11]`` into one of 646 flops.

Not run
-------

Sign-off was not run again, since neither layout changed. The floorplan
check still takes from the settings the figures that the plan chooses rather
than the specification: the macro regions, the halo, the slot columns and the
pin layers.
