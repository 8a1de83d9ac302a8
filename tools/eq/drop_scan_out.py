#!/usr/bin/env python3
"""Scan output port off a stitched netlist."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_scan_out.py TOP NETLIST_IN NETLIST_OUT")
    top, source, target = sys.argv[1:]
    text = open(source).read()

    # Find the top module's port list
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_scan_out: no module {top} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"drop_scan_out: {top} has no scan_out port")
    kept = ", ".join(name for name in ports if name != "scan_out")

    # Keep scan_out as an inner net so the chain ends still connect
    body, count = re.subn(r"\boutput\s+(\[\d+:\d+\])\s*scan_out\s*;", r"wire \1 scan_out;",
                          text[header.end():], count=1)
    if count != 1:
        sys.exit(f"drop_scan_out: no scan_out declaration in {source}")

    with open(target, "w") as out:
        out.write(text[:header.start()] + f"module {top}({kept});" + body)
    print(f"drop_scan_out: wrote {target}")


if __name__ == "__main__":
    main()
