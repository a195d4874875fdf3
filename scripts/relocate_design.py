#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own files, relative to the project root."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="the copy's folder, relative to the project root")
    parser.add_argument("--period", type=float,
                        help="the core clock's period and synthesis target in ns, for a revision at another grade")
    parser.add_argument("--flow-config", help="the revision's own flow settings")
    parser.add_argument("--sdc", nargs="+", help="the revision's own constraints, one file a mode")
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
    if args.period is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(clocks) != 1:
            sys.exit("relocate: design.json has no single clk_core clock")
        clocks[0]["period_ns"] = args.period
        clocks[0]["target_ns"] = args.period
        # Runs without a period of their own take the grade's
        bench["plusargs"] = [plusargs if "+period_ns=" in plusargs else f"{plusargs} +period_ns={args.period}"
                             for plusargs in bench["plusargs"]]
    if args.flow_config or args.sdc:
        flow = design.setdefault("flow", {})
        for name in ([args.flow_config] if args.flow_config else []) + (args.sdc or []):
            if not Path(name).exists():
                sys.exit(f"relocate: {name} is missing")
        if args.flow_config:
            flow["config"] = args.flow_config
        if args.sdc:
            flow["sdc"] = args.sdc
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"relocate: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs point into {root}")


if __name__ == "__main__":
    main()
