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
the 1.0 GHz grade, signed off again at commit 821741f after the change below
(run r18), and the **1.2 GHz grade** of release 1.1, which carries 960 Gb/s a cut
in the same outline, pins, reserved M7 tracks and supply straps (run r19), with
two sign-off items still open. See
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of the 1.0 GHz grade](doc/layout.png)

![Routed layout of the 1.2 GHz grade](doc/layout_1g2.png)

## Targets and results

Figures of the 1.0 GHz grade come from run r18, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 821741f with an empty home
folder and an empty build folder (the sign-off figures equal those of run r16).
Its verdict is `SIGNOFF PASS hv_slicer: 30 passed; not applicable: frozen,
antenna, levels, faults`. Figures of the 1.2 GHz grade come from run r17 (the
sign-off with `--record` on the grade's layout of commit 871a2d0), which run r19
repeated with `make signoff-1g2 SIGNOFF_ARGS=--release` on a clean checkout of
commit 28db731. The run records are in [runs/](runs/runs.rst).

| Target (specification) | 1.0 GHz grade | 1.2 GHz grade | Source |
|---|---|---|---|
| `clk` at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, +45.3 ps worst setup | 833.3 ps, +25.5 ps worst setup | sign-off `slack` |
| Hold at FF, 10 ps uncertainty | +6.6 ps | +5.4 ps | sign-off `slack` |
| Clock ports at 5 to 60 ps of transition | least hold +2.0 ps, least setup +45.2 ps | not yet recorded (run r19) | own `clock-port-margin` |
| Cut latency exactly 6 cycles | 6 in all 12 runs | 6 in all 12 runs | sign-off `bench` |
| Throughput on the workload | 800 Gb/s | 960 Gb/s (at least 960) | sign-off `bench`, `goals` |
| Cells (72,000 planned, at most 108,000 synthesized) | 35,964 synthesized, 56,208 after layout | 35,744 synthesized, 59,568 after layout | sign-off `size` |
| Outline 311.148 x 103.680 um, pins and straps of release 1.0 | as released | equal abstract, equal pin table | own `check-abstract-released`, `check-pages` |
| SLVT at most 25% of cells | 0% | 8.3% (4,960 cells) | own floorplan check |
| Every third M7 track left empty | yes | yes | own floorplan and abstract checks |
| Scan chains of at most 600 flops | 32 chains, at most 323 | 32 chains, at most 323 | own scan shift |
| Static drop at most 3% a rail | 2.57% `VDD`, 2.04% `VSS` | 2.65% `VDD`, 2.36% `VSS` with the macros at 2.4 and 4.8 mW | sign-off `ir`; the grade's own `ir` run |
| Power on the workload (macros at 2.0 and 4.0 mW) | 178.2 mW | 205.9 mW | sign-off `power` |
| Electrical limits | met | 2 repeaters over the SS slew limit (open) | sign-off `electrical` |
| DRC and LVS | 0 markers in the drawn windows; 0 opens and shorts | 1 V0.M1.AUX.3 marker (open); 0 opens and shorts | sign-off `drc`, `lvs` |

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
  ([doc/design_review.rst](doc/design_review.rst), R1 to R38), integration
  notes, pin order and the bus plans of both grades
  ([doc/bus_plan.rst](doc/bus_plan.rst),
  [doc/bus_plan_1g2.rst](doc/bus_plan_1g2.rst)), the last three generated
  from the layouts into the build folder and copied in by `make
  release-pages`; `make check-pages` holds them equal.
- RTL at slot reach 32 with the S1 enable change of this release; reference
  model, testbench, macro and cell models (locked), unit benches.
- The layout from synthesis to GDS for both grades, one script a stage with a
  checkpoint each; the faster grade's settings are in `flow/grade_1g2.tcl`.
- The 1.0 GHz grade: sign-off with `--release` passes (run r18), and every own
  check and negative test passes.
- The 1.2 GHz grade: timing at 833.3 ps in both modes and at every corner,
  960 Gb/s, the drop at its own macro power (2.65%), SLVT within 25%, the same
  outline, pins and straps, and its hand-off views (runs r17 and r19).
- CI (`make ci`, 3 minutes 58 seconds on commit 182e15e with an empty home): sign-off's lock, design, bench, coverage and mutants checks,
  the flow of the 1.0 GHz grade through global placement with its own checks,
  equivalence of the placed netlist, the early sign-off run, the scan shift
  simulation and the simulator, unit and long benches.

Open:

- The 1.2 GHz grade's own checks (clock-port margin, scan shift, bus plan,
  abstract, pin order, stand-alone timing, pages and their negative tests)
  have not been seen to pass on its final layout: run r19 was still running
  them at this commit.

Open, in [signoff/pending](signoff/pending) under the 1.2 GHz grade's name
(run r19 failed on exactly these two with `--release`):

- `electrical`: two repeaters that the routed slew repair adds read 365 and
  376 ps of slew at SS against 320 ps (run r17).
- `drc`: one V0.M1.AUX.3 marker at (168.40, 83.56) um in the drawn windows,
  which the final stage's repair of M1 crossings does not find (run r17).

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
- DRC over the whole die is not reached: each sign-off run draws 71 of the
  352 windows. Runs r09 and r11 drew 30 times on release 1.0's layout, which
  this release replaces; its layouts were judged by their own runs' draws
  only.
- The least hold margin over the clock-port transition range is small
  (+2.0 ps at FF on the 1.0 GHz grade, from `clk` to `cfg_clk`; not yet recorded on the faster one); the integration notes ask the die's flat timing to include
  those paths.
- The stand-alone constraints give each corner's mean clock arrival as one
  number, where sign-off's helper takes a register's: on the 1.0 GHz layout
  the output budgets at SS differ by 2.3 ps from those of `constraints/`, and
  `make handoff-timing` allows 3.0 ps.
- The 1.2 GHz grade's open items above; its simulator, unit and long bench
  runs are those of the RTL, which both grades share, and CI builds only the
  1.0 GHz grade's layout.
- The east pins below the flit bands are placed from release 1.0's pin table,
  which the pin placer first chose; a change of the outline or the pins would
  need that table made again.
