#!/usr/bin/env python3
"""Holds the spare-cell clusters of a layout of passband_emulator to their grid, record, ties and chains."""

import argparse
import bisect
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box_of, read_def, read_lef  # noqa: E402

MAX_PITCH = 200.0
MAX_TIE_LOADS = 8
LATTICE = 10.0
STAGES = ("global", "detail", "cts", "route", "final", "eco", "metal")
SPARE_NAME = re.compile(r"spare_r(\d+)_c(\d+)_([a-z]+)(\d+)$")
CHAIN_LINE = re.compile(r"scan: chain (\d+) of (\d+) flops on (\S+)")
CLUSTERS_LINE = re.compile(r"spares: (\d+) clusters on ")
# Orientations as the creation record writes them, and as DEF names them
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
RECORD_COLUMNS = ["cluster", "node_x", "node_y", "instance", "master", "x", "y", "orient"]
TOLERANCE = 0.0005

SETTINGS_DUMP = r"""
proc set_thread_count {args} {}
source [lindex $argv 0]
puts "value pitch $spare_pitch"
puts "value shift_limit $spare_shift_limit"
puts "origin [join $spare_origin { }]"
dict for {kind master} $spare_kinds {
  puts "kind $kind $master"
}
foreach row $spare_rows {
  puts "row [join $row { }]"
}
dict for {tie loads} $spare_ties {
  puts "tie $tie [join $loads { }]"
}
dict for {master pin} $spare_tie_pins {
  puts "tie_pin $master $pin"
}
"""


def read_spare_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"spares: cannot read {path}: {result.stderr.strip()}")
    settings = {"kinds": {}, "rows": [], "ties": {}, "tie_pins": {}}
    for line in result.stdout.splitlines():
        kind, *words = line.split()
        if kind == "value":
            settings[words[0]] = float(words[1])
        elif kind == "origin":
            settings["origin"] = (float(words[0]), float(words[1]))
        elif kind == "kind":
            settings["kinds"][words[0]] = words[1]
        elif kind == "row":
            settings["rows"].append(words)
        elif kind == "tie":
            settings["ties"][words[0]] = words[1:]
        elif kind == "tie_pin":
            settings["tie_pins"][words[0]] = words[1]
    return settings


def read_site(path, name="CoreSite"):
    with open(path) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["SITE", name]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    sys.exit(f"spares: no SITE {name} in {path}")


def read_rows(path, dbu):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            if line.startswith("ROW "):
                words = line.split()
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    sys.exit(f"spares: cannot parse row: {line.strip()}")
                x, y = int(words[3]) / dbu, int(words[4]) / dbu
                count, step = int(words[7]), int(words[11]) / dbu
                rows.append((y, x, x + count * step))
    if not rows:
        sys.exit(f"spares: {path} has no ROW statements")
    return rows


def read_record(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != RECORD_COLUMNS:
        sys.exit(f"spares: {path} does not begin with the columns {' '.join(RECORD_COLUMNS)}")
    record = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_COLUMNS):
            sys.exit(f"spares: {path} line {number} has {len(fields)} fields")
        entry = dict(zip(RECORD_COLUMNS, fields))
        try:
            for key in ("node_x", "node_y", "x", "y"):
                entry[key] = float(entry[key])
        except ValueError:
            sys.exit(f"spares: {path} line {number} has a field that is not a number")
        entry["line"] = number
        record.append(entry)
    return record


def read_scan_log(path):
    chains = {}
    clusters = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                chains[int(match.group(1))] = match.group(3)
            match = CLUSTERS_LINE.match(line)
            if match:
                clusters = int(match.group(1))
    if not chains:
        sys.exit(f"spares: {path} has no 'scan: chain' lines")
    if clusters is None:
        sys.exit(f"spares: {path} has no 'spares: N clusters' line")
    return chains, clusters


def macro_lefs(masters):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = []
    for master in sorted(masters):
        for folder in (platform, kit):
            path = os.path.join(folder, master + ".lef")
            if os.path.exists(path):
                paths.append(path)
                break
        else:
            sys.exit(f"spares: no LEF for macro {master}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--stage", choices=STAGES, required=True)
    parser.add_argument("--used", help="spares that a metal change has used, one instance a line first")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.record, arguments.settings, arguments.scan_log):
        if not os.path.isfile(path):
            sys.exit(f"spares: no file {path}")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            sys.exit(f"spares: {name} is not set")
    used = set()
    if arguments.used:
        if not os.path.isfile(arguments.used):
            sys.exit(f"spares: no file {arguments.used}")
        for line in open(arguments.used):
            fields = line.split()
            if fields and fields[0] != "instance":
                used.add(fields[0])
        if not used:
            sys.exit(f"spares: {arguments.used} lists no spare")
    elif arguments.stage == "metal":
        sys.exit("spares: the metal stage needs --used")
    settings = read_spare_settings(arguments.settings)
    stdcell_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    site_width, site_height = read_site(stdcell_lef)
    layout = read_def(arguments.def_file)
    components = layout["components"]
    nets = layout["nets"]
    rows = read_rows(arguments.def_file, layout["dbu"])
    macros = {name: component for name, component in components.items() if component["master"].startswith("RM_")}
    cells = read_lef([stdcell_lef] + macro_lefs({component["master"] for component in macros.values()}))
    record = read_record(arguments.record)
    chain_clocks, logged_clusters = read_scan_log(arguments.scan_log)
    faults = []
    figures = []

    pitch = settings["pitch"]
    origin_x, origin_y = settings["origin"]
    limit = settings["shift_limit"]
    kinds = settings["kinds"]
    wanted_members = [member for row in settings["rows"] for member in row]

    def kind_of(member):
        return member.rstrip("0123456789")

    for member in wanted_members:
        if kind_of(member) not in kinds:
            sys.exit(f"spares: {member} of spare_rows has no master in spare_kinds")
    for master in list(kinds.values()) + list(settings["tie_pins"]):
        if master not in cells:
            sys.exit(f"spares: {master} is not in {stdcell_lef}")

    # Pins by direction
    def signal_pins(master, direction):
        pins = cells.get(master, {}).get("pins", {})
        return [pin for pin, data in pins.items() if data["direction"] == direction and data["use"] == "SIGNAL"]

    tie_masters = set(settings["tie_pins"])
    flop_kinds = {kind for kind, master in kinds.items() if "SCD" in cells[master]["pins"]}
    tie_kinds = {kind for kind, master in kinds.items() if master in tie_masters}
    diode_kinds = {kind for kind, master in kinds.items() if not signal_pins(master, "OUTPUT")}
    gate_kinds = set(kinds) - flop_kinds - tie_kinds - diode_kinds

    # Spares in the DEF
    clusters = defaultdict(dict)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in kinds:
            faults.append(f"{name} ({component['master']}) is named as a spare but is none")
            continue
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if component["master"] not in cells:
            faults.append(f"{name} is {component['master']}, which has no LEF view")
            continue
        if component["status"] == "UNPLACED":
            continue
        cluster = f"spare_r{match.group(1)}_c{match.group(2)}"
        clusters[cluster][name[len(cluster) + 1:]] = component
    if not clusters:
        faults.append("the DEF holds no spare cluster")
    spare_names = {f"{cluster}_{member}" for cluster, members in clusters.items() for member in members}
    for name in sorted(used - spare_names):
        faults.append(f"used spare {name} is not in the DEF")
    if used:
        used_kinds = Counter(kind_of(name.rsplit("_", 1)[1]) for name in used & spare_names)
        used_clusters = sorted({name.rsplit("_", 1)[0] for name in used})
        figures.append(f"{len(used)} spares used in {len(used_clusters)} clusters: "
                       + ", ".join(f"{kind} {used_kinds[kind]}" for kind in kinds if used_kinds[kind]))
        left = Counter(kind_of(member) for cluster, members in clusters.items() for member in members
                       if f"{cluster}_{member}" not in used)
        figures.append("spares left by kind: " + ", ".join(f"{kind} {left[kind]}" for kind in kinds))
    figures.append(f"{len(clusters)} clusters, {logged_clusters} in the creation log")
    if len(clusters) != logged_clusters:
        faults.append(f"{len(clusters)} clusters in the DEF, {logged_clusters} in the creation log")
    by_kind = Counter(kind_of(member) for members in clusters.values() for member in members)
    figures.append("cells by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in kinds))
    area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
               for members in clusters.values() for component in members.values()
               if component["master"] in cells)
    figures.append(f"spare area {area:.1f} um2 in {sum(by_kind.values())} cells")

    # Kinds and counts
    for cluster, members in sorted(clusters.items()):
        missing = [member for member in wanted_members if member not in members]
        extra = sorted(member for member in members if member not in wanted_members)
        if missing:
            faults.append(f"{cluster} lacks {', '.join(missing)}")
        if extra:
            faults.append(f"{cluster} holds extra {', '.join(extra)}")
        for member, component in sorted(members.items()):
            if component["master"] != kinds[kind_of(member)]:
                faults.append(f"{cluster}_{member} is {component['master']}, not {kinds[kind_of(member)]}")

    # Record against the DEF
    recorded = {}
    record_clusters = defaultdict(set)
    for entry in record:
        name = entry["instance"]
        if name in recorded:
            faults.append(f"record: {name} is listed twice")
            continue
        recorded[name] = entry
        if not name.startswith(entry["cluster"] + "_"):
            faults.append(f"record: {name} is listed under {entry['cluster']}")
        record_clusters[entry["cluster"]].add((entry["node_x"], entry["node_y"]))
        component = components.get(name)
        if component is None:
            faults.append(f"record: {name} is not in the DEF")
            continue
        if component["master"] != entry["master"]:
            faults.append(f"record: {name} is {component['master']} in the DEF, {entry['master']} in the record")
        if component["status"] == "UNPLACED":
            continue
        if abs(component["x"] - entry["x"]) > TOLERANCE or abs(component["y"] - entry["y"]) > TOLERANCE:
            faults.append(f"record: {name} is at ({component['x']:.2f}, {component['y']:.2f}) in the DEF, "
                          f"({entry['x']:.2f}, {entry['y']:.2f}) in the record")
        if component["orient"] != ORIENTATIONS.get(entry["orient"]):
            faults.append(f"record: {name} is {component['orient']} in the DEF, {entry['orient']} in the record")
    unrecorded = sorted(spare_names - set(recorded))
    if unrecorded:
        faults.append(f"{len(unrecorded)} spares are not in the record: {', '.join(unrecorded[:5])}")

    # Grid
    figures.append(f"grid pitch {pitch:.1f} um from ({origin_x:.1f}, {origin_y:.1f}), shift limit {limit:.1f} um")
    if pitch > MAX_PITCH:
        faults.append(f"spare_pitch {pitch:.1f} um is over {MAX_PITCH:.0f} um")
    cluster_width = max(sum(cells[kinds[kind_of(member)]]["size"][0] for member in row) for row in settings["rows"])
    cluster_height = len(settings["rows"]) * site_height
    positions = {}
    largest = (0.0, "")
    for cluster in sorted(set(clusters) | set(record_clusters)):
        row, column = (int(value) for value in re.match(r"spare_r(\d+)_c(\d+)", cluster).groups())
        node = (origin_x + (column - 1) * pitch, origin_y + (row - 1) * pitch)
        for node_x, node_y in sorted(record_clusters.get(cluster, ())):
            steps_x, steps_y = (node_x - origin_x) / pitch, (node_y - origin_y) / pitch
            if abs(steps_x - round(steps_x)) > 1e-6 or abs(steps_y - round(steps_y)) > 1e-6:
                faults.append(f"{cluster}: node ({node_x:.2f}, {node_y:.2f}) is off the grid")
            elif abs(node_x - node[0]) > TOLERANCE or abs(node_y - node[1]) > TOLERANCE:
                faults.append(f"{cluster}: its node ({node_x:.1f}, {node_y:.1f}) is the grid's "
                              f"r{round(steps_y) + 1:02d}_c{round(steps_x) + 1:02d}")
        members = clusters.get(cluster)
        if not members:
            continue
        boxes = {member: box_of(component, cells) for member, component in members.items()}
        x0 = min(box[0] for box in boxes.values())
        y0 = min(box[1] for box in boxes.values())
        x1 = max(box[2] for box in boxes.values())
        y1 = max(box[3] for box in boxes.values())
        positions[cluster] = ((x0 + x1) / 2, (y0 + y1) / 2)
        offset_x, offset_y = positions[cluster][0] - node[0], positions[cluster][1] - node[1]
        if max(abs(offset_x), abs(offset_y)) > largest[0]:
            largest = (max(abs(offset_x), abs(offset_y)), cluster)
        # The wanted place is rounded down to a site before the search, so x may run one site further.
        reach_x = cluster_width / 2 + limit + site_width + TOLERANCE
        reach_y = cluster_height / 2 + limit + TOLERANCE
        if abs(offset_x) > limit + site_width + TOLERANCE or abs(offset_y) > limit + TOLERANCE:
            faults.append(f"{cluster} is ({offset_x:+.2f}, {offset_y:+.2f}) um from its node, over {limit:.1f} um")
            continue
        strays = [member for member, box in sorted(boxes.items())
                  if box[0] < node[0] - reach_x or box[2] > node[0] + reach_x
                  or box[1] < node[1] - reach_y or box[3] > node[1] + reach_y]
        if strays:
            faults.append(f"{cluster}: {', '.join(strays)} lie more than {limit:.1f} um outside the cluster's place")
    figures.append(f"largest offset from a node {largest[0]:.2f} um ({largest[1] or 'none'})")

    # Coverage of the standard-cell field
    spans = defaultdict(list)
    for y, x0, x1 in rows:
        spans[round(y, 3)].append((x0, x1))
    row_ys = sorted(spans)
    obstacles = [box_of(component, cells) for component in macros.values()]
    obstacles += [box for kind, box in layout["blockages"] if kind == "hard"]
    field_x0 = min(x0 for _, x0, _ in rows)
    field_x1 = max(x1 for _, _, x1 in rows)
    field_y1 = row_ys[-1] + site_height
    centres = sorted(positions.values())
    worst = (-1.0, None)
    holes = 0
    points = 0
    y = row_ys[0]
    while y < field_y1:
        index = bisect.bisect_right(row_ys, y) - 1
        row_y = row_ys[index]
        if y < row_y + site_height:
            near = [(centre_x, abs(centre_y - y)) for centre_x, centre_y in centres]
            x = field_x0
            while x < field_x1:
                inside = any(x0 <= x < x1 for x0, x1 in spans[row_y])
                if inside and not any(o[0] <= x <= o[2] and o[1] <= y <= o[3] for o in obstacles):
                    points += 1
                    distance = min((max(abs(centre_x - x), dy) for centre_x, dy in near), default=float("inf"))
                    if distance > pitch:
                        holes += 1
                    if distance > worst[0]:
                        worst = (distance, (x, y))
                x += LATTICE
        y += LATTICE
    if worst[1] is None:
        faults.append("coverage: no lattice point on the standard-cell field")
    else:
        figures.append(f"coverage: {points} points on a {LATTICE:.0f} um lattice, worst ({worst[1][0]:.1f}, "
                       f"{worst[1][1]:.1f}) at {worst[0]:.1f} um from a cluster")
        if holes:
            faults.append(f"coverage: {holes} points have no cluster within {pitch:.1f} um, worst "
                          f"({worst[1][0]:.1f}, {worst[1][1]:.1f}) at {worst[0]:.1f} um")

    # Pins and nets
    net_of_pin = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of_pin[connection] = net
    tie_nets = {f"{cluster}_{tie}_net" for cluster in clusters for tie in settings["ties"]}

    def others(net, pin):
        return [connection for connection in nets.get(net, []) if connection != pin]

    def is_tie_net(net):
        if net in tie_nets:
            return True
        return any(instance != "PIN" and components.get(instance, {}).get("master") in tie_masters
                   for instance, _ in nets.get(net, []))

    # Ties
    for tie, loads in settings["ties"].items():
        if len(loads) > MAX_TIE_LOADS:
            faults.append(f"settings: {tie} ties {len(loads)} pins, over {MAX_TIE_LOADS}")
    for cluster, members in sorted(clusters.items()):
        for tie, loads in settings["ties"].items():
            net = f"{cluster}_{tie}_net"
            if tie not in members:
                continue
            output = (f"{cluster}_{tie}", settings["tie_pins"].get(members[tie]["master"], "?"))
            if net not in nets:
                faults.append(f"tie net {net} is not in the DEF")
                continue
            connections = nets[net]
            wanted = {(f"{cluster}_{load.split('/')[0]}", load.split("/")[1]) for load in loads}
            if output not in connections:
                faults.append(f"tie net {net} lacks its tie's output {output[1]}")
            lacking = sorted(connection for connection in wanted - set(connections) if connection[0] not in used)
            if lacking:
                faults.append(f"tie net {net} lacks {', '.join(f'{i}/{p}' for i, p in lacking)}")
            stray = [connection for connection in connections if connection != output and connection not in wanted
                     and not (connection[0] in used and connection[0].startswith(cluster + "_"))]
            if stray:
                faults.append(f"tie net {net} holds other pins: {', '.join(f'{i}/{p}' for i, p in stray[:5])}")
        for member, component in sorted(members.items()):
            if kind_of(member) not in tie_kinds:
                continue
            name = f"{cluster}_{member}"
            pin = settings["tie_pins"].get(component["master"])
            net = net_of_pin.get((name, pin))
            if net is None:
                continue
            if net != f"{name}_net":
                faults.append(f"tie {name} drives net {net}")
            loads = len(others(net, (name, pin)))
            if loads > MAX_TIE_LOADS:
                faults.append(f"tie {name} drives {loads} loads, over {MAX_TIE_LOADS}")

    # Gate outputs and diodes
    for cluster, members in sorted(clusters.items()):
        for member, component in sorted(members.items()):
            name = f"{cluster}_{member}"
            if name in used:
                continue
            if kind_of(member) in gate_kinds:
                pins = signal_pins(component["master"], "OUTPUT")
            elif kind_of(member) in diode_kinds:
                pins = signal_pins(component["master"], "INPUT") + signal_pins(component["master"], "INOUT")
            else:
                continue
            for pin in pins:
                net = net_of_pin.get((name, pin))
                if net is not None and others(net, (name, pin)):
                    faults.append(f"{name}/{pin} is on net {net} with {len(others(net, (name, pin)))} other pins")

    # Chains: from a Q net on through single-input, single-output cells to the next scan input
    def next_in_chain(net):
        found = []
        cells_passed = 0
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                if pin == "SCD":
                    found.append((instance, pin))
                    continue
                master = components.get(instance, {}).get("master", "")
                inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
                if inputs == [pin] and len(outputs) == 1 and (instance, outputs[0]) in net_of_pin:
                    cells_passed += 1
                    pending.append(net_of_pin[(instance, outputs[0])])
        return found, cells_passed

    chain_end = {}

    def follow(flop):
        path = []
        current = flop
        while True:
            if current in chain_end:
                result = chain_end[current]
                break
            if current in path:
                result = (None, f"loops back to {current}")
                break
            path.append(current)
            net = net_of_pin.get((current, "Q"))
            if net is None:
                result = (None, f"breaks at {current}, whose Q is unconnected")
                break
            found, _ = next_in_chain(net)
            if len(found) != 1:
                result = (None, f"breaks at {current}, whose Q reaches {len(found)} scan inputs")
                break
            if found[0][0] == "PIN":
                result = (found[0][1], "")
                break
            current = found[0][0]
        for member in path:
            chain_end[member] = result
        return result

    ends = Counter()
    for cluster, members in sorted(clusters.items()):
        for member in sorted(members):
            if kind_of(member) not in flop_kinds:
                continue
            name = f"{cluster}_{member}"
            for pin in ("CLK", "SCE", "RESET_B", "SCD", "Q"):
                net = net_of_pin.get((name, pin))
                if net is None or not others(net, (name, pin)):
                    faults.append(f"{name}/{pin} is unconnected")
                elif pin in ("CLK", "SCE", "RESET_B") and is_tie_net(net):
                    faults.append(f"{name}/{pin} is on tie net {net}")
            net = net_of_pin.get((name, "Q"))
            if net is None:
                continue
            found, passed = next_in_chain(net)
            if arguments.stage == "global" and passed and not (len(found) == 1 and found[0][0] == "PIN" and passed == 1):
                faults.append(f"{name}/Q reaches the chain through {passed} cells at the global stage")
            port, reason = follow(name)
            if port is None:
                faults.append(f"chain from {name} {reason}")
                continue
            index = int(port[len("scan_out["):-1])
            ends[index] += 1
            clock = chain_clocks.get(index)
            if clock is None:
                faults.append(f"chain from {name} ends at {port}, which the scan log does not list")
            elif clock != "clk_core":
                faults.append(f"chain from {name} ends at {port}, whose chain is on {clock}")
    figures.append("spare flops by chain: " + (", ".join(f"{index} {ends[index]}" for index in sorted(ends)) or "none"))

    for figure in figures:
        print(f"spares: {figure}")
    for fault in faults:
        print(f"spares: FAIL {fault}")
    print(f"spares: {'FAIL' if faults else 'PASS'} ({len(faults)} faults) {arguments.def_file} at {arguments.stage}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
