#!/usr/bin/env python3
"""GDS merge of the final layout"""

import argparse
import os
import re
import sys

import klayout.db as db

# GDS layers of the vias that only routing uses, from the platform's layer map
VIA_LAYERS = (25, 35, 45, 55, 65, 75)

# Cell boundary layer of the cell libraries
BOUNDARY_LAYER = (100, 0)

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)
SWAPPED = {"W", "E", "FW", "FE"}


def def_units(path):
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"error: no UNITS DISTANCE MICRONS in {path}")


def def_components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"error: no COMPONENTS section in {path}")
    # KLayout names instances without the DEF's escapes
    return {re.sub(r"\\(.)", r"\1", name): (master, int(x), int(y), orient)
            for name, master, x, y, orient in COMPONENT.findall(text[start:end])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--gds", action="append", required=True, help="cell library GDS, repeated")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF at its own units, with every cell's LEF
    # The LEFs give each cell's size and origin, without which a flipped or mirrored cell
    # lands off its place. The cells' geometry is left to the GDS (resolution mode 2).
    # The technology names its LEF relative to the DEF's folder, so every path is given here
    # in full. Without them the DEF's vias would be dropped with a warning only.
    units = def_units(args.def_file)
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.dbu = 1.0 / units
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: {args.def_file} gave {len(tops)} top cells")
    top = tops[0]
    print(f"Read {args.def_file} at {units} units a micron: top cell {top.name}, {top.child_instances()} instances")

    # Bring the layout to the libraries' database unit
    library = db.Layout()
    library.read(args.gds[0])
    scale = layout.dbu / library.dbu
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"error: the DEF's unit {layout.dbu} um is no whole multiple of the libraries' {library.dbu} um")
    layout.transform(db.ICplxTrans(float(round(scale))))
    layout.dbu = library.dbu
    print(f"Scaled by {round(scale)} to the libraries' unit of {layout.dbu} um")

    # Take each cell's layout from the libraries
    for path in args.gds:
        layout.read(path)
        print(f"Read {path}")

    # Every cell that the design uses must now have a layout, but for those allowed empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"error: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    if empty:
        print(f"Left empty as allowed: {' '.join(sorted(set(empty)))}")

    # Compare each cell's boundary with its place in the DEF
    components = def_components(args.def_file)
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    if boundary is None:
        sys.exit(f"error: the libraries have no boundary layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    factor = round(scale)
    checked = 0
    misplaced = []
    found = set()
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None or name not in components:
            continue
        found.add(name)
        master, x, y, orient = components[name]
        cell = instance.cell
        if cell.is_ghost_cell() or cell.is_empty():
            continue
        outline = cell.bbox_per_layer(boundary)
        if outline.empty():
            misplaced.append(f"{name} ({cell.name} has no boundary)")
            continue
        width, height = outline.width(), outline.height()
        if orient in SWAPPED:
            width, height = height, width
        expected = db.Box(x * factor, y * factor, x * factor + width, y * factor + height)
        placed = outline.transformed(instance.cplx_trans)
        if placed != expected:
            misplaced.append(f"{name} at {placed}, DEF {expected}")
        checked += 1
    unmatched = len(components) - len(found)
    if unmatched:
        sys.exit(f"error: {unmatched} of {len(components)} DEF components have no instance in the merged layout")
    if misplaced:
        sys.exit(f"error: {len(misplaced)} of {checked} cells lie off their DEF place: {'; '.join(misplaced[:5])}")
    print(f"Every one of {checked} cells with a layout lies at its DEF place")

    # The DEF's own vias must have come through
    routed_vias = 0
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer in VIA_LAYERS:
            if not top.begin_shapes_rec(layer_index).at_end():
                routed_vias += 1
    if routed_vias == 0:
        sys.exit("error: the merged layout has no shapes on the via layers V2 to V7")
    print(f"Shapes found on {routed_vias} of {len(VIA_LAYERS)} routed via layers")

    # Write the top cell and what it uses
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
