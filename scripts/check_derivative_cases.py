#!/usr/bin/env python3
"""Requires the derivative's committed cases to be, byte for byte, what its generator writes now."""

import argparse
import filecmp
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

TIME_LIMIT = 300


def files_under(root):
    return sorted(path.relative_to(root) for path in root.rglob("*") if path.is_file())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derivative", required=True, help="the derivative's copy of the tree, with its model")
    parser.add_argument("--cases", required=True, help="the committed cases")
    args = parser.parse_args()
    generator = Path(args.derivative) / "model" / "generate_cases.py"
    cases = Path(args.cases)
    for path in (generator, cases):
        if not path.exists():
            print(f"derivative cases: FAIL {path} is missing")
            return 1

    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(generator.parent, Path(scratch) / "model")
        try:
            run = subprocess.run([sys.executable, "model/generate_cases.py"], cwd=scratch, capture_output=True,
                                 text=True, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            print(f"derivative cases: FAIL the generator ran past {TIME_LIMIT} s")
            return 1
        if run.returncode != 0:
            print((run.stdout + run.stderr).strip()[-2000:])
            print(f"derivative cases: FAIL the generator exited with {run.returncode}")
            return 1
        written = Path(scratch) / "tests" / "cases"
        if not written.is_dir():
            print("derivative cases: FAIL the generator wrote no cases")
            return 1

        fresh, committed = files_under(written), files_under(cases)
        names = sorted({path.parts[0] for path in fresh + committed})
        failed = 0
        for name in names:
            faults = []
            ours = [path for path in fresh if path.parts[0] == name]
            theirs = [path for path in committed if path.parts[0] == name]
            for path in sorted(set(ours) - set(theirs)):
                faults.append(f"{path} is written but not committed")
            for path in sorted(set(theirs) - set(ours)):
                faults.append(f"{path} is committed but not written")
            for path in sorted(set(ours) & set(theirs)):
                if not filecmp.cmp(written / path, cases / path, shallow=False):
                    faults.append(f"{path} differs")
            for fault in faults:
                print(f"    {fault}")
            lines = sum(len((written / path).read_text().splitlines()) for path in ours)
            print(f"derivative cases: {name:16} {'FAIL' if faults else 'same'} {len(ours)} files {lines} lines")
            failed += bool(faults)

    if not names:
        print("derivative cases: FAIL no cases to compare")
        return 1
    if failed:
        print(f"derivative cases: FAIL {failed} of {len(names)} cases")
        return 1
    print(f"derivative cases: PASS {len(names)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
