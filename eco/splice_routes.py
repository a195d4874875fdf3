#!/usr/bin/env python3
"""Puts the changed nets, with their new connections and wires, from the router's copy into the
edited DEF, whose other nets keep their wires as released."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"splice: {message}")


def net_entries(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    groups = []
    group = []
    for line in lines[start + 1:end]:
        group.append(line)
        if line.rstrip().endswith(";"):
            groups.append(group)
            group = []
    if group:
        fail("the NETS section ends inside a net")
    return start, end, groups


def name_of(group):
    return group[0].split()[1].replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="the edited DEF, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the router's copy")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}
    edited = Path(args.edited).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    _, _, routed_groups = net_entries(routed)
    new = {name_of(group): group for group in routed_groups}
    if set(new) != changed:
        fail(f"the router's copy routes {len(new)} nets, {len(changed)} changed ones expected")
    unrouted = sorted(name for name, group in new.items()
                      if "+ ROUTED" not in "".join(group) and len(re.findall(r"\( \S+ \S+ \)", group[0])) > 1)
    if unrouted:
        fail(f"{len(unrouted)} changed nets have no wires, such as {unrouted[0]}")
    start, end, groups = net_entries(edited)
    replaced = 0
    out = []
    for group in groups:
        name = name_of(group)
        if name in changed:
            out.append(new[name])
            replaced += 1
        else:
            out.append(group)
    if replaced != len(changed):
        fail(f"{replaced} of {len(changed)} changed nets found in {args.edited}")
    with open(args.out, "w") as handle:
        handle.writelines(edited[:start + 1])
        handle.writelines(line for group in out for line in group)
        handle.writelines(edited[end:])
    print(f"splice: {replaced} changed nets put into {args.out}")


if __name__ == "__main__":
    main()
