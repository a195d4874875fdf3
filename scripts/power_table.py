#!/usr/bin/env python3
"""Power by cell class and by unit, from the sign-off's per-instance power table and the routed netlist."""

import argparse
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPORT_TOLERANCE = 0.001

# Cell classes
MACRO = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_TREE = re.compile(r"(clkbuf|clkload)")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR = re.compile(r"(rebuffer|split|fanout|hold|remap|max_cap|max_length|max_slew|load_slew|clone)\d")
CLASSES = (
    ("register", "flip-flops"),
    ("gate", "clock gates"),
    ("tree", "clock tree"),
    ("macro", "SRAM macros"),
    ("repair", "timing repair"),
    ("port", "port buffers"),
    ("physical", "physical cells"),
    ("logic", "other logic"),
)

# Pin directions of the standard cells
CELL_OUTPUTS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL_INPUTS = {"A", "A0", "A1", "A2", "A3", "A_N", "B", "B1", "B2", "B_N", "C", "C1", "C_N", "D", "D_N",
               "CLK", "GATE", "GATE_N", "RESET_B", "S", "S0", "S1", "SCD", "SCE", "SET_B", "SH", "TE_B"}

# Unit rows beyond the design's own units
TOP = "top"
SHARED = "shared clock tree"
PHYSICAL_ROW = "physical cells"
UNATTRIBUTED = "unattributed"
UNIT_PARTS = ("register", "gate", "tree", "logic", "macro")

# Netlist syntax
STATEMENT_END = re.compile(r";\s*$")
PORT = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;$")
WIRE = re.compile(r"wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;$")
ASSIGN = re.compile(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(,|$)")
TOKEN = re.compile(r"\s*(\\\S+(?:\s|$)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[{},])")


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"power_table.py: {message}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shown_path(path):
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    absolute = os.path.abspath(path)
    if absolute.startswith(project + os.sep):
        return os.path.relpath(absolute, project)
    return path


def read_power(path):
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    rows = {}
    with source:
        header = source.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}:1: missing column {', '.join(missing)}")
        position = [header.index(name) for name in COLUMNS]
        width = len(header)
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {width}")
            instance, cell, internal, switching, leakage, total = (fields[index] for index in position)
            if not instance or not cell:
                raise InputError(f"{path}:{number}: empty instance or cell name")
            try:
                values = [float(internal), float(switching), float(leakage), float(total)]
            except ValueError:
                raise InputError(f"{path}:{number}: power of {instance} is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: power of {instance} is not finite")

            # Internal power may be negative, as Liberty tables allow (the antenna diodes show it),
            # so the sign is checked on switching and leakage and the total is checked as their sum.
            if values[1] < 0 or values[2] < 0:
                raise InputError(f"{path}:{number}: negative switching or leakage power for {instance}")
            if not math.isclose(values[3], values[0] + values[1] + values[2], rel_tol=1e-6, abs_tol=1e-18):
                raise InputError(f"{path}:{number}: total power of {instance} is not the sum of its parts")
            if instance in rows:
                raise InputError(f"{path}:{number}: instance {instance} appears twice")
            rows[instance] = (cell, values[3], number)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def statements(path):
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    with source:
        text = []
        first = 0
        for number, line in enumerate(source, start=1):
            stripped = line.strip()
            if not text:
                if not stripped:
                    continue
                first = number
                if stripped == "endmodule":
                    yield number, stripped
                    continue
            text.append(line)
            if STATEMENT_END.search(line):
                yield first, "".join(text).strip()
                text = []
        if text:
            raise InputError(f"{path}:{first}: statement not ended")


def net_list(expression, buses, where):
    nets = []
    position = 0
    tokens = []
    while position < len(expression):
        if expression[position:].isspace():
            break
        token = TOKEN.match(expression, position)
        if not token:
            raise InputError(f"{where}: cannot read the connection '{expression.strip()}'")
        tokens.append(token.group(1).rstrip())
        position = token.end()
    if not tokens:
        return nets
    if tokens[0] == "{":
        items = tokens[1:-1:2]
        separators = tokens[2:-1:2]
        if tokens[-1] != "}" or any(item in "{}," for item in items) or any(mark != "," for mark in separators):
            raise InputError(f"{where}: cannot read the concatenation '{expression.strip()}'")
    elif len(tokens) == 1 and tokens[0] not in "{},":
        items = tokens
    else:
        raise InputError(f"{where}: cannot read the connection '{expression.strip()}'")
    for item in items:
        if item[0].isdigit():
            continue
        if item in buses:
            high, low = buses[item]
            step = -1 if high >= low else 1
            nets.extend(f"{item}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(item)
    return nets


def read_connections(path):
    """Cells with the nets of each pin, and the nets of the input and output ports."""
    cells = {}
    buses = {}
    input_ports = set()
    output_ports = []
    aliases = {}
    modules = 0
    for number, text in statements(path):
        where = f"{path}:{number}"
        word = text.split(None, 1)[0]
        if word == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{where}: a second module, where a flat netlist is expected")
            continue
        if word == "endmodule":
            continue
        if word in ("input", "output", "inout"):
            port = PORT.match(text)
            if not port:
                raise InputError(f"{where}: cannot read the port '{text}'")
            direction, high, low, name = port.groups()
            bits = [name]
            if high is not None:
                buses[name] = (int(high), int(low))
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            if direction != "output":
                input_ports.add(name)
            if direction != "input":
                output_ports.extend(bits)
            continue
        if word == "wire":
            if not WIRE.match(text):
                raise InputError(f"{where}: cannot read the wire '{text}'")
            continue
        if word == "assign":
            assign = ASSIGN.match(text)
            if not assign:
                raise InputError(f"{where}: cannot read the assignment '{text}'")
            left = net_list(assign.group(1), buses, where)
            right = net_list(assign.group(2), buses, where)
            if len(left) != 1 or len(right) > 1:
                raise InputError(f"{where}: only single-bit assignments are read")
            aliases[left[0]] = right[0] if right else None
            continue

        instance = INSTANCE.match(text)
        if not instance:
            raise InputError(f"{where}: cannot read '{text[:80]}'")
        cell, name, body = instance.groups()
        name = name.rstrip().replace("\\", "")
        macro = MACRO.match(cell) is not None
        if not macro and not cell.startswith("sg13g2_"):
            raise InputError(f"{where}: cell {cell} is neither an sg13g2 cell nor an SRAM macro")
        pins = []
        position = 0
        while position < len(body):
            if body[position:].isspace():
                break
            connection = CONNECTION.match(body, position)
            if not connection:
                raise InputError(f"{where}: cannot read the pins of {name}")
            pin = connection.group(1)
            nets = net_list(connection.group(2), buses, where)
            if macro:
                output = pin.endswith("_DOUT")
            elif pin in CELL_OUTPUTS:
                output = True
            elif pin in CELL_INPUTS:
                output = False
            else:
                raise InputError(f"{where}: pin {pin} of {cell} is not known as an input or an output")
            pins.append((pin, nets, output))
            position = connection.end()
            if connection.group(3) == "":
                break
        if body[position:].strip():
            raise InputError(f"{where}: cannot read the pins of {name}")
        if name in cells:
            raise InputError(f"{where}: instance {name} appears twice")
        cells[name] = (cell, pins, number)
    if modules != 1:
        raise InputError(f"{path}: no module")

    # A net named on the left of an assignment is the net on its right.
    def resolve(net):
        seen = 0
        while net in aliases:
            net = aliases[net]
            seen += 1
            if seen > len(aliases):
                raise InputError(f"{path}: assignments form a loop at {net}")
        return net

    if aliases:
        for name, (cell, pins, number) in cells.items():
            cells[name] = (cell, [(pin, [resolve(net) for net in nets], output) for pin, nets, output in pins],
                           number)
        output_ports = [resolve(net) for net in output_ports]
    return cells, input_ports, set(net for net in output_ports if net is not None)


def by_direction(connections):
    cells = {}
    for name, (cell, pins, number) in connections.items():
        inputs = [net for pin, nets, output in pins if not output for net in nets]
        outputs = [net for pin, nets, output in pins if output for net in nets]
        cells[name] = (cell, inputs, outputs, number)
    return cells


def read_netlist(path):
    """Cells with their input and output nets, and the nets of the output ports."""
    connections, input_ports, output_ports = read_connections(path)
    return by_direction(connections), input_ports, output_ports


def classify(name, cell, input_ports):
    if MACRO.match(cell):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "gate"
    if CLOCK_TREE.match(name):
        return "tree"
    if PORT_BUFFER.match(name):
        return "port"

    # The router names a buffer on an input port after the port (test_modeport18967).
    port = re.match(r"(.+)port\d+$", name)
    if port and port.group(1) in input_ports:
        return "port"
    if REPAIR.match(name):
        return "repair"
    return "logic"


def named_unit(name):
    head, dot, _ = name.partition(".")
    return head if dot else None


def attribute(cells, classes, output_ports):
    """Unit of every cell, by name or by the endpoints that its output reaches.

    A cell without a hierarchical name goes to the unit that owns most of the
    registers, clock gates, macros and output ports reached from its output
    through combinational cells. A clock tree cell that reaches more than one
    unit goes to the shared row instead.
    """
    sinks = {}
    for name, (cell, inputs, outputs, number) in cells.items():
        for net in set(inputs):
            sinks.setdefault(net, []).append(name)
    drivers = {}
    for name, (cell, inputs, outputs, number) in cells.items():
        for net in outputs:
            if net in drivers:
                raise InputError(f"net {net} is driven by both {drivers[net]} and {name}")
            drivers[net] = name

    # Endpoints: registers, clock gates, macros and output ports
    endpoint_units = []
    endpoint_index = {}
    for name, kind in classes.items():
        if kind in ("register", "gate", "macro"):
            endpoint_index[name] = len(endpoint_units)
            endpoint_units.append(named_unit(name) or UNATTRIBUTED)
    port_index = {}
    for net in sorted(output_ports):
        port_index[net] = len(endpoint_units)
        endpoint_units.append(TOP)

    # Endpoint sets of combinational cells, depth first, shared between cells where possible
    empty = frozenset()
    reached = {}
    active = set()
    for start in cells:
        if start in reached or start in endpoint_index or classes[start] == "physical":
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            outputs = cells[name][2]
            if not expanded:
                if name in active:
                    raise InputError(f"combinational loop through {name}")
                active.add(name)
                stack.append((name, True))
                for net in outputs:
                    for sink in sinks.get(net, ()):
                        if sink not in reached and sink not in endpoint_index and classes[sink] != "physical":
                            if sink in active:
                                raise InputError(f"combinational loop through {sink}")
                            stack.append((sink, False))
                continue
            parts = []
            own = set()
            for net in outputs:
                if net in port_index:
                    own.add(port_index[net])
                for sink in sinks.get(net, ()):
                    if sink in endpoint_index:
                        own.add(endpoint_index[sink])
                    elif classes[sink] != "physical" and reached[sink]:
                        parts.append(reached[sink])
            if not own and len(parts) == 1:
                reached[name] = parts[0]
            elif not own and not parts:
                reached[name] = empty
            else:
                reached[name] = frozenset(own.union(*parts))
            active.discard(name)

    # Ties go to the first unit in name order, with the output ports last.
    names = sorted(set(endpoint_units) - {TOP, UNATTRIBUTED}, key=natural_key) + [TOP]
    order = {unit: rank for rank, unit in enumerate(names)}

    # Sequential cells' own outputs matter only when the cell has no hierarchical name.
    units = {}
    for name, kind in classes.items():
        if kind == "physical":
            units[name] = PHYSICAL_ROW
            continue
        unit = named_unit(name)
        if unit:
            units[name] = unit
            continue
        if name in endpoint_index:
            ends = set()
            for net in cells[name][2]:
                if net in port_index:
                    ends.add(port_index[net])
                for sink in sinks.get(net, ()):
                    if sink in endpoint_index:
                        ends.add(endpoint_index[sink])
                    elif classes[sink] != "physical":
                        ends.update(reached[sink])
        else:
            ends = reached[name]
        counts = {}
        for end in ends:
            owner = endpoint_units[end]
            counts[owner] = counts.get(owner, 0) + 1
        counts.pop(UNATTRIBUTED, None)
        if not counts:
            units[name] = UNATTRIBUTED
        elif kind == "tree" and len(counts) > 1:
            units[name] = SHARED
        else:
            units[name] = min(counts, key=lambda unit: (-counts[unit], order[unit]))
    return units


def check_same_instances(power, cells, table_path, netlist_path):
    """Both files must list the same instances of the same cells."""
    for name, (cell, watts, number) in power.items():
        if name not in cells:
            raise InputError(f"{table_path}:{number}: instance {name} is not in {netlist_path}")
        if cells[name][0] != cell:
            raise InputError(f"{table_path}:{number}: instance {name} is {cell} in the table "
                             f"but {cells[name][0]} in {netlist_path}")
    for name, (cell, *_, number) in cells.items():
        if name not in power:
            raise InputError(f"{netlist_path}:{number}: instance {name} is not in {table_path}")


def tabulate(label, table_path, netlist_path, report_path):
    power = read_power(table_path)
    cells, input_ports, output_ports = read_netlist(netlist_path)
    check_same_instances(power, cells, table_path, netlist_path)

    classes = {name: classify(name, cell, input_ports) for name, (cell, inputs, outputs, number) in cells.items()}
    units = attribute(cells, classes, output_ports)

    by_class = {kind: [0, 0.0] for kind, _ in CLASSES}
    by_unit = {}
    for name, (cell, watts, number) in power.items():
        kind = classes[name]
        by_class[kind][0] += 1
        by_class[kind][1] += watts * 1e3
        row = by_unit.setdefault(units[name], {"cells": 0, "registers": 0, "total": 0.0})
        row["cells"] += 1
        row["total"] += watts * 1e3
        if kind == "register":
            row["registers"] += 1
        part = kind if kind in UNIT_PARTS else ("logic" if kind != "physical" else None)
        if part:
            row[part] = row.get(part, 0.0) + watts * 1e3

    total = sum(watts for _, watts, _ in power.values()) * 1e3
    reported = None
    if report_path:
        try:
            with open(report_path) as source:
                report = json.load(source)
        except OSError as error:
            raise InputError(f"{report_path}: cannot read ({error.strerror})")
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}:{error.lineno}: not JSON ({error.msg})")
        reported = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
        if not isinstance(reported, (int, float)) or isinstance(reported, bool):
            raise InputError(f"{report_path}: no figure power_mw")
        if abs(total - reported) > REPORT_TOLERANCE * abs(reported):
            raise InputError(f"{table_path}: total {total:.4f} mW differs from power_mw {reported:.4f} mW "
                             f"of {report_path} by more than {REPORT_TOLERANCE:.1%}")
    period = None
    if report_path:
        period = report.get("figures", {}).get("period_ns")
        if not isinstance(period, (int, float)) or isinstance(period, bool) or period <= 0:
            period = None
    return {"label": label, "classes": by_class, "units": by_unit, "total": total, "reported": reported,
            "period": period}


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "   " + "  ".join(cells).rstrip()

    lines = [f".. table:: {title}", ""]
    lines += ["   " + rule, line(header), "   " + rule]
    lines += [line(row) for row in rows]
    lines += ["   " + rule, ""]
    return lines


def milliwatts(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def change(value):
    text = f"{value:+.3f}"
    return "+0.000" if text == "-0.000" else text


def class_table(results):
    pair = len(results) == 2
    header = ["Class"]
    for result in results:
        header += [f"{result['label']} cells", f"{result['label']} mW"]
    if pair:
        header += ["Difference cells", "Difference mW"]
    rows = []
    for kind, title in CLASSES + (("total", "Total"),):
        row = [title]
        values = []
        for result in results:
            if kind == "total":
                count = sum(count for count, _ in result["classes"].values())
                power = result["total"]
            else:
                count, power = result["classes"][kind]
            values.append((count, power))
            row += [count, milliwatts(power)]
        if pair:
            row += [f"{values[1][0] - values[0][0]:+d}", change(values[1][1] - values[0][1])]
        rows.append(row)
    if any(result["reported"] is not None for result in results):
        row = ["Sign-off report"]
        for result in results:
            row += ["", milliwatts(result["reported"]) if result["reported"] is not None else ""]
        if pair:
            row += ["", ""]
        rows.append(row)
    title = "Power by cell class"
    if pair:
        title += f", difference {results[1]['label']} minus {results[0]['label']}"
    return simple_table(title, header, rows)


def energy_table(results):
    """Energy per core cycle by cell class, each power at its own run's period."""
    pair = len(results) == 2
    header = ["Class"] + [f"{result['label']} pJ" for result in results] + (["Difference pJ"] if pair else [])
    rows = []
    for kind, title in CLASSES + (("total", "Total"),):
        values = [(result["total"] if kind == "total" else result["classes"][kind][1]) * result["period"]
                  for result in results]
        rows.append([title] + [f"{value:.1f}" for value in values] + ([f"{values[1] - values[0]:+.1f}"] if pair else []))
    periods = ", ".join(f"{result['label']} at {result['period']:g} ns" for result in results)
    return simple_table(f"Energy per core cycle by cell class ({periods})", header, rows)


def unit_order(names):
    special = [TOP, SHARED, PHYSICAL_ROW, UNATTRIBUTED]
    return sorted((name for name in names if name not in special), key=natural_key) + special


def unit_tables(results):
    lines = []
    names = unit_order(set().union(*(result["units"] for result in results)))
    if len(results) > 1:
        pair = len(results) == 2
        header = ["Unit"] + [f"{result['label']} mW" for result in results] + (["Difference mW"] if pair else [])
        rows = []
        for name in names + ["Total"]:
            values = [result["total"] if name == "Total" else result["units"].get(name, {}).get("total", 0.0)
                      for result in results]
            rows.append([name] + [milliwatts(value) for value in values] +
                        ([change(values[1] - values[0])] if pair else []))
        title = "Power by unit"
        if pair:
            title += f", difference {results[1]['label']} minus {results[0]['label']}"
        lines += simple_table(title, header, rows)
    header = ["Unit", "Cells", "Flops", "Flops mW", "Gates mW", "Tree mW", "Logic mW", "Macros mW", "Total mW"]
    for result in results:
        rows = []
        sums = {}
        for name in names + ["Total"]:
            row = sums if name == "Total" else result["units"].get(name, {})
            if name != "Total":
                for key, value in row.items():
                    sums[key] = sums.get(key, 0) + value
            parts = [milliwatts(row[part]) if part in row else "" for part in UNIT_PARTS]
            rows.append([name, row.get("cells", 0), row.get("registers", 0)] + parts +
                        [milliwatts(row.get("total", 0.0))])
        lines += simple_table(f"Power by unit, {result['label']} (logic includes timing repair and port buffers)",
                              header, rows)
    return lines


def labelled(entry, option):
    label, equals, path = entry.partition("=")
    if not equals or not label or not path:
        fail(f"{option} takes LABEL=PATH, not '{entry}'")
    return label, path


def main():
    parser = argparse.ArgumentParser(description="Power tables by cell class and by unit.")
    parser.add_argument("--table", action="append", required=True, metavar="LABEL=PATH",
                        help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", action="append", required=True, metavar="PATH",
                        help="routed Verilog netlist of each table, in the order of --table")
    parser.add_argument("--report", action="append", default=[], metavar="LABEL=PATH",
                        help="sign-off report.json whose power_mw the table must match")
    parser.add_argument("--energy", action="store_true",
                        help="add energy per core cycle by class, at each report's period_ns (every table needs a report)")
    parser.add_argument("--out", help="file to write instead of standard output")
    options = parser.parse_args()

    tables = [labelled(entry, "--table") for entry in options.table]
    labels = [label for label, _ in tables]
    if len(set(labels)) != len(labels):
        fail("a label is given twice")
    if len(options.netlist) != len(tables):
        fail(f"{len(tables)} tables need {len(tables)} netlists, {len(options.netlist)} given")
    reports = {}
    for entry in options.report:
        label, path = labelled(entry, "--report")
        if label not in labels or label in reports:
            fail(f"--report {label}: no such table label, or given twice")
        reports[label] = path

    results = []
    try:
        for (label, table_path), netlist_path in zip(tables, options.netlist):
            results.append(tabulate(label, table_path, netlist_path, reports.get(label)))
    except InputError as error:
        fail(str(error))

    inputs = []
    for (label, table_path), netlist_path in zip(tables, options.netlist):
        entry = f"{label} = {shown_path(table_path)} with {shown_path(netlist_path)}"
        if label in reports:
            entry += f" and {shown_path(reports[label])}"
        inputs.append(entry)
    lines = [f".. Generated by scripts/power_table.py from {'; '.join(inputs)}.", ""]
    lines += class_table(results)
    if options.energy:
        if any(result["period"] is None for result in results):
            fail("--energy needs a report with the figure period_ns for every table")
        lines += energy_table(results)
    lines += unit_tables(results)
    text = "\n".join(lines).rstrip() + "\n"
    if options.out:
        with open(options.out, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
