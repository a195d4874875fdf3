#!/usr/bin/env python3
"""Power budget of the clock-gating measures, from a sign-off's per-instance power and activity."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table  # noqa: E402

# Stage registers of the engines, by stage: the stage gate opens on token_valid[stage - 1]
STAGES = {
    3: ["coefficient_a", "coefficient_b"],
    4: ["u_scaled.low", "u_scaled.high", "decay_re[4]", "decay_im[4]"],
    5: ["decay_re[5]", "decay_im[5]", "mode_detune"],
    6: ["decay_re[6]", "decay_im[6]", "half_square", "square_detune"],
    7: ["decay_re[7]", "decay_im[7]", "decay_sum", "damp_factor", "turn_plus", "turn_minus"],
    8: ["decay_re[8]", "decay_im[8]", "u_damp.low", "u_damp.high", "u_turn_re.low", "u_turn_re.high",
        "u_turn_im.low", "u_turn_im.high"],
    9: ["rotated_re_wide", "rotated_im_wide"],
    10: ["rotated_re", "rotated_im"],
    11: ["multiply_re[2]", "multiply_im[2]", "multiply_sum", "state_re", "state_im", "u_push_re.low",
         "u_push_re.high", "u_push_im.low", "u_push_im.high"],
    12: ["multiply_re[3]", "multiply_im[3]", "u_shared.low", "u_shared.high", "state_sum",
         "state_difference", "push_re", "push_im"],
    13: ["u_cross_re.low", "u_cross_re.high", "u_cross_im.low", "u_cross_im.high", "shared_re",
         "shared_im", "shared_low_bits"],
    14: ["top_re[5]", "top_im[5]"],
    15: ["top_re[6]", "top_im[6]"],
    16: ["top_re[7]", "top_im[7]"],
    17: ["pair_probe_re", "pair_probe_im", "pair_refl_re", "pair_refl_im"],
}
ENGINES = ("u_engine0", "u_engine1")

# Registers that load once per transfer, per frame or per cavity, with the register whose
# static probability gives the new share of clocked cycles; a number is a rate per cycle
ONCE = [
    ("coefficient memories, loader read data", r"u_coef_..\.loader_rdata", "{unit}.loader_read_data"),
    ("coefficient memories, loader write data", r"u_coef_..\.macro_(wdata|upper)", "{unit}.macro_write"),
    ("microphonics memories, loader read data", r"u_micro.\.loader_rdata", "{unit}.loader_read_data"),
    ("microphonics memories, loader write data", r"u_micro.\.macro_wdata", "{unit}.macro_write"),
    ("state memories, read-back data", r"u_state_..\.readback_rdata", "{unit}.readback_data"),
    ("drive staging words", r"u_drive\.buffer", "drive"),
    ("combiner sums", r"u_combiner\.sum(\[|_cavity)", "u_engine0.pair_valid"),
    ("loader command registers", r"u_loader\.command_", "request"),
    ("loader holding register", r"u_loader\.acknowledge_rdata", "request"),
    ("engine cavity detune", r"u_engine.\.cavity_detune", "{unit}.pair_valid"),
]

# Coupling lines that become rings: (name, stages of the old line, ring depth, bits)
RINGS = [
    ("probe and reflection couplings", ["probe_coupling", "reflect_coupling"], range(4, 17), 12, 32),
    ("drive coupling", ["drive_coupling"], range(4, 11), 6, 18),
]

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
GATE = re.compile(r"sg13g2_s?lgcp_\d")


def fail(message):
    sys.exit("power_budget.py: " + message)


def base_name(instance):
    """Register name without the bit index and the synthesis suffix."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0].replace("\\", "")] = (fields[1], float(fields[2]), float(fields[5]))
            except ValueError:
                fail(f"{path}:{number}: unreadable power")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            # The annotation loop that follows the table
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unreadable line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def register_pin(activity, registers, name, pin):
    """Activity of a pin of the register called name (one bit of it)."""
    for instance in registers.get(name, []):
        key = f"{instance}.{pin}"
        if key in activity:
            return activity[key]
    fail(f"no activity for {pin} of register {name}")


def solve(matrix, vector):
    """Least squares by the normal equations, Gaussian elimination."""
    size = len(matrix[0])
    normal = [[sum(row[i] * row[j] for row in matrix) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * value for row, value in zip(matrix, vector)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        if abs(normal[pivot][column]) < 1e-12:
            fail("the fit of flop power is singular")
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for row in range(size):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
                right[row] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="the sign-off's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same layout")
    parser.add_argument("--frequency", type=float, default=130e6, help="core clock in Hz")
    parser.add_argument("--label", default="", help="run named in the header line")
    args = parser.parse_args()

    table = read_table(args.table)
    activity = read_activity(args.activity)
    cycles = args.frequency

    registers = {}
    for instance, (cell, _, _) in table.items():
        if FLOP.fullmatch(cell):
            registers.setdefault(base_name(instance), []).append(instance)

    # Flop internal power against clock duty, Q and D toggles per cycle (uW)
    matrix, vector = [], []
    for instance, (cell, internal, _) in table.items():
        if cell != "sg13g2_sdfrbpq_1":
            continue
        pins = [activity.get(f"{instance}.{pin}") for pin in ("CLK", "Q", "D")]
        if None in pins:
            continue
        matrix.append([pins[0][0] / 2 / cycles, pins[1][0] / cycles, pins[2][0] / cycles, 1.0])
        vector.append(internal * 1e6)
    if len(matrix) < 1000:
        fail(f"only {len(matrix)} flops with activity on CLK, Q and D")
    clock_uw, q_uw, d_uw, _ = solve(matrix, vector)

    def duty(instance):
        pin = activity.get(f"{instance}.CLK")
        if pin is None:
            fail(f"no clock activity for {instance}")
        return pin[0] / 2 / cycles

    def q_rate(instance):
        pin = activity.get(f"{instance}.Q")
        if pin is None:
            fail(f"no Q activity for {instance}")
        return pin[0] / cycles

    # Clock tree power per register clock pin at full rate, from the tree of each engine
    try:
        units = power_table.tabulate("", args.table, args.netlist, None)["units"]
    except power_table.InputError as error:
        fail(str(error))
    weights = []
    for engine in ENGINES:
        if "tree" not in units.get(engine, {}):
            fail(f"no clock tree power for {engine}")
        tree_leaf = {engine: units[engine]["tree"] * 1e-3}
        sinks = sum(duty(i) for name, members in registers.items() if name.startswith(engine + ".")
                    for i in members)
        weights.append(tree_leaf[engine] * 1e6 / sinks)
    tree_per_sink = sum(weights) / len(weights)

    # Gate cell power against its enable's duty, from the gates of the table
    gate_points = []
    for instance, (cell, _, total) in table.items():
        if GATE.fullmatch(cell):
            gated = activity.get(instance.rsplit(".", 1)[0] + ".GCLK") or activity.get(instance + ".GCLK")
            if gated:
                gate_points.append([gated[0] / 2 / cycles, 1.0, total * 1e6])
    if len(gate_points) < 2:
        fail("too few clock gates with activity to price a gate")
    gate_slope, gate_floor = solve([p[:2] for p in gate_points], [p[2] for p in gate_points])

    def gate_cost(enable_duty):
        return gate_floor + gate_slope * enable_duty + tree_per_sink

    lines = []
    measures = []

    # Stage gates
    stage_rows = []
    stage_total = 0.0
    stage_tree = 0.0
    gate_count = 0
    for engine in ENGINES:
        for stage, names in STAGES.items():
            token = activity.get(f"{engine}.token_valid[{stage - 1}]$_DFF_PP0_.Q")
            if token is None:
                fail(f"no activity for {engine}.token_valid[{stage - 1}]")
            new_duty = token[1]
            flops = 0
            saved = 0.0
            tree = 0.0
            for name in names:
                members = registers.get(f"{engine}.{name}")
                if not members:
                    fail(f"no register {engine}.{name} in the table")
                for instance in members:
                    old_duty = duty(instance)
                    saved += (clock_uw + tree_per_sink) * (old_duty - new_duty)
                    tree += tree_per_sink * (old_duty - new_duty)
                    flops += 1
            stage_rows.append((engine, stage, flops, old_duty, new_duty, saved))
            stage_total += saved
            stage_tree += tree
    gate_count = 2 * 34
    stage_gates_cost = gate_count * gate_cost(0.46)
    measures.append(("Stage gates in the engines", stage_total / 1000, stage_gates_cost / 1000,
                     sum(r[2] for r in stage_rows), gate_count, stage_tree / 1000))

    # Rings
    for label, names, stages, depth, bits in RINGS:
        saved = 0.0
        tree = 0.0
        flops = 0
        for engine in ENGINES:
            token = activity[f"{engine}.token_valid[3]$_DFF_PP0_.Q"][1]
            old = 0.0
            old_tree = 0.0
            q_first = None
            for name in names:
                for stage in stages:
                    members = registers.get(f"{engine}.{name}[{stage}]")
                    if not members:
                        fail(f"no register {engine}.{name}[{stage}] in the table")
                    for instance in members:
                        old += (clock_uw + tree_per_sink) * duty(instance) + q_uw * q_rate(instance)
                        old_tree += tree_per_sink * duty(instance)
                        flops += 1
                        if stage == stages[0]:
                            q_first = (q_first or 0.0) + q_rate(instance)
            entries = depth * bits * ((clock_uw + tree_per_sink) * token / depth)
            entries += q_uw * q_first * depth / depth
            output = bits * (clock_uw + tree_per_sink) * token + q_uw * q_first
            saved += old - entries - output
            tree += old_tree - tree_per_sink * token * 2 * bits
        cost = 2 * (depth + 1) * gate_cost(0.46 / depth)
        measures.append((f"Ring for the {label}", saved / 1000, cost / 1000, flops, 2 * (depth + 1), tree / 1000))

    # Registers loaded once per transfer, frame or cavity
    request = activity["u_bridge.core_request$_DFFE_PN0P_.Q"][0] / 2 / cycles
    drive = activity["u_drive.scheduled$_DFFE_PP0P_.Q"][1] / 16
    for label, pattern, enable in ONCE:
        regex = re.compile(pattern)
        flops = 0
        saved = 0.0
        tree = 0.0
        groups = set()
        for name, members in registers.items():
            if not regex.match(name):
                continue
            unit = name.split(".")[0]
            if enable == "drive":
                new_duty = drive
            elif enable == "request":
                new_duty = request
            else:
                target = enable.format(unit=unit)
                found = [key for key in activity if key.startswith(target + "$") and key.endswith(".Q")]
                if len(found) != 1:
                    fail(f"no single register {target} for the enable of {name}")
                new_duty = activity[found[0]][1]
            groups.add((unit, enable))
            for instance in members:
                saved += (clock_uw + tree_per_sink) * (duty(instance) - new_duty)
                tree += tree_per_sink * (duty(instance) - new_duty)
                flops += 1
        if not flops:
            fail(f"no register matches {pattern}")
        count = len(groups) if enable != "drive" else 6
        cost = count * gate_cost(0.05)
        measures.append((f"Gates on {label}", saved / 1000, cost / 1000, flops, count, tree / 1000))

    # Report
    lines.append(f".. Generated by scripts/power_budget.py from {args.label or args.table}; do not edit.")
    lines.append("")
    lines.append(f"Fit of flip-flop internal power: {clock_uw:.2f} uW per flop clocked in every cycle, "
                 f"{q_uw:.2f} uW per output toggle and {d_uw:.2f} uW per data toggle in every cycle.")
    lines.append(f"Clock tree below the engine gates: {tree_per_sink:.2f} uW per register clocked in every cycle.")
    lines.append(f"Clock gate cell: {gate_floor:.2f} uW plus {gate_slope:.2f} uW times its open share.")
    lines.append("")
    width = max(len(m[0]) for m in measures)
    rule = "=" * width + "  =====  =====  ========  =======  ======  ======="
    lines.append(rule)
    lines.append("Measure".ljust(width) + "  Flops  Gates  Saved mW  Tree mW  Own mW  Net mW")
    lines.append(rule)
    total = 0.0
    total_tree = 0.0
    for label, saved, cost, flops, gates, tree in measures:
        lines.append(f"{label.ljust(width)}  {flops:5d}  {gates:5d}  {saved:8.2f}  {tree:7.2f}  {cost:6.2f}  "
                     f"{saved - cost:7.2f}")
        total += saved - cost
        total_tree += tree
    lines.append(f"{'Total'.ljust(width)}  {'':5}  {'':5}  {'':8}  {total_tree:7.2f}  {'':6}  {total:7.2f}")
    lines.append(rule)
    lines.append("")
    lines.append("Saved counts the registers and the tree below their gates, of which Tree is the tree's part. "
                 "Own is the gates' own power.")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
