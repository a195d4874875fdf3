#!/usr/bin/env python3
"""Placement density of a placed DEF, as a PNG and a table by floorplan region."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
from congestion_map import Picture, colour  # noqa: E402

MACRO_PREFIX = "RM_IHPSG13_"
MACRO_FILL = (128, 128, 128)
MACRO_OUTLINE = (255, 255, 255)
DIE_OUTLINE = (200, 200, 200)


def fail(message):
    sys.exit(f"density map: FAIL {message}")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-masters", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=4.0, help="keep-out round each macro in um")
    parser.add_argument("--west-halo", type=float, default=20.0, help="keep-out west of each macro in um")
    parser.add_argument("--engine", nargs="+", default=["u_state_", "u_coef_"], help="engine macro name prefixes")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--label", required=True, help="the run and stage")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in args.macro_masters:
        own = os.path.join(platform, master + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    for path in lefs:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    cells = check_floorplan.read_lef(lefs)
    layout = check_floorplan.read_def(args.def_file)
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]

    macros, placed = {}, []
    for name, component in layout["components"].items():
        if component["status"] == "UNPLACED":
            fail(f"{name} is not placed")
        if component["master"] not in cells:
            fail(f"{name}'s cell {component['master']} has no LEF view")
        box = check_floorplan.box_of(component, cells)
        if component["master"].startswith(MACRO_PREFIX):
            macros[name] = box
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            placed.append(box)
    if not macros or not placed:
        fail(f"{args.def_file} has no macros or no placed cells")

    # Areas that no cell may take: macros with their halos, and hard placement blockages
    keepouts = [(x0 - args.west_halo, y0 - args.halo, x1 + args.halo, y1 + args.halo) for x0, y0, x1, y1 in macros.values()]
    keepouts += [box for kind, box in layout["blockages"] if kind == "hard"]

    def free_area(region, keepouts=keepouts, step=2.0):
        area = (region[2] - region[0]) * (region[3] - region[1])
        # Keep-outs may overlap one another; sample them on a fine grid so that no area counts twice
        blocked = 0
        x = region[0] + step / 2
        while x < region[2]:
            y = region[1] + step / 2
            while y < region[3]:
                if any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keepouts):
                    blocked += 1
                y += step
            x += step
        return max(area - blocked * step * step, 0.0)

    def cell_area(region):
        return sum(overlap(region, box) for box in placed)

    # Regions of the floorplan, from the macro column
    column_west = min(box[0] for box in macros.values()) - args.west_halo
    column_bottom = min(box[1] for box in macros.values()) - args.halo
    engine = [box for name, box in macros.items() if name.startswith(tuple(args.engine))]
    if not engine:
        fail("no engine macro matches " + " ".join(args.engine))
    engine_top = max(box[3] for box in engine) + args.halo
    core = (die[0] + 10.08, die[1] + 11.34, die[2] - 10.08, die[3] - 11.34)
    regions = [
        ("field west of the engine's sandwiches", (core[0], column_bottom, column_west, engine_top)),
        ("field west of the microphonics", (core[0], engine_top, column_west, core[3])),
        ("field under the column", (core[0], core[1], core[2], column_bottom)),
        ("channels of the column", (column_west, column_bottom, core[2], core[3])),
        ("whole core", core),
    ]
    print(f"Placement density by region: {args.label}")
    print(f"{'region':40} {'free mm2':>9} {'cells mm2':>9} {'density':>8}")
    for name, region in regions:
        if region[2] <= region[0] or region[3] <= region[1]:
            print(f"{name:40} {'-':>9} {'-':>9} {'empty':>8}")
            continue
        free, used = free_area(region), cell_area(region)
        density = used / free if free else 0.0
        print(f"{name:40} {free / 1e6:9.3f} {used / 1e6:9.3f} {100 * density:7.1f}%")

    # Density map, one bin a square of the given size
    picture = Picture(die, args.width)
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    used = [0.0] * (columns * rows)
    for box in placed:
        for column in range(int((box[0] - die[0]) / args.bin), int((box[2] - die[0]) / args.bin) + 1):
            for row in range(int((box[1] - die[1]) / args.bin), int((box[3] - die[1]) / args.bin) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    bin_box = (die[0] + column * args.bin, die[1] + row * args.bin,
                               die[0] + (column + 1) * args.bin, die[1] + (row + 1) * args.bin)
                    used[row * columns + column] += overlap(bin_box, box)
    dense, counted = 0, 0
    for row in range(rows):
        for column in range(columns):
            bin_box = (die[0] + column * args.bin, die[1] + row * args.bin,
                       min(die[0] + (column + 1) * args.bin, die[2]), min(die[1] + (row + 1) * args.bin, die[3]))
            area = (bin_box[2] - bin_box[0]) * (bin_box[3] - bin_box[1])
            near = [k for k in keepouts if overlap(bin_box, k) > 0]
            free = free_area(bin_box, near, 4.0) if near else area
            ratio = used[row * columns + column] / free if free > 0.05 * area else 0.0
            # Bins mostly under keep-outs hold taps and ties in the gaps, and stay out of the count
            if free > 0.5 * area:
                counted += 1
                dense += ratio > 0.7
            picture.fill(*picture.box(*bin_box), colour(min(ratio, 1.0)))
    for box in macros.values():
        px0, py0, px1, py1 = picture.box(*box)
        picture.fill(px0, py0, px1, py1, MACRO_FILL)
        picture.frame(px0, py0, px1, py1, MACRO_OUTLINE)
    picture.frame(*picture.box(*die), DIE_OUTLINE)
    picture.write(args.png)
    print(f"density map: {columns} by {rows} bins of {args.bin:g} um, {dense} of {counted} open bins above 70%, "
          f"written to {args.png}")


if __name__ == "__main__":
    main()
