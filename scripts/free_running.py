#!/usr/bin/env python3
"""Flip-flops whose clock runs free, by register group, and the clock gates by open duty, from the
sign-off's per-instance power table, the routed netlist and the workload's activity."""

import argparse
import re
import sys
from collections import defaultdict

import power_table

FLOP = re.compile(r"sg13g2_s?dfr")
GATE = re.compile(r"sg13g2_s?lgcp")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf)_")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"free_running.py: {message}")


def register_group(name):
    # Bit indices and the synthesis suffix go; a spare flop is named by its kind alone.
    if name.startswith("spare_"):
        return "spare flip-flops"
    group = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", group)


def read_activity(path):
    rates = {}
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: cannot read ({error.strerror})")
    with source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the table")
    parser.add_argument("--activity", required=True, help="the sign-off's activity annotation (activity.tcl)")
    parser.add_argument("--clock", default="clk_core", help="clock port")
    parser.add_argument("--other-clock", action="append", default=[], help="another clock port, whose flops are left out")
    parser.add_argument("--label", required=True, help="run named in the tables")
    parser.add_argument("--gates", type=int, default=25, help="clock gates listed, by power behind them")
    options = parser.parse_args()

    try:
        power = power_table.read_power(options.table)
        connections, input_ports, _ = power_table.read_connections(options.netlist)
    except power_table.InputError as error:
        fail(str(error))
    if options.clock not in input_ports:
        fail(f"{options.netlist}: no input port {options.clock}")
    missing = sorted(set(connections) - set(power))
    if missing:
        fail(f"{options.table}: no power for {len(missing)} instances of the netlist, such as {missing[0]}")
    rates = read_activity(options.activity)
    if options.clock not in rates:
        fail(f"{options.activity}: no activity for {options.clock}")
    clock_rate = rates[options.clock]

    # Each clock net's root: the clock port, or the output of a clock gate, through tree cells
    driver = {}
    for name, (cell, pins, number) in connections.items():
        for pin, nets, output in pins:
            if output:
                for net in nets:
                    driver[net] = (name, cell, pins)

    def root(net):
        for depth in range(100):
            if net in input_ports:
                return net
            if net not in driver:
                return None
            name, cell, pins = driver[net]
            if GATE.match(cell):
                return name
            if not TREE_CELL.match(cell):
                return None
            inputs = [nets for pin, nets, output in pins if not output]
            if len(inputs) != 1 or len(inputs[0]) != 1:
                return None
            net = inputs[0][0]
        fail(f"the clock net {net} runs through over 100 cells")

    free = defaultdict(lambda: [0, 0.0])
    behind = defaultdict(lambda: [0, 0.0, 0, 0.0])
    unrooted = []
    for name, (cell, pins, number) in connections.items():
        clock_nets = [nets[0] for pin, nets, output in pins if pin == "CLK" and nets]
        if not clock_nets:
            continue
        top = root(clock_nets[0])
        if FLOP.match(cell):
            if top is None:
                unrooted.append(name)
            elif top in options.other_clock:
                continue
            elif top != options.clock and top in input_ports:
                fail(f"{name} is clocked from the port {top}, which is no clock")
            elif top == options.clock:
                free[register_group(name)][0] += 1
                free[register_group(name)][1] += power[name][1]
            else:
                behind[top][0] += 1
                behind[top][1] += power[name][1]
    for name, (cell, pins, number) in connections.items():
        if TREE_CELL.match(cell):
            outputs = [nets[0] for pin, nets, output in pins if output and nets]
            if outputs and outputs[0].startswith("clknet_"):
                top = root(outputs[0])
                if top is not None and top not in input_ports:
                    behind[top][2] += 1
                    behind[top][3] += power[name][1]
    if unrooted:
        fail(f"{len(unrooted)} flip-flops have a clock that reaches neither {options.clock} nor a gate, such as {unrooted[0]}")
    if not free:
        fail(f"no flip-flop is clocked straight from {options.clock}")

    print(f".. Generated by scripts/free_running.py from {power_table.shown_path(options.table)}, "
          f"{power_table.shown_path(options.netlist)} and {power_table.shown_path(options.activity)}.")
    print()
    rows = sorted(free.items(), key=lambda item: (-item[1][1], item[0]))
    total = [sum(count for count, _ in free.values()), sum(watts for _, watts in free.values())]
    print("\n".join(power_table.simple_table(f"Flip-flops clocked straight from {options.clock}, {options.label}",
                                   ["Register group", "Flops", "mW"],
                                   [[group, str(count), f"{watts * 1e3:.3f}"] for group, (count, watts) in rows]
                                   + [["Total", str(total[0]), f"{total[1] * 1e3:.3f}"]])))
    print()
    gate_rows = []
    for gate, (flops, watts, cells, tree_watts) in behind.items():
        pin = f"{gate}.GCLK"
        if pin not in rates:
            fail(f"{options.activity}: no activity for {pin}")
        gate_rows.append((watts + tree_watts, gate, flops, watts, cells, tree_watts, rates[pin] / clock_rate))
    gate_rows.sort(key=lambda row: (-row[0], row[1]))
    print("\n".join(power_table.simple_table(f"Clock gates by the power behind them, {options.label}",
                                   ["Gate", "Open", "Flops", "Flops mW", "Tree cells", "Tree mW"],
                                   [[gate, f"{duty:.3f}", str(flops), f"{watts * 1e3:.3f}", str(cells), f"{tree * 1e3:.3f}"]
                                    for _, gate, flops, watts, cells, tree, duty in gate_rows[:options.gates]])))


if __name__ == "__main__":
    main()
