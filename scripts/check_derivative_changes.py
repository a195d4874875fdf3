#!/usr/bin/env python3
"""Builds the single-engine derivative's sources from the patched tree and its own changes, and
checks that the changes are only those that the derivative may make."""

import argparse
import filecmp
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Whole modules that the derivative replaces or adds
MODULES = {
    "mode_engine.sv", "drive_staging.sv", "mechanical_detuning.sv", "output_combiner.sv",
    "coefficient_loader.sv", "sram_1p_512x64.sv", "register_file.sv", "passband_emulator.sv",
}
NEW_MODULES = {"sram_1p_512x64.sv"}
DROPPED_MODULES = {"sram_1p_256x64.sv"}

# Patches and the one file that each may touch
PATCHES = {
    "passband_emulator_tb.patch": "tb/passband_emulator_tb.sv",
    "passband_model.patch": "model/passband_model.py",
    "generate_cases.patch": "model/generate_cases.py",
}
REASON = re.compile(r"^\+\s*(//|#)\s*Derivative:\s*\S")

MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
NEW_CASES = {"detune_walk"}
# Keys of design.json that the derivative may set its own way; the core clock's period is set
# afterwards by the relocation
OWN_KEYS = {"files", "macros"}
OWN_BENCH_KEYS = {"plusargs", "seconds"}


def files_under(root):
    return sorted(path.relative_to(root) for path in root.rglob("*") if path.is_file())


def patch_faults(name, text):
    """Faults of one patch: files other than its own, hunks without a reason, nothing to apply."""
    faults = []
    target = PATCHES[name]
    hunks = []
    for line in text.splitlines():
        if line.startswith("+++ ") or line.startswith("--- "):
            path = line[4:].split("\t")[0].strip()
            if path != "/dev/null" and path.split("/", 1)[-1] != target:
                faults.append(f"patches/{name} touches {path}, not {target}")
        elif line.startswith("@@"):
            hunks.append([])
        elif hunks and line[:1] in "+- \\":
            hunks[-1].append(line)
    if not hunks:
        faults.append(f"patches/{name} has no hunk")
    for number, hunk in enumerate(hunks, 1):
        if not any(REASON.match(line) for line in hunk):
            faults.append(f"patches/{name} hunk {number} adds no 'Derivative:' reason")
    return faults


def apply_patch(path, root):
    result = subprocess.run(["patch", "-d", str(root), "-p1", "-s", "--no-backup-if-mismatch", "--fuzz=0", "-f", "-i",
                             str(path.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        return [f"patches/{path.name} does not apply: {(result.stdout + result.stderr).strip()[:200]}"]
    return []


def design_faults(own, patched, period):
    faults = []
    for key in sorted(set(own) | set(patched)):
        if key in OWN_KEYS or key == "bench":
            continue
        if own.get(key) != patched.get(key):
            faults.append(f"design.json differs from the patched tree's in '{key}'")
    expected_files = []
    for name in patched["files"]:
        if Path(name).name in DROPPED_MODULES:
            expected_files.extend(f"rtl/{module}" for module in sorted(NEW_MODULES))
        else:
            expected_files.append(name)
    if own.get("files") != expected_files:
        faults.append("design.json's RTL list is not the patched list with sram_1p_256x64 replaced by sram_1p_512x64")
    if own.get("macros") != MACROS:
        faults.append(f"design.json's macros are not {', '.join(MACROS)}")
    bench, patched_bench = own.get("bench", {}), patched["bench"]
    for key in sorted(set(bench) | set(patched_bench)):
        if key not in OWN_BENCH_KEYS and bench.get(key) != patched_bench.get(key):
            faults.append(f"design.json's bench differs from the patched tree's in '{key}'")
    # Every run takes the derivative's clock unless it names one, so a released run at that clock
    # is the run without a period
    def plain(run):
        return " ".join(word for word in run.split() if word != f"+period_ns={period:g}")

    runs = bench.get("plusargs", [])
    plain_runs = [plain(run) for run in runs]
    if len(set(plain_runs)) != len(plain_runs):
        faults.append("design.json lists a bench run twice")
    for run in patched_bench["plusargs"]:
        if plain(run) not in plain_runs:
            faults.append(f"design.json drops the released bench run '{run}'")
    for case in sorted(NEW_CASES):
        if not any(f"+case={case}" in run for run in runs):
            faults.append(f"design.json has no bench run on the case {case}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="the derivative's own changes")
    parser.add_argument("--patched", required=True, help="the tree with the flag patch applied")
    parser.add_argument("--derivative", required=True, help="the derivative's copy of the patched tree")
    parser.add_argument("--period", type=float, required=True, help="the derivative's core clock period in ns")
    parser.add_argument("--apply", action="store_true", help="build the derivative's copy first")
    args = parser.parse_args()
    changes, patched, derivative = Path(args.changes), Path(args.patched), Path(args.derivative)
    for folder in (changes, patched):
        if not folder.is_dir():
            sys.exit(f"derivative changes: FAIL {folder} is missing")

    faults = []
    modules, patches, cases = [], [], []
    for name in files_under(changes):
        parts = name.parts
        if name in (Path("README.rst"), Path("design.json")):
            continue
        if parts[0] == "rtl" and len(parts) == 2 and parts[1] in MODULES:
            modules.append(parts[1])
        elif parts[0] == "patches" and len(parts) == 2 and parts[1] in PATCHES:
            patches.append(parts[1])
        elif parts[0] == "cases" and len(parts) == 3 and name.suffix == ".hex":
            cases.append(name)
        else:
            faults.append(f"{name} is not a derivative module, patch, case or the design description")
    for module in sorted(MODULES - set(modules)):
        faults.append(f"rtl/{module} is missing")
    for name in sorted(set(PATCHES) - set(patches)):
        faults.append(f"patches/{name} is missing")
    for name in patches:
        faults.extend(patch_faults(name, (changes / "patches" / name).read_text()))

    # Cases: every released case with its files, and the new ones
    released_cases = {path.name for path in (patched / "tests/cases").iterdir() if path.is_dir()}
    own_cases = {path.parts[1] for path in cases}
    for case in sorted(released_cases | NEW_CASES):
        if case not in own_cases:
            faults.append(f"cases/{case} is missing")
    for case in sorted(own_cases - released_cases - NEW_CASES):
        faults.append(f"cases/{case} is not a released case or a new one of the derivative")
    for case in sorted(released_cases & own_cases):
        wanted = {path.name for path in (patched / "tests/cases" / case).iterdir()}
        have = {path.name for path in (changes / "cases" / case).iterdir()}
        if wanted != have:
            faults.append(f"cases/{case} holds {sorted(have)}, the released case {sorted(wanted)}")

    design_path = changes / "design.json"
    if not design_path.is_file():
        faults.append("design.json is missing")
    else:
        try:
            own_design = json.loads(design_path.read_text())
            faults.extend(design_faults(own_design, json.loads((patched / "design.json").read_text()), args.period))
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            faults.append(f"design.json cannot be read: {error}")

    if faults:
        for fault in faults:
            print(f"derivative changes: FAIL {fault}")
        sys.exit(1)

    # The derivative's copy as the changes make it, built afresh for the comparison
    with tempfile.TemporaryDirectory() as scratch:
        reference = Path(scratch) / "derivative"
        shutil.copytree(patched, reference)
        for module in modules:
            shutil.copyfile(changes / "rtl" / module, reference / "rtl" / module)
        for module in DROPPED_MODULES:
            (reference / "rtl" / module).unlink()
        for name in sorted(patches):
            faults.extend(apply_patch(changes / "patches" / name, reference))
        shutil.rmtree(reference / "tests/cases")
        shutil.copytree(changes / "cases", reference / "tests/cases")
        shutil.copyfile(design_path, reference / "design.json")
        if args.apply and not faults:
            if derivative.exists():
                shutil.rmtree(derivative)
            shutil.copytree(reference, derivative)

        if not derivative.is_dir():
            faults.append(f"{derivative} is missing")
        else:
            names_reference, names_derivative = files_under(reference), files_under(derivative)
            for name in sorted(set(names_reference) ^ set(names_derivative)):
                if name == Path("design.json"):
                    continue
                where = "the derivative's copy" if name in names_derivative else "the changes"
                faults.append(f"{name} is only in {where}")
            for name in sorted(set(names_reference) & set(names_derivative)):
                if name == Path("design.json"):
                    continue
                if not filecmp.cmp(reference / name, derivative / name, shallow=False):
                    faults.append(f"{name} in the derivative's copy is not the patched tree's with the changes")

    for fault in faults:
        print(f"derivative changes: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"derivative changes: {len(modules)} modules, {len(patches)} patches with a reason on every hunk, "
          f"{len(own_cases)} cases; every other file as patched")


if __name__ == "__main__":
    main()
