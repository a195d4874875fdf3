#!/usr/bin/env python3
"""Holds a placed or routed layout to the floorplan and scan plan of passband_emulator."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
CHANNEL_TOLERANCE = 1.0
ALLOWED_PIN_LAYERS = {"Metal2", "Metal3"}
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")
BUFFER_MASTERS = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

SETTINGS_DUMP = r"""
proc set_thread_count {args} {}
source [lindex $argv 0]
foreach name {core_width core_height margin_x margin_y channel_height macro_halo mouth_keepout
              macro_west_halo corner_keepout east_corridor
              west_span north_span chain_limit signal_layers closure_growth} {
  puts "value $name [set $name]"
}
foreach name {west_pins north_pins south_pins macro_masters} {
  puts "list $name [join [set $name] { }]"
}
set position 0
foreach sandwich $macro_column {
  foreach slot $sandwich side {below above} {
    puts "slot $position $side [join $slot { }]"
  }
  incr position
}
dict for {plain scan} $scan_twins {
  puts "twin $plain $scan"
}
"""


def read_settings(path):
    """Settings of the flow, as the layout scripts see them."""
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check: cannot read {path}: {result.stderr.strip()}")
    settings = {"column": [], "twins": {}}
    for line in result.stdout.splitlines():
        kind, rest = line.split(" ", 1)
        if kind == "value":
            name, value = rest.split(" ", 1)
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
        elif kind == "list":
            name, *items = rest.split(" ")
            settings[name] = items
        elif kind == "slot":
            position, side, *patterns = rest.split(" ")
            while len(settings["column"]) <= int(position):
                settings["column"].append({})
            settings["column"][int(position)][side] = patterns
        elif kind == "twin":
            plain, scan = rest.split(" ")
            settings["twins"][plain] = scan
    return settings


def read_lef(paths):
    """Size of each cell, class, and the direction and use of its pins."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def def_statements(lines, start):
    """Statements of a DEF section, each joined up to its semicolon."""
    statement = []
    for line in lines[start + 1:]:
        if line.startswith("END "):
            break
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(),
              "net_layers": set()}
    sections = {}
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        else:
            word = line.split(" ", 1)[0]
            if word in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                sections[word] = index
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            sys.exit(f"check: {path} has no {name} section")
    dbu = layout["dbu"]
    for statement in def_statements(lines, sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            if re.match(r"- (\S+) (\S+)", statement):
                name, master = statement.split()[1:3]
                layout["components"][name] = {"master": master, "status": "UNPLACED"}
                continue
            sys.exit(f"check: cannot parse component: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        layout["components"][name] = {"master": master, "status": status,
                                      "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient}
    for statement in def_statements(lines, sections["PINS"]):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        special = "+ SPECIAL" in statement
        if special:
            continue
        if not layer or not place:
            layout["pins"][name] = None
            continue
        layout["pins"][name] = {"layer": layer.group(1), "x": int(place.group(2)) / dbu,
                                "y": int(place.group(3)) / dbu}
    if "BLOCKAGES" in sections:
        for statement in def_statements(lines, sections["BLOCKAGES"]):
            if not statement.startswith("- PLACEMENT"):
                continue
            numbers = [int(value) / dbu for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in pair]
            kind = "soft" if "+ SOFT" in statement else "partial" if "+ PARTIAL" in statement else "hard"
            layout["blockages"].append((kind, numbers[:4]))
    for statement in def_statements(lines, sections["NETS"]):
        words = statement.split()
        name = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
        layout["nets"][name] = connections
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    for statement in def_statements(lines, sections["SPECIALNETS"]):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return layout


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=("global", "placed", "routed"), required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in settings["macro_masters"]:
        own = os.path.join(platform, master + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    cells = read_lef(lefs)
    layout = read_def(arguments.def_file)
    components = layout["components"]
    faults = []
    figures = []

    # Outline
    die_x0, die_y0, die_x1, die_y1 = [value / layout["dbu"] for value in layout["die"]]
    aspect = (die_y1 - die_y0) / (die_x1 - die_x0)
    figures.append(f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, aspect {aspect:.4f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.4f} is not {ASPECT} within {ASPECT_TOLERANCE}")
    core = (settings["margin_x"], settings["margin_y"], settings["margin_x"] + settings["core_width"],
            settings["margin_y"] + settings["core_height"])
    if abs(core[2] + settings["margin_x"] - die_x1) > 0.01 or abs(core[3] + settings["margin_y"] - die_y1) > 0.01:
        faults.append("the die does not match the settings' core and margins")
    core_area = settings["core_width"] * settings["core_height"]

    # Utilization
    macros = {name: component for name, component in components.items()
              if component["master"] in settings["macro_masters"]}
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in cells})
    if unknown:
        faults.append(f"cells without a LEF view: {', '.join(unknown[:5])}")
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    cell_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                    for name, component in components.items()
                    if name not in macros and component["master"] in cells
                    and not component["master"].startswith(NOT_COUNTED))
    macro_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                     for component in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    growth = settings["closure_growth"] if arguments.stage != "routed" else 0.0
    expected = 100.0 * (cell_area * (1.0 + growth) + macro_area) / core_area
    figures.append(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    figures.append(f"utilization {utilization:.2f}%, {expected:.2f}% with {growth:.0%} closure growth")
    if abs(expected - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {expected:.2f}% is not {TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE} points")

    # Macro column and orientation, with a routing corridor along the east edge
    right = core[2] - settings["east_corridor"]
    corridor = [box for kind, box in layout["blockages"] if kind == "hard"
                and box[0] <= right + 0.01 and box[2] >= core[2] - 0.01
                and box[1] <= core[1] + 0.01 and box[3] >= core[3] - 0.01]
    if not corridor:
        faults.append(f"no corridor of {settings['east_corridor']} um kept free along the east edge")
    boxes = {name: box_of(component, cells) for name, component in macros.items()}
    placed = set()
    previous_top = core[1] - 1.0
    for position, sandwich in enumerate(settings["column"]):
        sides = {}
        for side in ("below", "above"):
            names = []
            for pattern in sandwich[side]:
                found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
                if len(found) != 1:
                    faults.append(f"pattern {pattern} matches {len(found)} macros")
                    continue
                names.append(found[0])
            sides[side] = names
            edge = right
            for name in names:
                placed.add(name)
                x0, y0, x1, y1 = boxes[name]
                wanted = "FS" if side == "below" else "N"
                if macros[name]["orient"] != wanted:
                    faults.append(f"{name} is {macros[name]['orient']}, not {'MX' if side == 'below' else 'R0'}")
                if abs(x1 - edge) > 0.5:
                    faults.append(f"{name} does not stand against {'the east edge' if edge == right else 'its neighbour'}")
                edge = x0
        if not sides["below"] or not sides["above"]:
            continue
        below_top = max(boxes[name][3] for name in sides["below"])
        above_bottom = min(boxes[name][1] for name in sides["above"])
        below_bottom = min(boxes[name][1] for name in sides["below"])
        channel = above_bottom - below_top
        figures.append(f"sandwich {position}: channel {channel:.1f} um")
        if channel + CHANNEL_TOLERANCE < settings["channel_height"]:
            faults.append(f"sandwich {position} has a channel of {channel:.1f} um")
        if below_bottom < previous_top:
            faults.append(f"sandwich {position} is out of order from the south")
        previous_top = max(boxes[name][3] for name in sides["above"])
        left = min(boxes[name][0] for name in sides["below"] + sides["above"])
        inner_left = max(min(boxes[name][0] for name in sides[side]) for side in ("below", "above"))
        corner = settings["corner_keepout"]

        # Density limit over the channel, soft keep-out at its mouth
        partial = [box for kind, box in layout["blockages"] if kind == "partial"
                   and box[1] <= below_top + 0.01 and box[3] >= above_bottom - 0.01 and box[2] >= right - 0.01]
        mouth = [box for kind, box in layout["blockages"] if kind == "soft"
                 and abs(box[2] - inner_left) < 1.0 and box[0] <= left - settings["mouth_keepout"] + 0.01
                 and box[1] <= max(core[1], below_top - corner) + 0.01
                 and box[3] >= min(core[3], above_bottom + corner) - 0.01]
        # The density limits serve global placement alone, and the flow drops them before legalizing.
        if not partial and arguments.stage == "global":
            faults.append(f"sandwich {position} has no density limit over its channel")
        if not mouth:
            faults.append(f"sandwich {position} has no keep-out at its channel mouth")
    missing = sorted(set(macros) - placed)
    if missing:
        faults.append(f"macros outside the column: {', '.join(missing)}")

    # Hard halo round each macro, wider on its west face, with no cell in it
    halo = settings["macro_halo"]
    west_halo = settings["macro_west_halo"]
    hard = [box for kind, box in layout["blockages"] if kind == "hard"]
    halos = []
    for name, (x0, y0, x1, y1) in boxes.items():
        wanted = (max(x0 - west_halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]))
        if not any(box[0] <= wanted[0] + 0.01 and box[1] <= wanted[1] + 0.01 and box[2] >= wanted[2] - 0.01
                   and box[3] >= wanted[3] - 0.01 for box in hard):
            faults.append(f"{name} has no halo of {halo} um, {west_halo} um on its west face")
        halos.append(wanted)
    if arguments.stage == "routed" or all(component["status"] != "UNPLACED" for component in components.values()):
        intruders = 0
        for name, component in components.items():
            if name in macros or component["master"] not in cells or component["status"] == "UNPLACED":
                continue
            x0, y0, x1, y1 = box_of(component, cells)
            if any(x0 < h[2] - 0.01 and h[0] + 0.01 < x1 and y0 < h[3] - 0.01 and h[1] + 0.01 < y1 for h in halos):
                intruders += 1
        figures.append(f"cells inside macro halos: {intruders}")
        if intruders and arguments.stage == "routed":
            faults.append(f"{intruders} cells sit inside macro halos")

    # Pins by edge
    ports = [name for name, pin in layout["pins"].items()]
    middle = (core[1] + core[3]) / 2.0

    def side_pins(patterns):
        return [name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]

    for name in ports:
        pin = layout["pins"][name]
        if pin is None:
            faults.append(f"pin {name} is not placed")
        elif pin["layer"] not in ALLOWED_PIN_LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}")
    for name in side_pins(settings["west_pins"]):
        pin = layout["pins"].get(name)
        if pin and (pin["x"] > die_x0 + 1.0 or abs(pin["y"] - middle) > settings["west_span"] / 2 + 1):
            faults.append(f"pin {name} is not in the middle of the west edge")
    for name in side_pins(settings["north_pins"]):
        pin = layout["pins"].get(name)
        if pin and (pin["y"] < die_y1 - 1.0 or pin["x"] > settings["margin_x"] + settings["north_span"] + 1):
            faults.append(f"pin {name} is not on the west part of the north edge")
    for name in side_pins(settings["south_pins"]):
        pin = layout["pins"].get(name)
        if pin and pin["y"] > die_y0 + 1.0:
            faults.append(f"pin {name} is not on the south edge")
    edges = settings["west_pins"] + settings["north_pins"] + settings["south_pins"]
    unsorted = [name for name in ports if not any(fnmatch.fnmatchcase(name, pattern) for pattern in edges)]
    if unsorted:
        faults.append(f"pins with no edge: {', '.join(unsorted[:5])}")

    # Scan chains
    scan_masters = set(settings["twins"].values())
    pins_of_net = {}
    net_of_pin = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
        pins_of_net[net] = connections

    def driver_of(net):
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN":
                if layout["pins"].get(pin) is not None or pin in layout["pins"]:
                    return ("PIN", pin)
            else:
                master = components.get(instance, {}).get("master")
                if master in cells and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    return (instance, pin)
        return None

    def clock_of(instance):
        net = net_of_pin.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = driver_of(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            if master in CLOCK_GATES:
                net = net_of_pin.get((driver[0], "CLK"))
            elif BUFFER_MASTERS.match(master):
                net = net_of_pin.get((driver[0], "A"))
            else:
                return None
        return None

    def through_buffers(net):
        """Pins that a net reaches, walking on through buffers and inverters."""
        reached = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in pins_of_net.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance != "PIN" and BUFFER_MASTERS.match(master) and pin == "A":
                    output = "Y" if "_inv_" in master else "X"
                    if (instance, output) in net_of_pin:
                        pending.append(net_of_pin[(instance, output)])
                        continue
                reached.add((instance, pin))
        return reached

    flops = {name for name, component in components.items() if component["master"] in scan_masters}
    plain = [name for name, component in components.items() if component["master"] in settings["twins"]]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    chain_ports = sorted((name for name in ports if name.startswith("scan_in[")),
                         key=lambda name: int(name[8:-1]))
    stitched = set()
    lengths = []
    for port in chain_ports:
        index = port[8:-1]
        net = net_of_pin.get(("PIN", port))
        chain = []
        clocks = set()
        while net is not None:
            reached = through_buffers(net)
            loads = [(instance, pin) for instance, pin in reached if pin == "SCD" and instance in flops]
            if ("PIN", f"scan_out[{index}]") in reached:
                break
            if len(loads) != 1 or loads[0][0] in stitched:
                faults.append(f"chain {index} breaks after {len(chain)} flops")
                chain = []
                break
            flop = loads[0][0]
            stitched.add(flop)
            chain.append(flop)
            clocks.add(clock_of(flop))
            net = net_of_pin.get((flop, "Q"))
        if not chain:
            if not any(fault.startswith(f"chain {index} ") for fault in faults):
                faults.append(f"chain {index} holds no flop")
            continue
        lengths.append(len(chain))
        clock_text = ", ".join(sorted(str(clock) for clock in clocks))
        figures.append(f"chain {index}: {len(chain)} flops on {clock_text}")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {index} mixes clocks: {clock_text}")
        if len(chain) > settings["chain_limit"]:
            faults.append(f"chain {index} holds {len(chain)} flops, over {settings['chain_limit']:.0f}")
        last_loads = [(instance, pin) for instance, pin in through_buffers(net) if instance != "PIN"
                      and cells.get(components.get(instance, {}).get("master"), {}).get("pins", {}).get(pin, {}).get("direction") == "INPUT"]
        if len(last_loads) == 1 and last_loads[0][1] == "D" and last_loads[0][0] in flops:
            faults.append(f"chain {index} ends on {chain[-1]}, the first stage of a synchronizer")
    hclk_chains = sum(1 for figure in figures if figure.startswith("chain ") and figure.endswith("on hclk"))
    if hclk_chains != 1:
        faults.append(f"{hclk_chains} chains on hclk, not one")
    unchained = len(flops - stitched)
    if unchained:
        faults.append(f"{unchained} scan flops are in no chain")
    core_flops = sum(1 for name in flops if clock_of(name) == "clk_core")
    figures.append(f"scan flops {len(flops)}, {core_flops} on clk_core, so "
                   f"{-(-core_flops // int(settings['chain_limit']))} core chains at least")

    # Routing layers
    if settings["signal_layers"] != "Metal1-Metal5":
        faults.append(f"signal layers are {settings['signal_layers']}")
    high = layout["net_layers"] - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    if high:
        faults.append(f"signal wires on {', '.join(sorted(high))}")
    if "TopMetal2" in layout["special_layers"] | layout["net_layers"]:
        faults.append("wires on TopMetal2, which belongs to the chip")

    for figure in figures:
        print(f"check: {figure}")
    for fault in faults:
        print(f"check: FAIL {fault}")
    print(f"check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults) {arguments.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
