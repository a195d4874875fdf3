#!/usr/bin/env python3
"""Sorts the failing setup endpoints of a timing report by path class.

The report holds each failing endpoint's worst path in full (flow/path_classes.tcl). A path's
class is its start and end register groups: a register's name without its bit index and cell
suffix, an SRAM by its instance, a port by its name without the index, with the engines' two
copies folded into one (u_engine*). For each class the table gives the endpoints, the worst slack,
the data path's logic depth (cells from the start's clock pin to the end) and its delay.
A report without a single path, or a path that cannot be read, is an error.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def group(name):
    """A pin or port's register group."""
    name = re.sub(r"/[A-Z_0-9]+$", "", name)              # the pin
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)         # the synthesized register cell suffix
    name = re.sub(r"\[[0-9]+\]", "", name)                # bit indices
    name = re.sub(r"u_engine[0-9]", "u_engine*", name)
    return name


def read_paths(path):
    paths, current, section = [], None, None
    for line in open(path):
        if line.startswith("Startpoint:"):
            if current is not None:
                sys.exit(f"path classes: the path from {current['start']} ends without its slack")
            current = {"start": line.split()[1], "cells": [], "slack": None}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split()[1]
        elif current is not None and re.search(r"slack \((VIOLATED|MET)\)", line):
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
        elif current is not None:
            match = CELL.match(line)
            if match:
                current["cells"].append((float(match.group(2)), match.group(3), match.group(4)))
    if current is not None:
        sys.exit(f"path classes: the path from {current['start']} ends without its slack")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--label", required=True, help="the run and stage that the report comes from")
    parser.add_argument("--top", type=int, default=25, help="classes listed")
    parser.add_argument("--slack-max", type=float, default=0.0, help="the report's slack bound, when above zero")
    args = parser.parse_args()
    paths = read_paths(args.report)
    if not paths:
        sys.exit(f"path classes: no failing path read from {args.report}")
    classes = defaultdict(list)
    for path in paths:
        if "end" not in path or not path["cells"]:
            sys.exit(f"path classes: a path from {path['start']} cannot be read")
        # The data path starts at the start register's clock pin, or at a port
        instances = []
        for arrival, pin, cell in path["cells"]:
            instance = pin.rsplit("/", 1)[0]
            if not instances or instances[-1] != instance:
                instances.append(instance)
        depth = max(len(instances) - 1, 0)
        delay = path["cells"][-1][0] - path["cells"][0][0]
        classes[(group(path["start"]), group(path["end"]))].append((path["slack"], depth, delay))
    rows = sorted(classes.items(), key=lambda item: min(s for s, _, _ in item[1]))
    if args.slack_max > 0:
        print(f"Setup endpoints below {args.slack_max:g} ns of slack by class: {args.label}")
    else:
        print(f"Failing setup endpoints by class: {args.label}")
    negative = sum(min(p["slack"], 0.0) for p in paths)
    print(f"{len(paths)} endpoints in {len(classes)} classes; total negative slack {negative:.2f} ns\n")
    print(f"{'start group':44} {'end group':44} {'ends':>5} {'worst':>7} {'depth':>5} {'delay':>6}")
    for (start, end), items in rows[:args.top]:
        worst = min(items)
        print(f"{start[:44]:44} {end[:44]:44} {len(items):5d} {worst[0]:7.3f} {max(d for _, d, _ in items):5d} {worst[2]:6.3f}")
    if len(rows) > args.top:
        rest = [item for _, items in rows[args.top:] for item in items]
        print(f"{'(other classes)':89} {len(rest):5d} {min(rest)[0]:7.3f}")


if __name__ == "__main__":
    main()
