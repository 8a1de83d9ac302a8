"""DRC windows that differ between two GDS files of the die"""

import argparse
import collections
import json
import sys

import klayout.db as db

# A window is judged with a halo, and a rule reaches some way past a changed shape, so a
# change counts in every window within this distance of it.
REACH_UM = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--json", required=True, help="write the changed windows here")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    columns, rows = args.grid
    width = args.die[0] / columns
    height = args.die[1] / rows

    # Read both layouts
    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        print(f"read {path}: top cell {layout.top_cell().name}")
        layouts.append(layout)
    old, new = layouts
    if old.dbu != new.dbu or old.top_cell().name != new.top_cell().name:
        print("FAIL  the two layouts differ in database unit or top cell")
        return 1

    # Compare the cells placed in the top cell (vias are cells in the GDS too)
    def placements(layout):
        found = collections.Counter()
        for instance in layout.top_cell().each_inst():
            trans = instance.trans
            found[(layout.cell(instance.cell_index).name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())] += 1
        return found

    changed = db.Region()
    old_places = placements(old)
    new_places = placements(new)
    moved = (old_places - new_places) + (new_places - old_places)
    for layout in (old, new):
        for instance in layout.top_cell().each_inst():
            trans = instance.trans
            if (layout.cell(instance.cell_index).name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror()) in moved:
                changed.insert(instance.bbox())
    print(f"{sum(moved.values())} cell placements differ, of {sum(new_places.values())}")

    # Compare the shapes of the top cell on every layer, and the cells' own layouts
    differing_layers = 0
    for layer_info in {old.get_info(index) for index in old.layer_indexes()} | \
            {new.get_info(index) for index in new.layer_indexes()}:
        regions = []
        for layout in (old, new):
            index = layout.find_layer(layer_info)
            regions.append(db.Region(layout.top_cell().shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            differing_layers += 1
            print(f"layer {layer_info}: {difference.count()} shapes differ, within {difference.bbox().to_dtype(old.dbu)}")
            changed += difference
    for cell in old.each_cell():
        if cell.name == old.top_cell().name:
            continue
        other = new.cell_by_name(cell.name)
        if other is None:
            continue
        for index in old.layer_indexes():
            other_index = new.find_layer(old.get_info(index))
            mine = db.Region(cell.shapes(index))
            theirs = db.Region(new.cell(other).shapes(other_index)) if other_index is not None else db.Region()
            if not (mine ^ theirs).is_empty():
                print(f"FAIL  cell {cell.name} differs on layer {old.get_info(index)}")
                return 1

    # List the windows within reach of a change
    windows = set()
    reach = int(REACH_UM / old.dbu)
    for polygon in changed.each():
        box = polygon.bbox().enlarged(reach, reach).to_dtype(old.dbu)
        for column in range(max(int(box.left / width), 0), min(int(box.right / width), columns - 1) + 1):
            for row in range(max(int(box.bottom / height), 0), min(int(box.top / height), rows - 1) + 1):
                windows.add((column, row))
    windows = sorted(windows)
    print(f"{differing_layers} layers differ; {len(windows)} windows within {REACH_UM} um of a change: {windows}")
    with open(args.json, "w") as handle:
        json.dump({"old": args.old, "new": args.new, "changed": windows}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
