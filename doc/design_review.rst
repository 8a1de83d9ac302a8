Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
finding below has a failing case, its severity, the fix (or the reason for
none) and the test or run that covers it. A second reading of the plan added
R17 to R19, the first layout added R20, and a reading of the signed-off
block for its hand-off to the die added R21 to R27. A reading of the plan for the
1.2 GHz grade added R28 to R32, and the grade's layouts R33 to R43. A reading of
the plan's power recovery for release 1.2 added R44 to R48, the review of
release 1.1 R49, and release 1.2's layouts R50 and R51. Test names are
the testbench's runs (``+test=NAME``); run names are the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A container register in the middle of the slot columns sends the
       header east and the bus back west past one point: about 2,560 long
       wires where 3,055 tracks remain above the banks.
     - high
     - One S3 container register at the west end of the slot columns; the
       bus runs east only. S3 to S4 is budgeted for 205 um.
     - First placement and global route: overflow and layer use over the
       columns, in runs/.
   * - R2
     - The bank row blocks M1 to M4 under the south bands, so 176 of the 512
       multiplexers have no rows in their band.
     - high
     - The 32 bit bands run in the 69 um above the bank row, about 2.2 um
       each, with the bus eastward only.
     - First placement and global route: congestion map and picture in
       runs/.
   * - R3
     - A one-cycle ``cfg_clk`` request is seen at two ``clk`` edges and acts
       twice; a one-cycle ``clk`` event falls between ``cfg_clk`` edges and
       is lost.
     - high
     - Requests cross as toggles acted on once; events are counted on
       ``clk`` and read as captured values; no logic counts clock phases.
     - ``swap``, ``sideband``, ``core_reset`` and ``cfg_reset`` runs, the
       ``_phase1`` runs in the other phase: requests in both phases, exact
       drop counts every cycle.
   * - R4
     - A core reset made a never-written table active.
     - high
     - The table select and configuration state are reset by ``cfg_rst_n``
       only; ``rst_n`` clears traffic enable and sets STATUS bit 8.
     - ``core_reset`` run: core reset after a swap keeps the active table.
   * - R5
     - An entry kept while traffic is off, or while its slot stays live,
       wraps past 65,536 packets and looks new.
     - medium-high
     - The head is age-tested against every accepted header; clearing
       traffic enable flushes the banks and counts the drops.
     - ``sideband`` run: sequence jump while disabled, slot live for over
       256 headers.
   * - R6
     - A write accepted after a swap request lands in the new active table;
       a second swap races the first.
     - medium
     - The slave serves one access at a time and answers a swap only after
       it has taken effect.
     - ``swap`` run: write right after a swap, two swaps in a row.
   * - R7
     - After two swaps a profile written once reverts to an older version.
     - medium
     - Software writes each change into both tables; stated in the
       interface specification.
     - ``swap`` run with the documented sequence, against the model.
   * - R8
     - In the swap cycle the last old header still reads the new shadow.
     - low
     - The engine waits two cycles after a swap before it answers.
     - ``swap`` run: accesses in the first cycles after a swap.
   * - R9
     - Gated configuration registers with synchronous resets keep a random
       start value through reset.
     - low-medium
     - Every gate in front of a reset register is enabled while that reset
       is asserted.
     - Random-start and all-ones runs of the simulator, sign-off's gate
       simulation.
   * - R10
     - Outline sized at R = 32, then R lowered: utilization falls below 46%.
     - medium
     - The outline is computed from the synthesis at the chosen R.
     - Own floorplan check in CI (utilization).
   * - R11
     - At R = 16 sixteen live sets of 16 containers cannot be placed.
     - medium
     - R is kept in 16 to 32; the plan lists the sets that the chosen R
       cannot place.
     - Plan, Slot reach; ``axi`` run checks refusals outside the reach.
   * - R12
     - AXI budgets take the whole 2 ns, so an input-to-output path fails.
     - low
     - Every ``s_axi_*`` output comes from a register.
     - Sign-off timing in ``func``; ``constrained`` check.
   * - R13
     - Throughput measured over a whole run includes configuration and fill.
     - low
     - The workload measures from the first to the last flit of its
       sustained window.
     - ``workload`` run, figure ``bench_flit_gbps``.
   * - R14
     - A latency goal on one run does not hold the others to 6 cycles.
     - low
     - Every run prints both latency figures; the goals use the minimum and
       maximum over all runs.
     - Every run.
   * - R15
     - The cell ceiling of 100,000 lets a netlist of 150,000 pass.
     - medium
     - Not changed: synthesis settings alone move the count by half. The
       count at each synthesis is recorded.
     - Cell counts in runs/.
   * - R16
     - Feed points on a 30 um bump pitch as an alternating array give 2.4
       to 3.0% drop.
     - low
     - A feed point for each rail every 30 um in x and in y, stated in the
       integration notes.
     - Sign-off ``ir`` with those sources.
   * - R17
     - The arrival difference between the ``clk`` and ``cfg_clk`` ports is
       unbounded, so a crossing path closed at zero hold slack fails in
       silicon.
     - high
     - The integration notes bound the difference at 25 ps; the constraints
       add 25 ps to the setup and hold uncertainty of every path between
       the clocks.
     - Sign-off timing in ``func`` (both corners).
   * - R18
     - A core reset during a swap loses the request and leaves the AXI write
       channel waiting for ever.
     - high
     - The engine, its toggles and the table select are reset by
       ``cfg_rst_n`` only, so every accepted access completes once.
     - ``core_reset`` and ``core_reset_phase1`` runs: core reset while a
       swap and a profile write wait for their responses.
   * - R19
     - The flush on traffic disable misses headers still in the pipeline, so
       a deferred container written after the flush survives a sequence
       wrap.
     - medium-high
     - The flush travels down the pipeline behind the last accepted header
       and empties the banks at its S4 edge.
     - ``sideband`` run: disable right after a deferring header, sequence
       jump, re-enable.
   * - R20
     - With the profile macros on the north edge, the header bus crosses
       them on M6 alone and meets the bank row's M1 to M4 blockage in a
       19 um gap at x 90 um: global routing overflows by about 1,000
       tracks there.
     - high
     - Both macro rows on the south edge, the bit bands above both rows,
       metadata and header pins below the bands.
     - Runs r02 and r03: global-route overflow from 1,601 to 2 tracks.
   * - R21
     - The outline fixed at RTL freeze is not in the limits, so a later
       layout could change the die and still sign off; the planned size
       (50,000 cells) was never corrected to the synthesis (about 36,000).
     - medium
     - The specification's limits hold the die area within 2% of
       32,259.8 um2 and a planned count of 72,000 cells; the plan states
       the corrected size.
     - Sign-off ``goals`` and ``size``.
   * - R22
     - On the die each clock port is driven by the die's tree, not by a
       ``BUFx4``. With 5 ps at ``clk`` and 100 ps at ``cfg_clk``, hold from
       ``clk`` to ``cfg_clk`` at FF is −1.5 ps.
     - high
     - The integration notes hold each clock port's transition to 5 to
       60 ps; the final layout is timed at the four ends of that range
       (least hold +1.8 ps at FF).
     - ``make clock-port-margin`` (run r08) and its negative test at 5 to
       100 ps.
   * - R23
     - Four mutants survive the testbench: the core reset of the flush-count
       pipeline register, bit 23 of ``PAIR_DROP_COUNT``, a profile macro's
       chip enable stuck at 1 and bit 0 of bank 10's drained index. No test
       shows the counters wrapping at 2\ :sup:`32`.
     - medium
     - A run that drives ``PAIR_DROP_COUNT`` past 2\ :sup:`23` at 16 pair
       drops a cycle; a unit bench that loads each counter near 2\ :sup:`32`
       and counts through the wrap; a run that sweeps a core reset across a
       flush in flight. The flush-count mutant needs a core reset of one
       edge to show, below the specification's minimum of four, and the
       other two change no output; those three stay listed.
     - ``make long-bench`` (``pair_count``), the ``event_counters_tb``
       unit runs and the ``flush_reset`` runs of ``tests/run_bench.sh``.
   * - R24
     - Sign-off's DRC judges a sample of the die's windows on each draw, and
       four draws covered at most 284 of 352. A further draw found a
       V0.M1.AUX.3 marker: a router M1 jog across a pin's M1 arm over a V0.
     - high
     - Further draws, with the windows of each draw placed on the die's grid
       from its window files; the final stage routes again every net whose
       M1 wire crosses a pin's M1 shape at right angles.
     - Runs r09 and r11: every draw, its windows and its markers.
   * - R25
     - The bus plan gave the profile macros' read data as a 245 um bus with
       no repeaters, because its trace stopped at the table multiplexer, and
       its slacks were timed without the extracted wires.
     - medium
     - The bus plan traces every bit through all branches to its stations,
       gives the read selects their own rows, counts every repeater between
       stations and times with the extracted wires.
     - ``make bus-plan`` on the final layout and ``make bus-plan-negative``.
   * - R26
     - CI's install check and the Makefile named the four tools and their
       version variables, so a change of tools touched files outside
       ``tools/``.
     - low
     - The tool list and the stage stamps' version strings live in
       ``tools/tools.mk``.
     - CI (``make tools-installed``).
   * - R27
     - The 18 macros have no bypass, so the logic fed by their read data
       cannot be controlled in scan capture, and no fault coverage is
       measured.
     - low
     - None: every flop is on a chain, and memory test is not among the
       requirements. Listed in the README's known weaknesses.
     - Scan shift simulation through all 32 chains (chains only).
   * - R28
     - The grade's first fix moved the container and flit buses onto M6 and
       free M7 tracks, but M7 runs north-south and M6 above the bank row has
       about 1,030 tracks for 1,024 container bits and 768 flit bits; release
       1.0 already ended 3 tracks over on M6 under the M8 straps.
     - high
     - East-west buses stay on M4 and M6, as the layout's layer ranges
       already allow; S3 to S4 is budgeted with its M4 share. A class that
       stays negative goes to the RTL step.
     - Runs r13 to r15: S3 to S4 missed by 27.8 ps on the release layout
       and met after the grade's own synthesis and repair; the grade's global
       route overflow (14 single tracks) and the layers of every bus in
       ``doc/bus_plan_1g2.rst``.
   * - R29
     - The drop at the grade's macro power (2.4 and 4.8 mW) was recorded but
       never judged, and a configuration that includes the specification's
       limits cannot set the macro power again.
     - high
     - ``signoff/hv_slicer-1g2-ir.toml`` runs the ``ir`` check alone with
       the 3% limit beside the scaled power; ``make signoff-1g2`` fails when
       it fails.
     - ``make signoff-ir-1g2`` on the grade's final layout (run r17).
   * - R30
     - With the testbench at 1ns/1ps the half period of 416.65 ps rounds to
       417 ps, and the workload measures 959.2 Gb/s against a goal of 960.
     - medium
     - The grade's design description runs the testbench at 0.8333 ns with
       a timescale of 1ns/10fs.
     - Sign-off ``bench`` and ``goals`` of ``hv_slicer-1g2``: 960 Gb/s.
   * - R31
     - The plan's last resort, the S3 station moved into the slot columns,
       passes 2,048 container wires by one point against about 2,160 usable
       tracks, and saves about 98 ps of the 118 then expected.
     - medium
     - Step removed. It was not needed: S3 to S4 met timing by
       implementation.
     - Runs r13 to r15: the S3 to S4 class after each step.
   * - R32
     - 20% more power through the same 30 feed points a rail raises the
       die's own drop to those points, which a die grid sized for release
       1.0 would not carry.
     - medium
     - The integration notes give the grade's workload power and the
       current per feed point as estimates, for the die's own drop check.
       "Fits the same place" covers outline, pins, reserved tracks and
       straps only.
     - Integration notes, with the figures of run r17.
   * - R33
     - At 833.3 ps the enable of the S1 clock gate misses setup by 39 ps
       from ``cfg_rst_n``: the port is 150 um from the gate, and the gate,
       heading the tree of 1,055 registers, is clocked 158 ps ahead of the
       mean arrival from which the port's budget counts. Clocking it later
       moves registers with 15 ps of hold on their inputs.
     - high
     - The S1 registers load on ``hv_valid`` alone; the resets and traffic
       enable still decide ``s1_valid``, which every reader of the S1
       registers waits for. Both grades take the change.
     - Runs r14 and r15; sign-off ``slack`` of both grades, the testbench
       runs and an unchanged mutant draw (27 of 30, 19 of 20).
   * - R34
     - Release 1.0 left the 289 east pins below the flit bands to the pin
       placer, so the first layout after the RTL change moved 230 of them:
       neither grade would have fit the die's place.
     - high
     - The floorplan places those pins from the released pin table and stops
       on a port without a pin.
     - ``make check-pages`` (each grade's pin table equal to release 1.0's)
       and ``make check-abstract-released`` with their negative tests.
   * - R35
     - With the pins held, cells packed the mouth of the profile pair's pin
       channel: global routing overflowed by 11 tracks and detailed routing
       left two shorts there.
     - medium
     - A soft placement blockage over the mouth of each pin channel.
     - Run r15: overflow 4 (1.0 GHz) and 14 single tracks (1.2 GHz), both
       routed clean.
   * - R36
     - A sign-off run rewrote ``doc/bus_plan.rst`` and ``doc/pin_order.rst``
       with only the commit line changed, and the bus plan named a ``-dirty``
       commit.
     - low
     - Generated pages are written into the build folder; ``make
       check-pages`` holds the committed ones equal apart from the commit
       they name, and ``make release-pages`` copies them in.
     - ``make check-pages`` and ``check-pages-negative`` in ``make signoff``.
   * - R37
     - On the grade's routed layout the scan enable tree and a few repair
       buffers were up to 53 ps over the SS slew limit of 320 ps, which the
       estimates before routing missed.
     - medium
     - The grade repairs slew once more on the extracted wires, with 10% of
       each limit in hand and the scan enable included.
     - Sign-off ``electrical`` of ``hv_slicer-1g2`` (run r17).
   * - R38
     - The stand-alone constraints of release 1.0 wrote the period as the
       constraints did; with the period now taken from the grade's build, a
       die reading them would get no clock.
     - medium
     - The stand-alone constraints write each grade's clocks as numbers.
     - ``make handoff-timing`` of each grade: every slack within 2 ps of
       that with ``constraints/``.
   * - R39
     - On the grade's routed layout the router drew two M1 wires of one net
       along both sides of an OAI22x1 pin arm, over the cell's V0: one
       V0.M1.AUX.3 marker at (168.40, 83.56) um. The final stage looked only
       for wires that cross an arm at right angles, and missed it.
     - medium
     - The final stage flags every stretch of a pin arm where router wires
       reach past both of its sides (the crossing is one case) and routes
       those nets again from M2 up; the routed layout check runs the same
       search.
     - Sign-off ``drc`` of ``hv_slicer-1g2`` (runs r20 and r21); the routed
       layout check and its ``m1_arm`` negative case; the rule alone on the
       whole GDS of both grades (run r20, a diagnostic).
   * - R40
     - The routed slew repair put its repeater at the far end of two long
       nets and left about 230 um of wire to a BUFx2, timed on estimates:
       365 and 376 ps at SS against 320 ps once routed (R37's repair, run
       r17). A wider margin and a second repair each moved the miss.
     - medium
     - Where the grade asks for routed slew repair, the final stage upsizes
       the driver of each net with a pin over 90% of its limit on the
       extracted wires, in rounds, before its hold repair and routing.
     - Sign-off ``electrical`` of ``hv_slicer-1g2`` (runs r20 and r21).
   * - R41
     - On the grade's layout a ``cfg_clk`` register that exchanges data with
       ``clk`` registers was clocked +20.3 ps from its partners' mean at SS,
       against the clock tree check's 10 ps (run r21). The chain levelled only
       the means of all crossing registers; its LVT buffers and the compact
       ``cfg_clk`` tree are all cells and slowed more from FF to SS than the
       ``clk`` tree with its long wires (the means came out 9 ps apart at SS
       when level at FF); and the partners of different registers sit on
       ``clk`` branches that spread over 25 ps at SS.
     - medium
     - Where the grade asks for it, the post-route repair stage builds the
       ``cfg_clk`` chain of SLVT buffers and gives every ``cfg_clk`` register
       a delay cell of its own, chosen among 25 kinds of buffer and delay cell
       so that a crossing register sits nearest its own partners' mean at both
       corners and any other nearest the crossing registers' mean
       (``flow/crossing_skew.tcl``). The released grade keeps its chain.
     - The clock tree check and its negative test on ``hv_slicer-1g2``:
       +4.7 ps at SS and −4.2 ps at FF (run r23).
   * - R42
     - The clock-port margin's negative test, the range 5 to 100 ps, left
       every slack of the grade's layout positive (least hold +3.3 ps at FF,
       run r21), so the test could not show that the check fails there.
     - low
     - The case stays, and a second case, 250 ps on ``cfg_clk`` against 5 ps
       on ``clk``, must fail with a negative slack on either grade. The check
       run by hand at 5 to 150 ps on run r21's layout gave −2.9 ps of setup
       at SS already.
     - ``make clock-port-margin-negative`` on both grades (runs r23 and r24).
   * - R43
     - With the ``cfg_clk`` registers level with their partners (R41), the
       crossing paths lost the few ps that early ``cfg_clk`` registers had
       given them, and two misses showed only over the clock-port transition
       range (run r23): hold −2.5 ps at FF from ``clk`` into
       ``u_axi.s_axi_rdata[11]`` with ``clk`` at 5 ps and ``cfg_clk`` at 60 ps,
       and setup −12.0 ps at SS from ``cfg_rst_n``, whose path had taken a
       28 ps hold buffer: the post-route stage had read the constraints before
       the delay cells moved the register from which that port's budget
       counts, and repaired a hold miss that sign-off does not see.
     - high
     - The post-route stage reads the constraints again once the delay cells
       are set, and the grade's post-route stages time and repair the layout
       with ``clk`` at 5 ps and ``cfg_clk`` at 60 ps, the end of the range that
       leaves the crossing paths least, in place of the driving cells.
     - ``make clock-port-margin`` on ``hv_slicer-1g2`` (run r24).
   * - R44
     - Setup may be spent down to sign-off's bar, but the own clock-port
       margin check times the clock ports at 5 to 60 ps and reads about 12 ps
       below sign-off on the 1.2 GHz grade (+13.4 against +25.6 ps, run r24).
       Downsizing and threshold swaps would break the check while sign-off
       passes.
     - high
     - The setup bar is 0 ps in sign-off and in the clock-port margin check
       alike, and each power fix records both.
     - ``make clock-port-margin`` on both grades after every recovery layout,
       with the least setup and hold over the range in each run record.
   * - R45
     - A used-container mask decoded while a profile is written would sit on
       the engine's read-merge cycle, which starts from the same read data as
       the 1.2 GHz grade's worst path (``u_table1`` read data into
       ``u_engine.engine_ce``, +25.6 ps at SS). The five profile words use
       bits 159 to 0 of the macro word, and word 4 is the deferral mask that
       readback returns.
     - high
     - The mask is formed from the registered write data (``engine_wdata``)
       and written into bits 191 to 160; readback returns bits 159 to 0 as
       before, and the S2 read decodes nothing (plan, section "Held
       containers").
     - Sign-off setup at SS of the 1.2 GHz grade on the engine and on the
       mask's endpoints; the testbench's AXI, swap and restart runs on RTL
       and netlists; the ``profile_table_tb`` unit bench.
   * - R46
     - One clock gate per container, with its registers kept together, would
       pull each container's 32 bits out of their bit bands (bit j of every
       container lies in band j) and add about 1,000 north-south wires at the
       start of the container bus; left in their bands, each gate would drive
       a 70 um clock net.
     - medium
     - Each container has four gates, one for each group of eight bands, and
       each gate's registers stay in their bands.
     - Global-route overflow and the container bus's routed slack on both
       grades, the floorplan check, and the power record's S3 and clock rows.
   * - R47
     - Returning SLVT cells to LVT would take the 1.2 GHz grade's SLVT
       ``cfg_clk`` chain and delay cells, which set the crossing registers
       within 10 ps of their partners (an LVT chain gave +9.0 and −8.3 ps,
       run r23). Resizing the ``clk`` tree after the delay cells moves the
       partners' mean, and the hold buffers of the post-route repair hold the
       +5.4 ps over the clock-port range.
     - medium
     - The ``cfg_clk`` chain, the crossing delay cells and the crossing hold
       buffers stay out of sizing and threshold changes, the delay cells are
       chosen again after any change to the ``clk`` tree, and no hold margin
       may drop.
     - The own clock tree check at SS and FF and ``make clock-port-margin``
       on the 1.2 GHz grade.
   * - R48
     - A power goal in each grade's sign-off turns a missed target into
       SIGNOFF OPEN, while both grades must stay signed off.
     - medium
     - If the target is missed after three well-founded attempts, the goal
       stands in ``signoff/pending`` with the best figure, the savings land
       with every other check passing, no release 1.2 is cut, and release 1.1
       stays the die's release.
     - ``signoff run signoff/hv_slicer.toml --release``, with and without
       ``-D grade=1g2``, at the closing commit.
   * - R49
     - The clock-port margin's negative test took transition ranges that are
       bad only for some layouts: at 5 to 100 ps the 1.2 GHz grade kept
       +8.4 ps of setup and +5.4 ps of hold (run r24), and at 5 to 250 ps it
       failed by 2.9 ps only, so ``make signoff-1g2`` ended in a failure that
       was the test's expectation and not the design.
     - medium
     - The bad input is built from the layout's own figures: the range 5 to
       60 ps with the ``cfg_clk`` port's arrival moved by 5 ps more than the
       least hold that the passing run left on each crossing direction, late
       for ``clk`` to ``cfg_clk`` and early for ``cfg_clk`` to ``clk``. It must
       fail with a negative hold on that direction. The range 5 to 100 ps is
       timed and reported for each grade, and no longer judged.
     - ``make clock-port-margin-negative`` on both grades.
   * - R50
     - With the S3 containers behind gates of their own, the ``clk`` partners
       of the 1.0 GHz grade's crossing registers moved, and levelling the
       means alone left one ``cfg_clk`` register +12.0 ps from its partners'
       mean at SS (run r27), over the own bound of 10 ps.
     - medium
     - The 1.0 GHz grade takes a delay cell on each ``cfg_clk`` register, as
       the 1.2 GHz grade does, in LVT and RVT.
     - The own clock tree check on the 1.0 GHz grade (run r28).
   * - R51
     - On the 1.2 GHz grade the earliest ``clk`` registers (the engine's state
       and S2's valid) were clocked 45.8 ps ahead of the latest at SS, the
       latest being single registers behind gates of their own, over the own
       bound of 40 ps (run r27). One buffer in front of all the early
       registers of a leaf net made them the latest by far (63.9 ps).
     - medium
     - After routing, each ``clk`` register more than 37 ps ahead of the latest
       at SS gets a BUFx2 of its own, before the crossing delay cells are
       chosen.
     - The own clock tree check on the 1.2 GHz grade: 36.9 ps at SS and
       22.8 ps at FF (run r28).
   * - R52
     - The crossing registers' delay cells were chosen as they were inserted
       after routing, when their own nets had no wires yet. Routed, a delay
       cell's weak output drives its wire and its input loads the leaf net:
       the 1.0 GHz grade's final layout put one ``cfg_clk`` register 40.5 ps
       late at SS, with a ``cfg_clk`` register skew of 50.8 ps, where the
       choice had judged every one within 9.4 ps (run r28).
     - medium
     - The final stage chooses each delay cell's kind again on the routed and
       extracted wires, before its hold repair. The nets stay as routed when
       only a cell's kind changes, so the choice sees their wires.
     - The own clock tree check on both grades' final layouts (run r29).
