#!/usr/bin/env python3
"""Power record of a routed layout, by unit and by cell role.

Reads sign-off's power/instances.tsv (one row per instance: internal, switching,
leakage and total power in watts, at TT on the workload) and the layout's final DEF,
and writes the power outside the macros grouped by unit and by cell role, as an
reStructuredText page and a TSV.

Units follow the block's pipeline (see the specification, section "Units"):
capture S1 and S2, profile and configuration, container bus S3, crossbar S4,
side-band logic, drain and merge S5, flit register S6, event counters, and the
resets. A cell that synthesis or the layout added at the top level (repeaters,
hold buffers, clock tree buffers, glue logic) takes the unit of the signal it
carries: a buffer the unit of the first named driver behind it (a port counts as
the unit of the first named load), a clock tree buffer the unit that most of the
registers behind it belong to, any other cell the unit of its first named load.

Roles: clock tree buffers (buffers and inverters whose output reaches a clock pin),
clock gates, registers, repeaters (other buffers and inverters), hold buffers
(the layout's hold repair, named hold*), other logic.

Usage: power_record.py INSTANCES.tsv FINAL.def OUT_PREFIX [--lef FILE ...]
Fails when an input is missing, a row cannot be read, or an instance of the table
is not in the DEF.
"""
import argparse
import collections
import gzip
import re
import sys

UNITS = [
    "capture S1 and S2",
    "profile and configuration",
    "container bus S3",
    "crossbar S4",
    "side-band logic",
    "drain and merge S5",
    "flit register S6",
    "event counters",
    "resets",
]
ROLES = ["clock tree buffers", "clock gates", "registers", "repeaters",
         "hold buffers", "other logic"]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "CK"}


def die(msg):
    print(f"power_record: {msg}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_directions(paths):
    """Pin directions of every macro in the LEF files: {cell: {pin: dir}}."""
    dirs = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as f:
            for line in f:
                w = line.split()
                if not w:
                    continue
                if w[0] == "MACRO":
                    cell = w[1]
                    dirs.setdefault(cell, {})
                elif w[0] == "PIN" and cell:
                    pin = w[1]
                elif w[0] == "DIRECTION" and cell and pin:
                    dirs[cell][pin] = w[1].rstrip(";").upper()
                elif w[0] == "END" and len(w) > 1 and w[1] == cell:
                    cell = pin = None
    return dirs


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    comps = {}
    nets = []
    with open(path) as f:
        section = None
        buf = ""
        for line in f:
            s = line.strip()
            if s.startswith("COMPONENTS "):
                section = "c"
                continue
            if s.startswith("END COMPONENTS"):
                section = None
                continue
            if s.startswith("NETS "):
                section = "n"
                continue
            if s.startswith("END NETS"):
                section = None
                continue
            if section == "c":
                if s.startswith("- "):
                    w = s.split()
                    comps[clean(w[1])] = w[2]
            elif section == "n":
                if s.startswith("- "):
                    buf = s
                elif buf:
                    buf += " " + s
                if buf and (" + " in buf or buf.endswith(";")):
                    head = buf.split(" + ")[0]
                    w = head.split()
                    name = clean(w[1])
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets.append((name, [(clean(i), p) for i, p in pins]))
                    buf = ""
    if not comps or not nets:
        die(f"no COMPONENTS or NETS read from {path}")
    return comps, nets


def unit_of_name(name):
    """Unit of an instance that synthesis named from the RTL, or None."""
    if name.startswith("u_capture."):
        return "capture S1 and S2"
    if name.startswith(("u_profile.", "u_engine.", "u_axi.")):
        return "profile and configuration"
    if name.startswith("u_xbar.g_slot"):
        return "crossbar S4"
    if name.startswith("u_xbar."):
        return "container bus S3"
    if name.startswith("u_sideband."):
        return "side-band logic"
    if name.startswith("u_drain."):
        # The flit register S6: the s6_ registers and the S6 clock gate
        if re.search(r"\.s6_|u_s6_gate", name):
            return "flit register S6"
        return "drain and merge S5"
    if name.startswith("u_counters."):
        return "event counters"
    if name.startswith(("u_core_reset.", "u_cfg_reset.")):
        return "resets"
    return None


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB\d|CKINV)", cell) is not None


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("instances")
    ap.add_argument("deffile")
    ap.add_argument("out")
    ap.add_argument("--lef", action="append", default=[])
    ap.add_argument("--title", default="Power outside the macros")
    a = ap.parse_args()

    dirs = lef_directions(a.lef)
    comps, nets = read_def(a.deffile)

    # Connectivity: driver and loads of each net
    drv_of_net = {}
    loads_of_net = collections.defaultdict(list)
    out_net = collections.defaultdict(list)   # inst -> nets it drives
    in_nets = collections.defaultdict(list)   # inst -> (pin, net) it reads
    for net, pins in nets:
        for inst, pin in pins:
            if inst == "PIN":
                continue
            cell = comps.get(inst)
            if cell is None:
                die(f"net {net} names instance {inst}, not in COMPONENTS")
            d = dirs.get(cell, {}).get(pin)
            if d is None:
                base = re.sub(r"\[\d+\]$", "", pin)
                d = "OUTPUT" if base in OUTPUT_PINS else "INPUT"
            if d == "OUTPUT":
                drv_of_net[net] = inst
                out_net[inst].append(net)
            else:
                loads_of_net[net].append((inst, pin))
                in_nets[inst].append((pin, net))

    # Clock network: buffers and inverters whose output reaches a clock pin
    clock_bufs = set()
    frontier = []
    for net, loads in loads_of_net.items():
        for inst, pin in loads:
            cell = comps[inst]
            if pin in CLOCK_PINS and (is_register(cell) or is_macro(cell)
                                      or cell.startswith("ICG")):
                frontier.append(net)
                break
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        d = drv_of_net.get(net)
        if d and is_buffer(comps[d]):
            clock_bufs.add(d)
            for _, n in in_nets[d]:
                frontier.append(n)

    named = {i: unit_of_name(i) for i in comps}

    def forward_unit(inst, limit=12):
        """First named unit among the loads, breadth first through unnamed cells."""
        q = collections.deque([(inst, 0)])
        visited = {inst}
        while q:
            x, depth = q.popleft()
            for n in out_net[x]:
                for y, _ in loads_of_net[n]:
                    if named.get(y):
                        return named[y]
                    if y not in visited and depth < limit:
                        visited.add(y)
                        q.append((y, depth + 1))
        return None

    def backward_unit(inst, limit=40):
        x = inst
        for _ in range(limit):
            ins = [n for p, n in in_nets[x]]
            if not ins:
                return None
            d = drv_of_net.get(ins[0])
            if d is None:          # a port drives it
                return None
            if named.get(d):
                return named[d]
            if not is_buffer(comps[d]):
                return forward_unit(d)
            x = d
        return None

    def clock_unit(inst):
        count = collections.Counter()
        q = [inst]
        visited = {inst}
        while q:
            x = q.pop()
            for n in out_net[x]:
                for y, _ in loads_of_net[n]:
                    if y in visited:
                        continue
                    visited.add(y)
                    if y in clock_bufs:
                        q.append(y)
                    elif named.get(y):
                        count[named[y]] += 1
                    elif comps[y].startswith("ICG"):
                        q.append(y)
        return count.most_common(1)[0][0] if count else None

    # Power table
    rows = []
    with open(a.instances) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w",
                          "leakage_w", "total_w"]:
            die(f"unexpected header in {a.instances}: {header}")
        for k, line in enumerate(f, 2):
            w = line.rstrip("\n").split("\t")
            if len(w) != 6:
                die(f"{a.instances} line {k}: {len(w)} fields")
            try:
                vals = [float(v) for v in w[2:]]
            except ValueError:
                die(f"{a.instances} line {k}: not a number")
            rows.append((w[0], w[1], *vals))
    if not rows:
        die("no rows in the power table")

    table = collections.defaultdict(lambda: [0.0] * 5)  # (unit, role) -> int sw leak tot count
    macro_w = 0.0
    unplaced = 0
    for inst, cell, pi, ps, pl, pt in rows:
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and pt == 0.0:
            continue
        if inst not in comps:
            die(f"instance {inst} of the power table is not in the DEF")
        if is_macro(cell):
            macro_w += pt
            continue
        if inst in clock_bufs:
            role = "clock tree buffers"
        elif cell.startswith("ICG"):
            role = "clock gates"
        elif is_register(cell):
            role = "registers"
        elif inst.startswith("hold"):
            role = "hold buffers"
        elif is_buffer(cell):
            role = "repeaters"
        else:
            role = "other logic"
        unit = named.get(inst)
        if unit is None:
            if role == "clock tree buffers":
                unit = clock_unit(inst)
            elif role in ("repeaters", "hold buffers"):
                unit = backward_unit(inst) or forward_unit(inst)
            else:
                unit = forward_unit(inst) or backward_unit(inst)
        if unit is None:
            unit = "unattributed"
            unplaced += 1
        t = table[(unit, role)]
        t[0] += pi
        t[1] += ps
        t[2] += pl
        t[3] += pt
        t[4] += 1

    units = UNITS + (["unattributed"] if unplaced else [])
    total = sum(v[3] for v in table.values())

    with open(a.out + ".tsv", "w") as f:
        f.write("unit\trole\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for u in units:
            for r in ROLES:
                v = table.get((u, r))
                if v:
                    f.write(f"{u}\t{r}\t{v[4]}\t{v[0]*1e3:.3f}\t{v[1]*1e3:.3f}\t"
                            f"{v[2]*1e3:.3f}\t{v[3]*1e3:.3f}\n")

    def mw(x):
        return f"{x*1e3:.2f}"

    lines = []
    lines.append(a.title)
    lines.append("=" * len(a.title))
    lines.append("")
    lines.append("Generated by scripts/power_record.py from sign-off's power/instances.tsv "
                 "and the layout's final DEF; do not edit.")
    lines.append("")
    lines.append(f"Macro instances in the table: {mw(macro_w)} mW (sign-off's macro_power_mw also "
                 "counts the power per macro that the limits add). "
                 f"Outside the macros: {mw(total)} mW "
                 f"(internal {mw(sum(v[0] for v in table.values()))}, switching "
                 f"{mw(sum(v[1] for v in table.values()))}, leakage "
                 f"{mw(sum(v[2] for v in table.values()))}).")
    if unplaced:
        lines.append(f"{unplaced} cells could not be given a unit.")
    lines.append("")
    lines.append("Power outside the macros in mW, unit by cell role:")
    lines.append("")
    cols = ["unit"] + ROLES + ["total", "cells"]
    body = []
    for u in units:
        r = [u]
        tot = 0.0
        cnt = 0
        for role in ROLES:
            v = table.get((u, role))
            r.append(mw(v[3]) if v else "0.00")
            if v:
                tot += v[3]
                cnt += v[4]
        r += [mw(tot), str(int(cnt))]
        body.append(r)
    r = ["all"]
    for role in ROLES:
        r.append(mw(sum(v[3] for (u, ro), v in table.items() if ro == role)))
    r += [mw(total), str(int(sum(v[4] for v in table.values())))]
    body.append(r)
    widths = [max(len(x[i]) for x in [cols] + body) for i in range(len(cols))]
    sep = "  ".join("=" * w for w in widths)
    lines.append(sep)
    lines.append("  ".join(c.ljust(w) for c, w in zip(cols, widths)))
    lines.append(sep)
    for x in body:
        lines.append("  ".join(c.ljust(w) for c, w in zip(x, widths)))
    lines.append(sep)
    lines.append("")
    with open(a.out + ".rst", "w") as f:
        f.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
