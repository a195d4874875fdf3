#!/usr/bin/env python3
"""Instances whose pin connections differ between two DEFs of one design, by master."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def connections(path):
    text = Path(path).read_text()
    pins = {}
    masters = {}
    start = text.index("\nCOMPONENTS ")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:text.index("END COMPONENTS", start)], re.M):
        masters[match.group(1)] = match.group(2)
    start = text.index("\nNETS ")
    for block in text[start:text.index("END NETS", start)].split(";\n"):
        match = re.match(r"\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", block)
        if not match:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if instance != "PIN":
                pins[(instance, pin)] = match.group(1)
    if not masters or not pins:
        sys.exit(f"touched: no components or nets in {path}")
    return pins, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before, masters = connections(args.before)
    after, after_masters = connections(args.after)
    if set(masters) != set(after_masters):
        sys.exit("touched: the two DEFs hold different instances")
    # Nets keep their names, so a pin is touched when its net's name differs; a pin added to a
    # net that it shares with others (a tap) leaves those others untouched.
    touched = {instance for instance, pin in set(before) | set(after) if before.get((instance, pin)) != after.get((instance, pin))}
    spares = sorted(name for name in touched if name.startswith("spare_"))
    others = sorted(name for name in touched if not name.startswith("spare_"))
    print(f"touched: {len(touched)} instances with a pin on another net, {len(spares)} of them spares")
    for name, count in sorted(Counter(masters[name] for name in others).items()):
        print(f"touched: {count} {name}")
    for name in others:
        print(f"touched: base cell {name} ({masters[name]})")


if __name__ == "__main__":
    main()
