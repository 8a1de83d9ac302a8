#!/usr/bin/env python3
"""GDS merge of the final layout"""

import argparse
import re
import sys

import klayout.db as db

# GDS layers of the vias that only routing uses, from the platform's layer map
VIA_LAYERS = (25, 35, 45, 55, 65, 75)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell library GDS, repeated")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The technology names its LEF relative to the DEF's folder, so the path is given here
    # in full. Without it the DEF's vias would be dropped with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [args.tech_lef]
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: {args.def_file} gave {len(tops)} top cells")
    top = tops[0]
    print(f"Read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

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
