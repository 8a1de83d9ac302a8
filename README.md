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

![Routed layout](doc/layout.png)

## Targets and results

Figures come from run r06 (`make signoff` on a clean checkout of commit
15e314e) and were repeated unchanged by run r07 on commit 0a966ff; the run
records are in [runs/](runs/runs.rst). The design is **signed off**: the
sign-off command's verdict on both runs is
`SIGNOFF PASS hv_slicer: 29 passed; not applicable: frozen, antenna, levels,
faults, record`, and every own check on the final layout passed.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +54.2 ps worst setup slack (func, SS) | r06, sign-off `slack` |
| Hold at FF, 10 ps uncertainty | +7.1 ps worst hold slack (func and shift, FF) | r06, sign-off `slack` |
| Cut latency exactly 6 cycles for every live container | 6 minimum, 6 maximum over all 12 testbench runs | r06, sign-off `bench` |
| 800 Gb/s per cut at one header vector per cycle | 800 Gb/s | r06, sign-off `bench` |
| About 50,000 cells | 35,993 after synthesis at slot reach 32, 57,383 after layout (hold buffers and the clock trees included) | r06, sign-off `size`, layout report |
| 3:1 outline at 46% starting utilization | 311.148 x 103.680 um, 46.01% | r06, own floorplan check |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | r06, own floorplan check |
| Every third M7 track left empty | blocked full height; no signal wire or supply shape on or beside a reserved track after routing | r06, own floorplan check on the routed layout |
| Scan chains of at most 600 flops, full scan | 32 chains, at most 323 flops, shift simulated through all | r06, own scan shift |
| Static IR drop at most 3% per rail | 2.58% on VDD, 2.19% on VSS | r06, sign-off `ir` |
| Equivalence with the RTL | synthesized, placed and final netlists; see the limits below | r06, sign-off `equiv`, `rtl` |
| DRC and LVS | 0 markers in the judged rules; 0 opens and shorts | r06, sign-off `drc`, `lvs` |

Limits of these figures, as the sign-off command reports them:

- `rtl`: 10,115 of 10,126 registers' next states are proved equal to the RTL;
  11 compare points (the event counters' first-cycle flags such as
  `u_counters.age_drop_first[1]`) rest on 64 random runs of 20,000 cycles
  with no difference, which is not a proof. Both equivalence checks compare
  with `scan_en` at 0 and leave `scan_out` out; the scan shift simulation
  covers the chains.
- `drc` runs the deck on a sample of 71 of the die's 352 windows; three
  further draws (seeds 2 to 4, run r06) also passed, and together the four
  cover at most 284 windows. Markers in 15 rules that the kit's own blocks
  break too are not judged.
- `lvs`: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted.
- The two macros have no layout and typical-only timing views: timing
  through them, their power (134 of 178 mW) and the IR drop are estimates.

## What is closed and what is open

Closed:

- Specification ([doc/interface.rst](doc/interface.rst)), plan
  ([doc/plan.rst](doc/plan.rst)), review table
  ([doc/design_review.rst](doc/design_review.rst)), integration notes
  ([doc/integration.rst](doc/integration.rst)) and the bus plan
  ([doc/bus_plan.rst](doc/bus_plan.rst)), generated from run r07's routed
  database.
- Full-size RTL at slot reach 32, frozen at commit 7310cc0; reference model
  and self-checking testbench.
- The layout from synthesis to GDS, one script a stage with a checkpoint
  each: floorplan, power grid, scan swap and stitch, placement, clock trees,
  routing, repair, fill and GDS merge.
- Sign-off: every check passes in both modes (runs r06 and r07), and
  [signoff/pending](signoff/pending) is empty.
- The own checks in `make signoff`: floorplan and routed layers with the M7
  reservation, both clock trees, the scan shift through every chain, the bus
  plan, and the simulator and unit benches. The floorplan and routed-layout
  check, the clock-tree check, the scan shift simulation and the bus plan are
  each seen to fail on bad inputs by their `*-negative` targets.
- CI (`make ci`, about 3 minutes): sign-off's lock, design, bench, coverage
  and mutants checks, the flow through global placement with its own checks,
  equivalence of the placed netlist, the early sign-off run, the scan shift
  simulation and the simulator and unit benches.

Open:

- Nothing that the sign-off command judges. The weaknesses below stand.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the tools
listed in [tools/README.rst](tools/README.rst) (synthesis, place and route,
the simulator and the equivalence checker), Verilator, OpenROAD, KLayout and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs |
| `make synth` | Synthesis to `build/flow/1_synth.v` |
| `make place`, `make layout` | The layout through global placement, or to GDS |
| `make signoff` | The layout, the sign-off command and the own checks |
| `make handoff-views` | Netlist, GDS, parasitics, stand-alone constraints and timing models for the die top, in `build/handoff` |
| `make handoff-timing`, `make handoff-manifest` | Timing with the stand-alone constraints against `constraints/`, and the list of hand-off files |
| `tests/run_bench.sh` | Testbench runs in the simulator, with random and all-ones starts |

`build/` may be a link to a folder outside the checkout; each stage is redone
when the content of its inputs changes.

## Known weaknesses

- The platform's view of `fakeregfile_128x64` draws its M4 supply stripes
  24 nm from 78 of its signal pins, closer than any wire can reach them. The
  layout and sign-off use a view made at run time with the stripes clipped to
  the macro's own obstruction, as the profile macro's view has them. The
  macro has no layout, so only its view was changed.
- Figures that involve the macros rest on their typical-only Liberty and on
  the power per macro that the specification estimates: timing through them,
  power and IR drop are estimates.
- Mutants that survive the testbench (sign-off's draw): a profile macro's chip
  enable stuck at 1 (adds reads whose data no output uses); bit 0 of bank 10's
  drained index stuck at 0 (that bit is 0 for both containers of bank 10);
  bit 23 of PAIR_DROP_COUNT stuck at 0 (no short run reaches 2^23 events); the
  core reset of the flush-count pipeline register in the event counters (no
  port shows it in the runs tried).
- The testbench does not check `scan_out` (it would break on a stitched
  netlist) or counter wrap at 2^32. Where an enabling CTRL write meets a core
  reset, it cannot see the edge at which the write takes effect, so for a
  write whose response comes after the second edge with `rst_n` high again it
  accepts either outcome and checks that the headers agree with the CTRL
  value read back.
