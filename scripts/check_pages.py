#!/usr/bin/env python3
"""Generated pages and tables: the committed copy against the one just built"""

import argparse
import re
import sys

COMMIT = re.compile(r"at commit ``[^`]*``")


def read_lines(path):
    """Lines of a file, with the commit that a page names left out"""
    with open(path, encoding="utf-8") as handle:
        return [COMMIT.sub("at commit ``-``", line.rstrip("\n")) for line in handle]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("COMMITTED", "BUILT"))
    args = parser.parse_args()

    failures = 0
    for committed, built in args.pair:
        try:
            old = read_lines(committed)
            new = read_lines(built)
        except OSError as error:
            print(f"FAIL  {committed}: {error}")
            failures += 1
            continue
        if old == new:
            print(f"pass  {committed} equals {built} apart from the commit it names")
            continue
        failures += 1
        for number, (left, right) in enumerate(zip(old, new), start=1):
            if left != right:
                print(f"FAIL  {committed} differs from {built} at line {number}")
                print(f"        committed: {left}")
                print(f"        built:     {right}")
                break
        else:
            print(f"FAIL  {committed} has {len(old)} lines and {built} {len(new)}")
    if failures:
        print(f"check-pages: {failures} of {len(args.pair)} pages differ; make release-pages copies the built ones")
        return 1
    print(f"check-pages: {len(args.pair)} pages pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
