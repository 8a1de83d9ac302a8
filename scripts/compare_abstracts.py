#!/usr/bin/env python3
"""Two abstracts of the block: equal but for their obstructions"""

import argparse
import sys


def without_obstructions(path):
    """The abstract's statements, without comments and the OBS section"""
    lines = []
    in_obstruction = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("#"):
                continue
            if text.strip() == "OBS":
                in_obstruction = True
                continue
            if in_obstruction:
                if text.strip() == "END":
                    in_obstruction = False
                continue
            lines.append(text)
    if in_obstruction:
        raise ValueError(f"{path}: the OBS section has no END")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--grade", required=True, help="the abstract of another grade")
    args = parser.parse_args()

    try:
        released = without_obstructions(args.released)
        grade = without_obstructions(args.grade)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    pins = sum(1 for line in released if line.startswith("  PIN "))
    if pins == 0:
        print(f"FAIL  {args.released} has no pins")
        return 1
    for number, (left, right) in enumerate(zip(released, grade), start=1):
        if left != right:
            print(f"FAIL  {args.grade} differs from {args.released} outside the obstructions, statement {number}")
            print(f"        released: {left.strip()}")
            print(f"        grade:    {right.strip()}")
            return 1
    if len(released) != len(grade):
        print(f"FAIL  {args.grade} has {len(grade)} statements outside the obstructions, {args.released} {len(released)}")
        return 1
    print(f"pass  {args.grade} equals {args.released} but for its obstructions: outline, {pins} pins and supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
