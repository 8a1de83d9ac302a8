#!/usr/bin/env python3
"""Worst slacks of the final layout with the stand-alone constraints against constraints/"""

import argparse
import json
import sys


CHECKS = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold")


def read_results(paths):
    """{(mode, corner, label): {check: slack}} from the lines of handoff_timing.tcl"""
    results = {}
    for path in paths:
        lines = open(path).read().splitlines()
        if len(lines) != 1:
            sys.exit(f"compare_slacks: {path} holds {len(lines)} lines, not one")
        words = lines[0].split()
        try:
            slacks = {name: float(value) for name, value in zip(words[3::2], words[4::2])}
        except ValueError:
            sys.exit(f"compare_slacks: {path}: cannot read {lines[0]!r}")
        if len(words) != 3 + 2 * len(CHECKS) or sorted(slacks) != sorted(CHECKS):
            sys.exit(f"compare_slacks: {path}: cannot read {lines[0]!r}")
        results[tuple(words[0:3])] = slacks
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, nargs="+", help="files of handoff_timing.tcl")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json, shown beside")
    # The stand-alone budgets count from the mean of the registers' early and late arrivals in
    # the router's extraction, where the helper's count from the one register nearest the
    # mean in sign-off's. A path from or to a port moves by the difference, about 1 ps.
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    results = read_results(args.results)
    figures = json.load(open(args.signoff_report))["figures"]
    pairs = sorted({key[0:2] for key in results})
    if not pairs:
        sys.exit("compare_slacks: no results")

    # Print the table and judge each mode and corner
    print(f"{'mode':6} {'corner':6} {'check':13} {'constraints/':>13} {'stand-alone':>12} {'difference':>11} {'sign-off':>10}")
    failures = 0
    for mode, corner in pairs:
        if (mode, corner, "constraints") not in results or (mode, corner, "handoff") not in results:
            print(f"FAIL  {mode} {corner}: a result is missing")
            failures += 1
            continue
        for check in CHECKS:
            reference = results[(mode, corner, "constraints")][check]
            standalone = results[(mode, corner, "handoff")][check]
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            shown = "-" if figure is None else f"{figure * 1000:.3f}"
            difference = standalone - reference
            verdict = "pass" if abs(difference) <= args.tolerance_ps else "FAIL"
            failures += verdict == "FAIL"
            print(f"{mode:6} {corner:6} {check:13} {reference:13.3f} {standalone:12.3f} {difference:+11.3f} {shown:>10}"
                  f"  {verdict}")
    print("Slacks in ps; sign-off's figures of all paths are shown, not judged.")
    if failures:
        print(f"compare_slacks: {failures} slacks differ by more than {args.tolerance_ps} ps")
        sys.exit(1)
    print(f"compare_slacks: every worst slack within {args.tolerance_ps} ps of that with constraints/")


if __name__ == "__main__":
    main()
