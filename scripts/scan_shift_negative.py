#!/usr/bin/env python3
"""Negative test of the scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def run_check(args, netlist, work, log):
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.py"),
               "--netlist", netlist, "--work", work, "--cell-models", args.cell_models,
               "--sim-hook", args.sim_hook, "--threads", str(args.threads)]
    for model in args.model:
        command += ["--model", model]
    if args.chain_report:
        command += ["--chain-report", args.chain_report]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    return status, open(log).read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--chain-report")
    parser.add_argument("--sim-hook", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Trace the chains of the unchanged netlist
    library = scan_shift.CellLibrary(args.cell_models, args.model)
    netlist = scan_shift.Netlist(args.netlist)
    design = scan_shift.Design(netlist, library)
    chains, problems = scan_shift.check_chains(design, 600, None)
    if problems or any(chain.problems for chain in chains):
        print("FAIL the unchanged netlist has broken chains, so no damage can be shown")
        return 1

    # Pick the damage
    # Two chains of one clock are crossed, one shift input is tied low, and one clock gate
    # has its test enable tied low. The last keeps every chain whole in the netlist, so only
    # the simulation can find it.
    cases = []
    by_clock = defaultdict(list)
    for chain in chains:
        by_clock[tuple(sorted(chain.clocks))].append(chain)
    same_clock = max(by_clock.values(), key=len)
    if len(same_clock) < 2:
        print("FAIL no two chains share a clock")
        return 1
    first, second = same_clock[len(same_clock) // 2 - 1:len(same_clock) // 2 + 1]
    position = min(len(first.flops), len(second.flops)) // 3
    flop_a, flop_b = first.flops[position], second.flops[position]
    cases.append(("crossed_chains", first.index, {
        (flop_a, "SI"): netlist.instances[flop_b].texts["SI"],
        (flop_b, "SI"): netlist.instances[flop_a].texts["SI"]},
        f"shift inputs of {flop_a} (chain {first.index}) and {flop_b} (chain {second.index}) swapped"))

    tied = [chain for chain in chains if chain.clocks == {"cfg_clk"}] or chains
    tied_chain = tied[0]
    tied_flop = tied_chain.flops[len(tied_chain.flops) // 2]
    cases.append(("tied_shift_input", tied_chain.index, {(tied_flop, "SI"): "1'b0"},
                  f"shift input of {tied_flop} (chain {tied_chain.index}) tied low"))

    gated = None
    for chain in chains:
        for flop in chain.flops:
            driver = design.driver.get(design.pin_net(flop, "CLK"))
            if not driver or driver[0] == "port" or design.kind(driver[0]) != "clock_gate":
                continue
            enable = design.driver.get(design.pin_net(driver[0], "ENA"))
            if enable and enable[0] != "port" and netlist.instances[enable[0]].cell.startswith("TIE"):
                continue
            gated = (chain, flop, driver[0])
            break
        if gated:
            break
    if gated is None:
        print("FAIL no chain flop behind a clock gate was found")
        return 1
    gate_chain, gate_flop, gate = gated
    cases.append(("gate_test_enable_low", gate_chain.index, {(gate, "SE"): "1'b0"},
                  f"test enable of {gate}, which clocks {gate_flop} (chain {gate_chain.index}), tied low"))

    # Check each damaged copy fails on the damaged chain
    failed = 0
    for name, index, changes, description in cases:
        copy = os.path.join(args.work, f"{name}.v")
        netlist.write_changed(copy, changes)
        print(f"scan-shift-negative: {name}: {description}")
        status, lines = run_check(args, copy, os.path.join(args.work, name), os.path.join(args.work, f"{name}.log"))
        failures = [line for line in lines
                    if re.match(rf"FAIL chain {index}:", line) or re.match(rf"\s*chain {index} on .*FAIL$", line)]
        for line in list(dict.fromkeys(failures))[:3]:
            print(f"  {line.strip()}")
        if status != 0 and failures:
            print(f"PASS damaged netlist rejected: {name}")
        else:
            print(f"FAIL damaged netlist accepted or rejected for another reason: {name} "
                  f"(exit {status}, see {args.work}/{name}.log)")
            failed += 1

    print(f"{failed} of {len(cases)} negative cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
