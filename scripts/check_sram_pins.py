#!/usr/bin/env python3
"""Every SRAM input pin is driven by a flip-flop without reset, or by a constant."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"RM_IHPSG13_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [part.strip() for part in expression.split(",") if part.strip()]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, expression in CONNECTION.findall(pins.strip()):
            connections[pin] = nets_of(expression)
        instances[name] = (cell, connections)
        for pin, nets in connections.items():
            outputs = MACRO.match(cell) and pin.endswith("DOUT")
            if pin in OUTPUT_PINS or outputs:
                for net in nets:
                    drivers[net] = (name, pin)
    return instances, drivers


def source(net, instances, drivers):
    """Follows buffers and inverters back to the cell that makes the value."""
    for _ in range(64):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "constant", None
        if net not in drivers:
            return "port", net
        name, pin = drivers[net]
        cell, connections = instances[name]
        if PASS_THROUGH.match(cell):
            net = connections["A"][0]
            continue
        return name, cell
    return "loop", net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    instances, drivers = read_netlist(arguments.netlist)
    macros = [name for name, (cell, _) in instances.items() if MACRO.match(cell)]
    if not macros:
        sys.exit(f"check_sram_pins: no SRAM macro in {arguments.netlist}")

    faults = []
    checked = 0
    for macro in sorted(macros):
        cell, connections = instances[macro]
        for pin, nets in sorted(connections.items()):
            if pin.endswith("DOUT") or pin.endswith("_CLK"):
                continue
            for net in nets:
                checked += 1
                name, driver = source(net, instances, drivers)
                if name == "constant" or (driver and TIE.match(driver)):
                    continue
                if name in ("port", "loop"):
                    faults.append(f"{macro}/{pin} net {net} comes from {name} {driver}")
                    continue
                if not FLOP.match(driver):
                    faults.append(f"{macro}/{pin} net {net} is driven by {driver} {name}")
                    continue
                reset = instances[name][1].get("RESET_B", ["1'b1"])[0]
                reset_name, reset_cell = source(reset, instances, drivers)
                if not (reset_name == "constant" or (reset_cell and reset_cell.startswith("sg13g2_tiehi"))):
                    faults.append(f"{macro}/{pin} net {net} comes from {name}, which has a live reset")

    for fault in faults[:40]:
        print(f"check: FAIL {fault}")
    if faults:
        print(f"check: FAIL {len(faults)} of {checked} SRAM input pins")
        sys.exit(1)
    print(f"check: PASS {checked} input pins of {len(macros)} SRAM macros come from flip-flops without reset or constants")


if __name__ == "__main__":
    main()
