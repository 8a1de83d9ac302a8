#!/usr/bin/env python3
"""Routing congestion map"""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np


def read_settings(path, names):
    values = {}
    for line in open(path):
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] == "set" and words[1] in names:
            values[words[1]] = words[2].strip().strip("{}").split()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"error: {', '.join(missing)} not set in {path}")
    return values


def read_lef_layers(path):
    directions = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1].rstrip(";").strip()
        elif layer and words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return directions


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        in_obs = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "obs": set()}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["OBS"]:
                in_obs = True
            elif name and in_obs and words[:1] == ["LAYER"]:
                macros[name]["obs"].add(words[1])
            elif name and in_obs and words[:1] == ["END"]:
                in_obs = False
    return macros


def read_def(path, macros):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)].append((int(start), int(count), int(step)))
    placed = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in macros:
            width, height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            placed.append((name, master, box))
    blockages = defaultdict(list)
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if section:
        for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(0)):
            blockages[layer].append(tuple(int(v) for v in (x0, y0, x1, y1)))
    return units, die, tracks, placed, blockages


def read_guides(path):
    guides = []
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            guides.append((net, int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return guides


def read_overflow(path):
    boxes = []
    if not path:
        return boxes
    if not os.path.exists(path):
        # The router writes its report only where some gcell overflows.
        print(f"No congestion report {path}: no gcell overflowed")
        return boxes
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def colour(values):
    """Blue through green and yellow to red for 0 to 1, magenta above."""
    stops = np.array([[0.0, 20, 20, 90], [0.5, 30, 160, 60], [0.8, 240, 220, 40], [1.0, 230, 40, 30]])
    clipped = np.clip(values, 0.0, 1.0)
    rgb = np.stack([np.interp(clipped, stops[:, 0], stops[:, i]) for i in (1, 2, 3)], axis=-1)
    rgb[values > 1.0] = (255, 0, 255)
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="layout settings, for the layer range and adjustments")
    parser.add_argument("--report", help="congestion report of the router, for the overflow marks")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    settings = read_settings(args.settings, ("signal_layers", "groute_adjustments"))
    shares = settings["groute_adjustments"]
    adjustment = {}
    for layers, share in zip(shares[0::2], shares[1::2]):
        first, last = (int(name[1:]) for name in (layers.split("-") * 2)[:2])
        for index in range(first, last + 1):
            adjustment[f"M{index}"] = float(share)
    directions = read_lef_layers(args.tech_lef)
    macros = read_lef_macros(args.macro_lef)
    units, die, tracks, placed, blockages = read_def(args.def_file, macros)
    print(f"Read {args.def_file}: {len(placed)} macros")
    guides = read_guides(args.guide)
    if not guides:
        sys.exit(f"error: no route guides in {args.guide}")
    print(f"Read {args.guide}: {len(guides)} guides")

    low, high = (int(name[1:]) for name in settings["signal_layers"][0].split("-"))
    layers = [f"M{index}" for index in range(low, high + 1)]

    # Gcell grid from the guides' smallest boxes
    sizes = defaultdict(int)
    for _, x0, y0, x1, y1, _ in guides:
        sizes[min(x1 - x0, y1 - y0)] += 1
    gcell = max(sizes, key=sizes.get)
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)
    print(f"Gcells of {gcell / units:.3f} um, {columns} x {rows}")

    # Capacity: tracks in each gcell, less blockages, macros and the router's adjustment
    capacity = {}
    for layer in layers:
        horizontal = directions.get(layer) == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        if not tracks.get((layer, axis)):
            sys.exit(f"error: no {axis} tracks on {layer} in {args.def_file}")
        span = rows if horizontal else columns
        counts = np.zeros(span)
        for start, count, step in tracks[(layer, axis)]:
            positions = start + step * np.arange(count)
            np.add.at(counts, np.minimum(positions // gcell, span - 1), 1)
        grid = np.tile(counts[:, None], (1, columns)) if horizontal else np.tile(counts[None, :], (rows, 1))
        grid = grid.astype(float)
        for x0, y0, x1, y1 in blockages.get(layer, []):
            if horizontal or y1 - y0 < gcell:
                continue
            for start, count, step in tracks[(layer, axis)]:
                positions = start + step * np.arange(count)
                covered = positions[(positions >= x0) & (positions <= x1)]
                np.subtract.at(grid, (slice(y0 // gcell, -(-y1 // gcell)), np.minimum(covered // gcell, columns - 1)), 1)
        for _, master, (x0, y0, x1, y1) in placed:
            if layer in macros[master]["obs"]:
                grid[y0 // gcell:-(-y1 // gcell), x0 // gcell:-(-x1 // gcell)] = 0
        capacity[layer] = np.maximum(grid, 0) * (1.0 - adjustment.get(layer, 0.0))

    # Demand: nets crossing each gcell on each layer
    demand = {layer: np.zeros((rows, columns)) for layer in layers}
    seen = set()
    for net, x0, y0, x1, y1, layer in guides:
        if layer not in demand:
            continue
        for row in range(y0 // gcell, max(y0 // gcell + 1, -(-y1 // gcell))):
            for column in range(x0 // gcell, max(x0 // gcell + 1, -(-x1 // gcell))):
                key = (net, layer, row, column)
                if key not in seen:
                    seen.add(key)
                    demand[layer][min(row, rows - 1), min(column, columns - 1)] += 1

    ratios = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        chosen = [layer for layer in layers if directions.get(layer) == direction]
        used = sum(demand[layer] for layer in chosen)
        room = sum(capacity[layer] for layer in chosen)
        ratio = np.where(room > 0, used / np.maximum(room, 1e-9), np.where(used > 0, 2.0, 0.0))
        ratios.append(ratio)
        print(f"{direction.lower():10s} layers {' '.join(chosen)}: mean use {used.sum() / max(room.sum(), 1):.1%}, "
              f"gcells over 90% {np.mean(ratio > 0.9):.1%}, over 100% {np.mean(ratio > 1.0):.1%}")
    for layer in layers:
        total = capacity[layer].sum()
        print(f"  {layer}: {demand[layer].sum() / max(total, 1):.1%} of adjusted capacity")
    heat = np.maximum(*ratios)

    # Draw, north up, with macro outlines and the router's overflow marks
    image = colour(heat[::-1, :])
    image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)
    height = image.shape[0]

    def outline(x0, y0, x1, y1, rgb):
        left, right = int(x0 / gcell * args.scale), int(x1 / gcell * args.scale)
        top, bottom = height - int(y1 / gcell * args.scale), height - int(y0 / gcell * args.scale)
        left, right = max(left, 0), min(right, image.shape[1] - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        image[top, left:right + 1] = rgb
        image[bottom, left:right + 1] = rgb
        image[top:bottom + 1, left] = rgb
        image[top:bottom + 1, right] = rgb

    for _, _, box in placed:
        outline(*box, (255, 255, 255))
    overflow = read_overflow(args.report)
    for x0, y0, x1, y1 in overflow:
        outline(x0 * units, y0 * units, x1 * units, y1 * units, (255, 255, 255))
    write_png(args.png, image)
    print(f"Marked {len(overflow)} overflowing gcells from the router's report")
    print(f"Wrote {args.png}")


if __name__ == "__main__":
    main()
