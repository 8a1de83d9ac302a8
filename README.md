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
defers (see [doc/release_notes.rst](doc/release_notes.rst)). Release 1.2 is not cut yet: both grades meet the power goals and pass
sign-off, but the own clock tree check fails on the 1.0 GHz grade and the
1.2 GHz grade's final layout has not yet passed its own checks, so release 1.1
stays the die's release (see What is open).

![Routed layout of the 1.0 GHz grade](doc/layout.png)

## Targets and results

Figures of the 1.0 GHz grade come from run r28, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 3b283be with an empty
home and an empty build folder: `SIGNOFF PASS hv_slicer: 30 passed; not
applicable: frozen, antenna, levels, faults`, then the own clock tree check
failed (see below). Figures of the 1.2 GHz grade come from run r27, `make
signoff-1g2 SIGNOFF_ARGS=--record` on the layout before the register trim of
commit dbe95cd (`SIGNOFF PASS hv_slicer-1g2: 29 passed`); its own clock tree
figures are of the final layout (run r28). The records are in
[runs/](runs/runs.rst).

| Target (specification) | 1.0 GHz grade | 1.2 GHz grade | Check |
|---|---|---|---|
| `clk` at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, +27.8 ps worst setup | 833.3 ps, +44.5 ps worst setup | sign-off `slack` |
| Hold at FF, 10 ps uncertainty (release 1.1: +6.6 / +5.4 ps) | +7.1 ps | +7.0 ps | sign-off `slack` |
| Power on the workload, goal of release 1.2 | 170.5 mW (at most 171.6) | 196.6 mW (at most 198.2) | sign-off `power`, `goals` |
| Power outside the macros, at most 85% of release 1.1's | 36.1 mW, 82.2% of 43.9 | 43.8 mW, 81.9% of 53.5 | sign-off `power` less `macro_power_mw` |
| `cfg_clk` registers within 10 ps of their `clk` partners' mean (own bound) | **+40.5 ps SS** (fails), −9.1 ps FF | +6.8 ps SS, −3.7 ps FF | own `check-clocks` |
| `clk` register skew at most 40 ps (own bound) | 35.5 ps SS (run r27) | 36.9 ps SS, 22.8 ps FF | own `check-clocks` |
| Cut latency exactly 6 cycles | 6 in all runs | 6 in all runs | sign-off `bench` |
| Throughput on the workload | 800 Gb/s | 960 Gb/s | sign-off `bench`, `goals` |
| Cells (at most 108,000 synthesized) | 37,371 synthesized, 61,764 after layout | 36,856 synthesized, 61,560 after layout | sign-off `size`, flow |
| Cell area | 8,669.4 um2 | 8,597.2 um2 | flow |
| Outline 311.148 x 103.680 um, pins and straps of release 1.0 | equal abstract and pin table | equal abstract and pin table | sign-off `rebuilt` |
| SLVT at most 25% of cells | 0% | 12.2% at placement (run r27) | own floorplan check |
| Static drop at most 3% a rail | 2.56% `VDD`, 2.20% `VSS` | 2.65% `VDD`, 2.78% `VSS` at 2.4 and 4.8 mW a macro (run r27) | sign-off `ir`; the grade's own `ir` run |
| Electrical limits, DRC and LVS | met; 0 markers in the drawn windows | met; 0 markers in the drawn windows (run r27) | sign-off |

Limits of these figures: the two macros have typical-only timing views and no
power model beyond what Liberty and the specification's power per macro give,
so timing through them, power and drop are estimates; sign-off's `drc` judges
71 of the die's 352 windows a draw; `lvs` traces the GDS's metal and vias to
the cells' pins, since the kit has no LVS deck; `rtl` rests on random
simulation for 11 compare points. The history of the runs is in
[runs/](runs/runs.rst) and in the release notes.

## What is closed and what is open

Closed:

- The power recovery itself: the held containers (RTL, both grades, with
  unit benches of their own and a negative run for each), the power goals in
  each grade's sign-off, the power record by unit and role, and the
  workload's container usage (runs r26 to r28). Both grades meet the target
  with about 3 points in hand.
- The 1.0 GHz grade's sign-off with `--release` on a clean checkout with an
  empty home and build folder (run r28); its final DEF equals the one built
  in the working tree byte for byte.
- The 1.2 GHz grade's sign-off with `--record` (run r27, SIGNOFF PASS), its
  second `ir` run at 2.4 and 4.8 mW (2.65% / 2.78%), and its own clock tree
  check on the final layout after the register trim (run r28).
- The clock-port margin's negative test now fails on any layout, on the
  crossing paths it guards (design review R49; on release 1.1's 1.2 GHz
  layout both cases failed at −5.0 ps), and the range 5 to 100 ps is timed
  and reported, not judged.
- Review rows R44 to R51, integration notes, bus plans and hand-off views of
  both grades' final layouts.
- CI (`.ci/run`): CI PASS in 10 minutes 24 seconds on a clean checkout of commit 972e496 with an empty home: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its own checks, equivalence of the placed netlist, the early sign-off run, the scan shift simulation, the simulator, unit and long benches and the container usage.

Open:

- The own clock tree check fails on the 1.0 GHz grade. Levelling the means
  left one `cfg_clk` register +12.0 ps from its `clk` partners at SS (run
  r27); with a delay cell of LVT or RVT on each `cfg_clk` register, which
  the flow judged at +7.9 / −9.4 ps after routing, the final layout reads
  +40.5 ps at SS and a `cfg_clk` register skew of 50.8 ps (run r28), so
  something after the delay cells are chosen moves them; not yet found. So
  `make signoff` ends in failure although the sign-off command passes, and
  the own checks after the clock tree check were run by hand in the same
  checkout (run r28).
- The 1.2 GHz grade's final layout (with the register trim) passes sign-off
  with `--record` (SIGNOFF PASS, 29 passed, 196.8 mW, run r28) and its own
  clock tree check; its second `ir` run and other own checks were not
  finished, and it has not been signed off with `--release` from a clean
  checkout.
- The seeded DRC draws on the final layouts that the review asks for
  (as many as runs r09 and r11 made) were not made: a draw took 40 minutes
  on the loaded machine, and the one made was on a layout since replaced.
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
  352 windows, and the seeded draws on release 1.2's final layouts asked
  for by its review (as many as runs r09 and r11 made) were not made; see
  What is open.
- The least hold at FF inside the block (+7.1 ps at 1.0 GHz, +7.0 ps at 1.2 GHz) is about what flat
  timing of a die has been seen to lose against a block timed alone on this
  platform (4 to 6 ps, at about 160,000 cells); the block has not been timed
  inside a die, and the integration notes leave that hold check to the die.
- Each `cfg_clk` register of both grades has a delay cell of its own, and the
  1.2 GHz grade has a buffer in front of its earliest `clk` registers; the
  flow chooses both on its own extraction after routing.
- The stand-alone constraints give each corner's mean clock arrival as one
  number, where sign-off's helper takes a register's; `make handoff-timing`
  allows 3.0 ps between them.
- The 1.2 GHz grade's simulator, unit and long bench runs are those of the
  RTL, which both grades share, and CI builds only the 1.0 GHz grade's layout.
- The east pins below the flit bands are placed from release 1.0's pin table;
  a change of the outline or the pins would need that table made again.
