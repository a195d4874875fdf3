#!/usr/bin/env python3
"""Core and die of passband_emulator for 52% utilization, from the synthesized cell report."""

import math
import re
import sys

TARGET = 0.52
ASPECT = 1.4
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 10.08
MARGIN_Y = 11.34
# Scan twins replace each flop. From that netlist to the routed database, tie cells, repairs, the
# tree and hold cells added 10.5% on the stacked column, and the ECO's cells come on top.
SCAN_TWINS = {"sg13g2_dfrbpq_1": 63.504, "sg13g2_dfrbpq_2": 72.576, "sg13g2_dfrbp_1": 68.9472}
CLOSURE = 0.11


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: outline.py CELLS")
    cells = 0.0
    macros = 0.0
    buffers = 0.0
    scan = 0.0
    flops = 0
    with open(sys.argv[1]) as report:
        for line in report:
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or words[1] == "-" or words[2] == "cells":
                continue
            count, area, cell = int(words[0]), float(words[1]), words[2]
            if cell.startswith("RM_IHPSG13_"):
                macros += area
            else:
                cells += area
            if re.match(r"sg13g2_buf_\d+$", cell):
                buffers += area
            if cell in SCAN_TWINS:
                flops += count
                scan += count * SCAN_TWINS[cell] - area
    if not cells or not macros:
        sys.exit("outline.py: no cells or macros in the report")
    placed = cells - buffers + scan
    final = placed * (1.0 + CLOSURE)
    core = (final + macros) / TARGET
    best = None
    for rows in range(int(math.sqrt(core * ASPECT) / ROW_HEIGHT) - 20, int(math.sqrt(core * ASPECT) / ROW_HEIGHT) + 20):
        height = rows * ROW_HEIGHT
        sites = round(core / height / SITE_WIDTH)
        width = sites * SITE_WIDTH
        aspect = (height + 2 * MARGIN_Y) / (width + 2 * MARGIN_X)
        error = abs(aspect - ASPECT) + abs(width * height - core) / core
        if best is None or error < best[0]:
            best = (error, width, height, aspect)
    _, width, height, aspect = best
    print(f"synthesized cells {cells:.0f} um2, of which buffers {buffers:.0f}; macros {macros:.0f} um2")
    print(f"scan adds {scan:.0f} um2 on {flops} flops; with {CLOSURE:.0%} for tree, repairs and hold: {final:.0f} um2")
    print(f"core {width:.2f} x {height:.2f} um = {width * height:.0f} um2 for {core:.0f} um2")
    print(f"die {width + 2 * MARGIN_X:.2f} x {height + 2 * MARGIN_Y:.2f} um, aspect {aspect:.4f}")
    print(f"utilization at the end {100 * (final + macros) / (width * height):.2f}%")
    print(f"set core_width {width:.2f}")
    print(f"set core_height {height:.2f}")


if __name__ == "__main__":
    main()
