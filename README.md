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

Figures come from run r05 (`make signoff` on a clean checkout of commit
32dfe44); the run records are in [runs/](runs/runs.rst). The design is **not
signed off**: sign-off's verdict is FAIL on the items listed under "Open".

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +12.0 ps worst setup slack, every mode and corner | r05, sign-off `slack` |
| Hold at FF, 10 ps uncertainty | +6.4 ps worst hold slack | r05, sign-off `slack` |
| Cut latency exactly 6 cycles for every live container | 6 minimum, 6 maximum over all 12 testbench runs | r05, sign-off `bench` |
| 800 Gb/s per cut at one header vector per cycle | 800 Gb/s | r05, sign-off `bench` |
| About 50,000 cells | 36,011 after synthesis at slot reach 32, 55,881 after layout (hold buffers included) | r01, r03 |
| 3:1 outline at 46% starting utilization | 311.148 x 103.680 um, 46.01% | r02, own floorplan check |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | own floorplan check |
| Every third M7 track left empty | blocked full height; no supply shape on them | own floorplan check |
| Scan chains of at most 600 flops, full scan | 32 chains, at most 323 flops, shift simulated through all | r05, own scan shift |
| Static IR drop at most 3% per rail | 4.46% on VDD, 5.48% on VSS (**miss**) | r05, sign-off `ir` |
| Equivalence with the RTL | proved for the synthesized, placed and final netlists | r05, sign-off `equiv`, `rtl` |
| DRC and LVS | not judged: the GDS merge misplaces cells (**miss**) | r05, sign-off `drc`, `lvs` |

## What is closed and what is open

Closed:

- Specification ([doc/interface.rst](doc/interface.rst)), plan
  ([doc/plan.rst](doc/plan.rst)), review table
  ([doc/design_review.rst](doc/design_review.rst)), integration notes
  ([doc/integration.rst](doc/integration.rst)) and the generated bus plan
  ([doc/bus_plan.rst](doc/bus_plan.rst)).
- Full-size RTL at slot reach 32, frozen at commit 7310cc0; reference model
  and self-checking testbench. Sign-off's design, bench, coverage, mutants,
  gatesim, equiv, rtl, structure and crossings checks pass.
- The layout from synthesis to GDS, one script a stage with a checkpoint
  each: floorplan, power grid, scan swap and stitch, placement, clock trees,
  routing, repair, fill and GDS merge. Sign-off's placement, macros, grid,
  routing, slack, clocks, sdc, constrained and exceptions checks pass.
- CI (`make ci`, about 3 minutes): sign-off's lock, design, bench, coverage
  and mutants checks, the flow through global placement with its own checks,
  equivalence of the placed netlist, the early sign-off run, the scan shift
  simulation and the simulator and unit benches.

Open (each in [signoff/pending](signoff/pending) with its figure):

- Static IR drop at the bank macros.
- The GDS merge, and with it DRC and LVS.
- A port buffer on `hv_valid`.
- The sign-off record `runs/signoff.csv`.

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
  netlist), a core reset during a CTRL write that enables traffic, or counter
  wrap at 2^32.
