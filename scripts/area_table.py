#!/usr/bin/env python3
"""Area by cell class and by unit, from the sign-off's per-instance table, the routed netlist and the LEF sizes."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_table  # noqa: E402
from power_table import InputError  # noqa: E402

REPORT_TOLERANCE = 0.0001
SPARE = re.compile(r"spare_")
SPARE_ROW = "spare cells"
FILL_ROW = "fill cells"

# Standard-cell classes, spare cells first; macros and fill cells are kept apart
CLASSES = (("spare", "spare cells"),) + tuple(entry for entry in power_table.CLASSES if entry[0] != "macro")
SPACER = "CORE SPACER"


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}

    @property
    def area(self):
        return self.size[0] * self.size[1]

    @property
    def spacer(self):
        return self.kind == SPACER


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise InputError(f"{where}: cannot read the numbers in '{' '.join(words)}'")


def read_lef(path, macros):
    """Size, class and pin centres of every MACRO in a LEF file; the first definition of a name is kept."""
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    found = {}
    macro = None
    pin = None
    shapes = None
    block = None
    pending = []
    with source:
        for number, line in enumerate(source, start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue

            # A shape may run over several lines up to its semicolon.
            if pending or (shapes is not None and line.split()[0] in ("RECT", "POLYGON") and ";" not in line):
                pending.append(line)
                if ";" not in line:
                    continue
                line = " ".join(pending)
                pending = []
            words = line.replace(";", " ").split()
            word = words[0]
            where = f"{path}:{number}"
            if macro is None:
                if word == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if word == "END":
                if len(words) == 1:
                    if shapes is not None and block == "PORT":
                        block = None
                    elif block == "OBS":
                        block = None
                    continue
                if pin is not None and words[1] == pin:
                    if shapes:
                        low_x = min(shape[0] for shape in shapes)
                        low_y = min(shape[1] for shape in shapes)
                        high_x = max(shape[2] for shape in shapes)
                        high_y = max(shape[3] for shape in shapes)
                        macro.pins[pin] = ((low_x + high_x) / 2 + macro.origin[0],
                                           (low_y + high_y) / 2 + macro.origin[1])
                    pin = None
                    shapes = None
                    continue
                if words[1] == macro.name:
                    if macro.size is None:
                        raise InputError(f"{where}: MACRO {macro.name} has no SIZE")
                    found.setdefault(macro.name, macro)
                    macro = None
                continue
            if block == "OBS":
                continue
            if pin is None:
                if word == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif word == "ORIGIN":
                    macro.origin = tuple(numbers(words[1:3], where))
                elif word == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise InputError(f"{where}: cannot read '{line}'")
                    macro.size = tuple(numbers([words[1], words[3]], where))
                elif word == "PIN" and len(words) == 2:
                    pin = words[1]
                    shapes = []
                elif word == "OBS":
                    block = "OBS"
                continue
            if word == "PORT":
                block = "PORT"
            elif block == "PORT" and word in ("RECT", "POLYGON"):
                values = [value for value in words[1:] if value != "MASK"]
                if word == "RECT" and len(values) == 5:
                    values = values[1:]
                points = numbers(values, where)
                if len(points) < 4 or len(points) % 2:
                    raise InputError(f"{where}: cannot read '{line}'")
                xs, ys = points[0::2], points[1::2]
                shapes.append((min(xs), min(ys), max(xs), max(ys)))
    if macro is not None:
        raise InputError(f"{path}: MACRO {macro.name} not ended")
    if not found:
        raise InputError(f"{path}: no MACRO")
    for name, entry in found.items():
        macros.setdefault(name, entry)


class Library:
    """LEF files read at once, and folders searched for MASTER.lef when a master is first asked for."""

    def __init__(self, paths):
        self.paths = paths
        self.macros = {}
        self.folders = []
        for path in paths:
            if os.path.isdir(path):
                self.folders.append(path)
            else:
                read_lef(path, self.macros)

    def get(self, master):
        if master not in self.macros:
            for folder in self.folders:
                candidate = os.path.join(folder, master + ".lef")
                if os.path.isfile(candidate):
                    read_lef(candidate, self.macros)
                    if master in self.macros:
                        break
        return self.macros.get(master)

    def shown(self):
        return ", ".join(shown_path(path) for path in self.paths)


def shown_path(path):
    """A path inside the project relative to it, and one in the platform or the PDK by its variable."""
    shown = power_table.shown_path(path)
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(variable)
        if root and os.path.abspath(path).startswith(os.path.abspath(root) + os.sep):
            return f"${variable}/" + os.path.relpath(os.path.abspath(path), os.path.abspath(root))
    return shown


def read_figures(path, names):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}:{error.lineno}: not JSON ({error.msg})")
    figures = report.get("figures") if isinstance(report, dict) else None
    values = {}
    for name in names:
        value = figures.get(name) if isinstance(figures, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{path}: no figure {name}")
        values[name] = float(value)
    return values


def check_figure(measured, reported, name, what, report_path, unit):
    if abs(measured - reported) > REPORT_TOLERANCE * abs(reported):
        raise InputError(f"{what} {measured:.4f} {unit} differs from {name} {reported:.4f} {unit} "
                         f"of {report_path} by more than {REPORT_TOLERANCE:.2%}")


def area_class(name, kind):
    return "spare" if SPARE.match(name) else kind


def measure(label, table_path, netlist_path, report_path, library):
    """Every instance with its class, unit, area and power, checked against the report's figures."""
    power = power_table.read_power(table_path)
    connections, input_ports, output_ports = power_table.read_connections(netlist_path)
    cells = power_table.by_direction(connections)
    power_table.check_same_instances(power, cells, table_path, netlist_path)

    # Sizes of every master
    masters = {}
    for name, (cell, watts, number) in power.items():
        if cell not in masters:
            macro = library.get(cell)
            if macro is None:
                raise InputError(f"{table_path}:{number}: cell {cell} of {name} has no SIZE in {library.shown()}")
            masters[cell] = macro

    # Units are attributed on the power table's own classes, so that spare cells change nothing else.
    classes = {name: power_table.classify(name, cell, input_ports) for name, (cell, *_) in cells.items()}
    units = power_table.attribute(cells, classes, output_ports)

    instances = {}
    for name, (cell, watts, number) in power.items():
        kind = area_class(name, classes[name])
        unit = units[name]
        if kind == "spare":
            unit = SPARE_ROW
        if masters[cell].spacer:
            kind = unit = "fill"
        instances[name] = {"cell": cell, "class": kind, "unit": unit, "area": masters[cell].area,
                           "mw": watts * 1e3}

    standard = sum(entry["area"] for entry in instances.values() if entry["class"] not in ("macro", "fill"))
    macros = sum(entry["area"] for entry in instances.values() if entry["class"] == "macro")
    total_mw = sum(entry["mw"] for entry in instances.values())
    figures = read_figures(report_path, ("cell_area_um2", "macro_area_um2", "core_area_um2", "utilisation_pct",
                                         "power_mw"))
    check_figure(standard, figures["cell_area_um2"], "cell_area_um2", f"{table_path}: standard-cell area",
                 report_path, "um2")
    check_figure(macros, figures["macro_area_um2"], "macro_area_um2", f"{table_path}: macro area",
                 report_path, "um2")
    return {"label": label, "table": table_path, "netlist": netlist_path, "report": report_path,
            "instances": instances, "connections": connections, "output_ports": output_ports,
            "masters": masters, "standard": standard, "macros": macros, "total_mw": total_mw,
            "core": figures["core_area_um2"], "reported": figures,
            "utilisation": 100.0 * (standard + macros) / figures["core_area_um2"]}


def area(value):
    text = f"{value:,.1f}"
    return "0.0" if text == "-0.0" else text


def area_change(value):
    text = f"{value:+,.1f}"
    return "+0.0" if text == "-0.0" else text


def sums(revision, key):
    totals = {}
    for entry in revision["instances"].values():
        row = totals.setdefault(entry[key], [0, 0.0])
        row[0] += 1
        row[1] += entry["area"]
    return totals


def compared(title, first_header, names, revisions, key):
    """One row a name: cells and um2 for each revision, then the last minus the first."""
    totals = [sums(revision, key) for revision in revisions]
    several = len(revisions) > 1
    header = [first_header]
    for revision in revisions:
        header += [f"{revision['label']} cells", f"{revision['label']} um2"]
    if several:
        header += ["Difference cells", "Difference um2"]
        title += f", difference {revisions[-1]['label']} minus {revisions[0]['label']}"
    rows = []
    for name, shown, members in names:
        values = [(sum(table.get(member, [0, 0.0])[0] for member in members),
                   sum(table.get(member, [0, 0.0])[1] for member in members)) for table in totals]
        row = [shown]
        for count, value in values:
            row += [count, area(value)]
        if several:
            row += [f"{values[-1][0] - values[0][0]:+d}", area_change(values[-1][1] - values[0][1])]
        rows.append(row)
    return power_table.simple_table(title, header, rows)


def class_table(revisions):
    standard = [kind for kind, _ in CLASSES]
    names = [(kind, title, [kind]) for kind, title in CLASSES]
    names += [("standard", "Standard cells", standard), ("macro", "SRAM macros", ["macro"]),
              ("total", "Total", standard + ["macro"]), ("fill", "Fill cells, not in the cell area", ["fill"])]
    return compared("Area by cell class", "Class", names, revisions, "class")


def unit_table(revisions):
    present = set()
    for revision in revisions:
        present.update(entry["unit"] for entry in revision["instances"].values())
    present.discard("fill")
    order = power_table.unit_order(present - {SPARE_ROW})
    order.insert(order.index(power_table.TOP), SPARE_ROW)
    names = [(unit, unit, [unit]) for unit in order]
    names.append(("total", "Total", order))
    return compared("Area by unit, standard cells and macros", "Unit", names, revisions, "unit")


def utilisation_table(revisions):
    header = ["Revision", "Standard cells um2", "Macros um2", "Core um2", "Utilization %", "Report %"]
    rows = []
    for revision in revisions:
        rows.append([revision["label"], area(revision["standard"]), area(revision["macros"]),
                     area(revision["core"]), f"{revision['utilisation']:.2f}",
                     f"{revision['reported']['utilisation_pct']:.2f}"])
    return power_table.simple_table("Utilization, cells and macros over the core", header, rows)


def labelled(entry, option):
    label, equals, path = entry.partition("=")
    if not equals or not label or not path:
        raise InputError(f"{option} takes LABEL=PATH, not '{entry}'")
    return label, path


def fail(message):
    sys.exit(f"area_table.py: {message}")


def main():
    parser = argparse.ArgumentParser(description="Area tables by cell class and by unit.")
    parser.add_argument("--table", action="append", required=True, metavar="LABEL=PATH",
                        help="per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH",
                        help="routed Verilog netlist of each revision")
    parser.add_argument("--report", action="append", required=True, metavar="LABEL=PATH",
                        help="sign-off report.json of each revision")
    parser.add_argument("--lef", action="append", required=True, metavar="PATH",
                        help="LEF file, or a folder searched for MASTER.lef; the first size found is used")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    options = parser.parse_args()

    try:
        tables = [labelled(entry, "--table") for entry in options.table]
        labels = [label for label, _ in tables]
        if len(set(labels)) != len(labels):
            raise InputError("a label is given twice")
        files = {}
        for option, entries in (("--netlist", options.netlist), ("--report", options.report)):
            files[option] = {}
            for entry in entries:
                label, path = labelled(entry, option)
                if label not in labels or label in files[option]:
                    raise InputError(f"{option} {label}: no such table label, or given twice")
                files[option][label] = path
            missing = [label for label in labels if label not in files[option]]
            if missing:
                raise InputError(f"{option} missing for {', '.join(missing)}")

        library = Library(options.lef)
        revisions = [measure(label, path, files["--netlist"][label], files["--report"][label], library)
                     for label, path in tables]
    except InputError as error:
        fail(str(error))

    inputs = [f"{revision['label']} = {power_table.shown_path(revision['table'])} with "
              f"{power_table.shown_path(revision['netlist'])} and {power_table.shown_path(revision['report'])}"
              for revision in revisions]
    lines = [f".. Generated by scripts/area_table.py from {'; '.join(inputs)}; cell sizes from {library.shown()}.",
             ""]
    lines += class_table(revisions)
    lines += unit_table(revisions)
    lines += utilisation_table(revisions)
    with open(options.out, "w") as target:
        target.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
