#!/usr/bin/env python3
"""Cells and flops by unit from a synthesis cell report with the units kept whole."""

import re
import sys

FLOP = re.compile(r"sg13g2_s?dfr")
MACRO = re.compile(r"RM_IHPSG13_")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_table.py CELLS_BY_MODULE NETLIST")
    instances = {}
    with open(sys.argv[2]) as netlist:
        for line in netlist:
            found = re.match(r"\s*(\w+__\w+) \\?(\S+) \(", line)
            if found:
                instances[found.group(1)] = found.group(2)
    units = {}
    module = None
    top = "passband_emulator"
    with open(sys.argv[1]) as report:
        for line in report:
            header = re.match(r"=== (.+) ===", line)
            if header:
                module = header.group(1)
                continue
            words = line.split()
            if module is None or len(words) != 3 or not words[0].isdigit() or words[1] == "-":
                continue
            count, _area, cell = int(words[0]), float(words[1]), words[2]
            if cell == "cells":
                continue
            entry = units.setdefault(module, {"cells": 0, "flops": 0, "macros": 0})
            if MACRO.match(cell):
                entry["macros"] += count
            else:
                entry["cells"] += count
            if FLOP.match(cell):
                entry["flops"] += count
    if not units:
        sys.exit("unit_table.py: no module in the report")
    rows = [(name, value) for name, value in units.items() if name != "design hierarchy"]
    rows = [(name if name != top else f"{name} (wrappers, synchronizers)", value) for name, value in rows]
    rows = [(f"{name.split('__')[0]} ({instances[name]})" if name in instances else name, value) for name, value in rows]
    total_cells = sum(value["cells"] for _, value in rows)
    total_flops = sum(value["flops"] for _, value in rows)
    width = max(len(name) for name, _ in rows) + 2
    rule = "=" * width + "  =======  ======="
    print(rule)
    print(f"{'Unit':<{width}}  {'Cells':>7}  {'Flops':>7}")
    print(rule)
    for name, value in sorted(rows, key=lambda row: -row[1]["cells"]):
        print(f"{name:<{width}}  {value['cells']:>7}  {value['flops']:>7}")
    print(f"{'Total':<{width}}  {total_cells:>7}  {total_flops:>7}")
    print(rule)


if __name__ == "__main__":
    main()
