"""DRC window coverage over several draws"""

import argparse
import glob
import json
import multiprocessing
import os
import statistics
import sys

import klayout.db as db

# The die is cut into a grid of equal windows; each window's GDS holds the shapes of one
# window and a halo, and some layers kept whole (the die outline, long straps).
HALO_UM = 0.75


def window_cell(path, die_width, die_height, columns, rows):
    width = die_width / columns
    height = die_height / rows
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # The cut keeps the shapes and cells that touch the window and its halo, so nearly all
    # of them touch the right window, while a neighbouring window misses many. The window
    # touched by the most shapes and cells, near their middle, is the one judged.
    boxes = [instance.dbbox() for instance in top.each_inst()]
    for layer in layout.layer_indexes():
        boxes.extend(shape.dbbox() for shape in top.shapes(layer).each())
    if not boxes:
        raise ValueError(f"{path}: the window holds nothing, so it cannot be placed")
    middle_column = int(statistics.median(box.center().x for box in boxes) / width)
    middle_row = int(statistics.median(box.center().y for box in boxes) / height)
    candidates = []
    for column in range(max(middle_column - 2, 0), min(middle_column + 3, columns)):
        for row in range(max(middle_row - 2, 0), min(middle_row + 3, rows)):
            window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            reach = window.enlarged(HALO_UM, HALO_UM)
            touching = sum(1 for box in boxes if box.overlaps(reach))
            candidates.append((touching / len(boxes), column, row))
    candidates.sort(reverse=True)
    held, column, row = candidates[0]
    runner_up = candidates[1][0] if len(candidates) > 1 else 0.0
    if held < 0.95 or runner_up > held - 0.1:
        raise ValueError(f"{path}: no one window is touched by every shape: {held:.1%} in {column}, {row}, "
                         f"{runner_up:.1%} in the next")
    return column, row


def macro_windows(def_path, lef_paths, die_width, die_height, columns, rows):
    """Grid windows that overlap a macro of the DEF, the macros' sizes from their LEFs"""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = None
    boxes = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif len(words) >= 9 and words[0] == "-" and words[2] in sizes and words[4] in ("FIXED", "PLACED"):
                if units is None:
                    raise ValueError(f"{def_path}: a component comes before the units")
                x, y = float(words[6]) / units, float(words[7]) / units
                width, height = sizes[words[2]]
                if words[9] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append(db.DBox(x, y, x + width, y + height))
    if not boxes:
        raise ValueError(f"{def_path}: no component of the macros {sorted(sizes)}")
    width = die_width / columns
    height = die_height / rows
    windows = set()
    for column in range(columns):
        for row in range(rows):
            window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            if any(window.overlaps(box) for box in boxes):
                windows.add((column, row))
    return windows, len(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--json", help="write the windows of each draw here")
    parser.add_argument("--earlier", help="windows of draws on an earlier layout, as --json wrote them")
    parser.add_argument("--changed", help="windows that differ from that layout, from drc_layout_change.py")
    parser.add_argument("--macros-def", help="a DEF whose macros are placed on the grid, to count the windows over them")
    parser.add_argument("--macro-lef", action="append", default=[], help="a LEF that gives macro sizes; repeat for each")
    parser.add_argument("--jobs", type=int, default=1, help="windows placed side by side in this many processes")
    parser.add_argument("draws", nargs="*", help="sign-off output folders of drc runs on this layout")
    args = parser.parse_args()
    columns, rows = args.grid
    total = columns * rows

    covered = set()
    record = {}

    # Windows judged on an earlier layout count where this one is the same
    if bool(args.earlier) != bool(args.changed):
        print("FAIL  --earlier and --changed go together")
        return 1
    if args.earlier:
        with open(args.earlier) as handle:
            earlier = json.load(handle)["draws"]
        with open(args.changed) as handle:
            changed = {tuple(window) for window in json.load(handle)["changed"]}
        for draw, result in earlier.items():
            kept = {tuple(window) for window in result["windows"]} - changed
            covered |= kept
            print(f"{draw} (earlier layout): drc {result['status']}, {len(result['windows'])} windows, "
                  f"{len(kept)} unchanged since, {result['markers']} markers judged")
        print(f"{len(covered)} of {total} windows judged on the earlier layout and unchanged since; "
              f"{len(changed)} windows changed: {sorted(changed)}")
    if not args.draws and not args.earlier:
        print("FAIL  no draw given")
        return 1
    # Read every draw's report and windows first, then place all windows on the grid at once
    draws = []
    for draw in args.draws:
        report_path = os.path.join(draw, "report.json")
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        if check["status"] not in ("pass", "fail"):
            print(f"FAIL  {draw}: drc status {check['status']}")
            return 1
        windows = sorted(glob.glob(os.path.join(draw, "drc", "window*.gds")))
        results = [path[:-4] + ".lyrdb" for path in windows]
        missing = [path for path in results if not os.path.exists(path)]
        if not windows or missing:
            print(f"FAIL  {draw}: {len(windows)} windows, {len(missing)} without a report")
            return 1
        draws.append((draw, report, check, windows))
    tasks = [(path, *args.die, columns, rows) for _, _, _, windows in draws for path in windows]
    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            placed = pool.starmap(window_cell, tasks)
    else:
        placed = [window_cell(*task) for task in tasks]
    placed = dict(zip((task[0] for task in tasks), placed))

    for draw, report, check, windows in draws:
        cells = {placed[path] for path in windows}
        if len(cells) != len(windows):
            print(f"FAIL  {draw}: {len(windows)} windows map to {len(cells)} grid cells")
            return 1
        new = cells - covered
        covered |= cells
        markers = report["figures"].get("drc_violations")
        failed = [item["name"] for item in check["items"] if item["status"] != "pass"]
        print(f"{draw}: drc {check['status']}, {len(cells)} windows, {len(new)} new, {len(covered)} of {total} "
              f"covered, {markers} markers judged{' in ' + ', '.join(failed) if failed else ''}")
        record[draw] = {"windows": sorted(cells), "markers": markers, "status": check["status"], "failed": failed,
                        "stock_markers": report["figures"].get("drc_stock_markers")}

    uncovered = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"covered {len(covered)} of {total} windows; not yet judged: {uncovered}")
    result = {"draws": record, "uncovered": uncovered}
    if args.macros_def:
        over, macros = macro_windows(args.macros_def, args.macro_lef, *args.die, columns, rows)
        drawn = sorted(over & covered)
        never = sorted(over - covered)
        print(f"{len(over)} windows lie over the {macros} macros: {len(drawn)} judged, {len(never)} never drawn: {never}")
        print(f"{total - len(over)} windows lie beside the macros: {len(covered - over)} judged, "
              f"{len(set(uncovered) - over)} never drawn: {sorted(set(uncovered) - over)}")
        result["over_macros"] = sorted(over)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0 if not uncovered else 2


if __name__ == "__main__":
    sys.exit(main())
