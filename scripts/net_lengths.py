#!/usr/bin/env python3
"""Routed length of each net whose name matches a pattern, by layer, from a DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pattern", required=True, help="a regular expression for the net names")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    pattern = re.compile(args.pattern)
    lengths = {}
    for block in text[start:end].split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or not pattern.fullmatch(match.group(1).replace("\\", "")):
            continue
        by_layer = defaultdict(float)
        vias = 0
        for element in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = element.split()
            points = POINT.findall(element)
            if len(points) == 2 and "RECT" not in element:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                by_layer[words[0]] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
            if re.search(r"\)\s+Via\w+", element):
                vias += 1
        lengths[match.group(1).replace("\\", "")] = (by_layer, vias)
    if not lengths:
        sys.exit(f"net lengths: no net of {args.def_file} matches {args.pattern}")
    layers = sorted({layer for by_layer, _ in lengths.values() for layer in by_layer})
    rows = [["Net", "Length um"] + layers + ["Vias"]]
    for name in sorted(lengths):
        by_layer, vias = lengths[name]
        rows.append([name, f"{sum(by_layer.values()):.1f}"] + [f"{by_layer.get(layer, 0):.1f}" for layer in layers]
                    + [str(vias)])
    total = sum(sum(by_layer.values()) for by_layer, _ in lengths.values())
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
        if index == 0:
            print(rule)
    print(rule)
    print(f"\n{len(lengths)} nets, {total:.1f} um in all.")


if __name__ == "__main__":
    main()
