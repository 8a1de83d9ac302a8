#!/usr/bin/env python3
"""Negative test of the pin order check"""

import argparse
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_pin_order.py")


def pin_geometry(path, names):
    """Return the LAYER and placement lines of the named pins."""
    found = {name: [] for name in names}
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif in_pins and line.strip() == "END PINS":
                break
            elif in_pins and words[:1] == ["-"]:
                current = words[1] if words[1] in found else None
            elif in_pins and current and words[:2] in (["+", "LAYER"], ["+", "FIXED"], ["+", "PLACED"]):
                found[current].append(line)
    return found


def swap_pins(source, target, first, second):
    """Copy a DEF with the pin shapes and placements of two ports exchanged."""
    geometry = pin_geometry(source, (first, second))
    if any(len(lines) != 2 for lines in geometry.values()):
        raise RuntimeError(f"cannot find one shape and one placement of {first} and {second}")
    swapped = {first: iter(geometry[second]), second: iter(geometry[first])}
    current = None
    in_pins = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif in_pins and line.strip() == "END PINS":
                in_pins = False
            elif in_pins and words[:1] == ["-"]:
                current = words[1] if words[1] in swapped else None
            elif in_pins and current and words[:2] in (["+", "LAYER"], ["+", "FIXED"], ["+", "PLACED"]):
                line = next(swapped[current])
            out.write(line)


def swap_rows(source, target, first, second):
    """Copy the pin table with the positions of two ports exchanged."""
    lines = open(source).read().splitlines()
    rows = {line.split(",")[0]: index for index, line in enumerate(lines)}
    one = lines[rows[first]].split(",")
    two = lines[rows[second]].split(",")
    one[3:7], two[3:7] = two[3:7], one[3:7]
    lines[rows[first]] = ",".join(one)
    lines[rows[second]] = ",".join(two)
    open(target, "w").write("\n".join(lines) + "\n")


def run_check(args, name, def_file, csv_file, expected):
    log = os.path.join(args.work, f"{name}.log")
    command = [sys.executable, CHECK, "--def", def_file, "--csv", csv_file]
    for lef in args.macro_lef:
        command += ["--macro-lef", lef]
    print(f"Checking {name}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    failed = [line for line in open(log).read().splitlines() if line.startswith("FAIL  ")]
    if expected is None:
        if status == 0:
            print(f"pass  {name}: the check passes")
            return True
        print(f"FAIL  {name}: the check fails on unchanged inputs, see {log}")
        return False
    caught = [line for line in failed if line.startswith(f"FAIL  {expected}")]
    if status != 0 and caught:
        print(f"pass  {name}: {caught[0][:160]}")
        return True
    print(f"FAIL  {name}: the check did not fail as expected, see {log}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    results = []

    # Unchanged layout and table must pass, or the faults below prove nothing
    results.append(run_check(args, "unchanged", args.def_file, args.csv, None))

    # Two pins of neighbouring bands swapped, and a slot bit swapped with a flit header bit
    # The damaged copies are large, so each is removed once its case has run.
    for name, first, second in (("swap_bands", "hv_data[0]", "hv_data[1]"),
                                ("swap_east", "flit_data[0]", "flit_data[512]")):
        damaged = os.path.join(args.work, f"{name}.def")
        try:
            swap_pins(args.def_file, damaged, first, second)
            results.append(run_check(args, name, damaged, args.csv, "each band holds"))
        except (OSError, RuntimeError) as error:
            print(f"FAIL  {name}: cannot damage the layout: {error}")
            results.append(False)
        finally:
            if os.path.exists(damaged):
                os.remove(damaged)

    # Table with two rows' positions swapped
    damaged = os.path.join(args.work, "table_swap.csv")
    swap_rows(args.csv, damaged, "hv_data[0]", "hv_data[1]")
    results.append(run_check(args, "table_swap", args.def_file, damaged, "pin table"))

    failures = results.count(False)
    if failures:
        print(f"check_pin_order_negative: {failures} cases went wrong")
        return 1
    print("check_pin_order_negative: every fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
