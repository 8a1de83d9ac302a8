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

The block is at **release 1.0**, commit bb158e4 (run r12; see
[doc/release_notes.rst](doc/release_notes.rst)).

![Routed layout](doc/layout.png)

## Targets and results

Figures come from run r12: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of commit bb158e4 with an empty home folder, on the layout first
built by run r10 (commit 24c50c0; later commits changed no input of the layout). The
design is **signed off**: the sign-off command's verdict is `SIGNOFF PASS
hv_slicer: 30 passed; not applicable: frozen, antenna, levels, faults`, and
every own check on the final layout passed. The run
records are in [runs/](runs/runs.rst).

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +54.2 ps worst setup slack (func, SS) | sign-off `slack` |
| Hold at FF, 10 ps uncertainty | +7.1 ps worst hold slack (func and shift, FF) | sign-off `slack` |
| Clock ports driven by the die's tree (transition 5 to 60 ps, integration notes) | least hold +1.9 ps, least setup +54.2 ps over the range | own `clock-port-margin` |
| Cut latency exactly 6 cycles for every live container | 6 minimum, 6 maximum over all 12 testbench runs | sign-off `bench` |
| 800 Gb/s per cut at one header vector per cycle | 800 Gb/s | sign-off `bench` |
| Planned cell count, corrected to the first synthesis (72,000 in the limits) | 35,993 after synthesis at slot reach 32 (at most 108,000), 57,383 after layout | sign-off `size`, layout report |
| 3:1 outline at 46% starting utilization, fixed at RTL freeze (die area within 2% of 32,259.8 um2) | 311.148 x 103.680 um, 46.01%, 32,259.8 um2 | own floorplan check, sign-off `goals` |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | own floorplan check |
| Every third M7 track left empty | blocked full height; no signal wire or supply shape on or beside a reserved track; the abstract leaves every one open | own floorplan and abstract checks |
| Scan chains of at most 600 flops, full scan | 32 chains, at most 323 flops, shift simulated through all | own scan shift |
| Static IR drop at most 3% per rail | 2.58% on VDD, 2.19% on VSS | sign-off `ir` |
| Equivalence with the RTL | synthesized, placed and final netlists; see the limits below | sign-off `equiv`, `rtl` |
| DRC and LVS | 0 markers in the judged rules; 0 opens and shorts | sign-off `drc`, `lvs`, and runs r09 and r11 |

Limits of these figures, as the sign-off command reports them:

- `rtl`: 10,115 of 10,126 registers' next states are proved equal to the RTL;
  11 compare points (the event counters' first-cycle flags such as
  `u_counters.age_drop_first[1]`) rest on 64 random runs of 20,000 cycles
  with no difference, which is not a proof. Both equivalence checks compare
  with `scan_en` at 0 and leave `scan_out` out; the scan shift simulation
  covers the chains.
- `drc` runs the deck on a sample of 71 of the die's 352 windows a draw.
  Run r09 ran 20 further draws on the layout before the M1 crossing repair;
  one of them found a V0.M1.AUX.3 marker, which the final stage now repairs
  by class. Run r11 drew again on the release layout: 270 of the 352 windows
  are judged on it or unchanged since an earlier draw, all with 0 markers;
  82 were never drawn, 73 of them over the macros. Markers in the rules that the kit's
  own blocks break too are not judged.
- `lvs`: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted.
- The two macros have no layout and typical-only timing views: timing
  through them, their power (134 of 178 mW) and the IR drop are estimates.

## Hand-off

`make handoff` builds the views that the die top takes from the signed-off
layout into `build/handoff/`: the GDS, the netlist, parasitics at SS and FF,
the abstract LEF, timing models at SS and FF, stand-alone constraints of both
modes, the pin table and the bank macro's crowded pins; `make
handoff-manifest` lists them with their checksums. The text views are also
committed in [handoff/](handoff/), and sign-off holds each equal to the one
just built. The GDS, netlist and SPEF are built, never committed. How the die
places, powers, clocks and times the block is in
[doc/integration.rst](doc/integration.rst), and the pin order in
[doc/pin_order.rst](doc/pin_order.rst).

## What is closed and what is open

Closed:

- Specification ([doc/interface.rst](doc/interface.rst)), plan
  ([doc/plan.rst](doc/plan.rst)), review table
  ([doc/design_review.rst](doc/design_review.rst), R1 to R27), integration
  notes, pin order and the bus plan ([doc/bus_plan.rst](doc/bus_plan.rst)),
  the last two generated from the release layout.
- Full-size RTL at slot reach 32, frozen at commit 7310cc0; reference model,
  self-checking testbench and unit benches.
- The layout from synthesis to GDS, one script a stage with a checkpoint
  each: floorplan, power grid, scan swap and stitch, placement, clock trees,
  routing, repair, the final stage's repair of M1 crossings, fill and GDS
  merge.
- Sign-off with `--release`: every check passes in both modes, and
  [signoff/pending](signoff/pending) is empty.
- The hand-off views, their checks and the manifest.
- The own checks in `make signoff`: floorplan and routed layers with the M7
  reservation, both clock trees, the clock-port transition range, the scan
  shift through every chain, the bus plan, the abstract and the pin order,
  timing with the stand-alone constraints, and the simulator, unit and long
  benches. Each is seen to fail on bad inputs by its negative test
  (`*-negative` targets and the unit and bench runs that must fail).
- CI (`make ci`, 2 minutes 49 seconds on commit bb158e4): sign-off's lock, design, bench, coverage
  and mutants checks, the flow through global placement with its own checks,
  equivalence of the placed netlist, the early sign-off run, the scan shift
  simulation and the simulator, unit and long benches.

Open:

- Nothing that the sign-off command judges. The weaknesses below stand.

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
| `make handoff` | Every hand-off view, in `build/handoff` |
| `make handoff-checks`, `make handoff-manifest` | The views' checks against the layout, and the list of hand-off files |
| `make clock-port-margin` | Timing of the final layout over the clock-port transition range |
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
- DRC over the whole die is not reached: sign-off's draws seldom fall on the
  windows over the macros, and 82 of 352 windows were never judged (run r11,
  `runs/drc/r11_windows.json`), one of them touched by the M1 crossing repair.
- The least hold margin over the clock-port transition range is small
  (+1.9 ps at FF, from `clk` to `cfg_clk`); the integration notes ask
  the die's flat timing to include those paths.
