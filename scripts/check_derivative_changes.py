#!/usr/bin/env python3
"""Builds the single-engine derivative's sources from the patched tree and its own changes, and
checks that the changes are only those that the derivative may make."""

import argparse
import filecmp
import importlib.util
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CAVITIES = 6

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
# A case of the derivative's own is a detuning walk: every T(c) moves on every one of its runs
WALK_RUNS = 48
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
    return faults


# The derivative's own cases, found by what they drive
#
# A case that is not a released one must be a detuning walk: under the derivative's model its
# stimulus gives at least WALK_RUNS runs, and every cavity's T(c) differs from the run before in
# each of them. A walk counts only if a bench run loads it and compares all of its outputs: the
# run names it with +case=, sets no other case folder, and its test, as the bench dispatches it,
# loads the case that +case names and compares every expected output up to the case's last cycle.

def walk_faults(name, folder, model):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_derivative_model import CaseError, read_case
    try:
        case = read_case(folder)
        result = model.simulate(case["setup"], case["stream"], case["events"], case["alternate"])
    except (CaseError, ValueError) as error:
        return [f"cases/{name} cannot be run through the derivative's model: {error}"]
    faults = []
    if len(result.runs) < WALK_RUNS:
        faults.append(f"cases/{name} gives {len(result.runs)} runs, fewer than a detuning walk's {WALK_RUNS}")
    previous = [0] * CAVITIES
    for number, run in enumerate(result.runs):
        still = [cavity for cavity in range(CAVITIES) if run.detune[cavity] == previous[cavity]]
        if still:
            faults.append(f"cases/{name} is no detuning walk: T({still[0]}) of run {number} repeats the run before")
            break
        previous = run.detune
    return faults


def bench_tasks(text):
    """Each task of the bench: its parameter names and its body."""
    tasks = {}
    for match in re.finditer(r"task\s+automatic\s+(\w+)\s*\((.*?)\);(.*?)\bendtask", text, re.S):
        parameters = [part.split("=")[0].split()[-1] for part in match.group(2).split(",") if part.strip()]
        tasks[match.group(1)] = (parameters, match.group(3))
    empty = re.finditer(r"task\s+automatic\s+(\w+)\s*;(.*?)\bendtask", text, re.S)
    tasks.update({match.group(1): ([], match.group(2)) for match in empty})
    return tasks


def dispatch(text):
    """The statement that the bench runs for each +test= name."""
    match = re.search(r"\bcase\s*\(\s*test_name\s*\)(.*?)\bendcase", text, re.S)
    if not match:
        return None
    tests = {}
    items = list(re.finditer(r'^\s*"(\w+)"\s*:', match.group(1), re.M))
    for number, item in enumerate(items):
        end = items[number + 1].start() if number + 1 < len(items) else len(match.group(1))
        tests[item.group(1)] = match.group(1)[item.end():end]
    return tests


def full_compare(body, case_name):
    """The task loads case_name and compares every output up to the case's last cycle."""
    if not re.search(rf"\bload_case\s*\(\s*{case_name}\s*,", body):
        return False
    lasts = re.findall(r"\b(\w+)\s*=\s*case_last_cycle\s*\(\s*\)\s*;", body)
    for last in lasts:
        assigned = re.findall(rf"\b{last}\s*=[^=]", body)
        if (len(assigned) == 1
                and re.search(rf"\bstream_start\s*\(\s*drive_count\s*,\s*{last}\s*,\s*CHECK_EXACT\s*\)", body)
                and re.search(rf"\bcheck_compared\s*\(\s*{last}\s*\)", body)):
            return True
    return False


def reads_case(statement, tasks):
    """Whether a dispatched statement loads the +case stream and compares all of it."""
    for call in re.finditer(r"\b(\w+)\s*\(([^;]*)\)\s*;", statement):
        if call.group(1) not in tasks:
            continue
        parameters, body = tasks[call.group(1)]
        arguments = [argument.strip() for argument in call.group(2).split(",")] if call.group(2).strip() else []
        names = ["stream_case"] + [parameter for parameter, argument in zip(parameters, arguments)
                                   if argument == "stream_case"]
        if any(full_compare(body, name) for name in names):
            return True
    return False


def case_run_faults(walks, runs, bench):
    text = bench.read_text() if bench.is_file() else ""
    tests = dispatch(text)
    if tests is None:
        return ["the derivative's bench has no test dispatch to read"]
    if not re.search(r'\$value\$plusargs\s*\(\s*"case=%s"\s*,\s*stream_case\s*\)', text):
        return ["the derivative's bench does not take +case= into stream_case"]
    tasks = bench_tasks(text)
    faults = []
    for walk in walks:
        loading = []
        for run in runs:
            words = run.split()
            if f"+case={walk}" not in words or any(word.startswith("+cases=") for word in words):
                continue
            test = next((word[len("+test="):] for word in words if word.startswith("+test=")), "workload")
            if test in tests and reads_case(tests[test], tasks):
                loading.append(run)
        if not loading:
            faults.append(f"no bench run loads the detuning walk {walk} and compares all of its outputs")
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

    # Cases: every released case with its files, and the derivative's own, checked as walks below
    released_cases = {path.name for path in (patched / "tests/cases").iterdir() if path.is_dir()}
    own_cases = {path.parts[1] for path in cases}
    for case in sorted(released_cases):
        if case not in own_cases:
            faults.append(f"cases/{case} is missing")
    walks = sorted(own_cases - released_cases)
    if not walks:
        faults.append("no case besides the released ones, so no detuning walk")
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
        if not faults:
            spec = importlib.util.spec_from_file_location("derivative_model", reference / "model/passband_model.py")
            model = importlib.util.module_from_spec(spec)
            spec.loader.exec_module(model)
            for walk in walks:
                faults.extend(walk_faults(walk, changes / "cases" / walk, model))
            faults.extend(case_run_faults(walks, own_design["bench"]["plusargs"],
                                          reference / "tb/passband_emulator_tb.sv"))
        if faults:
            for fault in faults:
                print(f"derivative changes: FAIL {fault}")
            sys.exit(1)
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
          f"{len(own_cases)} cases, of them {len(walks)} detuning walk ({', '.join(walks)}) loaded and compared whole "
          f"by a bench run; every other file as patched")


if __name__ == "__main__":
    main()
