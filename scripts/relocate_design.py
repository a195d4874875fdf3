#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own files, relative to the project root."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the copy's folder, relative to the project root")
    args = parser.parse_args()
    root = Path(args.copy)
    path = root / "design.json"
    design = json.loads(path.read_text())

    def moved(name):
        target = root / name
        if not target.exists():
            sys.exit(f"relocate: {target} is missing from the copy")
        return str(target)

    design["files"] = [moved(name) for name in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"relocate: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs point into {root}")


if __name__ == "__main__":
    main()
