#!/usr/bin/env python3
"""Area budget of one layout, priced from its instance table, its stage DEFs and its routed netlist."""

import argparse
import functools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_table  # noqa: E402
import power_table  # noqa: E402
from power_table import InputError, milliwatts, simple_table  # noqa: E402
from area_table import area  # noqa: E402

SYNTHESIZED = re.compile(r"_\d+_$")
DRIVE = re.compile(r"_(\d+)$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
SRAM = re.compile(r"RM_")
TIES = {"sg13g2_tielo": "tie-low", "sg13g2_tiehi": "tie-high"}
TIE_LOADS = (("macro", "SRAM macro pins"), ("reset", "register RESET_B pins"), ("other", "other pins"))
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SECTION = re.compile(r"COMPONENTS\s+(\d+)\s*;")


def fail(message):
    sys.exit(f"area_budget.py: {message}")


def read_components(path):
    """Master and placement (um, orientation) of every component of a DEF."""
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    components = {}
    scale = None
    declared = None
    ended = False
    statement = []
    first = 0
    with source:
        for number, line in enumerate(source, start=1):
            if declared is None:
                units = UNITS.match(line.strip())
                section = SECTION.match(line.strip())
                if units:
                    scale = int(units.group(1))
                elif section:
                    if scale is None:
                        raise InputError(f"{path}:{number}: COMPONENTS ahead of UNITS")
                    declared = int(section.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not statement:
                first = number
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            component = COMPONENT.match(text)
            if not component:
                raise InputError(f"{path}:{first}: cannot read the component '{text[:80]}'")
            name = component.group(1).replace("\\", "")
            placement = PLACEMENT.search(text)
            place = None
            if placement:
                place = (int(placement.group(1)) / scale, int(placement.group(2)) / scale, placement.group(3))
            if name in components:
                raise InputError(f"{path}:{first}: component {name} appears twice")
            components[name] = (component.group(2), place)
    if declared is None or not ended:
        raise InputError(f"{path}: no whole COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} components but holds {len(components)}")
    return components


def placed_point(place, size, offset):
    """A point of a cell, given in the cell's LEF, at its place in the layout."""
    x, y, orient = place
    width, height = size
    px, py = offset
    points = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    if orient not in points:
        raise InputError(f"unknown orientation {orient}")
    dx, dy = points[orient]
    return x + dx, y + dy


def stage_origins(stages, table):
    """Stage of every instance: the first DEF from which every later DEF holds it."""
    names = [name for name, _ in stages]
    final = stages[-1][1]
    origin = {}
    returned = 0
    for instance in table:
        if instance not in final:
            if not any(instance in components for _, components in stages):
                raise InputError(f"instance {instance} of the table is in none of the DEFs")
            raise InputError(f"instance {instance} of the table is not in the final DEF ({names[-1]})")
        index = len(stages) - 1
        while index > 0 and instance in stages[index - 1][1]:
            index -= 1
        if any(instance in components for _, components in stages[:index]):
            returned += 1
        origin[instance] = names[index]
    return origin, returned


def stage_changes(stages, library):
    """Cells that each stage adds, and how many of them a later stage removes, fill cells left out."""
    rows = []
    for index, (name, components) in enumerate(stages):
        previous = stages[index - 1][1] if index else {}
        new = [instance for instance, (master, _) in components.items() if instance not in previous
               and not library.get(master).spacer]
        removed = sum(1 for instance in new if not all(instance in later for _, later in stages[index + 1:]))
        rows.append((name, len(new), removed))
    return rows


def sinks_of(connections):
    sinks = {}
    for name, (cell, pins, number) in connections.items():
        for pin, nets, output in pins:
            if not output:
                for position, net in enumerate(nets):
                    sinks.setdefault(net, []).append((name, pin, position, len(nets)))
    return sinks


def output_nets(connections, name):
    return [net for pin, nets, output in connections[name][1] if output for net in nets]


def hold_endpoints(name, revision, sinks):
    """Endpoint kinds that a hold cell's output reaches through buffers and delay cells."""
    connections = revision["connections"]
    instances = revision["instances"]
    kinds = set()
    seen = {name}
    pending = output_nets(connections, name)
    while pending:
        net = pending.pop()
        if net in revision["output_ports"]:
            kinds.add("port")
        for sink, pin, _, _ in sinks.get(net, ()):
            cell = instances[sink]["cell"]
            if SRAM.match(cell):
                kinds.add("macro")
            elif instances[sink]["class"] == "register":
                kinds.add("register")
            elif PASS_THROUGH.match(cell) and instances[sink]["class"] != "tree":
                if sink not in seen:
                    seen.add(sink)
                    pending.extend(output_nets(connections, sink))
            else:
                kinds.add("logic")
    return kinds


@functools.lru_cache(maxsize=None)
def bus_width(macro, pin):
    return sum(1 for key in macro.pins if re.fullmatch(re.escape(pin) + r"\[\d+\]", key))


def pin_place(sink, pin, position, width, revision, placements, library):
    """Layout position of one bit of a pin, from the cell's place and the LEF pin's centre."""
    cell = revision["instances"][sink]["cell"]
    macro = library.get(cell)
    place = placements[sink][1]
    if place is None:
        raise InputError(f"{sink} has no placement in the final DEF")
    name = pin
    if f"{pin}[0]" in macro.pins or width > 1:
        bits = bus_width(macro, pin)
        if bits != width:
            raise InputError(f"pin {pin} of {sink} has {width} nets in the netlist but {bits} bits "
                             f"in the LEF of {cell}")
        name = f"{pin}[{width - 1 - position}]"
    if name not in macro.pins:
        raise InputError(f"pin {name} of {cell} has no shape in the LEF")
    return placed_point(place, macro.size, macro.pins[name])


def group_loads(loads, limit, span):
    """Greedy groups of at most limit loads, no two of a group more than span apart (Manhattan)."""
    order = sorted(range(len(loads)), key=lambda index: (loads[index][0], loads[index][1], index))
    buckets = {}
    for index, (x, y) in enumerate(loads):
        buckets.setdefault((int(x // span), int(y // span)), []).append(index)
    free = set(range(len(loads)))
    groups = []
    for seed in order:
        if seed not in free:
            continue
        free.discard(seed)
        group = [seed]
        x, y = loads[seed]
        column, row = int(x // span), int(y // span)
        near = [index for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for index in buckets.get((column + dx, row + dy), ()) if index in free]
        near.sort(key=lambda index: (abs(loads[index][0] - x) + abs(loads[index][1] - y), index))
        for index in near:
            if len(group) >= limit:
                break
            if all(abs(loads[index][0] - loads[member][0]) + abs(loads[index][1] - loads[member][1]) <= span
                   for member in group):
                group.append(index)
                free.discard(index)
        groups.append(group)
    return groups


def share(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "0.00"


def by_key(names, instances, key):
    rows = {}
    for name in names:
        entry = instances[name]
        row = rows.setdefault(key(name, entry), [0, 0.0, 0.0])
        row[0] += 1
        row[1] += entry["area"]
        row[2] += entry["mw"]
    return rows


def summed(names, instances):
    return [len(names), sum(instances[name]["area"] for name in names), sum(instances[name]["mw"] for name in names)]


def counted(row):
    return [row[0], area(row[1]), milliwatts(row[2])]


def section(title, text):
    return [title, "-" * len(title), "", text, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="STAGE=PATH",
                        help="DEF written after each stage, in flow order; the last is the final layout")
    parser.add_argument("--lef", action="append", required=True, metavar="PATH",
                        help="LEF file, or a folder searched for MASTER.lef; the first size found is used")
    parser.add_argument("--label", required=True, help="the layout, as the text names it")
    parser.add_argument("--tie-loads", type=int, default=8, help="most loads on one shared tie cell")
    parser.add_argument("--tie-span", type=float, default=20.0,
                        help="largest distance in um between two loads of one shared tie cell")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    options = parser.parse_args()
    if options.tie_loads < 1 or options.tie_span <= 0:
        fail("--tie-loads and --tie-span must be positive")

    try:
        stage_files = [area_table.labelled(entry, "--def") for entry in options.defs]
        if len(set(name for name, _ in stage_files)) != len(stage_files):
            raise InputError("a stage is given twice")
        library = area_table.Library(options.lef)
        revision = area_table.measure(options.label, options.table, options.netlist, options.report, library)
        figures = revision["reported"]
        area_table.check_figure(revision["total_mw"], figures["power_mw"], "power_mw",
                                f"{options.table}: total power", options.report, "mW")
        stages = [(name, read_components(path)) for name, path in stage_files]

        # The final DEF and the table must hold the same instances of the same cells.
        instances = revision["instances"]
        final_name, final = stages[-1]
        origin, returned = stage_origins(stages, instances)
        for name, (master, _) in final.items():
            if name not in instances:
                raise InputError(f"instance {name} of the final DEF ({final_name}) is not in {options.table}")
            if master != instances[name]["cell"]:
                raise InputError(f"instance {name} is {instances[name]['cell']} in the table "
                                 f"but {master} in the final DEF ({final_name})")
        for _, components in stages:
            for master in set(master for master, _ in components.values()):
                if library.get(master) is None:
                    raise InputError(f"cell {master} of the DEFs has no SIZE in {library.shown()}")
        changes = stage_changes(stages, library)
        sinks = sinks_of(revision["connections"])

        # Hold cells by endpoint
        hold = {"macro": [], "register": []}
        mixed = 0
        no_register = 0
        for name, entry in instances.items():
            repair = power_table.REPAIR.match(name)
            if entry["class"] != "repair" or repair.group(1) != "hold":
                continue
            ends = hold_endpoints(name, revision, sinks)
            if not ends:
                raise InputError(f"hold cell {name} drives no pin")
            if "macro" in ends:
                hold["macro"].append(name)
                mixed += len(ends) > 1
            else:
                hold["register"].append(name)
                no_register += "register" not in ends

        # Tie cells by load, with positions for sharing
        ties = {}
        loads = {}
        for name, entry in instances.items():
            level = TIES.get(entry["cell"])
            if level is None or entry["class"] == "spare":
                continue
            kinds = set()
            count = 0
            for net in output_nets(revision["connections"], name):
                # An output port has no place here, so it keeps a tie of its own.
                if net in revision["output_ports"]:
                    kinds.add("other")
                    count += 1
                    loads.setdefault(level, []).append(None)
                for sink, pin, position, width in sinks.get(net, ()):
                    cell = instances[sink]["cell"]
                    if SRAM.match(cell):
                        kinds.add("macro")
                    elif instances[sink]["class"] == "register" and pin == "RESET_B":
                        kinds.add("reset")
                    else:
                        kinds.add("other")
                    count += 1
                    loads.setdefault(level, []).append(pin_place(sink, pin, position, width, revision, final,
                                                                 library))
            if not count:
                raise InputError(f"tie cell {name} drives no pin")
            kind = kinds.pop() if len(kinds) == 1 else "other"
            ties.setdefault(kind, {}).setdefault(level, []).append((name, count))
    except InputError as error:
        fail(str(error))

    standard = revision["standard"]
    stage_names = [name for name, _ in stages]
    inputs = (f"{power_table.shown_path(options.table)}, {power_table.shown_path(options.netlist)}, "
              f"{power_table.shown_path(options.report)} and the DEFs "
              + ", ".join(f"{name} = {power_table.shown_path(path)}" for name, path in stage_files))
    lines = [f".. Generated by scripts/area_budget.py from {inputs}; cell sizes from {library.shown()}. "
             "Do not edit.", ""]
    title = "Area budget"
    lines += [title, "=" * len(title), ""]
    lines.append(
        f"The tables below price the cells of {options.label}, as a base for the area that later releases "
        f"must give back. Its instance table holds {area(standard)} um2 of standard cells and "
        f"{area(revision['macros'])} um2 of SRAM macros in a core of {area(revision['core'])} um2, "
        f"which is {revision['utilisation']:.2f}% utilization. The sign-off report gives "
        f"{area(figures['cell_area_um2'])} um2, {area(figures['macro_area_um2'])} um2 and "
        f"{figures['utilisation_pct']:.2f}%. The cell area, the macro area and the total power must agree with "
        f"the report to {area_table.REPORT_TOLERANCE:.2%}, or no tables are written. Power is the sign-off's "
        f"total power of each instance in its workload, {milliwatts(revision['total_mw'])} mW in all. "
        "Fill cells (LEF class CORE SPACER) are not part of the cell area.")
    lines.append("")

    # Cell classes
    lines += section("Cell classes", (
        "Classes are those of the power tables, with spare cells (instances named ``spare_``) ahead of the rest. "
        "The table is counted from the instance table, with classes from the routed netlist and sizes from "
        "the LEF."))
    classes = by_key(instances, instances, lambda name, entry: entry["class"])
    rows = []
    for kind, shown in area_table.CLASSES:
        row = classes.get(kind, [0, 0.0, 0.0])
        rows.append([shown, row[0], area(row[1]), share(row[1], standard), milliwatts(row[2])])
    total = [sum(classes.get(kind, [0, 0.0, 0.0])[column] for kind, _ in area_table.CLASSES) for column in range(3)]
    rows.append(["Standard cells", total[0], area(total[1]), share(total[1], standard), milliwatts(total[2])])
    for kind, shown in (("macro", "SRAM macros"), ("fill", "Fill cells")):
        row = classes.get(kind, [0, 0.0, 0.0])
        rows.append([shown, row[0], area(row[1]), "", milliwatts(row[2])])
    lines += simple_table("Area by cell class",
                          ["Class", "Cells", "um2", "% of cell area", "mW"], rows)

    # Timing repair
    repair = [name for name, entry in instances.items() if entry["class"] == "repair"]
    repair_area = sum(instances[name]["area"] for name in repair)
    text = ("Repair cells are named by the router after the repair that made them. A cell's stage of origin is "
            "the first stage whose DEF holds it, counted from the instance table and the COMPONENTS of the DEFs "
            f"written after {', '.join(stage_names[:-1])} and {stage_names[-1]}.")
    if returned:
        text += (f" {returned} instance names leave a DEF and come back in a later one, and these count from the "
                 "stage where they last came back.")
    lines += section("Timing repair", text)
    kinds = by_key(repair, instances, lambda name, entry: power_table.REPAIR.match(name).group(1))
    by_stage = {}
    for name in repair:
        key = (power_table.REPAIR.match(name).group(1), origin[name])
        by_stage[key] = by_stage.get(key, 0) + 1
    rows = []
    for kind in sorted(kinds, key=lambda kind: (-kinds[kind][1], kind)):
        rows.append([kind] + counted(kinds[kind]) + [share(kinds[kind][1], repair_area)] +
                    [by_stage.get((kind, stage), 0) for stage in stage_names])
    rows.append(["Total"] + counted(summed(repair, instances)) + [share(repair_area, repair_area)] +
                [sum(1 for name in repair if origin[name] == stage) for stage in stage_names])
    lines += simple_table("Timing repair by kind, with cells by stage of origin",
                          ["Kind", "Cells", "um2", "mW", "% of repair"] + [f"From {stage}" for stage in stage_names],
                          rows)
    lines.append("A stage's new cells are those that its DEF holds and the DEF before it does not, fill cells left "
                 "out. A new cell counts as removed when a later DEF no longer holds it.")
    lines.append("")
    stage_repair = by_key(repair, instances, lambda name, entry: origin[name])
    rows = []
    for name, new, removed in changes:
        rows.append([name, new, removed, new - removed] + counted(stage_repair.get(name, [0, 0.0, 0.0])))
    lines += simple_table("Cells by stage of origin",
                          ["Stage", "New cells", "Removed later", "Kept", "Repair cells", "Repair um2", "Repair mW"],
                          rows)

    # Hold cells
    text = ("Each hold cell's output is followed through further buffers and delay cells to the pins where the "
            "chain ends. A chain that reaches an SRAM macro pin counts as SRAM input hold, any other as register "
            "hold. The chains come from the routed netlist and the figures from the instance table.")
    if mixed:
        text += f" Of the SRAM input hold cells, {mixed} also reach registers or other gates."
    if no_register:
        text += (f" Of the register hold cells, {no_register} reach no register and end at output ports "
                 "or gate inputs only.")
    lines += section("Hold cells", text)
    rows = []
    for key, shown in (("macro", "SRAM inputs"), ("register", "registers")):
        rows.append([shown] + counted(summed(hold[key], instances)))
    rows.append(["Total"] + counted(summed(hold["macro"] + hold["register"], instances)))
    lines += simple_table("Hold cells by the end of their chain", ["Chain ends at", "Cells", "um2", "mW"], rows)

    # Tie cells
    tie_cells = [name for name, entry in instances.items() if entry["cell"] in TIES and entry["class"] != "spare"]
    spare_ties = sum(1 for entry in instances.values() if entry["cell"] in TIES and entry["class"] == "spare")
    text = ("Tie cells are sorted by the pins they drive, a tie with loads of more than one kind counting as other. "
            f"The loads come from the routed netlist, the positions from the final DEF ({final_name}) and the pin "
            "offsets from the LEF of each cell, its orientation taken into account.")
    if spare_ties:
        text += f" The ties of the spare cells ({spare_ties}) stay as they are and are left out."
    lines += section("Tie cells", text)
    rows = []
    for kind, shown in TIE_LOADS:
        for cell, level in TIES.items():
            members = ties.get(kind, {}).get(level, [])
            if not members:
                continue
            count = sum(loads for _, loads in members)
            row = summed([name for name, _ in members], instances)
            rows.append([shown, level, len(members), count, f"{count / len(members):.2f}", area(row[1]),
                         milliwatts(row[2])])
    for kind, shown in TIE_LOADS:
        if kind not in ties:
            rows.append([shown, "", 0, 0, "", area(0.0), milliwatts(0.0)])
    every = summed(tie_cells, instances)
    load_count = sum(count for levels in ties.values() for members in levels.values() for _, count in members)
    rows.append(["Total", "", every[0], load_count, f"{load_count / every[0]:.2f}" if every[0] else "",
                 area(every[1]), milliwatts(every[2])])
    lines += simple_table("Tie cells by load", ["Load", "Level", "Ties", "Loads", "Loads per tie", "um2", "mW"],
                          rows)
    lines.append(f"If ties are shared, the loads of each level are grouped greedily, from the lowest x up: a group "
                 f"takes the nearest free loads, at most {options.tie_loads}, while no two of its loads lie more "
                 f"than {options.tie_span:g} um apart in Manhattan distance (the options ``--tie-loads`` and "
                 "``--tie-span``). One tie cell serves a group.")
    lines.append("")
    rows = []
    saved = 0.0
    for cell, level in TIES.items():
        points = loads.get(level, [])
        now = sum(1 for name in tie_cells if instances[name]["cell"] == cell)
        if not now:
            continue
        placed = [point for point in points if point is not None]
        shared = len(group_loads(placed, options.tie_loads, options.tie_span)) + len(points) - len(placed)
        size = library.get(cell).area
        saved += (now - shared) * size
        rows.append([level, len(points), now, shared, area(now * size), area(shared * size),
                     area((now - shared) * size)])
    rows.append(["Total", load_count, len(tie_cells), "", "", "", area(saved)])
    lines += simple_table(f"Tie cells shared by up to {options.tie_loads} loads within {options.tie_span:g} um",
                          ["Level", "Loads", "Ties now", "Ties shared", "um2 now", "um2 shared", "Given back um2"],
                          rows)

    # Synthesized logic
    synthesized = [name for name in instances if SYNTHESIZED.fullmatch(name)]
    lines += section("Synthesized logic", (
        "Instances that keep a synthesis name (``_NNNN_``) are grouped by the drive strength at the end of their "
        "master's name, after any resizing in the layout. Counted from the instance table."))
    drives = by_key(synthesized, instances,
                    lambda name, entry: DRIVE.search(entry["cell"]).group(1) if DRIVE.search(entry["cell"]) else "")
    synthesized_area = sum(instances[name]["area"] for name in synthesized)
    rows = [[f"_{drive}" if drive else "none"] + counted(drives[drive]) + [share(drives[drive][1], synthesized_area)]
            for drive in sorted(drives, key=lambda drive: (int(drive) if drive else 0))]
    rows.append(["Total"] + counted(summed(synthesized, instances)) + [share(synthesized_area, synthesized_area)])
    lines += simple_table("Synthesized logic by drive strength", ["Drive", "Cells", "um2", "mW", "% of synthesized"],
                          rows)

    # Registers
    registers = [name for name, entry in instances.items() if entry["class"] == "register"]
    masters = by_key(registers, instances, lambda name, entry: entry["cell"])
    rows = []
    given_back = 0.0
    downsized = 0
    for master in sorted(masters, key=power_table.natural_key):
        single = ""
        if master.endswith("_2"):
            smaller = library.get(master[:-2] + "_1")
            if smaller is None:
                fail(f"{master[:-2]}_1 has no SIZE in {library.shown()}")
            single = area(masters[master][0] * smaller.area)
            given_back += masters[master][1] - masters[master][0] * smaller.area
            downsized += masters[master][0]
        rows.append([master] + counted(masters[master]) + [single])
    rows.append(["Total"] + counted(summed(registers, instances)) + [""])
    lines += section("Registers", (
        f"Registers by master, counted from the instance table. Downsizing every register of drive 2 "
        f"({downsized} cells) to drive 1 would give back {area(given_back)} um2, before any repair that the "
        "weaker drive needs."))
    lines += simple_table("Registers by master", ["Master", "Cells", "um2", "mW", "um2 at drive 1"], rows)

    # Clock tree
    tree = [name for name, entry in instances.items() if entry["class"] == "tree"]
    masters = by_key(tree, instances, lambda name, entry: entry["cell"])
    rows = [[master] + counted(masters[master]) for master in sorted(masters, key=power_table.natural_key)]
    rows.append(["Total"] + counted(summed(tree, instances)))
    lines += section("Clock tree", (
        "Clock tree buffers (instances named ``clkbuf`` and ``clkload``) by master, counted from the instance table. "
        "Clock gates are a class of their own above."))
    lines += simple_table("Clock tree by master", ["Master", "Cells", "um2", "mW"], rows)

    with open(options.out, "w") as target:
        target.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
