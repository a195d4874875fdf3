#!/usr/bin/env python3
"""Applies a revision's own RTL changes to its copy of the patched tree, and checks that they touch
RTL alone.

The changes folder mirrors the tree and may hold, besides a README.rst at its top, only whole
modules under rtl/: a file that
replaces one of the copy's RTL files, or a new one, which joins design.json's list ahead of the
top. With --apply the files are copied in first. The check then holds the copy's bench, model and
cases (tb/, model/, tests/cases/) byte for byte to those of the patched tree. It fails on any
other file in the changes folder, on a missing folder, and on any difference in those three.
"""

import argparse
import filecmp
import json
import shutil
import sys
from pathlib import Path

FROZEN = ("tb", "model", "tests/cases")


def files_under(root):
    """Every file below root, as paths relative to it."""
    return sorted(path.relative_to(root) for path in root.rglob("*") if path.is_file())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="the revision's own changes, mirroring the tree")
    parser.add_argument("--patched", required=True, help="the tree with the flag patch applied")
    parser.add_argument("--revision", required=True, help="the revision's copy of the patched tree")
    parser.add_argument("--apply", action="store_true", help="copy the changes into the revision first")
    args = parser.parse_args()
    changes, patched, revision = Path(args.changes), Path(args.patched), Path(args.revision)
    faults = []
    for folder in (changes, patched, revision):
        if not folder.is_dir():
            sys.exit(f"revision changes: {folder} is missing")

    design_path = revision / "design.json"
    design = json.loads(design_path.read_text())
    listed = set(design["files"])
    # A README at the folder's top says what the changes are
    changed = [name for name in files_under(changes) if name != Path("README.rst")]
    replaced, added = [], []
    for name in changed:
        if name.parts[0] != "rtl" or len(name.parts) != 2 or name.suffix != ".sv":
            faults.append(f"{name} is not a whole module under rtl/")
        elif str(name) in listed:
            replaced.append(name)
        else:
            added.append(name)

    if args.apply and not faults:
        for name in replaced + added:
            shutil.copyfile(changes / name, revision / name)
        if added:
            top = design["files"][-1]
            design["files"] = design["files"][:-1] + [str(name) for name in added] + [top]
            design_path.write_text(json.dumps(design, indent=2) + "\n")

    for name in replaced + added:
        if not (revision / name).is_file() or not filecmp.cmp(changes / name, revision / name, shallow=False):
            faults.append(f"{name} of the changes is not in the revision's copy")

    for frozen in FROZEN:
        before, after = patched / frozen, revision / frozen
        if not before.is_dir() or not after.is_dir():
            faults.append(f"{frozen}/ is missing from the patched tree or the revision")
            continue
        names_before, names_after = files_under(before), files_under(after)
        for name in sorted(set(names_before) ^ set(names_after)):
            faults.append(f"{frozen}/{name} is only in the {'patched tree' if name in names_before else 'revision'}")
        for name in sorted(set(names_before) & set(names_after)):
            if not filecmp.cmp(before / name, after / name, shallow=False):
                faults.append(f"{frozen}/{name} differs from the patched tree")

    for fault in faults:
        print(f"revision changes: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"revision changes: {len(replaced)} modules replaced and {len(added)} added under rtl/; "
          f"{', '.join(f + '/' for f in FROZEN)} as patched")


if __name__ == "__main__":
    main()
