Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner unless the record says
otherwise; area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 5fa2d87
     - synthesis
     - +4 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,681.5
   * - `r02 <r02_first_placement.rst>`_
     - f813bb6
     - global route
     - +16.4
     - 0
     - −9.6 (SS, ideal)
     - 1,601
     - n/a
     - 7,138
   * - `r03 <r03_layout_to_gds.rst>`_
     - ecf111d
     - GDS (flow's own timing)
     - +2.0
     - 0
     - +7.2
     - 2 (5_groute), 3 (7_groute)
     - 0 (router)
     - 8,145.8
   * - `r04 <r04_first_signoff.rst>`_
     - 0192355+
     - sign-off
     - +14.5
     - 0
     - −1.1
     - n/a
     - 51 (routing), GDS merge faulty
     - 8,244.1
   * - `r05 <r05_make_signoff.rst>`_
     - 32dfe44
     - sign-off
     - +12.0
     - 0
     - +6.4
     - 3 (7_groute)
     - 0 (routing); GDS merge faulty
     - 8,145.8
   * - `r06 <r06_signoff_pass.rst>`_
     - 15e314e
     - sign-off, PASS
     - +54.2
     - 0
     - +7.1
     - 3 (7_groute)
     - 0 (routing and deck)
     - 8,368.7
   * - `r07 <r07_signoff_repeat.rst>`_
     - 0a966ff
     - sign-off, PASS
     - +54.2
     - 0
     - +7.1
     - 3 (7_groute)
     - 0 (routing and deck)
     - 8,368.7
   * - `r08 <r08_clock_port_margin.rst>`_
     - 4b59b45 (layout of r07)
     - timing over clock-port transitions of 5 to 60 ps
     - +54.2
     - 0
     - +1.8 (``clk`` 5 ps, ``cfg_clk`` 60 ps)
     - n/a
     - n/a
     - 8,368.7
   * - `r09 <r09_drc_draws.rst>`_
     - 0a966ff (layout of r07)
     - DRC, 20 further draws
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 (V0.M1.AUX.3, seed 12)
     - 8,368.7
   * - `r10 <r10_release_signoff.rst>`_
     - 24c50c0
     - sign-off with ``--release``, PASS
     - +54.2
     - 0
     - +7.1
     - 3 (7_groute)
     - 0 (routing and deck)
     - 8,368.7
   * - `r11 <r11_drc_release_layout.rst>`_
     - 24c50c0 (layout of r10)
     - DRC, 6 draws; 270 of 352 windows judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 8,368.7
   * - `r12 <r12_release.rst>`_
     - bb158e4 (layout of r10)
     - sign-off with ``--release``, PASS; release 1.0
     - +54.2
     - 0
     - +7.1
     - 3 (7_groute)
     - 0 (routing and deck)
     - 8,368.7
   * - `r13 <r13_release_layout_at_833ps.rst>`_
     - 4c4cb15 (layout of r10)
     - the release layout timed at 833.3 ps
     - −112.5
     - 2,600 endpoints
     - +16.5 (SS)
     - n/a
     - n/a
     - 8,368.7
   * - `r14 <r14_grade_implementation.rst>`_
     - 4c4cb15
     - 1.2 GHz grade, three layouts without RTL change
     - −39.3 (one endpoint)
     - −39.3
     - +7.2
     - 3
     - 0
     - 8,335.6
   * - `r15 <r15_grade_layout.rst>`_
     - a8c2b2d
     - both grades after the S1 change, fixed pins, channel mouths
     - +30.3 (1.2 GHz, flow)
     - 0
     - +7.2
     - 14
     - 0
     - 8,374.9
   * - `r16 <r16_1g0_signoff.rst>`_
     - a8c2b2d
     - 1.0 GHz grade, sign-off with ``--record``, PASS
     - +45.3
     - 0
     - +6.6
     - 4
     - 0 (routing and deck)
     - 8,278.7
   * - `r17 <r17_1g2_signoff.rst>`_
     - 871a2d0
     - 1.2 GHz grade, sign-off with ``--record``; electrical and drc open
     - +25.5
     - 0
     - +5.4
     - 14
     - 1 (V0.M1.AUX.3)
     - 8,475.5
   * - `r18 <r18_1g0_release.rst>`_
     - 821741f
     - 1.0 GHz grade, sign-off with ``--release``, PASS
     - +45.3
     - 0
     - +6.6
     - 4
     - 0 (routing and deck)
     - 8,278.7
   * - `r19 <r19_1g2_release.rst>`_
     - 28db731 (layout of r17)
     - 1.2 GHz grade, sign-off with ``--release``; only the two listed items fail
     - +25.5
     - 0
     - +5.4
     - 14
     - 1 (V0.M1.AUX.3)
     - 8,475.5
   * - `r20 <r20_1g2_open_items.rst>`_
     - 262c8ca, 22869e1
     - both grades rebuilt on a new machine; the 1.2 GHz grade's final stage mended, ``electrical`` and ``drc`` alone
     - n/a
     - n/a
     - n/a
     - 14
     - 0 (V0.M1.AUX.3 on the whole die, diagnostic)
     - 8,475.6
   * - `r21 <r21_1g2_signoff.rst>`_
     - 46268e3
     - 1.2 GHz grade, sign-off with ``--record``, PASS; own clock tree check fails
     - +25.6
     - 0
     - +5.4
     - 14
     - 0 (routing and deck)
     - 8,475.6
   * - `r22 <r22_release.rst>`_
     - 46268e3
     - both grades, sign-off with ``--release``: 1.0 GHz PASS; 1.2 GHz PASS (on the layout of r21)
     - +45.3 / +25.6
     - 0
     - +6.6 / +5.4
     - 4 / 14
     - 0 (routing and deck)
     - 8,278.7 / 8,475.6
   * - `r23 <r23_1g2_crossing_skew.rst>`_
     - c6c394c
     - 1.2 GHz grade with a delay cell on each ``cfg_clk`` register, sign-off with ``--record`` PASS; own clock-port margin fails
     - +17.7
     - 0
     - +5.4
     - 14
     - 0 (routing and deck)
     - 8,583.9
   * - `r24 <r24_1g2_signoff.rst>`_
     - 9ef38ef (1.2 GHz); c6c394c (1.0 GHz, ``--release``)
     - both grades, sign-off PASS; 1.2 GHz with ``--record`` and every own check passing
     - +45.3 / +25.6
     - 0
     - +6.6 / +5.4
     - 4 / 14
     - 0 (routing and deck)
     - 8,278.7 / 8,583.4
   * - `r25 <r25_rebuild_both_grades.rst>`_
     - de8499a
     - both grades rebuilt from an empty build folder, sign-off with ``--release`` PASS; own checks pass but the 1.2 GHz grade's listed negative case
     - +45.3 / +25.6
     - 0
     - +6.6 / +5.4
     - 4 / 14
     - 0 (routing and deck)
     - 8,278.7 / 8,583.4
   * - `r26 <r26_power_record.rst>`_
     - 18a5e76 (measured); bbc4905 (layouts)
     - power of release 1.1 by unit and role; both grades laid out with held containers, timed and measured (``--only slack,electrical`` and ``power``); hold below release 1.1's on both grades
     - +45.2 / +15.8
     - 0
     - +4.3 / +5.2
     - 20 / 12
     - not run
     - 8,510.5 / 8,472.5
   * - `r27 <r27_record_runs.rst>`_
     - 6f8d473 (working tree with its layouts' views)
     - both grades signed off with ``--record``, SIGNOFF PASS; own clock tree check failed on both grades (mended in 15101a9 and 3b283be)
     - +27.8 / +44.5
     - 0
     - +7.1 / +7.0
     - 20 / 12
     - 0 (routing and deck)
     - 8,559.0 / 8,586.6
   * - `r28 <r28_final_layouts.rst>`_
     - 3b283be (1.0 GHz, clean checkout); 972e496 (1.2 GHz)
     - 1.0 GHz SIGNOFF PASS with ``--release``, own clock tree check fails; 1.2 GHz final layout passes its clock tree check, sign-off unfinished
     - +27.8 / not finished
     - 0
     - +7.1 / not finished
     - 20 / 12
     - 0 in the drawn windows (1.0 GHz)
     - 8,669.4 / 8,597.2
   * - `r29 <r29_delay_cells_on_routed_wires.rst>`_
     - c1f32f7 (the fix); clean checkouts of 3c6a9c1 (1.0 GHz) and 0f75227 (1.2 GHz)
     - crossing delay cells chosen again on the routed wires; own clock tree check passes on both grades; both signed off with ``--record``, SIGNOFF PASS
     - +28.0 / +44.8
     - 0
     - +7.1 / +7.9
     - 20 / 12
     - 0 in the drawn windows
     - 8,572.2 / 8,597.4
   * - `r30 <r30_release_runs.rst>`_
     - ba8d48c, clean checkouts
     - both grades ``--release``: SIGNOFF PASS 30 each; 1.2 GHz own checks pass, negative tests unfinished at the commit; 1.0 GHz clock-port margin fails (hold −2.7 ps)
     - +28.0 / +44.8
     - 0
     - +7.1 / +7.9
     - 20 / 12
     - 0 in the drawn windows
     - 8,572.2 / 8,597.4
   * - `r31 <r31_1g0_crossing_hold.rst>`_
     - 87c7699 (1.0 GHz, working tree)
     - hold from ``clk`` to ``cfg_clk`` repaired at 47 ps of uncertainty; clock-port margin +29.8 / +7.1 ps; ``--release`` in the working tree: SIGNOFF PASS 30, own checks unfinished at the commit
     - +28.0
     - 0
     - +7.1
     - 20
     - 0 in the drawn windows
     - 8,574.6
   * - `r32 <r32_drc_draws.rst>`_
     - final layouts of r29 (1.2 GHz) and r31 (1.0 GHz)
     - three seeded DRC draws a grade, all passing; 187 of 352 windows on the 1.2 GHz grade
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the drawn windows
     - n/a
   * - `r33 <r33_release_runs.rst>`_
     - 65eae4a, clean checkouts
     - both grades ``--release``: SIGNOFF PASS 30 each, every own check and negative test passing, exit status 0; final DEFs equal to runs r31 and r29
     - +28.0 / +44.8
     - 0
     - +7.1 / +7.9
     - 20 / 12
     - 0 in the drawn windows
     - 8,574.6 / 8,597.4
   * - `r34 <r34_drc_draws.rst>`_
     - final layouts of r33
     - 15 and 12 seeded DRC draws on the final layouts, every one passing; 254 and 246 of 352 windows, 201 and 198 of the 214 beside the macros
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the drawn windows
     - n/a
   * - `r35 <r35_floorplan_figures.rst>`_
     - ad8406b, layouts rebuilt byte-equal to r33
     - floorplan and abstract checks held to the specification's figures; new negative cases fail the old checks and are caught by the mended ones on both grades
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r36 <r36_release_runs.rst>`_
     - bee2e1f, clean checkouts
     - both grades ``--release`` on a new machine: SIGNOFF PASS 30 each, every own check and negative test passing, exit status 0; final DEFs equal to run r33
     - +28.0 / +44.8
     - 0
     - +7.1 / +7.9
     - 9 / 15
     - 0 in the drawn windows
     - 8,574.6 / 8,597.4
