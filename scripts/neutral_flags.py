#!/usr/bin/env python3
"""Copies a netlist with the missed-word flag registers taken out and their outputs held at 0."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=6, help="flag registers expected")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^  (sg13g2_\w+) (\\u_drive\.g_buffer\[\d\]\.flag\$\S*)\s+\((.*?)\);\n", re.M | re.S)
    held = []

    def hold(match):
        output = re.search(r"\.Q\((\\\S+ |\w+)\)", match.group(3))
        if output is None:
            sys.exit(f"neutral: {match.group(2)} has no Q")
        held.append(match.group(2))
        return f"  assign {output.group(1).strip()} = 1'b0;\n"

    text = pattern.sub(hold, text)
    if len(held) != args.count:
        sys.exit(f"neutral: {len(held)} flag registers found, {args.count} expected")
    Path(args.out).write_text(text)
    print(f"neutral: {len(held)} flag registers held at 0")


if __name__ == "__main__":
    main()
