#!/usr/bin/env python3
"""Reads an eqcheck report of two netlists and passes only if every compare point was compared
and exactly the listed points differ."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--differs", action="append", default=[], help="a compare point that must differ")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        comparison = report["comparison"]
        points = report["designs"][1]["compare_points"]
        undecided = report["diagnosis"]["undecided"]
        comparable = comparison["compare_points_comparable"]
        compared = comparison["compare_points_compared"]
        differences = [entry["golden"] for entry in comparison["differences"]]
        truncated = comparison["differences_truncated"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"expected differences: unreadable report {args.report}: {error!r}")
    problems = []
    if points["one_sided"] or points["open"] or points["broken"]:
        problems.append(f"compare points one-sided {points['one_sided']}, open {points['open']}, broken {points['broken']}")
    if comparable != points["common"] or compared != comparable or comparable == 0:
        problems.append(f"{compared} of {comparable} comparable points compared ({points['common']} in common)")
    if undecided:
        problems.append(f"{undecided} points undecided")
    if truncated:
        problems.append("the list of differences was cut short")
    if sorted(differences) != sorted(args.differs):
        problems.append(f"points that differ: {differences or 'none'}, expected {args.differs or 'none'}")
    for problem in problems:
        print(f"expected differences: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"expected differences: PASS {compared} points compared, only {', '.join(args.differs)} differ")


if __name__ == "__main__":
    main()
