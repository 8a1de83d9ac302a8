"""DRC window coverage over several draws"""

import argparse
import collections
import glob
import json
import os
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

    # Each layer that the cut left within one window and its halo votes, by the area of its
    # extent, for the window that holds its centre. Layers kept whole (the die outline,
    # straps, cells that reach in from outside) are wider than that, and a layer with only
    # slivers in the halo has little area.
    votes = collections.Counter()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > width + 2 * HALO_UM or box.height() > height + 2 * HALO_UM:
            continue
        centre = box.center()
        votes[(int(centre.x / width), int(centre.y / height))] += box.area()
    if not votes:
        raise ValueError(f"{path}: no layer lies within one window, so the window cannot be placed")
    (column, row), count = votes.most_common(1)[0]
    if count < 0.6 * sum(votes.values()):
        raise ValueError(f"{path}: the layers disagree on the window: {dict(votes)}")
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: window {column}, {row} lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--json", help="write the windows of each draw here")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()
    columns, rows = args.grid
    total = columns * rows

    covered = set()
    record = {}
    for draw in args.draws:
        report_path = os.path.join(draw, "report.json")
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        if check["status"] != "pass":
            print(f"FAIL  {draw}: drc status {check['status']}")
            return 1
        windows = sorted(glob.glob(os.path.join(draw, "drc", "window*.gds")))
        results = [path[:-4] + ".lyrdb" for path in windows]
        missing = [path for path in results if not os.path.exists(path)]
        if not windows or missing:
            print(f"FAIL  {draw}: {len(windows)} windows, {len(missing)} without a report")
            return 1
        cells = {window_cell(path, *args.die, columns, rows) for path in windows}
        if len(cells) != len(windows):
            print(f"FAIL  {draw}: {len(windows)} windows map to {len(cells)} grid cells")
            return 1
        new = cells - covered
        covered |= cells
        markers = report["figures"].get("drc_violations")
        print(f"{draw}: {len(cells)} windows, {len(new)} new, {len(covered)} of {total} covered, "
              f"{markers} markers judged")
        record[draw] = {"windows": sorted(cells), "markers": markers,
                        "stock_markers": report["figures"].get("drc_stock_markers")}

    uncovered = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"covered {len(covered)} of {total} windows; not yet judged: {uncovered}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"draws": record, "uncovered": uncovered}, handle, indent=1)
    return 0 if not uncovered else 2


if __name__ == "__main__":
    sys.exit(main())
