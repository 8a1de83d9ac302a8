#!/usr/bin/env python3
"""Stand-alone constraints of one mode, with the mean clock arrivals as numbers"""

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "cfg_clk")
CORNER_VARIABLE = "hv_slicer_corner"

HELPER_BLOCK = re.compile(
    r"^source /opt/signoff/sdc\.tcl\n"
    r"set clk_arrival \[at_mean_arrival clk\]\n"
    r"set cfg_clk_arrival \[at_mean_arrival cfg_clk\]\n",
    re.MULTILINE)
PROPAGATION_BLOCK = re.compile(
    r"^# Propagate clocks once the tree is built\n"
    r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"\s+set_propagated_clock \[all_clocks\]\n"
    r"\}\n",
    re.MULTILINE)
REFERENCE = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+)_arrival (-max|-min) ([0-9.]+) ", re.MULTILINE)
# The arrival that each budget counts from, and whether it is added to the budget or taken off
# A budget that counts from a register's arrival takes its late arrival in setup checks and its
# early one in hold checks, outputs as well as inputs.
SIDES = {
    ("set_input_delay", "-max"): ("late", "+"),
    ("set_input_delay", "-min"): ("early", "+"),
    ("set_output_delay", "-max"): ("late", "-"),
    ("set_output_delay", "-min"): ("early", "-"),
}
DRIVER_LINE = re.compile(r"^(set_driving_cell .*)\[all_inputs\]$", re.MULTILINE)
# The clocks, whose period the grade's build sets through the environment
CLOCK_BLOCK = re.compile(
    r"^# Clocks\n(?:#.*\n)*if \{\[info exists ::env\(CLK_PERIOD_PS\)\]\} \{\n.*?\n\}\n"
    r"set cfg_clk_period .*\n"
    r"create_clock -name clk .*\n"
    r"create_clock -name cfg_clk .*\\\n\s+\[get_ports cfg_clk\]\n",
    re.MULTILINE | re.DOTALL)


def ps_text(value):
    """A time in ps as the constraints write it, without trailing zeros"""
    return f"{value:.3f}".rstrip("0").rstrip(".")


def fail(message):
    sys.exit(f"handoff_constraints: {message}")


def read_arrivals(paths, mode):
    """{corner: {clock: (early, late)}} from the lines 'MODE CORNER CLOCK EARLY LATE MEAN' of the arrival files"""
    arrivals = {}
    for path in paths:
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if len(words) != 6 or words[0] != mode or words[1] not in CORNERS or words[2] not in CLOCKS:
                fail(f"{path}:{number}: not an arrival of mode {mode}: {line.strip()!r}")
            try:
                early, late = float(words[3]), float(words[4])
            except ValueError:
                fail(f"{path}:{number}: {words[3]!r} or {words[4]!r} is no time")
            if not 0 < early <= late:
                fail(f"{path}:{number}: {words[2]} has no tree at {words[1]}")
            arrivals.setdefault(words[1], {})[words[2]] = (early, late)
    for corner in CORNERS:
        for clock in CLOCKS:
            if clock not in arrivals.get(corner, {}):
                fail(f"no mean arrival of {clock} at {corner} for mode {mode}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's constraints, as constraints/MODE.sdc")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--arrivals", required=True, nargs="+", help="files of handoff_arrivals.tcl")
    parser.add_argument("--no-clock-drivers", action="store_true",
                        help="leave the clock ports without a driving cell, for timing models")
    parser.add_argument("--period-ps", type=float, default=1000.0, help="clk's period; cfg_clk runs at twice it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.sdc).read()
    arrivals = read_arrivals(args.arrivals, args.mode)
    title, _, body = text.partition("\n")
    if not title.startswith("# "):
        fail(f"{args.sdc} does not begin with a title line")

    # Write the clocks of this grade as numbers
    if "CLK_PERIOD_PS" in body:
        clk, cfg_clk = args.period_ps, 2 * args.period_ps
        body, count = CLOCK_BLOCK.subn(
            "# Clocks\n"
            f"create_clock -name clk -period {ps_text(clk)} -waveform {{0 {ps_text(clk / 2)}}} [get_ports clk]\n"
            f"create_clock -name cfg_clk -period {ps_text(cfg_clk)} -waveform {{0 {ps_text(cfg_clk / 2)}}} "
            "[get_ports cfg_clk]\n", body)
        if count != 1:
            fail(f"{args.sdc}: the clocks that take their period from CLK_PERIOD_PS are not found as expected")

    # Always propagate the clocks
    body, count = PROPAGATION_BLOCK.subn(
        "# Propagate clocks\n"
        "# The port budgets count from the routed tree's mean arrival, so the clocks are always propagated.\n"
        "set_propagated_clock [all_clocks]\n", body)
    if count != 1:
        fail(f"{args.sdc}: the block that propagates the clocks once the tree is built is not found")

    # Replace the helper's reference pins by each corner's mean arrival
    body, count = HELPER_BLOCK.subn(
        "# Each budget counts from its clock's late mean in setup checks and its early mean in hold checks,\n"
        "# as one that counts from a register's arrival does under the derates.\n"
        f"lassign [dict get $mean_arrivals $::{CORNER_VARIABLE} clk] clk_early clk_late\n"
        f"lassign [dict get $mean_arrivals $::{CORNER_VARIABLE} cfg_clk] cfg_clk_early cfg_clk_late\n", body)
    if count != 1:
        fail(f"{args.sdc}: the helper and its two at_mean_arrival calls are not found as expected")

    def resolve(match):
        command, clock, side, budget = match.groups()
        if clock not in CLOCKS:
            fail(f"{args.sdc}: a budget counts from {clock}, which is no clock of the block")
        edge, sign = SIDES[(command, side)]
        return f"{command} -clock {clock} {side} [expr {{{budget} {sign} ${clock}_{edge}}}] "
    body, count = REFERENCE.subn(resolve, body)
    if count == 0:
        fail(f"{args.sdc}: no port budget counts from a mean arrival")

    # Leave the clock ports undriven for a timing model
    if args.no_clock_drivers:
        body, count = DRIVER_LINE.subn(r"\1[all_inputs -no_clocks]", body)
        if count != 1:
            fail(f"{args.sdc}: the one set_driving_cell on all inputs is not found")
        body = body.replace(
            "# Port drivers and loads\n",
            "# Port drivers and loads\n"
            "# The clock ports are left undriven, so the driver's delay stays out of the model's arcs.\n", 1)

    # Refuse anything that still reaches outside the file
    for number, line in enumerate(body.splitlines(), 2):
        code = line.split("#", 1)[0]
        if re.search(r"\bsource\b|at_mean_arrival|\{\*\}|(^|[\s\"{])/\w", code):
            fail(f"{args.sdc}:{number}: cannot stand alone: {line.strip()}")

    table = "\n".join(
        f"    {corner} {{" + " ".join(
            f"{clock} {{{arrivals[corner][clock][0]:.1f} {arrivals[corner][clock][1]:.1f}}}" for clock in CLOCKS) + "}"
        for corner in CORNERS)
    head = (
        f"{title}, stand-alone\n"
        f"# Generated by scripts/handoff_constraints.py from constraints/{args.mode}.sdc and the routed layout\n"
        "# (final.odb); the hand-off manifest names the run and commit. Do not edit.\n"
        "\n"
        "# Corner\n"
        f"# Set {CORNER_VARIABLE} to SS, TT or FF before reading this file. The port budgets count from the\n"
        "# mean arrival of each clock at the registers, early and late, measured in ps on the routed layout\n"
        "# at that corner.\n"
        "set mean_arrivals {\n"
        f"{table}\n"
        "}\n"
        f"if {{![info exists ::{CORNER_VARIABLE}] || ![dict exists $mean_arrivals $::{CORNER_VARIABLE}]}} {{\n"
        f"    error \"set {CORNER_VARIABLE} to one of [dict keys $mean_arrivals] before reading these constraints\"\n"
        "}\n")
    open(args.out, "w").write(head + body)
    print(f"Wrote {args.out}: mode {args.mode}, early and late mean arrivals in ps")
    for corner in CORNERS:
        print(f"  {corner} " + ", ".join(f"{clock} {arrivals[corner][clock][0]:.1f} {arrivals[corner][clock][1]:.1f}"
                                       for clock in CLOCKS))


if __name__ == "__main__":
    main()
