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

![Placed layout](runs/pictures/r02_place.png)

## Targets and results

Figures come from commit b63aebc and the runs named; run records are in
[runs/](runs/runs.rst). The design is **not signed off**: it has been taken
through global placement and global route only.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +34.2 ps worst setup slack after placement, +16.4 ps after global route (ideal clocks, estimated wires) | r02 |
| Hold at FF, 10 ps uncertainty | not yet measured (no clock tree) | |
| Cut latency exactly 6 cycles for every live container | 6 minimum, 6 maximum over all 12 testbench runs | sign-off bench |
| 800 Gb/s per cut at one header vector per cycle | 800 Gb/s | sign-off bench, workload run |
| About 50,000 cells | 36,011 after synthesis at slot reach 32 | r01 |
| 3:1 outline at 46% starting utilization | 311.148 x 103.680 um, 46.01% | r02 |
| SLVT at most 25% of cells | 0% (LVT only) | r02 |
| Every third M7 track left empty | routing blockage on each; own check passes | r02 |
| Scan chains of at most 600 flops | 32 chains, at most 323 flops | r02 |
| Static IR drop at most 3% per rail | not yet measured by sign-off | |
| Equivalence with the RTL | synthesized netlist proved equal | r01 |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Full-size RTL at slot reach 32, reference model and self-checking testbench;
  sign-off's lock, design, bench, coverage and mutants checks pass.
- Synthesis, floorplan, power grid, scan swap and stitch, global placement and
  global route, with CI through placement.

Open:

- Global-route overflow of 1,601 tracks where the slot multiplexers cluster.
- Clock trees, detailed routing, GDS, and the full sign-off run.
- Four surviving mutants (see below), and RTL freeze.

## Using it

You need the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the tools
listed in [tools/README.rst](tools/README.rst) (synthesis, place and route,
the simulator and the equivalence checker), Verilator, OpenROAD and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything that CI runs |
| `make synth` | Synthesis to `build/flow/1_synth.v` |
| `make place`, `make groute` | Floorplan, power grid, placement, global route |
| `tests/run_bench.sh` | Testbench runs in the simulator, with random and all-ones starts |
| `signoff run signoff/hv_slicer.toml` | The whole sign-off |

`build/` may be a link to a folder outside the checkout; each stage is redone
when the content of its inputs changes.

## Known weaknesses

Mutants that survive the testbench (sign-off's draw at commit 1a1b969):

- A profile macro's chip enable stuck at 1: it only adds reads whose data no
  output uses.
- Bit 0 of bank 10's drained index stuck at 0: that bit is 0 for both
  containers of bank 10, so the mutant is equivalent.
- Bit 23 of PAIR_DROP_COUNT stuck at 0: no short run reaches 2^23 events.
- The core reset of the flush-count pipeline register in the event counters
  lost: no port shows it in the runs tried.
