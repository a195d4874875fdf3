#!/usr/bin/env python3
"""Congestion map of the global route, drawn from the router's guides, as a PNG."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

DIRECTIONS = ("vertical", "horizontal")
MACRO_PREFIX = "RM_IHPSG13_"
MARGIN = 6
BACKGROUND = (0, 0, 0)
DIE_OUTLINE = (200, 200, 200)
MACRO_FILL = (128, 128, 128)
MACRO_OUTLINE = (255, 255, 255)
MARKER = (0, 0, 0)
MARKER_RIM = (255, 255, 255)
SCALE = ((0.0, (15, 25, 95)), (0.4, (20, 125, 100)), (0.8, (245, 215, 40)), (0.99, (240, 135, 30)),
         (1.0, (210, 20, 20)))
BBOX = re.compile(r"\tbbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer \S+$")
COMMENT = re.compile(r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
VIOLATION = re.compile(r"violation type: (Vertical|Horizontal) congestion$")


def fail(message):
    sys.exit(f"congestion_map: {message}")


def parse_layers(entries, gcell):
    layers = {}
    for name, direction, pitch, adjustment in entries:
        if direction not in DIRECTIONS:
            fail(f"layer {name}: direction must be vertical or horizontal, not {direction}")
        try:
            pitch = float(pitch)
            adjustment = float(adjustment)
        except ValueError:
            fail(f"layer {name}: pitch and adjustment must be numbers")
        if pitch <= 0 or not 0 <= adjustment < 1:
            fail(f"layer {name}: pitch must be positive and adjustment in [0, 1)")
        if name in layers:
            fail(f"layer {name} given twice")
        layers[name] = (direction, pitch, adjustment)
    for direction in DIRECTIONS:
        if not sum(capacity for _, _, capacity in tracks(layers, direction, gcell)):
            fail(f"no {direction} layer with capacity is given")
    return layers


def tracks(layers, direction, span):
    # Whole tracks, as the router counts them (capacity 17 = 5 + 12 on Metal2 and Metal4)
    result = []
    for name, (kind, pitch, adjustment) in layers.items():
        if kind == direction:
            count = math.floor(span / pitch + 1e-9)
            result.append((name, count, math.floor(count * (1 - adjustment) + 1e-9)))
    return result


def read_statement(lines, first):
    text = first
    while ";" not in text:
        text += " " + next(lines, ";")
    return text


def read_def(path):
    units = None
    die = None
    placements = []
    in_components = False
    seen_components = False
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                if words[0] == "-":
                    statement = read_statement(lines, line).split()
                    if len(statement) > 2 and statement[2].startswith(MACRO_PREFIX):
                        placements.append(statement)
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    fail(f"{path}: cannot read {line.strip()}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", read_statement(lines, line))
                if len(points) < 2:
                    fail(f"{path}: cannot read the die area")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                in_components = True
                seen_components = True
    if units is None:
        fail(f"{path}: no UNITS")
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{path}: no die area")
    if not seen_components:
        fail(f"{path}: no COMPONENTS")
    return units, die, placements


def find_lef(master, places):
    for place in places:
        if os.path.isdir(place):
            candidate = os.path.join(place, master + ".lef")
            if os.path.isfile(candidate):
                return candidate
        elif os.path.basename(place) == master + ".lef":
            return place
    return None


def macro_size(master, path):
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}: cannot read {line.strip()}")
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", master]:
                break
    fail(f"{path}: no SIZE for {master}")


def place_macros(placements, units, places):
    sizes = {}
    macros = []
    for statement in placements:
        name, master = statement[1], statement[2]
        status = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
        index = status[0] if status else len(statement)
        if len(statement) < index + 6 or statement[index + 1] != "(" or statement[index + 4] != ")":
            fail(f"macro {name} is not placed")
        try:
            x, y = int(statement[index + 2]), int(statement[index + 3])
        except ValueError:
            fail(f"macro {name}: cannot read its place {' '.join(statement[index:index + 6])}")
        orientation = statement[index + 5]
        if master not in sizes:
            path = find_lef(master, places)
            if path is None:
                fail(f"no LEF for {master} in {' '.join(places) or 'the given places'}")
            sizes[master] = macro_size(master, path)
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    return macros


class Grid:
    def __init__(self, die, step):
        self.die = die
        self.step = step
        self.columns = max(1, (die[2] - die[0]) // step)
        self.rows = max(1, (die[3] - die[1]) // step)

    def column(self, x):
        return min(max((x - self.die[0]) // self.step, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.die[1]) // self.step, 0), self.rows - 1)

    def aligned(self, low, high, origin, end):
        return (low - origin) % self.step == 0 and ((high - origin) % self.step == 0 or high == end)


def count_guides(path, grid, layers):
    slots = {}
    for number, (name, (direction, _, _)) in enumerate(layers.items()):
        slots[name] = (number, direction == "vertical")
    cells = grid.columns * grid.rows
    counts = [0] * (len(slots) * cells)
    seen_layers = set()
    left, bottom, right, top = grid.die
    nets = 0
    guides = 0
    state = "name"
    boxes = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    fail(f"{path}:{number}: expected a net name, got {line.strip()!r}")
                state = "open"
            elif state == "open":
                if words != ["("]:
                    fail(f"{path}:{number}: expected '(', got {line.strip()!r}")
                state = "body"
                boxes = []
            elif words == [")"]:
                nets += 1
                guides += len(boxes)
                add_net(boxes, grid, slots, cells, counts)
                state = "name"
            else:
                if len(words) != 5:
                    fail(f"{path}:{number}: cannot read {line.strip()!r}")
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"{path}:{number}: cannot read {line.strip()!r}")
                if x0 >= x1 or y0 >= y1 or x0 < left or y0 < bottom or x1 > right or y1 > top:
                    fail(f"{path}:{number}: box outside the die or empty: {line.strip()}")
                if not grid.aligned(x0, x1, left, right) or not grid.aligned(y0, y1, bottom, top):
                    fail(f"{path}:{number}: box not on the {grid.step}-unit gcell grid: {line.strip()}")
                seen_layers.add(words[4])
                boxes.append((grid.column(x0), grid.row(y0), grid.column(x1 - 1), grid.row(y1 - 1), words[4]))
    if state != "name":
        fail(f"{path}: ends inside a net, so it is truncated")
    if not guides:
        fail(f"{path}: no guides")
    missing = [name for name in layers if name not in seen_layers]
    if missing:
        fail(f"{path}: no guides on {' '.join(missing)}")
    return nets, guides, counts


def add_net(boxes, grid, slots, cells, counts):
    # A net uses the gcell edges that its boxes span, once per layer however the boxes overlap.
    # Edge (i, j) joins gcell (i, j) to the gcell above on vertical layers and to the one on
    # the right on horizontal layers, as in the router's report. Pin and via stacks span no edge.
    used = set()
    for i0, j0, i1, j1, layer in boxes:
        slot = slots.get(layer)
        if slot is None:
            continue
        number, vertical = slot
        base = number * cells
        if vertical:
            for j in range(j0, j1):
                row = base + j * grid.columns
                used.update(range(row + i0, row + i1 + 1))
        elif i1 > i0:
            for j in range(j0, j1 + 1):
                row = base + j * grid.columns
                used.update(range(row + i0, row + i1))
    for key in used:
        counts[key] += 1


def read_report(path, grid, units):
    marks = []
    direction = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            violation = VIOLATION.match(line)
            if violation:
                if direction is not None:
                    fail(f"{path}:{number}: the block above has no bbox")
                direction = violation.group(1).lower()
                continue
            if direction is None:
                fail(f"{path}:{number}: cannot read {line!r}")
            if line.startswith("\tsrcs: "):
                continue
            if COMMENT.match(line):
                continue
            bbox = BBOX.match(line)
            if not bbox:
                fail(f"{path}:{number}: cannot read {line!r}")
            x0, y0, x1, y1 = (round(float(value) * units) for value in bbox.groups())
            left, bottom, right, top = grid.die
            if not (left <= x0 < x1 <= right and bottom <= y0 < y1 <= top):
                fail(f"{path}:{number}: bbox outside the die: {line.strip()}")
            marks.append((grid.column((x0 + x1) // 2), grid.row((y0 + y1) // 2), direction))
            direction = None
    if direction is not None:
        fail(f"{path}: the last block has no bbox")
    return marks


def colour(ratio):
    if ratio >= SCALE[-1][0]:
        return SCALE[-1][1]
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio < high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


class Picture:
    def __init__(self, die, width):
        self.die = die
        self.scale = (width - 2 * MARGIN) / (die[2] - die[0])
        self.width = width
        self.height = round((die[3] - die[1]) * self.scale) + 2 * MARGIN
        self.rows = [bytearray(bytes(BACKGROUND) * width) for _ in range(self.height)]

    def pixel_x(self, x):
        return MARGIN + round((x - self.die[0]) * self.scale)

    def pixel_y(self, y):
        return self.height - 1 - MARGIN - round((y - self.die[1]) * self.scale)

    def fill(self, px0, py0, px1, py1, rgb):
        px0, px1 = max(px0, 0), min(px1, self.width - 1)
        py0, py1 = max(py0, 0), min(py1, self.height - 1)
        if px0 > px1:
            return
        span = bytes(rgb) * (px1 - px0 + 1)
        for py in range(py0, py1 + 1):
            self.rows[py][3 * px0:3 * (px1 + 1)] = span

    def frame(self, px0, py0, px1, py1, rgb):
        self.fill(px0, py0, px1, py0, rgb)
        self.fill(px0, py1, px1, py1, rgb)
        self.fill(px0, py0, px0, py1, rgb)
        self.fill(px1, py0, px1, py1, rgb)

    def box(self, x0, y0, x1, y1):
        return self.pixel_x(x0), self.pixel_y(y1), self.pixel_x(x1) - 1, self.pixel_y(y0) - 1

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as target:
            target.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
                target.write(struct.pack(">I", len(data)) + kind + data)
                target.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def draw(picture, grid, ratios, macros, marks):
    left, bottom = grid.die[0], grid.die[1]
    palette = {}
    cell_colours = []
    for ratio in ratios:
        key = min(int(ratio * 1000), 1000)
        if key not in palette:
            palette[key] = bytes(colour(key / 1000))
        cell_colours.append(palette[key])

    # Gcells
    inner_left, inner_right = picture.pixel_x(grid.die[0]), picture.pixel_x(grid.die[2])
    inner_top, inner_bottom = picture.pixel_y(grid.die[3]), picture.pixel_y(grid.die[1])
    columns = [grid.column(left + int((px - MARGIN + 0.5) / picture.scale))
               for px in range(inner_left, inner_right)]
    for py in range(inner_top + 1, inner_bottom + 1):
        row = grid.row(bottom + int((picture.height - 1 - MARGIN - py + 0.5) / picture.scale))
        base = row * grid.columns
        picture.rows[py][3 * inner_left:3 * inner_right] = b"".join(cell_colours[base + i] for i in columns)

    # Macros and die
    for macro in macros:
        px0, py0, px1, py1 = picture.box(*macro)
        picture.fill(px0, py0, px1, py1, MACRO_FILL)
        picture.frame(px0, py0, px1, py1, MACRO_OUTLINE)
    picture.frame(inner_left - 1, inner_top, inner_right, inner_bottom + 1, DIE_OUTLINE)

    # Overflow marks: black squares three gcells wide, rimmed in white to show on dark gcells.
    # Squares are painted whole and their insides restored after, so that a cluster of marks
    # gets one outline instead of a tangle of overlapping frames.
    half = max(5, round(1.5 * grid.step * picture.scale))
    centres = []
    for column, row, _ in marks:
        x = left + (column + 0.5) * grid.step
        y = bottom + (row + 0.5) * grid.step
        centres.append((picture.pixel_x(x), picture.pixel_y(y)))
    underneath = [bytes(row) for row in picture.rows]
    for px, py in centres:
        picture.fill(px - half - 1, py - half - 1, px + half + 1, py + half + 1, MARKER_RIM)
    for px, py in centres:
        picture.fill(px - half, py - half, px + half, py + half, MARKER)
    inside = half - 2
    for px, py in centres:
        for y in range(max(py - inside, 0), min(py + inside, picture.height - 1) + 1):
            start, end = 3 * max(px - inside, 0), 3 * (min(px + inside, picture.width - 1) + 1)
            picture.rows[y][start:end] = underneath[y][start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF file or folder of them")
    parser.add_argument("--layer", action="append", nargs=4, required=True,
                        metavar=("NAME", "DIRECTION", "PITCH", "ADJUSTMENT"))
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.guide, arguments.def_file, arguments.report] + arguments.lef:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if arguments.width < 2 * MARGIN + 10:
        fail(f"width {arguments.width} is too small")
    layers = parse_layers(arguments.layer, arguments.gcell)

    units, die, placements = read_def(arguments.def_file)
    macros = place_macros(placements, units, arguments.lef)
    step = round(arguments.gcell * units)
    grid = Grid(die, step)
    nets, guides, counts = count_guides(arguments.guide, grid, layers)
    marks = read_report(arguments.report, grid, units)

    # Demand against nominal capacity
    cells = grid.columns * grid.rows
    demand = {direction: [0] * cells for direction in DIRECTIONS}
    for slot, (direction, _, _) in enumerate(layers.values()):
        total = demand[direction]
        for index, count in enumerate(counts[slot * cells:(slot + 1) * cells]):
            total[index] += count

    # The last column and row reach the die edge and hold more tracks.
    widths = [step] * (grid.columns - 1) + [die[2] - die[0] - (grid.columns - 1) * step]
    heights = [step] * (grid.rows - 1) + [die[3] - die[1] - (grid.rows - 1) * step]
    vertical = [sum(capacity for _, _, capacity in tracks(layers, "vertical", width / units))
                for width in widths]
    horizontal = [sum(capacity for _, _, capacity in tracks(layers, "horizontal", height / units))
                  for height in heights]
    if not all(vertical + horizontal):
        fail("a gcell row or column has no capacity")
    capacity = {"vertical": [vertical[index % grid.columns] for index in range(cells)],
                "horizontal": [horizontal[index // grid.columns] for index in range(cells)]}
    ratio = {direction: [count / limit for count, limit in zip(demand[direction], capacity[direction])]
             for direction in DIRECTIONS}
    worst = [max(pair) for pair in zip(ratio["vertical"], ratio["horizontal"])]

    picture = Picture(die, arguments.width)
    draw(picture, grid, worst, macros, marks)
    picture.write(arguments.out)

    # Summary
    print(f"gcell grid {grid.columns} x {grid.rows} of {arguments.gcell:g} um, {nets} nets, {guides} guides, "
          f"{len(macros)} macros")
    for direction in DIRECTIONS:
        layer_tracks = tracks(layers, direction, arguments.gcell)
        parts = ", ".join(f"{name} {count} tracks -> {limit}" for name, count, limit in layer_tracks)
        total = sum(limit for _, _, limit in layer_tracks)
        print(f"nominal {direction} capacity {total} per gcell edge ({parts})")
    print("guide demand on each gcell's upper and right edges against nominal capacity,"
          " blockages not subtracted:")
    for direction in DIRECTIONS:
        above_80 = sum(1 for value in ratio[direction] if value > 0.8)
        above_100 = sum(1 for value in ratio[direction] if value > 1.0)
        print(f"  {direction:10s} above 80%: {100 * above_80 / cells:.2f}% of gcells ({above_80}), "
              f"above 100%: {100 * above_100 / cells:.2f}% ({above_100})")
    peak = max(range(cells), key=worst.__getitem__)
    column, row = peak % grid.columns, peak // grid.columns
    x0 = (die[0] + column * step) / units
    y0 = (die[1] + row * step) / units
    x1 = (die[2] if column == grid.columns - 1 else die[0] + (column + 1) * step) / units
    y1 = (die[3] if row == grid.rows - 1 else die[1] + (row + 1) * step) / units
    direction = "vertical" if ratio["vertical"][peak] >= ratio["horizontal"][peak] else "horizontal"
    side = "upper" if direction == "vertical" else "right"
    print(f"worst gcell ({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f}) um: {side} edge "
          f"{demand[direction][peak]} of {capacity[direction][peak]} ({100 * worst[peak]:.0f}%)")
    spots = {(column, row) for column, row, _ in marks}
    by_direction = ", ".join(f"{direction} {sum(1 for mark in marks if mark[2] == direction)}"
                             for direction in DIRECTIONS)
    print(f"overflow gcells in the router's report, marked: {len(spots)} ({by_direction})")
    print(f"wrote {arguments.out} ({picture.width} x {picture.height} px)")


if __name__ == "__main__":
    main()
