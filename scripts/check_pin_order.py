#!/usr/bin/env python3
"""Pin order check"""

import argparse
import csv
import re
import sys

BANDS = 32
CONTAINERS = 32
SLOTS = 16
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M3", "M5"}, "south": {"M3", "M5"}}
SIDES = [(r"hv_", "west"), (r"flit_", "east"), (r"s_axi_", "north"), (r"cfg_clk$", "north"),
         (r"cfg_rst_n$", "north"), (r"clk$", "south"), (r"rst_n$", "south"), (r"scan_", "south")]
PROFILE_MASTER = "fakeram7_64x256"
MIDDLE_SHARE = 0.10
CSV_HEADER = ["port", "direction", "edge", "layer", "x_um", "y_um", "order", "band"]

# DEF orientations as maps of a point relative to the placement
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name, direction, layer, rect):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.rect = rect
        self.edge = None
        self.x2 = rect[0] + rect[2]
        self.y2 = rect[1] + rect[3]
        self.band = band_of(name)

    def along(self):
        return self.y2 if self.edge in ("west", "east") else self.x2


def band_of(name):
    match = re.fullmatch(r"(hv_data|flit_data)\[(\d+)\]", name)
    if not match:
        return None
    bit = int(match.group(2))
    if match.group(1) == "flit_data" and bit >= SLOTS * BANDS:
        return None
    return bit % BANDS


def statements(lines, start, end):
    """Yield the statements of a DEF section as token lists, with the line they start on."""
    tokens = []
    first = None
    for number, line in lines:
        if line.strip() == end:
            if tokens:
                raise ParseError(f"line {first}: statement not closed before {end}")
            return
        for token in line.split():
            if first is None:
                first = number
            if token == ";":
                yield first, tokens
                tokens = []
                first = None
            else:
                tokens.append(token)
    raise ParseError(f"no {end} after {start}")


def point(tokens, index, number):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError(f"line {number}: expected ( x y ) at {' '.join(tokens[index:index + 4])}")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise ParseError(f"line {number}: coordinates {tokens[index + 1]} {tokens[index + 2]} are not integers")


def read_def(path, masters):
    """Read the die, the macros and the pins of a DEF, which must come before END PINS."""
    die = None
    units = None
    macros = []
    pins = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";":
                    raise ParseError(f"line {number}: cannot read {line.strip()}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                coords = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(coords) != 2:
                    raise ParseError(f"line {number}: the die must be a rectangle")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in coords]
                die = (x0, y0, x1, y1)
            elif words[0] == "COMPONENTS":
                for first, tokens in statements(lines, "COMPONENTS", "END COMPONENTS"):
                    if tokens[0] != "-" or len(tokens) < 3:
                        raise ParseError(f"line {first}: cannot read component {' '.join(tokens[:4])}")
                    master = tokens[2]
                    if master not in masters:
                        continue
                    if "FIXED" in tokens:
                        index = tokens.index("FIXED")
                    elif "PLACED" in tokens:
                        index = tokens.index("PLACED")
                    else:
                        raise ParseError(f"line {first}: macro {tokens[1]} is not placed")
                    x, y = point(tokens, index + 1, first)
                    orient = tokens[index + 5]
                    if orient not in ORIENT:
                        raise ParseError(f"line {first}: orientation {orient} of {tokens[1]}")
                    macros.append((tokens[1], master, x, y, orient))
            elif words[0] == "PINS":
                for first, tokens in statements(lines, "PINS", "END PINS"):
                    pin = read_pin(tokens, first)
                    if pin is not None:
                        if pin.name in pins:
                            raise ParseError(f"line {first}: pin {pin.name} given twice")
                        pins[pin.name] = pin
                break
    if units is None or die is None:
        raise ParseError("no UNITS or DIEAREA before the pins")
    if not pins:
        raise ParseError("no PINS section")
    return units, die, macros, pins


def read_pin(tokens, number):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ParseError(f"line {number}: cannot read pin {' '.join(tokens[:4])}")
    name = tokens[1]
    fields = {}
    layers = []
    places = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"line {number}: pin {name}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            fields[keyword] = tokens[index + 2]
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            fields[keyword] = fields.get(keyword, 0) + 1
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2]
            low = point(tokens, index + 3, number)
            high = point(tokens, index + 7, number)
            layers.append((layer, low, high))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            places.append((point(tokens, index + 2, number), tokens[index + 6]))
            index += 7
        else:
            raise ParseError(f"line {number}: pin {name}: cannot read + {keyword}")
    if fields.get("USE") in ("POWER", "GROUND"):
        return None
    if fields.get("PORT", 0) > 1 or len(layers) != 1 or len(places) != 1:
        raise ParseError(f"line {number}: pin {name} has {len(layers)} shapes and {len(places)} placements, "
                         "expected one each")
    layer, low, high = layers[0]
    (x, y), orient = places[0]
    if orient not in ORIENT:
        raise ParseError(f"line {number}: pin {name}: orientation {orient}")
    corners = [ORIENT[orient](*low), ORIENT[orient](*high)]
    rect = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))
    return Pin(name, fields.get("DIRECTION", ""), layer, rect)


def macro_sizes_from(paths):
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                if len(words) != 5 or words[2] != "BY":
                    raise ParseError(f"{path} line {number}: cannot read {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ParseError("no macro sizes in the macro views")
    return sizes


class Checks:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def check(self, passed, message, problems=()):
        self.count += 1
        problems = list(problems)
        if problems:
            more = f" and {len(problems) - 5} more" if len(problems) > 5 else ""
            message += ": " + ", ".join(problems[:5]) + more
        print(f"{'pass' if passed else 'FAIL'}  {message}", flush=True)
        if not passed:
            self.failures += 1


def um(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--macro-lef", action="append", required=True, help="view of a macro, for its size")
    parser.add_argument("--csv", help="pin table to compare with the layout")
    args = parser.parse_args()
    checks = Checks()

    # Read the layout
    try:
        print(f"Reading {', '.join(args.macro_lef)}", flush=True)
        sizes = macro_sizes_from(args.macro_lef)
        print(f"Reading the pins of {args.def_file}", flush=True)
        units, die, placements, pins = read_def(args.def_file, set(sizes))
    except (OSError, ParseError, IndexError, ValueError) as error:
        checks.check(False, f"layout read: {error}")
        print("check_pin_order: the layout cannot be read, nothing else was checked")
        return 1
    macros = []
    for name, master, x, y, orient in placements:
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append((name, master, (x, y, x + width, y + height)))
    checks.check(len(macros) > 0, f"layout read: {len(pins)} signal pins and {len(macros)} macros")
    x0, y0, x1, y1 = die

    # Sides and layers
    wrong_side = []
    wrong_layer = []
    for pin in pins.values():
        rx0, ry0, rx1, ry1 = pin.rect
        pin.edge = ("west" if rx0 <= x0 else "east" if rx1 >= x1 else
                    "south" if ry0 <= y0 else "north" if ry1 >= y1 else "inside")
        expected = next((side for pattern, side in SIDES if re.match(pattern, pin.name)), None)
        if expected is None:
            wrong_side.append(f"{pin.name} has no side in the plan")
        elif pin.edge != expected:
            wrong_side.append(f"{pin.name} on {pin.edge}, expected {expected}")
        if pin.edge in EDGE_LAYERS and pin.layer not in EDGE_LAYERS[pin.edge]:
            wrong_layer.append(f"{pin.name} on {pin.layer}")
    checks.check(not wrong_side, "every port on the side of the plan", wrong_side)
    checks.check(not wrong_layer, "west and east pins on M4 or M6, north and south pins on M3 or M5", wrong_layer)

    # Members of each band
    edge_pins = {edge: sorted((p for p in pins.values() if p.edge == edge), key=lambda p: (p.along(), p.name))
                 for edge in EDGE_LAYERS}
    members = {"west": {}, "east": {}}
    absent = []
    for band in range(BANDS):
        for edge, bus, count in (("west", "hv_data", CONTAINERS), ("east", "flit_data", SLOTS)):
            names = [f"{bus}[{BANDS * index + band}]" for index in range(count)]
            absent += [name for name in names if name not in pins]
            members[edge][band] = [pins[name] for name in names if name in pins]
    checks.check(not absent, f"every bit of the {BANDS} bands is a port", absent)
    if absent:
        print(f"check_pin_order: {checks.failures} of {checks.count} checks failed, the bands were not checked")
        return 1

    # Bands together, in order and above the macros
    scattered = []
    out_of_order = []
    for edge in ("west", "east"):
        previous_top = None
        for band in range(BANDS):
            group = members[edge][band]
            low = min(p.y2 for p in group)
            high = max(p.y2 for p in group)
            intruders = [p.name for p in edge_pins[edge] if low <= p.y2 <= high and p.band != band]
            if intruders:
                scattered.append(f"{edge} band {band} holds {', '.join(intruders[:3])}")
            if previous_top is not None and low <= previous_top:
                out_of_order.append(f"{edge} band {band} not above band {band - 1}")
            previous_top = high
    macro_top = max(rect[3] for _, _, rect in macros)
    band_bottom = min(p.rect[1] for edge in ("west", "east") for p in members[edge][0])
    checks.check(not scattered, "each band holds bit j of every container or slot and no other pin", scattered)
    checks.check(not out_of_order and band_bottom >= macro_top,
                 f"band j above band j-1 on both edges, band 0 from y {um(band_bottom, units)}, "
                 f"not below the top of the macro rows at {um(macro_top, units)}", out_of_order)

    # East bands at the height of the west bands
    misaligned = []
    for band in range(BANDS):
        low = min(p.y2 for p in members["west"][band])
        high = max(p.y2 for p in members["west"][band])
        misaligned += [f"{p.name} at y {um(p.y2 / 2, units)}" for p in members["east"][band]
                       if not low <= p.y2 <= high]
    checks.check(not misaligned, "every east pin of band j within the height of west band j", misaligned)

    # Ports below the bands
    profile_rows = [rect for _, master, rect in macros if master == PROFILE_MASTER]
    west_floor = min(p.y2 for p in members["west"][0])
    east_floor = min(p.y2 for p in members["east"][0])
    misplaced = []
    if not profile_rows:
        misplaced.append(f"no {PROFILE_MASTER} macro")
    else:
        profile_low = min(rect[1] for rect in profile_rows)
        profile_high = max(rect[3] for rect in profile_rows)
        for pin in pins.values():
            if re.match(r"hv_(meta|valid)", pin.name) and not (
                    pin.y2 < west_floor and 2 * profile_low <= pin.y2 <= 2 * profile_high):
                misplaced.append(f"{pin.name} at y {um(pin.y2 / 2, units)}")
    for pin in pins.values():
        if pin.name.startswith("flit_") and pin.band is None and pin.y2 >= east_floor:
            misplaced.append(f"{pin.name} at y {um(pin.y2 / 2, units)}")
    checks.check(not misplaced, "hv_meta and hv_valid below west band 0 beside the profile macros, "
                 "flit headers and flit_valid below east band 0", misplaced)

    # North and south groups in the middle of their edges
    off_middle = []
    for edge in ("north", "south"):
        group = edge_pins[edge]
        if not group:
            off_middle.append(f"no pins on the {edge} edge")
            continue
        middle = (min(p.x2 for p in group) + max(p.x2 for p in group)) / 4
        offset = abs(middle - (x0 + x1) / 2)
        print(f"      {edge} group middle at x {um(middle, units)}, {um(offset, units)} um from the edge's middle")
        if offset > MIDDLE_SHARE * (x1 - x0):
            off_middle.append(f"{edge} group {um(offset, units)} um off the middle")
    checks.check(not off_middle, f"north and south groups within {MIDDLE_SHARE:.0%} of the width of their edge's middle",
                 off_middle)

    # Pin table against the layout
    if args.csv:
        problems = compare_table(args.csv, pins, edge_pins, units)
        checks.check(not problems, f"pin table {args.csv} gives every port as the layout places it", problems)

    if checks.failures:
        print(f"check_pin_order: {checks.failures} of {checks.count} checks failed")
        return 1
    print(f"check_pin_order: all {checks.count} checks passed")
    return 0


def compare_table(path, pins, edge_pins, units):
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [str(error)]
    if not lines or not lines[0].startswith("# "):
        problems.append("no comment line naming the source")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != CSV_HEADER:
        return problems + [f"header is not {','.join(CSV_HEADER)}"]
    order = {p.name: index for edge in edge_pins for index, p in enumerate(edge_pins[edge], 1)}
    seen = set()
    for number, row in enumerate(rows[1:], 3):
        if len(row) != len(CSV_HEADER):
            problems.append(f"line {number} has {len(row)} fields")
            continue
        name, direction, edge, layer, x_text, y_text, index, band = row
        if name in seen or name not in pins:
            problems.append(f"line {number}: {name} {'repeated' if name in seen else 'is no port'}")
            continue
        seen.add(name)
        pin = pins[name]
        try:
            x = float(x_text) * units
            y = float(y_text) * units
        except ValueError:
            problems.append(f"line {number}: position {x_text} {y_text}")
            continue
        expected_band = "" if pin.band is None else str(pin.band)
        if (direction != pin.direction.lower() or edge != pin.edge or layer != pin.layer
                or abs(2 * x - pin.x2) > 0.2 or abs(2 * y - pin.y2) > 0.2
                or index != str(order[name]) or band != expected_band):
            problems.append(f"{name} as {edge} {layer} {x_text} {y_text} #{index} band {band or '-'}")
    problems += [f"{name} missing" for name in sorted(set(pins) - seen)]
    return problems


if __name__ == "__main__":
    sys.exit(main())
