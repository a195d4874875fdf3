#!/usr/bin/env python3
"""Power of the spare clusters in a sign-off's instance table: the spare cells themselves, and the
share of each clock-tree leaf that drives spare flops, in proportion to the clock pins it drives."""

import argparse
import re
import sys
from collections import defaultdict

import power_table
from power_table import InputError

SPARE = re.compile(r"spare_r\d+_c\d+_([a-z]+)\d+$")
TREE = re.compile(r"(clkbuf|clkload)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the sign-off's instances.tsv")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same run")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        power = power_table.read_power(args.table)
        connections, _, _ = power_table.read_connections(args.netlist)
        cells = power_table.by_direction(connections)
        power_table.check_same_instances(power, cells, args.table, args.netlist)
    except InputError as error:
        print(f"spare_power: {error}", file=sys.stderr)
        return 1

    # Spare cells by kind
    by_kind = defaultdict(lambda: [0, 0.0])
    spare_clock_nets = defaultdict(int)
    for name, (cell, total, _) in power.items():
        match = SPARE.match(name)
        if not match:
            continue
        entry = by_kind[match.group(1)]
        entry[0] += 1
        entry[1] += total
        if match.group(1) == "flop":
            for pin, nets, output in connections[name][1]:
                if pin == "CLK":
                    for net in nets:
                        spare_clock_nets[net] += 1
    if not by_kind:
        print(f"spare_power: {args.table} has no spare cells", file=sys.stderr)
        return 1
    flops = by_kind["flop"][0]
    if sum(spare_clock_nets.values()) != flops:
        print(f"spare_power: {flops} spare flops, {sum(spare_clock_nets.values())} clock pins found",
              file=sys.stderr)
        return 1

    # Each leaf's share, by the clock pins it drives
    drivers = {}
    loads = defaultdict(int)
    for name, (cell, inputs, outputs, _) in cells.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads[net] += 1
    tree_share = 0.0
    leaves = 0
    for net, count in spare_clock_nets.items():
        driver = drivers.get(net)
        if driver is None or not TREE.match(driver):
            print(f"spare_power: spare clock net {net} is not driven by a clock-tree cell", file=sys.stderr)
            return 1
        tree_share += power[driver][1] * count / loads[net]
        leaves += 1

    print(f"Spare power of {args.label}, from {power_table.shown_path(args.table)} and "
          f"{power_table.shown_path(args.netlist)}")
    print(f"{'Kind':8s} {'Cells':>6s} {'uW':>10s}")
    cells_total = 0.0
    for kind in sorted(by_kind):
        count, total = by_kind[kind]
        cells_total += total
        print(f"{kind:8s} {count:6d} {total * 1e6:10.1f}")
    print(f"{'cells':8s} {sum(entry[0] for entry in by_kind.values()):6d} {cells_total * 1e6:10.1f}")
    print(f"{'leaves':8s} {leaves:6d} {tree_share * 1e6:10.1f}  (share of the leaves that drive spare flops)")
    print(f"{'total':8s} {'':6s} {(cells_total + tree_share) * 1e6:10.1f}  "
          f"({(cells_total + tree_share) * 1e6 / flops:.2f} uW a spare flop with its gates and leaf share)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
