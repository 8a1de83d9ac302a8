# hv_slicer

`hv_slicer` is the header-vector slicer at one die-crossing cut of a multi-die
switch pipeline. Every 1.0 GHz cycle it takes a 1,024-bit header vector (32
containers of 32 bits) with 32 bits of metadata on its west edge and, exactly
six cycles later, sends an 800-bit flit of 16 slots to the die-to-die adapter
on its east edge. A profile chosen by the metadata says which containers fill
the slots; deferred containers wait in 16 side-band banks and are sent in slots
that a later profile leaves free. Software writes the profiles and reads the
event counters over AXI4-Lite at 500 MHz. The block is flat ASAP7 with 18 SRAM
macros, built once and placed sixteen times on the die.

The block comes in two grades from the same RTL and scripts: **release 1.0**,
the 1.0 GHz grade, signed off again after the change below (runs r18, r22,
r24 and r25), and the **1.2 GHz grade** of release 1.1, which carries 960 Gb/s
a cut in the same outline, pins, reserved M7 tracks and supply straps, and
passes sign-off and every own check (runs r24 and r25); one negative test is a
listed miss
(see below). See
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of the 1.0 GHz grade](doc/layout.png)

![Routed layout of the 1.2 GHz grade](doc/layout_1g2.png)

## Targets and results

Figures of the 1.0 GHz grade come from run r22, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 46268e3 with an empty home
folder and an empty build folder; they equal those of runs r16 and r18. Run r24
repeated it on a clean checkout of commit c6c394c, with an empty home and build
folder: `SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen, antenna,
levels, faults`, with the same figures, and every own check and negative test
passed (one negative test was run again by hand after this work's own probe
stopped its timing sessions; see the record). The changes of this release after
46268e3 leave the grade's final DEF unchanged, byte for byte (runs r20, r23 and
r24, the last on the scripts of commit 9fbd4d4).
Figures of the 1.2 GHz grade come from run r24, `make signoff-1g2
SIGNOFF_ARGS=--record` on commit 9ef38ef: `SIGNOFF PASS hv_slicer-1g2: 29
passed; not applicable: frozen, antenna, levels, faults, record`, then the
second `ir` run and every own check of the grade, all passing; of the
negative tests, all but the clock-port margin's 5 to 100 ps case failed on
their bad inputs as they must (that case is a listed miss below).
The grade's sign-off with `--release`, on a clean checkout of commit cbddedc
with an empty home and this layout copied in, gave `SIGNOFF PASS
hv_slicer-1g2: 30 passed; not applicable: frozen, antenna, levels, faults`
(run r24).
Run r25 rebuilt both grades from synthesis in clean checkouts of commit
de8499a, each with an empty home and an empty build folder: `make signoff
SIGNOFF_ARGS=--release` passed in full, and `make signoff-1g2
SIGNOFF_ARGS=--release` gave `SIGNOFF PASS hv_slicer-1g2: 30 passed`, the
second `ir` run and every own check passing, and every negative test but the
listed case; both final DEFs equal those of the recorded runs byte for byte,
so every figure is unchanged.
The run records are in [runs/](runs/runs.rst).

| Target (specification) | 1.0 GHz grade | 1.2 GHz grade | Source |
|---|---|---|---|
| `clk` at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, +45.3 ps worst setup | 833.3 ps, +25.6 ps worst setup | sign-off `slack` |
| Hold at FF, 10 ps uncertainty | +6.6 ps | +5.4 ps | sign-off `slack` |
| Clock ports at 5 to 60 ps of transition | least hold +2.0 ps, least setup +45.2 ps | least hold +5.4 ps, least setup +13.4 ps | own `clock-port-margin` |
| `cfg_clk` registers within 10 ps of their `clk` partners' mean (the project's own bound) | −8.4 ps SS, −5.6 ps FF at worst | +5.0 ps SS, −4.0 ps FF at worst | own `check-clocks` |
| Cut latency exactly 6 cycles | 6 in all 12 runs | 6 in all 12 runs | sign-off `bench` |
| Throughput on the workload | 800 Gb/s | 960 Gb/s (at least 960) | sign-off `bench`, `goals` |
| Cells (72,000 planned, at most 108,000 synthesized) | 35,964 synthesized, 56,208 after layout | 35,744 synthesized, 60,955 after layout | sign-off `size` |
| Outline 311.148 x 103.680 um, pins and straps of release 1.0 | as released | equal abstract, equal pin table | own `check-abstract-released`, `check-pages` |
| SLVT at most 25% of cells | 0% | 8.2% after layout (5,021 cells); 12.5% at placement | own floorplan check (placement) |
| Every third M7 track left empty | yes | yes | own floorplan and abstract checks |
| Scan chains of at most 600 flops | 32 chains, at most 323 | 32 chains, at most 323 | own scan shift |
| Static drop at most 3% a rail | 2.57% `VDD`, 2.04% `VSS` | 2.65% `VDD`, 2.39% `VSS` with the macros at 2.4 and 4.8 mW (2.54% / 2.38% at 2.0 and 4.0 mW) | sign-off `ir`; the grade's own `ir` run |
| Power on the workload (macros at 2.0 and 4.0 mW) | 178.2 mW | 206.3 mW | sign-off `power` |
| Electrical limits | met | met | sign-off `electrical` |
| DRC and LVS | 0 markers in the drawn windows; 0 opens and shorts | 0 markers in the drawn windows; 0 opens and shorts | sign-off `drc`, `lvs` |

The S1 registers now load on `hv_valid` alone (design review R33): at
833.3 ps their clock gate's enable from `cfg_rst_n` could not be closed in
the layout, and no port sees the change. Both grades take it, so the 1.0 GHz
grade was laid out and signed off again; its pins, abstract and pin table are
those of release 1.0, and its timing models and stand-alone constraints
changed with the layout.

Limits of these figures, as the sign-off command reports them:

- `rtl`: all but 11 of the registers' next states are proved equal to the
  RTL; 11 compare points (the event counters' first-cycle flags such as
  `u_counters.age_drop_first[1]`) rest on 64 random runs of 20,000 cycles
  with no difference, which is not a proof. Both equivalence checks compare
  with `scan_en` at 0 and leave `scan_out` out; the scan shift simulation
  covers the chains.
- `drc` runs the deck on a sample of 71 of the die's 352 windows a draw; the
  draws of runs r09 and r11 judged release 1.0's layout, and the layouts of
  this release were judged only by the draw of their own sign-off runs.
  Markers in the rules that the kit's own blocks break too are not judged.
- `lvs`: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted.
- The two macros have no layout and typical-only timing views: timing
  through them, their power and the IR drop are estimates.

## Hand-off

`make handoff` builds the views that the die top takes from the signed-off
layout into `build/handoff/`, and `make handoff-1g2` those of the 1.2 GHz grade
into `build/1g2/handoff/`: the GDS, the netlist, parasitics at SS and FF, the
abstract LEF, timing models at SS and FF, stand-alone constraints of both
modes, the pin table and the bank macro's crowded pins; `make
handoff-manifest` lists them with their checksums. The text views are also
committed, in [handoff/](handoff/) and [handoff/1g2/](handoff/1g2/), and
sign-off holds each equal to the one just built. The GDS, netlist and SPEF are
built, never committed. How the die chooses a grade and places, powers, clocks
and times the block is in [doc/integration.rst](doc/integration.rst), and the
pin order, the same for both grades, in [doc/pin_order.rst](doc/pin_order.rst).

## What is closed and what is open

Closed:

- Specification ([doc/interface.rst](doc/interface.rst)), plan
  ([doc/plan.rst](doc/plan.rst)), review table
  ([doc/design_review.rst](doc/design_review.rst), R1 to R43), integration
  notes, pin order and the bus plans of both grades
  ([doc/bus_plan.rst](doc/bus_plan.rst),
  [doc/bus_plan_1g2.rst](doc/bus_plan_1g2.rst)), the last three generated
  from the layouts into the build folder and copied in by `make
  release-pages`; `make check-pages` holds them equal.
- RTL at slot reach 32 with the S1 enable change of this release; reference
  model, testbench, macro and cell models (locked), unit benches.
- The layout from synthesis to GDS for both grades, one script a stage with a
  checkpoint each; the faster grade's settings are in `flow/grade_1g2.tcl`.
- The 1.0 GHz grade: sign-off with `--release` passes (runs r18, r22, r24 and
  r25, the last rebuilt from an empty build folder on commit de8499a), and
  every own check and negative test passes.
- The 1.2 GHz grade: sign-off passes (run r24), with timing at 833.3 ps in
  both modes and at every corner, the slew limits, no DRC marker in the drawn
  windows, 960 Gb/s, the drop at its own macro power (2.65%), SLVT within 25%,
  the same outline, pins and straps, and its hand-off views; every own check
  of the grade passes, and every negative test but the one listed as open
  (runs r24 and r25); with `--release` its sign-off passes too, on run r24's
  layout (run r24) and rebuilt from an empty build folder on commit de8499a
  (run r25).
  - Its own clock tree check had failed: a `cfg_clk` register that exchanges
    data with `clk` registers was clocked +20.3 ps from its partners' mean at
    SS, against the project's 10 ps (run r21). The grade now builds the
    `cfg_clk` chain of SLVT buffers and gives every `cfg_clk` register a
    delay cell of its own, chosen to place it near its own partners' mean at
    both corners (design review R41): +5.0 ps at SS and −4.0 ps at FF (run
    r24).
  - Levelling those registers first cost the crossing paths their margin over
    the clock-port transition range (hold −2.5 ps, setup −12.0 ps, run r23);
    the flow now reads the constraints again after the delay cells and
    repairs hold from `clk` to `cfg_clk` with 12 ps more uncertainty (R43):
    least setup +13.4 ps and least hold +5.4 ps (run r24).
  - The clock-port margin's negative test had no bad input on this grade; it
    keeps its range of 5 to 100 ps and adds 5 to 250 ps, which fails on both
    grades as it must (R42, run r24).
  - Its two items of release 1.1's first sign-off, two repeaters over the slew
    limit and one V0.M1.AUX.3 marker, were mended in the final stage (run r20,
    design review R39 and R40).
- CI (`.ci/run`, CI PASS in 8 minutes 15 seconds on a clean checkout of
  commit d067de7 with an empty home):
  sign-off's lock, design, bench, coverage and mutants checks,
  the flow of the 1.0 GHz grade through global placement with its own checks,
  equivalence of the placed netlist, the early sign-off run, the scan shift
  simulation and the simulator, unit and long benches.

Open:

- The clock-port margin's negative case at 5 to 100 ps is still no bad input
  on the 1.2 GHz grade: its layout keeps every slack positive there (run
  r24), so that case fails and `make signoff-1g2` ends with a failure
  although the sign-off command and every own check pass. The case stays, as
  a listed miss; the added case at 5 to 250 ps fails on both grades as it
  must.
- Nothing is in [signoff/pending](signoff/pending).

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the tools
listed in [tools/README.rst](tools/README.rst) (synthesis, place and route,
the simulator and the equivalence checker), Verilator, OpenROAD, KLayout,
ImageMagick (for the README picture only) and the `signoff` command, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs |
| `make synth` | Synthesis to `build/flow/1_synth.v` |
| `make place`, `make layout` | The layout through global placement, or to GDS |
| `make signoff` | The layout, the hand-off views, the sign-off command and the own checks |
| `make signoff-1g2` (or any of `layout`, `handoff`, `signoff-ir` and the checks with `-1g2`) | The same for the 1.2 GHz grade, in `build/1g2`; `GRADE=1g2` does the same for any target |
| `make handoff` | Every hand-off view, in `build/handoff` |
| `make handoff-checks`, `make handoff-manifest` | The views' checks against the layout, and the list of hand-off files |
| `make clock-port-margin` | Timing of the final layout over the clock-port transition range |
| `make slack-classes` | Failing endpoints of the final layout, grouped by start and end register |
| `make release-pages` | Copies the generated pages from the build folder into `doc/` |
| `make long-bench` | `PAIR_DROP_COUNT` past 2^23, outside sign-off's bench runs |
| `tests/run_bench.sh`, `tests/run_unit.sh` | Testbench and unit bench runs in the simulator |

`build/` may be a link to a folder outside the checkout; each stage is redone
when the content of its inputs changes.

## Known weaknesses

- The platform's view of `fakeregfile_128x64` draws its M4 supply stripes
  0.024 um from 78 of its signal pins, closer than any wire can reach them.
  The layout and sign-off use a view made at run time with the stripes
  clipped to the macro's own obstruction; the 78 pins are listed in
  `handoff/fakeregfile_128x64_pins.csv` for the memory's provider to confirm.
- Figures that involve the macros rest on their typical-only Liberty and on
  the power per macro that the specification estimates: timing through them,
  power and IR drop are estimates.
- The 18 macros have no bypass, so the logic fed by their read data cannot be
  controlled in scan capture, and no fault coverage is measured. Every flop
  is on a chain, which is what the specification asks; memory test is not
  among its requirements.
- Sign-off's mutation draw leaves four survivors:
  - a profile macro's chip enable stuck at 1: it only adds reads whose data
    no output uses;
  - bit 0 of bank 10's drained index stuck at 0: that bit is 0 for both
    containers of bank 10;
  - bit 23 of `PAIR_DROP_COUNT` stuck at 0: no sign-off bench run reaches
    2^23 events; `make long-bench` (530,000 cycles, a few seconds, in CI and
    `make signoff`) drives the count past 2^23 and catches it on a copy of
    the RTL;
  - the core reset of the flush-count pipeline register: it shows only after
    a core reset of one edge, below the specification's minimum of four; the
    `flush_reset` runs sweep a core reset across a flush at legal lengths and
    cannot show it.
- Counter wrap at 2^32 is shown by the `event_counters_tb` unit bench, which
  loads each counter near 2^32 by a hierarchical deposit in place of the
  events that no simulation reaches; no test counts 2^32 events through the
  ports. The testbench does not check `scan_out`.
- Where an enabling CTRL write meets a core reset, the testbench cannot see
  the edge at which the write takes effect, so for a write whose response
  comes after the second edge with `rst_n` high again it accepts either
  outcome and checks that the headers agree with the CTRL value read back.
- DRC over the whole die is not reached by sign-off: each run draws 71 of
  the 352 windows. Runs r09 and r11 drew 30 times on release 1.0's layout,
  which this release replaces; its layouts were judged by their own runs'
  draws, and for the one rule V0.M1.AUX.3 alone by a diagnostic run of that
  rule on each whole GDS (run r20: none left on either grade).
- The least margins over the clock-port transition range are small: hold
  +2.0 ps at FF on the 1.0 GHz grade (from `clk` to `cfg_clk`), and on the
  1.2 GHz grade setup +13.4 ps and hold +5.4 ps (run r24). The
  integration notes ask the die's flat timing to include the paths between the
  clocks.
- The least hold at FF inside the block, +6.6 ps (1.0 GHz, run r22) and
  +5.4 ps (1.2 GHz, run r24), is about what flat timing of a die has been
  seen to lose against a block timed alone on this platform (4 to 6 ps, at
  about 160,000 cells); this block has not been timed inside a die, and the
  integration notes leave that hold check to the die.
- On the 1.2 GHz grade each `cfg_clk` register has a delay cell of its own
  (117 cells) and the post-route stages' hold repair adds about 1,250 buffers
  a call, so the grade has 60,955 cells after layout against 59,568 before
  (runs r21 and r24). The flow chooses the delay cells on its own extraction
  after routing; the clock tree check, on the final layout, found them within
  +5.0 ps at SS and −4.0 ps at FF of their partners' mean.
- The stand-alone constraints give each corner's mean clock arrival as one
  number, where sign-off's helper takes a register's: on the 1.0 GHz layout
  the output budgets at SS differ by 2.3 ps from those of `constraints/`, and
  `make handoff-timing` allows 3.0 ps.
- The 1.2 GHz grade's simulator, unit and long bench runs are those of the
  RTL, which both grades share, and CI builds only the 1.0 GHz grade's layout.
- The east pins below the flit bands are placed from release 1.0's pin table,
  which the pin placer first chose; a change of the outline or the pins would
  need that table made again.
