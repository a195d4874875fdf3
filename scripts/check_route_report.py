#!/usr/bin/env python3
"""Fails when a detailed router's violation report lists any violation.

The router writes the violations of its last iteration to the file given by detailed_route's
-output_drc: for each one a "violation type:" line, then its sources and its box. An empty file is
a route without violations. A missing file, a line that is none of these, or an entry without its
box is an error, never a pass.
"""

import argparse
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s+srcs:\s*(.*?)\s*$")
BOX = re.compile(r"^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")


def read_report(path):
    """Violations as (type, sources, x, y, layer); raises ValueError on a line it cannot read."""
    violations = []
    entry = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                if entry is not None:
                    raise ValueError(f"line {number}: violation '{entry['type']}' has no box")
                entry = {"type": match.group(1), "sources": ""}
                continue
            if entry is None:
                raise ValueError(f"line {number}: not a violation entry: {line.strip()}")
            match = SOURCES.match(line)
            if match:
                entry["sources"] = match.group(1)
                continue
            match = BOX.match(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                violations.append((entry["type"], entry["sources"], (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
                entry = None
                continue
            raise ValueError(f"line {number}: not part of a violation entry: {line.strip()}")
    if entry is not None:
        raise ValueError(f"violation '{entry['type']}' at the end has no box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="violation report of detailed_route -output_drc")
    args = parser.parse_args()
    try:
        violations = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"route report: FAIL {args.report}: {error}")
        return 1
    if violations:
        for kind, sources, x, y, layer in violations:
            print(f"route report: {kind} on {layer} at ({x:.3f}, {y:.3f}) um, {sources or 'no source named'}")
        print(f"route report: FAIL {len(violations)} violations left in {args.report}")
        return 1
    print(f"route report: PASS no violation left in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
