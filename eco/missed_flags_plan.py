#!/usr/bin/env python3
"""Maps the missed-word flags of the metal revision onto spare cells of the 136.5 MHz database."""

import argparse
import itertools
import re
import sys
from pathlib import Path

import numpy as np

CAVITIES = 6
FANOUT_LIMIT = 8
FLAG_BITS = [16 + cavity for cavity in range(CAVITIES)]
REVISION_BIT = 0
# Loader states in the order of their declaration
STATE_EXECUTE = 3
STATE_HOLD = 6
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_slgcp", "sg13g2_dll", "RM_")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
# A cluster whose cells are all wired leaves the router no room to reach its pins while every
# other net stays as it is, so each used cluster takes one flag or one read merge.
FLAGS_PER_CLUSTER = 1
MERGES_PER_CLUSTER = 1
TAP_SETUP_SLACK = 0.8
KINDS = {"nand": ["nand0", "nand1"], "nor": ["nor0", "nor1"], "inv": ["inv0", "inv1"], "mux": ["mux0"],
         "aoi": ["aoi0"], "xor": ["xor0"]}
TEMPLATES = {"join_mux": {"nand": 1, "mux": 1}, "join_aoi": {"inv": 1, "aoi": 1},
             "join_nor": {"nand": 1, "nor": 2, "inv": 1}, "data_aoi": {"aoi": 1, "inv": 1}}


def fail(message):
    print(f"plan: {message}", file=sys.stderr)
    sys.exit(1)


# Netlist, placement and cell functions

def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if len(instances) < 1000:
        fail(f"only {len(instances)} instances read from {path}")
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads, drivers


def read_placement(path):
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_functions(path):
    text = Path(path).read_text()
    functions = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        following = text.find("\n  cell (", match.end())
        body = text[match.end():following if following > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                pins[pin.group(1)] = compile(expression, match.group(1), "eval")
        functions[match.group(1)] = pins
    if len(functions) < 50:
        fail(f"only {len(functions)} cells with functions read from {path}")
    return functions


# Truth tables of every net whose whole support lies in the given register outputs

def truth_tables(netlist, functions, variables):
    instances, loads, drivers = netlist
    rows = np.arange(1 << len(variables))
    values = {net: ((rows >> bit) & 1).astype(bool) for bit, net in enumerate(variables)}
    frontier = list(variables)
    while frontier:
        reached = {name for net in frontier for name, _ in loads.get(net, [])}
        frontier = []
        for name in reached:
            cell, pins = instances[name]
            if cell.startswith(SEQUENTIAL) or not functions.get(cell):
                continue
            for output, function in functions[cell].items():
                net = pins.get(output)
                if net is None or net in values:
                    continue
                inputs = {}
                for pin in function.co_names:
                    source = pins.get(pin)
                    if source not in values:
                        break
                    inputs[pin] = values[source]
                else:
                    values[net] = eval(function, {}, inputs)
                    frontier.append(net)
    return values


def nets_equal(values, target, positive=True):
    wanted = target if positive else ~target
    return [net for net, value in values.items() if np.array_equal(value, wanted)]


def register_output(netlist, prefix):
    instances = netlist[0]
    names = [name for name in instances if name == prefix or name.startswith(prefix + "$")]
    if len(names) != 1:
        fail(f"{len(names)} registers named {prefix}")
    return instances[names[0]][1]["Q"]


def pin_net(netlist, instance, pin):
    instances = netlist[0]
    if instance not in instances or pin not in instances[instance][1]:
        fail(f"no pin {instance}/{pin}")
    return instances[instance][1][pin]


def register_pin(netlist, prefix, pin):
    instances = netlist[0]
    names = [name for name in instances if name == prefix or name.startswith(prefix + "$")]
    if len(names) != 1:
        fail(f"{len(names)} registers named {prefix}")
    return names[0], instances[names[0]][1][pin]


# Roles of the base nets

def drive_roles(netlist, functions):
    names = (["u_drive.port_valid"] + [f"u_drive.port_index[{bit}]" for bit in range(3)]
             + [f"u_drive.frame_cycle[{bit}]" for bit in range(4)]
             + ["u_drive.scheduled", "u_registers.run", "u_drive.locked"])
    variables = [register_output(netlist, name) for name in names]
    values = truth_tables(netlist, functions, variables)
    rows = np.arange(1 << len(variables))
    bit = lambda index: ((rows >> index) & 1).astype(bool)
    port_valid = bit(0)
    port_index = sum(bit(1 + index).astype(int) << index for index in range(3))
    frame_cycle = sum(bit(4 + index).astype(int) << index for index in range(4))
    scheduled, run, locked = bit(8), bit(9), bit(10)
    relock_cycle = run & port_valid & (port_index == 0) & (~locked | (frame_cycle != 0))
    abort = scheduled & (relock_cycle | ~run)
    word_taken = scheduled & run & port_valid & (port_index == (frame_cycle & 7)) & (frame_cycle < 6)
    roles = {"run": nets_equal(values, run), "run_n": nets_equal(values, run, False)}
    for cavity in range(CAVITIES):
        word_load = scheduled & (frame_cycle == cavity)
        enable = word_load | (abort & (frame_cycle < cavity))
        taken = word_load & word_taken
        gate = pin_net(netlist, f"u_drive.g_buffer[{cavity}].u_gate.u_cell", "GATE")
        if gate not in values or not np.array_equal(values[gate], enable):
            fail(f"the gate enable of cavity {cavity} is not word_load | abort & (frame_cycle < {cavity})")
        roles[f"enable{cavity}"] = [gate]
        roles[f"taken_n{cavity}"] = nets_equal(values, taken, False)
        roles[f"taken{cavity}"] = nets_equal(values, taken)
    return roles


def loader_roles(netlist, functions):
    names = ([f"u_loader.command_address[{bit}]" for bit in range(14)]
             + [f"u_loader.state[{bit}]" for bit in range(3)] + ["u_loader.command_write"])
    variables = [register_output(netlist, name) for name in names]
    values = truth_tables(netlist, functions, variables)
    rows = np.arange(1 << len(variables))
    bit = lambda index: ((rows >> index) & 1).astype(bool)
    address = sum(bit(index).astype(int) << index for index in range(6))
    register_access = sum(bit(10 + index).astype(int) << index for index in range(4)) == 0
    state = sum(bit(14 + index).astype(int) << index for index in range(3))
    write = bit(17)
    hold = state == STATE_HOLD
    hold_load = ((state == STATE_EXECUTE) & register_access & ~write) | hold
    gate = pin_net(netlist, "u_loader.u_hold_gate.u_cell", "GATE")
    if gate not in values or not np.array_equal(values[gate], hold_load):
        fail("the holding register's gate enable does not match the loader's state encoding")
    return {"select_status": nets_equal(values, (address == 2) & ~hold),
            "select_identity": nets_equal(values, (address == 0) & ~hold)}


# Spares

def clusters(netlist, places):
    found = {}
    for name, (cell, pins) in netlist[0].items():
        match = re.match(r"(spare_r\d+_c\d+)_(\w+?)(\d)$", name)
        if match:
            found.setdefault(match.group(1), {})[match.group(2) + match.group(3)] = (name, cell, pins)
    for cluster, cells in found.items():
        cells["place"] = places[cells["flop0"][0]]
    if len(found) < 10:
        fail(f"only {len(found)} spare clusters")
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "pin" or not line:
            continue
        if len(fields) != 7:
            fail(f"unparsed arrival line: {line}")
        arrivals[fields[0]] = {"slow_early": float(fields[1]), "slow_late": float(fields[2]),
                               "fast_early": float(fields[3]), "fast_late": float(fields[4]),
                               "kind": fields[5], "setup": float(fields[6])}
    return arrivals


def read_inputs(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"unparsed input line: {line}")
        rows.append({"bit": int(fields[0]), "register": fields[1].lstrip("\\"), "gate": fields[2].lstrip("\\"),
                     "master": fields[3], "pin": fields[4], "net": fields[5].lstrip("\\"),
                     "setup": float(fields[6]), "hold": float(fields[7])})
    if {row["bit"] for row in rows} != set(FLAG_BITS + [REVISION_BIT]):
        fail(f"{path} does not cover every merged bit")
    return rows


class Plan:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.edits = []
        self.used = {}
        self.added_loads = {}

    def load_count(self, net):
        return len(self.netlist[1].get(net, [])) + self.added_loads.get(net, 0)

    def place_of_net(self, net):
        driver = self.netlist[2].get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        return self.places[driver[0]]

    def tap(self, candidates, point, role, arrivals, earliest=None):
        usable = [net for net in candidates if self.load_count(net) < FANOUT_LIMIT]
        if earliest is not None:
            usable = [net for net in usable if self.early(net, arrivals) >= earliest]
        if not usable:
            fail(f"no net for {role} with room under the fanout limit of {FANOUT_LIMIT}"
                 + ("" if earliest is None else f" and an arrival after {earliest:.3f} ns at the fast corner"))
        # A new load slows the tapped net's own paths, so a net with setup slack to spare comes first.
        spare_slack = [net for net in usable if self.setup(net, arrivals) >= TAP_SETUP_SLACK]
        if spare_slack:
            net = min(spare_slack, key=lambda net: distance(self.place_of_net(net), point))
        else:
            net = max(usable, key=lambda net: self.setup(net, arrivals))
            print(f"plan: {role} taps {net}, whose best setup slack is {self.setup(net, arrivals):.3f} ns")
        self.added_loads[net] = self.added_loads.get(net, 0) + 1
        return net

    def setup(self, net, arrivals):
        name, pin = self.netlist[2][net]
        return arrivals[f"{name}/{pin}"]["setup"]

    def early(self, net, arrivals):
        name, pin = self.netlist[2][net]
        key = f"{name}/{pin}"
        if key not in arrivals:
            fail(f"no arrival for {key}")
        return arrivals[key]["fast_early"]

    def use(self, cluster, cells, kind, purpose):
        name = cells[kind][0]
        if name in self.used:
            fail(f"{name} used twice")
        self.used[name] = (cluster, cells[kind][1], purpose)
        return name

    def connect(self, instance, pin, net):
        old = self.netlist[0][instance][1].get(pin)
        if old is not None and pin not in OUTPUT_PINS:
            self.added_loads[old] = self.added_loads.get(old, 0) - 1
        self.edits.append((instance, pin, net))

    def take(self, cluster, free, kind, purpose):
        name = free[cluster][kind].pop(0)
        self.used[name] = (cluster, self.netlist[0][name][0], purpose)
        return name

    def tie_low(self, cluster):
        nets = [f"{cluster}_tielo{index}_net" for index in range(2) if f"{cluster}_tielo{index}_net" in self.netlist[1]]
        if not nets:
            fail(f"{cluster} has no tie-low net")
        net = min(nets, key=self.load_count)
        self.added_loads[net] = self.added_loads.get(net, 0) + 1
        return net


def plan_round(netlist, places, roles, arrivals, inputs, hold_margin, join_slack, data_slack):
    instances = netlist[0]
    spare = clusters(netlist, places)
    plan = Plan(netlist, places)

    # Flag clusters: those nearest the drive buffer's gates, FLAGS_PER_CLUSTER flags each
    gates = [places[f"u_drive.g_buffer[{cavity}].u_gate.u_cell"] for cavity in range(CAVITIES)]
    centre = (sum(x for x, _ in gates) / CAVITIES, sum(y for _, y in gates) / CAVITIES)
    count = -(-CAVITIES // FLAGS_PER_CLUSTER)
    flag_clusters = sorted(spare, key=lambda name: distance(spare[name]["place"], centre))[:count]
    cost = lambda cavity, cluster: (distance(plan.place_of_net(roles[f"enable{cavity}"][0]), spare[cluster]["place"]))
    best = None
    for order in itertools.permutations(range(CAVITIES)):
        if any(order[slot] > order[slot + 1] for slot in range(CAVITIES - 1)
               if slot // FLAGS_PER_CLUSTER == (slot + 1) // FLAGS_PER_CLUSTER):
            continue
        total = sum(cost(order[slot], flag_clusters[slot // FLAGS_PER_CLUSTER]) for slot in range(CAVITIES))
        if best is None or total < best[0]:
            best = (total, order)
    order = best[1]

    # Hold: a tap into a flag must arrive after the flag's clock at the fast corner
    flag_nets = {}
    for slot, cavity in enumerate(order):
        cluster = flag_clusters[slot // FLAGS_PER_CLUSTER]
        index = slot % FLAGS_PER_CLUSTER
        cells = spare[cluster]
        point = cells["place"]
        flop = plan.use(cluster, cells, f"flop{index}", f"flag {cavity}")
        clock = arrivals[f"{flop}/CLK"]["fast_late"]
        earliest = clock + hold_margin
        enable = plan.tap(roles[f"enable{cavity}"], point, f"enable{cavity}", arrivals, earliest)
        run_n = plan.tap(roles["run_n"], point, "run_n", arrivals, earliest)
        # The flop's own output net stays, since it also carries the scan chain.
        flag = instances[flop][1]["Q"]
        flag_nets[cavity] = flag
        taken_n = None
        if any(plan.load_count(net) < FANOUT_LIMIT and plan.early(net, arrivals) >= earliest
               for net in roles[f"taken_n{cavity}"]):
            taken_n = plan.tap(roles[f"taken_n{cavity}"], point, f"taken_n{cavity}", arrivals, earliest)
        else:
            # Only the true polarity has room: a spare inverter makes the complement.
            taken = plan.tap(roles[f"taken{cavity}"], point, f"taken{cavity}", arrivals, earliest)
            inverter = plan.use(cluster, cells, f"inv{index}", f"taken_n {cavity}")
            taken_n = f"missed_taken_n{cavity}"
            plan.connect(inverter, "A", taken)
            plan.connect(inverter, "Y", taken_n)
        next_state = f"missed_next{cavity}"
        if index == 0:
            # next = run & (flag | enable & taken_n), as NOR2(AOI21(enable, taken_n, flag), run_n)
            aoi = plan.use(cluster, cells, "aoi0", f"flag {cavity} hold or set")
            nor = plan.use(cluster, cells, "nor0", f"flag {cavity} next state")
            plan.connect(aoi, "A1", enable)
            plan.connect(aoi, "A2", taken_n)
            plan.connect(aoi, "B1", flag)
            plan.connect(aoi, "Y", f"missed_keep_n{cavity}")
            plan.connect(nor, "A", f"missed_keep_n{cavity}")
            plan.connect(nor, "B", run_n)
            plan.connect(nor, "Y", next_state)
        else:
            # next = flag ? run : run & enable & taken_n, as MUX2(NOR2(NAND2(enable, taken_n), run_n), run, flag)
            run = plan.tap(roles["run"], point, "run", arrivals, earliest)
            nand = plan.use(cluster, cells, "nand0", f"flag {cavity} set term")
            nor = plan.use(cluster, cells, "nor1", f"flag {cavity} set while run")
            mux = plan.use(cluster, cells, "mux0", f"flag {cavity} next state")
            plan.connect(nand, "A", enable)
            plan.connect(nand, "B", taken_n)
            plan.connect(nand, "Y", f"missed_set_n{cavity}")
            plan.connect(nor, "A", f"missed_set_n{cavity}")
            plan.connect(nor, "B", run_n)
            plan.connect(nor, "Y", f"missed_run_set{cavity}")
            plan.connect(mux, "A0", f"missed_run_set{cavity}")
            plan.connect(mux, "A1", run)
            plan.connect(mux, "S", flag)
            plan.connect(mux, "X", next_state)
        plan.connect(flop, "D", next_state)

    # Read merge: each flag joins its bit of the holding register's data as data | select & flag.
    # Where the bit's last gate is a NAND, the flag joins the input with the most setup slack as
    # input & ~(select & flag), which leaves the critical input's path as it was. Otherwise the
    # merge sits at the register's data pin, in the cluster nearest the register.
    free = {cluster: {kind: [spare[cluster][name][0] for name in KINDS[kind] if name in spare[cluster]]
                      for kind in KINDS} for cluster in spare if cluster not in flag_clusters}
    revision = [row for row in inputs if row["bit"] == REVISION_BIT and row["pin"] == "D"][0]
    revision_point = places[revision["register"]]
    revision_cluster = min(free, key=lambda name: distance(spare[name]["place"], revision_point))
    identity = plan.tap(roles["select_identity"], spare[revision_cluster]["place"], "select_identity", arrivals)
    xor = plan.take(revision_cluster, free, "xor", "IDENTITY revision bit")
    plan.connect(xor, "A", revision["net"])
    plan.connect(xor, "B", identity)
    plan.connect(xor, "X", f"missed_rdata{REVISION_BIT}")
    plan.connect(revision["register"], "D", f"missed_rdata{REVISION_BIT}")

    merges = []
    for bit in FLAG_BITS:
        rows = [row for row in inputs if row["bit"] == bit]
        data = [row for row in rows if row["pin"] == "D"][0]
        joinable = []
        if re.match(r"sg13g2_nand\d", rows[-1]["master"]):
            joinable = [row for row in rows if row["pin"] != "D" and not row["pin"].endswith("_N")]
        best = max(joinable, key=lambda row: row["setup"]) if joinable else None
        if best is not None and best["setup"] >= join_slack:
            merges.append((1, bit, "join", best, places[best["gate"]]))
        elif data["setup"] >= data_slack:
            merges.append((0, bit, "data", data, places[data["register"]]))
        else:
            fail(f"bit {bit} has neither a NAND input with {join_slack} ns of setup slack "
                 f"nor {data_slack} ns at its data pin")
    select = "missed_select"
    merged = {}
    for _, bit, mode, row, point in sorted(merges, key=lambda merge: merge[:2]):
        flag = f"missed_long{bit - 16}"
        templates = ["join_mux", "join_aoi", "join_nor"] if mode == "join" else ["data_aoi"]
        choice = None
        for cluster in sorted(free, key=lambda name: distance(spare[name]["place"], point)):
            if merged.get(cluster, 0) >= MERGES_PER_CLUSTER:
                continue
            fits = [template for template in templates
                    if all(len(free[cluster][kind]) >= count for kind, count in TEMPLATES[template].items())]
            if fits:
                choice = (cluster, fits[0])
                break
        if choice is None:
            fail(f"no cluster can merge bit {bit}")
        cluster, template = choice
        merged[cluster] = merged.get(cluster, 0) + 1
        take = lambda kind: plan.take(cluster, free, kind, f"STATUS bit {bit}")
        joined = f"missed_join{bit}"
        if template == "join_mux":
            nand, mux = take("nand"), take("mux")
            plan.connect(nand, "A", select)
            plan.connect(nand, "B", flag)
            plan.connect(nand, "Y", f"missed_status_n{bit}")
            plan.connect(mux, "A0", plan.tie_low(cluster))
            plan.connect(mux, "A1", row["net"])
            plan.connect(mux, "S", f"missed_status_n{bit}")
            plan.connect(mux, "X", joined)
        elif template == "join_aoi":
            inverter, aoi = take("inv"), take("aoi")
            plan.connect(inverter, "A", row["net"])
            plan.connect(inverter, "Y", f"missed_input_n{bit}")
            plan.connect(aoi, "A1", select)
            plan.connect(aoi, "A2", flag)
            plan.connect(aoi, "B1", f"missed_input_n{bit}")
            plan.connect(aoi, "Y", joined)
        elif template == "join_nor":
            nand, first, inverter, second = take("nand"), take("nor"), take("inv"), take("nor")
            plan.connect(nand, "A", select)
            plan.connect(nand, "B", flag)
            plan.connect(nand, "Y", f"missed_status_n{bit}")
            plan.connect(first, "A", f"missed_status_n{bit}")
            plan.connect(first, "B", f"missed_status_n{bit}")
            plan.connect(first, "Y", f"missed_status{bit}")
            plan.connect(inverter, "A", row["net"])
            plan.connect(inverter, "Y", f"missed_input_n{bit}")
            plan.connect(second, "A", f"missed_input_n{bit}")
            plan.connect(second, "B", f"missed_status{bit}")
            plan.connect(second, "Y", joined)
        else:
            aoi, inverter = take("aoi"), take("inv")
            plan.connect(aoi, "A1", select)
            plan.connect(aoi, "A2", flag)
            plan.connect(aoi, "B1", row["net"])
            plan.connect(aoi, "Y", f"missed_rdata_n{bit}")
            plan.connect(inverter, "A", f"missed_rdata_n{bit}")
            plan.connect(inverter, "Y", joined)
        target = row["gate"] if mode == "join" else row["register"]
        plan.connect(target, row["pin"], joined)
        print(f"plan: STATUS bit {bit} joins {target}/{row['pin']} ({row['setup']:.3f} ns of setup slack) "
              f"by {template} in {cluster}")

    # The select's strong buffer, in the cluster nearest the middle of its loads
    loads = [places[name] for name, (_, _, purpose) in plan.used.items() if purpose.startswith("STATUS bit 1")
             or purpose.startswith("STATUS bit 2")]
    middle = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
    buffer_cluster = min((name for name in spare if name not in flag_clusters
                          and spare[name]["buf0"][0] not in plan.used),
                         key=lambda name: distance(spare[name]["place"], middle))
    status = plan.tap(roles["select_status"], spare[buffer_cluster]["place"], "select_status", arrivals)
    buffer = plan.use(buffer_cluster, spare[buffer_cluster], "buf0", "STATUS select")
    plan.connect(buffer, "A", status)
    plan.connect(buffer, "X", select)

    # Each flag reaches its bit through a strong buffer beside the flag
    for cavity in order:
        flag = flag_nets[cavity]
        home = next(cluster for cluster, _, purpose in plan.used.values() if purpose == f"flag {cavity}")
        candidates = [name for name in spare if spare[name]["buf0"][0] not in plan.used
                      and name not in {merge[1] for merge in merges}]
        cluster = min(candidates, key=lambda name: distance(spare[name]["place"], spare[home]["place"]))
        buffer = plan.use(cluster, spare[cluster], "buf0", f"flag {cavity} to STATUS bit {16 + cavity}")
        plan.connect(buffer, "A", flag)
        plan.connect(buffer, "X", f"missed_long{cavity}")
    return plan, spare


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--roles", required=True, help="tap candidates, written here")
    parser.add_argument("--arrivals", help="arrivals at the candidates and spare clocks; with --out")
    parser.add_argument("--inputs", help="setup slack at the holding register's data gates; with --out")
    parser.add_argument("--hold-margin", type=float, default=0.05)
    parser.add_argument("--join-slack", type=float, default=1.0)
    parser.add_argument("--data-slack", type=float, default=0.4)
    parser.add_argument("--out", help="the plan, one connection a line")
    parser.add_argument("--used", help="the spares used, by cluster and purpose")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    places = read_placement(args.def_file)
    functions = read_functions(args.liberty)
    roles = drive_roles(netlist, functions)
    roles.update(loader_roles(netlist, functions))
    for role in ("run", "run_n", "select_status", "select_identity"):
        if not roles[role]:
            fail(f"no net carries {role}")
    with open(args.roles, "w") as out:
        out.write("role\tnet\tdriver\tloads\n")
        for role, nets in sorted(roles.items()):
            for net in nets:
                name, pin = netlist[2][net]
                out.write(f"{role}\t{net}\t{name}/{pin}\t{len(netlist[1].get(net, []))}\n")
        spare = clusters(netlist, places)
        for cluster in sorted(spare):
            for kind in ("flop0", "flop1"):
                out.write(f"clock\t{spare[cluster][kind][2]['CLK']}\t{spare[cluster][kind][0]}/CLK\t0\n")
    print(f"plan: {sum(len(nets) for nets in roles.values())} candidate nets for {len(roles)} roles")
    if not args.out:
        return
    if not args.arrivals:
        fail("--out needs --arrivals")
    arrivals = read_arrivals(args.arrivals)
    plan, spare = plan_round(netlist, places, roles, arrivals, read_inputs(args.inputs), args.hold_margin,
                             args.join_slack, args.data_slack)
    with open(args.out, "w") as out:
        for instance, pin, net in plan.edits:
            out.write(f"{instance}\t{pin}\t{net}\n")
    with open(args.used, "w") as out:
        out.write("instance\tcluster\tmaster\tpurpose\n")
        for name, (cluster, master, purpose) in sorted(plan.used.items()):
            out.write(f"{name}\t{cluster}\t{master}\t{purpose}\n")
    for name, (cluster, master, purpose) in sorted(plan.used.items()):
        print(f"plan: {name} ({master}) {purpose}")
    print(f"plan: {len(plan.edits)} connections, {len(plan.used)} spares in "
          f"{len({cluster for cluster, _, _ in plan.used.values()})} clusters")


if __name__ == "__main__":
    main()
