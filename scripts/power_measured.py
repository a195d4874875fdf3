#!/usr/bin/env python3
"""Each power measure's estimate beside its measured saving in the registers and gates it covers."""

import argparse
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
GATE = re.compile(r"sg13g2_s?lgcp_\d")
ENGINE = r"u_engine[01]\."
STAGE_NAMES = (r"coefficient_[ab]\[|u_scaled\.|mode_detune|half_square|square_detune|decay_sum|damp_factor|"
               r"turn_(plus|minus)|u_damp\.|u_turn_(re|im)\.|rotated_|multiply_|state_(re|im)\[|"
               r"u_push_(re|im)\.|push_(re|im)\[|u_shared\.|state_(sum|difference)|u_cross_(re|im)\.|shared_|"
               r"pair_(probe|refl)_")
STAGE_GATES = (r"coefficient_[ab]|scaled|decay_\d|mode_detune|square|decay_sum|turn|damp|turn_re|turn_im|"
               r"rotated_wide|rotated|multiply|multiply_late|state_re|state_im|push_re|push_im|push|"
               r"shared_product|state_sums|cross_re|cross_im|shared|top_\d|pair_probe|pair_refl")

# Measure, the cells it covers in release 1.0 and in release 1.1 (registers and clock gates)
MEASURES = [
    ("Stage gates in the engines",
     ENGINE + r"(" + STAGE_NAMES + r"|decay_(re|im)\[|top_(re|im)\[|u_clock_gate\.)",
     ENGINE + r"(" + STAGE_NAMES + r"|decay_(re|im)_\d|top_(re|im)_\d|u_(" + STAGE_GATES + r")_gate\.)"),
    ("Ring for the probe and reflection couplings",
     ENGINE + r"(probe|reflect)_coupling\[\d+\]\[",
     ENGINE + r"((probe|reflect)_coupling\[\d+\]\$|g_coupling_ring\[|u_output_coupling_gate\.)"),
    ("Ring for the drive coupling",
     ENGINE + r"drive_coupling\[\d+\]\[",
     ENGINE + r"(drive_coupling\[\d+\]\$|g_drive_ring\[|u_drive_coupling_gate\.)"),
    ("Gates on coefficient memories, loader read data",
     r"u_coef_..\.loader_rdata", r"u_coef_..\.(loader_rdata|u_loader_rdata_gate\.)"),
    ("Gates on coefficient memories, loader write data",
     r"u_coef_..\.macro_(wdata|upper)", r"u_coef_..\.(macro_(wdata|upper)|u_wdata_gate\.)"),
    ("Gates on microphonics memories, loader read data",
     r"u_micro.\.loader_rdata", r"u_micro.\.(loader_rdata|u_loader_rdata_gate\.)"),
    ("Gates on microphonics memories, loader write data",
     r"u_micro.\.macro_wdata", r"u_micro.\.(macro_wdata|u_wdata_gate\.)"),
    ("Gates on state memories, read-back data",
     r"u_state_..\.readback_rdata", r"u_state_..\.(readback_rdata|u_readback_gate\.)"),
    ("Gates on drive staging words", r"u_drive\.buffer\[", r"u_drive\.g_buffer\["),
    ("Gates on combiner sums", r"u_combiner\.sum(\[|_cavity)", r"u_combiner\.(sum(\[|_cavity)|u_sum_gate\.)"),
    ("Gates on loader command registers", r"u_loader\.command_", r"u_loader\.(command_|u_command_gate\.)"),
    ("Gates on loader holding register", r"u_loader\.acknowledge_rdata",
     r"u_loader\.(acknowledge_rdata|u_hold_gate\.)"),
    ("Gates on engine cavity detune", ENGINE + r"cavity_detune", ENGINE + r"(cavity_detune|u_detune_gate\.)"),
]


def fail(message):
    sys.exit("power_measured.py: " + message)


def read_table(path):
    cells = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            if FLOP.fullmatch(fields[1]) or GATE.fullmatch(fields[1]):
                try:
                    cells.append((fields[0].replace("\\", ""), float(fields[5])))
                except ValueError:
                    fail(f"{path}:{number}: unreadable power")
    if not cells:
        fail(f"{path}: no registers or clock gates")
    return cells


def read_estimates(path):
    estimates = {}
    with open(path) as budget:
        for line in budget:
            for label, _, _ in MEASURES:
                if line.startswith(label + " "):
                    fields = line.split()
                    try:
                        # Net less the tree's part, which the unit tables show
                        estimates[label] = float(fields[-1]) - float(fields[-3])
                    except ValueError:
                        fail(f"{path}: unreadable estimate for {label}")
    missing = [label for label, _, _ in MEASURES if label not in estimates]
    if missing:
        fail(f"{path}: no estimate for {', '.join(missing)}")
    return estimates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 1.0's power/instances.tsv")
    parser.add_argument("--after", required=True, help="the new run's power/instances.tsv")
    parser.add_argument("--budget", required=True, help="the generated budget with each measure's estimate")
    parser.add_argument("--label", required=True, help="run named in the header line")
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    estimates = read_estimates(args.budget)

    taken_before = set()
    taken_after = set()
    rows = []
    for label, old, new in MEASURES:
        old_re = re.compile(old)
        new_re = re.compile(new)
        old_cells = [(name, watts) for name, watts in before if old_re.match(name)]
        new_cells = [(name, watts) for name, watts in after if new_re.match(name)]
        if not old_cells or not new_cells:
            fail(f"no cells for {label} in {'1.0' if not old_cells else 'the new run'}")
        for name, _ in old_cells:
            if name in taken_before:
                fail(f"{name} of 1.0 falls under two measures")
            taken_before.add(name)
        for name, _ in new_cells:
            if name in taken_after:
                fail(f"{name} of the new run falls under two measures")
            taken_after.add(name)
        old_mw = sum(watts for _, watts in old_cells) * 1e3
        new_mw = sum(watts for _, watts in new_cells) * 1e3
        rows.append((label, len(old_cells), old_mw, len(new_cells), new_mw, estimates[label]))

    width = max(len(row[0]) for row in rows)
    rule = "=" * width + "  =====  ======  =====  ======  ========  ========"
    lines = [f".. Generated by scripts/power_measured.py for {args.label}; do not edit.", "",
             rule, "Measure".ljust(width) + "  Cells  1.0 mW  Cells  New mW  Measured  Estimate", rule]
    # Both columns count registers and gates only; the tree below the gates is in the unit tables
    for label, old_count, old_mw, new_count, new_mw, estimate in rows:
        lines.append(f"{label.ljust(width)}  {old_count:5d}  {old_mw:6.2f}  {new_count:5d}  {new_mw:6.2f}  "
                     f"{old_mw - new_mw:8.2f}  {estimate:8.2f}")
    measured = sum(row[2] - row[4] for row in rows)
    estimated = sum(row[5] for row in rows)
    lines.append(f"{'Total'.ljust(width)}  {'':5}  {'':6}  {'':5}  {'':6}  {measured:8.2f}  {estimated:8.2f}")
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
