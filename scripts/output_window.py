#!/usr/bin/env python3
"""Joins the converter outputs' setup slack at the slow corner with their scan-shift hold slack
at the fast corner (flow/output_window.tcl logs), and prints the window of each output."""
import argparse
import re
import sys

LINE = re.compile(r"^window: (\S+) (-?[0-9.]+) (\S+)$")


def read(path):
    slacks = {}
    with open(path) as log:
        for line in log:
            if line.startswith("window: "):
                match = LINE.match(line.strip())
                if not match:
                    sys.exit(f"output_window: unparsed line in {path}: {line.strip()}")
                slacks[match.group(1)] = (float(match.group(2)), match.group(3))
    if not slacks:
        sys.exit(f"output_window: no window lines in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setup_log")
    parser.add_argument("hold_log")
    parser.add_argument("--ratio", type=float, default=2.8,
                        help="slow-corner delay of a delay cell for each unit it gives at the fast corner")
    parser.add_argument("--hold-keep", type=float, default=0.02,
                        help="fast-corner hold slack to keep when delay is taken out")
    args = parser.parse_args()
    setup = read(args.setup_log)
    hold = read(args.hold_log)
    if set(setup) != set(hold):
        sys.exit("output_window: the two logs name different outputs")
    missing = 0
    mendable = 0
    print(f"{'output':18} {'setup':>7} {'hold':>7}  cells on the setup path")
    for port in sorted(setup, key=lambda name: setup[name][0]):
        setup_slack, cells = setup[port]
        hold_slack = hold[port][0]
        if setup_slack < 0:
            missing += 1
            if setup_slack + args.ratio * max(0.0, hold_slack - args.hold_keep) >= 0:
                mendable += 1
        print(f"{port:18} {setup_slack:7.3f} {hold_slack:7.3f}  {cells}")
    print(f"window: {len(setup)} outputs, {missing} miss setup, {mendable} of them could meet it by "
          f"taking delay out down to {args.hold_keep} ns of fast-corner hold (estimate, ratio {args.ratio})")


if __name__ == "__main__":
    main()
