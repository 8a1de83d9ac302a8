# hv_slicer

`hv_slicer` is the header-vector slicer at one die-crossing cut of a multi-die
switch pipeline. Every cycle it takes a 1,024-bit header vector (32 containers
of 32 bits) with 32 bits of metadata on its west edge and, exactly six cycles
later, sends an 800-bit flit of 16 slots to the die-to-die adapter on its east
edge. A profile chosen by the metadata says which containers fill the slots;
deferred containers wait in 16 side-band banks and are sent in slots that a
later profile leaves free. Software writes the profiles and reads the event
counters over AXI4-Lite. The block is flat ASAP7 with 18 SRAM macros, built
once and placed sixteen times on the die.

The block comes in two grades from the same RTL and scripts, which fit the
same place on the die: the 1.0 GHz grade (`hv_slicer`, 800 Gb/s a cut) and the
1.2 GHz grade (`hv_slicer-1g2`, 960 Gb/s). Release 1.2 lowers the power of
both by holding the containers that no live slot selects and no profile
defers (see [doc/release_notes.rst](doc/release_notes.rst)). Both grades meet
the power target, and both passed `--release` with every own check and
negative test on clean checkouts of one commit, bee2e1f (run r36). Release
1.2 is not cut yet: the seeded DRC draws on its final layouts that the review
of release 1.1 asks for are not all made, so release 1.1 stays the die's
release (see What is open).

![Routed layout of the 1.0 GHz grade](doc/layout.png)

## Targets and results

Sign-off figures come from run r36: `make signoff SIGNOFF_ARGS=--release`
and `make signoff-1g2 SIGNOFF_ARGS=--release` on clean checkouts of commit
bee2e1f, built from empty build folders and homes, `SIGNOFF PASS` with 30
checks passed on each grade, every own check and negative test that `make`
runs passing, and exit status 0. Both final DEFs are byte-equal to those of
run r33 (and of run r31 for the 1.0 GHz grade, runs r29 and r30 for the
1.2 GHz grade), and every figure equals run r33's.
The figures recorded in `runs/signoff.csv` come from `--record` runs of their own: run r33 for the 1.0 GHz grade's final layout, run r29 for the 1.2 GHz grade's. The records are in [runs/](runs/runs.rst).

| Target (specification) | 1.0 GHz grade | 1.2 GHz grade | Check |
|---|---|---|---|
| `clk` at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, +28.0 ps worst setup | 833.3 ps, +44.8 ps worst setup | sign-off `slack` |
| Hold at FF, 10 ps uncertainty (at least +6.6 / +5.4 ps) | +7.1 ps | +7.9 ps | sign-off `slack` |
| Setup and hold over the clock-port range 5 to 60 ps (hold at least +2.0 / +5.4 ps) | +29.8 / +7.1 ps | +8.0 / +7.6 ps | own `clock-port-margin` |
| Power on the workload, goal of release 1.2 | 170.25 mW (at most 171.6) | 196.82 mW (at most 198.2) | sign-off `power`, `goals` |
| Power outside the macros, at most 85% of release 1.1's | 35.87 mW, 81.8% of 43.87 | 44.03 mW, 82.2% of 53.54 | sign-off `power` less `macro_power_mw` |
| `cfg_clk` registers within 10 ps of their `clk` partners' mean (own bound) | +8.7 ps SS, −9.1 ps FF | −5.0 ps SS, −3.3 ps FF | own `check-clocks` |
| `clk` register skew at most 40 ps (own bound) | 35.5 ps SS, 23.1 ps FF | 36.9 ps SS, 22.8 ps FF | own `check-clocks` |
| Cut latency exactly 6 cycles | 6 in all runs | 6 in all runs | sign-off `bench` |
| Throughput on the workload | 800 Gb/s | 960 Gb/s | sign-off `bench`, `goals` |
| Cells (at most 108,000 synthesized) | 37,371 synthesized, 60,555 after layout | 36,856 synthesized, 61,562 after layout | sign-off `size`, `placed_cells` |
| Cell area | 8,574.6 um2 | 8,597.4 um2 | sign-off `cell_area_um2` |
| Outline 311.148 x 103.680 um, pins and straps of release 1.0 | equal abstract and pin table | equal abstract and pin table | sign-off `rebuilt`, own abstract check |
| 3:1 outline at 46% starting utilization, every third M7 track left to the die, chains of at most 600 flops (run r35) | aspect 3.001, 46.44%, 1,621 of 4,862 tracks, longest chain 323 | aspect 3.001, 46.42%, 1,621 of 4,862 tracks, longest chain 323 | own floorplan and abstract checks |
| SLVT at most 25% of cells | 0% | 10.3% (release 1.1: 8.2%) | final DEF |
| Static drop at most 3% a rail | 2.56% `VDD`, 2.20% `VSS` | 2.54% / 2.78%; 2.65% / 2.78% at 2.4 and 4.8 mW a macro | sign-off `ir`; the grade's own `ir` run |
| Electrical limits, DRC and LVS | met; 0 markers in the drawn windows | met; 0 markers in the drawn windows | sign-off |

Limits of these figures: the two macros have typical-only timing views and no
power model beyond what Liberty and the specification's power per macro give,
so timing through them, power and drop are estimates; sign-off's `drc` judges
71 of the die's 352 windows a draw (the seeded draws of runs r32 and r34 add to that);
`lvs` traces the GDS's metal and vias to the cells' pins, since the kit has
no LVS deck; `rtl` rests on random simulation for 11 compare points. The
history of the runs is in [runs/](runs/runs.rst) and in the release notes.

## What is closed and what is open

Closed:

- The power recovery: the held containers (RTL, both grades, with unit
  benches of their own and a negative run for each), the power goals in each
  grade's sign-off, the power record by unit and role, and the workload's
  container usage. Both grades meet the target with about 3 points in hand
  (runs r26 to r29, confirmed in run r33).
- The own clock tree check on both grades: the crossing registers' delay
  cells are chosen again on the routed wires (design review R52, run r29).
- The 1.0 GHz grade's clock-port margin: −2.7 ps of hold in run r30, +7.1 ps
  after commit 87c7699 (runs r31 and r33), and +5.6 ps even at 5 to 100 ps.
- The release runs of both grades from one commit (run r33): `make signoff
  SIGNOFF_ARGS=--release` and `make signoff-1g2 SIGNOFF_ARGS=--release` on
  clean checkouts of commit 65eae4a with empty homes and build folders,
  `SIGNOFF PASS` with 30 checks passed on each, the second `ir` run of the
  1.2 GHz grade at 2.4 and 4.8 mW (2.65% / 2.78%), every own check and every
  negative test, exit status 0. The negative tests of the routed layout
  check, the clock tree check and the scan shift, which `make signoff` runs
  only on the 1.2 GHz grade, were run by hand on the 1.0 GHz grade's same
  layout and passed. The 1.0 GHz grade's final layout was then signed off once more with `--record` (`SIGNOFF PASS`, 29 passed), which updated its row of `runs/signoff.csv`.
- The clock-port margin's negative test fails on any layout, on the crossing
  paths it guards (design review R49).
- Review rows R44 to R52, integration notes, bus plans and hand-off views of
  both grades' final layouts.
- The floorplan and abstract checks hold the layout to the specification's
  figures (a 3:1 outline, 46% starting utilization, every third M7 track from
  the west edge, chains of at most 600 flops) and check that the layout
  settings equal them, where they took the targets from those settings
  before. Their negative tests move each setting in a copy, with and without
  a layout that keeps to it, and all cases fail as they should on both
  grades' final layouts, which were rebuilt byte-equal to run r33 (run r35,
  commit ad8406b).
- The interface specification states when a reset ends, when STATUS bit 8 is
  set after overlapping resets, the readies during a core reset, the
  counter read, the response bound and the other reset rules that it left
  to the reader; the plan names the RTL changes after the freeze and each
  grade's `cfg_clk` chain.
- The release runs of both grades again on commit bee2e1f (run r36), as in
  run r33 and with the same figures, on a newly set up machine with an empty
  build cache: `SIGNOFF PASS` with 30 checks passed on each, the second `ir`
  run, every own check and negative test, exit status 0; the three layout
  negative tests that `make signoff` leaves out on the 1.0 GHz grade were run
  in the same clone and passed.
- CI (`.ci/run`): CI PASS in 334 s on a clean checkout of commit bee2e1f with an empty home (run r36); the commits after it change only records and documents.

Open:

- The seeded DRC draws on the final layouts that the review asks for (as many
  as runs r09 and r11 made, 28 a grade besides the default) are not all made:
  15 on the 1.2 GHz grade and 12 on the 1.0 GHz grade, every one passing with
  no marker (runs r32 and r34). With the default draw they judge 254 and 246
  of the 352 windows, 201 and 198 of the 214 that lie beside the macros; a
  draw took 37 to 57 minutes several side by side, and the last ones added 1 to
  4 windows each.
- So release 1.2 is not cut; release 1.1 stays the die's release.
- Nothing is in [signoff/pending](signoff/pending).

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the tools
listed in [tools/README.rst](tools/README.rst) (synthesis, place and route,
the simulator and the equivalence checker), Verilator, OpenROAD, KLayout,
ImageMagick (for the pictures only) and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs |
| `make synth`, `make place`, `make layout` | Synthesis, the layout through global placement, or to GDS |
| `make signoff` | The layout, the hand-off views, the sign-off command and the own checks with their negative tests |
| `make signoff-1g2` (or any of `layout`, `handoff`, `power-record` and the checks with `-1g2`) | The same for the 1.2 GHz grade, in `build/1g2`; `GRADE=1g2` does the same for any target |
| `make handoff`, `make handoff-checks`, `make handoff-manifest` | The hand-off views in `build/handoff`, their checks, and the list of files |
| `make clock-port-margin` | Timing of the final layout over the clock-port transition range, and at 5 to 100 ps for the record |
| `make power-record` | Power outside the macros by unit and cell role, from sign-off's power table |
| `make usage` | The workload's share of containers that nothing uses after S2 |
| `make release-pages` | Copies the generated pages from the build folder into `doc/` |
| `tests/run_bench.sh`, `tests/run_unit.sh`, `make long-bench` | Testbench, unit bench and long pair-drop runs in the simulator |

`build/` may be a link to a folder outside the checkout; each stage is redone
when the content of its inputs changes. How the die places, powers, clocks and
times either grade is in [doc/integration.rst](doc/integration.rst), with the
picture of the 1.2 GHz grade; the specification is
[doc/interface.rst](doc/interface.rst), the plan
[doc/plan.rst](doc/plan.rst) and the review table
[doc/design_review.rst](doc/design_review.rst).

## Known weaknesses

- The platform's view of `fakeregfile_128x64` draws its M4 supply stripes
  0.024 um from 78 of its signal pins, closer than any wire can reach them.
  The layout and sign-off use a view with the stripes clipped to the macro's
  own obstruction; the 78 pins are listed in
  `handoff/fakeregfile_128x64_pins.csv` for the memory's provider to confirm.
- The 18 macros have no bypass, so the logic fed by their read data cannot be
  controlled in scan capture, and no fault coverage is measured. Every flop
  is on a chain, which is what the specification asks.
- Sign-off's power leaves glitch power out (its activity comes from a run
  without cell delays), and the macro share rests on the macro models and
  the limits' power per macro. The macro clocks run in every cycle, as the
  plan requires; gating them is left to a memory with its own power views.
- Sign-off's mutation draw leaves five survivors:
  - `s2_valid` stuck at 1 in the enable of one container gate (container 1,
    bands 16 to 23): a container loaded between headers is never read, so no
    port shows it; `slice_xbar_tb` catches it on a copy of the RTL;
  - a profile macro's chip enable stuck at 1: it only adds reads whose data
    no output uses;
  - bit 0 of bank 10's drained index stuck at 0: that bit is 0 for both
    containers of bank 10;
  - bit 23 of `PAIR_DROP_COUNT` stuck at 0: no sign-off bench run reaches
    2^23 events; `make long-bench` catches it on a copy of the RTL;
  - the core reset of the flush-count pipeline register: it shows only after
    a core reset of one edge, below the specification's minimum of four.
- The unit benches of the held containers do not run with `scan_en` at 1,
  with a flush or with a reset in the middle of a run, and only at slot reach
  32; the locked testbench covers those at the ports. A profile row that was
  never written holds an undefined used mask, as its profile words are
  undefined; software writes every profile in use before it enables traffic.
- Counter wrap at 2^32 is shown by the `event_counters_tb` unit bench from a
  deposited count, and the testbench does not check `scan_out`.
- Where an enabling CTRL write meets a core reset, the testbench cannot see
  the edge at which the write takes effect, so it accepts either outcome and
  checks that the headers agree with the CTRL value read back.
- DRC over the whole die is not reached: each sign-off run draws 71 of the
  352 windows, and the seeded draws on release 1.2's final layouts judge 254
  windows of the 1.2 GHz grade and 246 of the 1.0 GHz grade (run r34). The
  draws seldom fall over the macros (85 and 90 of the 138 windows there were
  never drawn); see What is open.
- The least hold at FF inside the block (+7.1 ps at 1.0 GHz, +7.9 ps at 1.2 GHz, run r33) is about what flat
  timing of a die has been seen to lose against a block timed alone on this
  platform (4 to 6 ps, at about 160,000 cells); the block has not been timed
  inside a die, and the integration notes leave that hold check to the die.
- Each `cfg_clk` register of both grades has a delay cell of its own, and the
  1.2 GHz grade has a buffer in front of its earliest `clk` registers; the
  flow chooses them on its own extraction after routing, and the delay cells
  once more on the routed wires. The 1.0 GHz grade's crossing registers keep
  0.9 ps to the own bound of 10 ps at FF (−9.1 ps, run r33).
- The stand-alone constraints give each corner's mean clock arrival as one
  number, where sign-off's helper takes a register's; `make handoff-timing`
  allows 3.0 ps between them.
- The 1.2 GHz grade's simulator, unit and long bench runs are those of the
  RTL, which both grades share, and CI builds only the 1.0 GHz grade's layout.
- The floorplan check still takes from the layout settings the figures that
  the plan chooses rather than the specification: the macro regions, the
  macro halo, the slot columns and the pin layers.
- The east pins below the flit bands are placed from release 1.0's pin table;
  a change of the outline or the pins would need that table made again.
