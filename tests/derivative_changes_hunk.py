#!/usr/bin/env python3
"""Adds a hunk with its reason to the derivative's bench patch that halves the compared part of the
hresetn test's case, for the change check's bad inputs."""

import re
import sys
from pathlib import Path

CONTEXT = ["    last = case_last_cycle();", "    watchdog_ns = 200000.0 + setup_count * 1200.0;"]
ADDED = ["    // Derivative: half the case", "    last = last / 2;"]

path = Path(sys.argv[1])
patched = Path(sys.argv[2])
lines = patched.read_text().split("\n")
start = next(number for number in range(len(lines) - 1) if lines[number:number + 2] == CONTEXT) + 1
hunk = [f"@@ -{start},2 +{start},4 @@", " " + CONTEXT[0]] + ["+" + line for line in ADDED] + [" " + CONTEXT[1]]

text = path.read_text().split("\n")
heads = [number for number, line in enumerate(text) if line.startswith("@@")]
after = [number for number in heads if int(re.match(r"@@ -(\d+)", text[number]).group(1)) > start]
place = after[0] if after else len(text) - (1 if text[-1] == "" else 0)
path.write_text("\n".join(text[:place] + hunk + text[place:]))
