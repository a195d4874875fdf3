#!/usr/bin/env python3
"""Metal-only change between two routed DEFs of passband_emulator, by routing and cut layer."""

import argparse
import gzip
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

DEFAULT_LEF = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
SHOWN = 20
TOP_NEIGHBOURS = 10
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "PLACED", "COVER", "UNPLACED"}
NET_WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "XTALK",
               "NONDEFAULTRULE", "SHIELDNET", "FREQUENCY", "VOLTAGE"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "NAMESCASESENSITIVE", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                     "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}


class ParseError(Exception):
    pass


class StatementError(ParseError):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


# Technology LEF: layer order and types, and the layers of its fixed vias
class Technology:
    def __init__(self, path):
        self.path = path
        self.layers = []
        self.types = {}
        self.vias = {}
        self.read()

    def read(self):
        try:
            with open(path_checked(self.path), encoding="latin-1") as stream:
                text = stream.read()
        except OSError as error:
            raise ParseError(f"{self.path}: {error}") from None
        block = None
        name = None
        via_layers = []
        for line in text.splitlines():
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            keyword = tokens[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                    block, name = keyword, tokens[1]
                    via_layers = []
                    if keyword == "LAYER":
                        self.layers.append(name)
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                    block, name = keyword, tokens[0]
            elif keyword == "END" and tokens[1:2] == [name]:
                if block == "VIA":
                    self.vias[name] = self.via_layers(name, via_layers)
                block = None
            elif block == "LAYER" and keyword == "TYPE":
                self.types[name] = tokens[1].upper()
            elif block == "VIA" and keyword == "LAYER" and tokens[1] not in via_layers:
                via_layers.append(tokens[1])
        if block is not None:
            raise ParseError(f"{self.path}: file ends inside {block} {name}")
        if not self.vias or not self.routing():
            raise ParseError(f"{self.path}: no routing layer or no via definition")

    def via_layers(self, name, layers):
        cuts = [layer for layer in layers if self.types.get(layer) == "CUT"]
        metals = [layer for layer in layers if self.types.get(layer) == "ROUTING"]
        if len(cuts) != 1 or len(metals) != 2:
            raise ParseError(f"{self.path}: via {name} has layers {' '.join(layers)},"
                             " not one cut between two routing layers")
        return cuts[0], metals[0], metals[1]

    def routing(self):
        return [layer for layer in self.layers if self.types.get(layer) == "ROUTING"]

    def cuts(self):
        # Only the cut layers between routing layers, so Cont is left out
        routing = [self.layers.index(layer) for layer in self.routing()]
        return [layer for index, layer in enumerate(self.layers)
                if self.types.get(layer) == "CUT" and routing[0] < index < routing[-1]]


def path_checked(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    return path


def open_def(path):
    path_checked(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


def statements(path):
    """Statements of a DEF as (first line, tokens), without the ';'."""
    pending = []
    first = 0
    number = 0
    with open_def(path) as stream:
        for line in stream:
            number += 1
            if '"' in line:
                tokens = re.findall(r'"[^"]*"|\S+', line)
            else:
                tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not pending:
                first = number
            if tokens[0] == "END" and not pending:
                yield first, tokens[:2]
                if len(tokens) > 2:
                    raise StatementError(number, f"text after {' '.join(tokens[:2])}")
                continue
            semicolons = tokens.count(";")
            if semicolons == 0:
                pending.extend(tokens)
            elif semicolons == 1 and tokens[-1] == ";":
                pending.extend(tokens[:-1])
                yield first, pending
                pending = []
            else:
                for token in tokens:
                    if token == ";":
                        yield first, pending
                        pending = []
                        first = number
                    else:
                        pending.append(token)
    if pending:
        raise StatementError(first, f"file ends inside the statement '{' '.join(pending[:4])} ...'")


class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.header = {}
        self.other_header = Counter()
        self.vias = {}
        self.via_text = {}
        self.sections = {}
        self.special = {}
        self.counts = {}
        self.finished = False

    def via(self, name):
        """Cut layer, the two routing layers and the source of a via's definition."""
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.vias:
            return self.technology.vias[name] + ("LEF",)
        return None


def via_definition(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"bad via statement '{' '.join(tokens[:3])}'")
    name = tokens[1]
    layout.via_text[name] = tuple(tokens[2:])
    types = layout.technology.types
    layers = []
    for index in range(2, len(tokens) - 1):
        if tokens[index] != "+":
            continue
        keyword = tokens[index + 1]
        if keyword == "LAYERS":
            layers = tokens[index + 2:index + 5]
            break
        if keyword in ("RECT", "POLYGON") and tokens[index + 2] not in layers:
            layers.append(tokens[index + 2])
    cuts = [layer for layer in layers if types.get(layer) == "CUT"]
    metals = [layer for layer in layers if types.get(layer) == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise ParseError(f"via {name}: layers {' '.join(layers) or 'none'} are not one cut"
                         " between two routing layers of the LEF")
    layout.vias[name] = (cuts[0], metals[0], metals[1], "DEF")


def component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"bad component statement '{' '.join(tokens[:4])}'")
    name, master = tokens[1], tokens[2]
    placement = ("UNPLACED",)
    options = []
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"component {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS and keyword != "UNPLACED":
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ParseError(f"component {name}: bad point after {keyword}")
            placement = (keyword, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            if placement[3] not in ORIENTATIONS:
                raise ParseError(f"component {name}: bad orientation '{placement[3]}'")
            index += 7
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            options.append(tuple(tokens[index + 1:end]))
            index = end
    return name, (master, placement, tuple(sorted(options)))


def connections_and_options(tokens, name):
    """Pins of a net and the index of its first '+' option."""
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end < index + 3:
            raise ParseError(f"net {name}: bad connection")
        pins.add(tuple(tokens[index + 1:end]))
        index = end + 1
    return frozenset(pins), index


def number(token, previous):
    if token == "*":
        if previous is None:
            raise ParseError("'*' with no earlier point")
        return previous
    return int(token)


def net_wiring(layout, tokens, index, status, shapes, name):
    """Shapes of one ROUTED, FIXED or COVER group, up to the next '+' or the end."""
    routing = layout.technology.types
    end = len(tokens)
    while True:
        layer = tokens[index]
        if routing.get(layer) != "ROUTING":
            raise ParseError(f"net {name}: '{layer}' is not a routing layer of the LEF")
        layer = sys.intern(layer)
        index += 1
        rule = ()
        while index < end and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                rule += ("TAPER",)
                index += 1
            else:
                rule += (tokens[index], tokens[index + 1])
                index += 2
        if index < end and tokens[index].isdigit():
            rule += ("WIDTH", int(tokens[index]))
            index += 1
        previous = None
        attached = False
        mask = None
        while index < end:
            token = tokens[index]
            if token == "(":
                if tokens[index + 3] == ")":
                    extension = None
                    following = index + 4
                elif tokens[index + 4] == ")":
                    extension = int(tokens[index + 3])
                    following = index + 5
                else:
                    raise ParseError(f"net {name}: bad point on {layer}")
                x = number(tokens[index + 1], previous[0] if previous else None)
                y = number(tokens[index + 2], previous[1] if previous else None)
                point = (x, y, extension)
                if previous is not None:
                    first, second = (previous, point) if previous[:2] <= point[:2] else (point, previous)
                    shapes.add(("wire", layer, status, rule, mask, first, second))
                    attached = True
                previous = point
                mask = None
                index = following
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ParseError(f"net {name}: bad RECT on {layer}")
                x, y = previous[:2]
                low_x, low_y, high_x, high_y = (int(value) for value in tokens[index + 2:index + 6])
                shapes.add(("rect", layer, status, mask, x + min(low_x, high_x), y + min(low_y, high_y),
                            x + max(low_x, high_x), y + max(low_y, high_y)))
                attached = True
                mask = None
                index += 7
            elif token == "VIRTUAL":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ParseError(f"net {name}: bad VIRTUAL on {layer}")
                x = number(tokens[index + 2], previous[0])
                y = number(tokens[index + 3], previous[1])
                shapes.add(("virtual", layer, status, previous[:2], (x, y)))
                previous = (x, y, None)
                attached = True
                index += 5
            elif token == "NEW" or token == "+":
                break
            else:
                via = layout.via(token)
                if via is None:
                    raise ParseError(f"net {name}: '{token}' on {layer} is neither a keyword"
                                     " nor a via of the DEF or the LEF")
                if previous is None:
                    raise ParseError(f"net {name}: via {token} comes before any point")
                index += 1
                orientation = None
                if index < end and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                shapes.add(("via", sys.intern(token), status, orientation, mask, previous[0], previous[1]))
                attached = True
                mask = None
                if layer == via[1]:
                    layer = via[2]
                elif layer == via[2]:
                    layer = via[1]
                elif index < end and tokens[index] == "(":
                    raise ParseError(f"net {name}: wire on {layer} continues past via {token},"
                                     f" which joins {via[1]} and {via[2]}")
                previous = (previous[0], previous[1], None)
        if previous is None:
            raise ParseError(f"net {name}: wire on {layer} has no point")
        if not attached:
            shapes.add(("point", layer, status, rule, previous))
        if index >= end or tokens[index] == "+":
            return index
        index += 1


def net(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"bad net statement '{' '.join(tokens[:4])}'")
    name = tokens[1]
    start = 2
    if name == "MUSTJOIN":
        if tokens[2] != "(" or tokens[5] != ")":
            raise ParseError("bad MUSTJOIN net")
        name = f"MUSTJOIN {tokens[3]} {tokens[4]}"
        start = 6
    pins, index = connections_and_options(tokens[:2] + tokens[start:], name)
    index += start - 2
    options = []
    shapes = set()
    end = len(tokens)
    while index < end:
        if tokens[index] != "+":
            raise ParseError(f"net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in NET_WIRING:
            if index < end and tokens[index] != "+":
                index = net_wiring(layout, tokens, index, keyword, shapes, name)
        elif keyword in NET_OPTIONS:
            options.append((keyword, tokens[index]))
            index += 1
        elif keyword == "FIXEDBUMP":
            options.append((keyword,))
        elif keyword == "PROPERTY":
            following = index
            while following < end and tokens[following] != "+":
                following += 1
            options.append(tuple(tokens[index - 1:following]))
            index = following
        else:
            raise ParseError(f"net {name}: '+ {keyword}' is not read by this check")
    return name, (pins, tuple(sorted(options)), frozenset(shapes))


def special_net(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"bad special net statement '{' '.join(tokens[:4])}'")
    name = tokens[1]
    pins, index = connections_and_options(tokens, name)
    options = []
    shapes = Counter()
    end = len(tokens)
    while index < end:
        if tokens[index] != "+":
            raise ParseError(f"special net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        following = index + 2
        if keyword in SPECIAL_WIRING:
            status = (keyword, tokens[following]) if keyword == "SHIELD" else (keyword,)
            following += len(status) - 1
            element = []
            while following < end:
                token = tokens[following]
                if token == "+" and tokens[following + 1] not in ("SHAPE", "STYLE"):
                    break
                if token == "NEW":
                    shapes[status + tuple(element)] += 1
                    element = []
                else:
                    element.append(token)
                following += 1
            if element:
                shapes[status + tuple(element)] += 1
        elif keyword in ("RECT", "POLYGON", "VIA", "SHAPE", "MASK"):
            while following < end and tokens[following] != "+":
                following += 1
            shapes[tuple(tokens[index + 1:following])] += 1
        else:
            while following < end and tokens[following] != "+":
                following += 1
            options.append(tuple(tokens[index + 1:following]))
        index = following
    layout.special[name] = (pins, tuple(sorted(options)), shapes)


def special_layers(layout, element):
    """Layers of one supply shape as written: its own layer, and each via's cut and metals."""
    layers = set()
    for token in element:
        if token in layout.technology.types:
            layers.add(token)
        else:
            via = layout.via(token)
            if via is not None:
                layers.update(via[:3])
    return layers


def read_def(path, technology, on_component, on_net, on_header=None):
    layout = Layout(path, technology)
    section = None
    expected = 0
    count = 0
    first = 0
    try:
        for first, tokens in statements(path):
            keyword = tokens[0]
            if keyword == "END":
                ended = tokens[1] if len(tokens) > 1 else ""
                if section is None and ended == "DESIGN":
                    layout.finished = True
                    continue
                if ended != section:
                    raise ParseError(f"END {ended} inside {section or 'the header'}")
                if expected is not None and count != expected:
                    raise ParseError(f"{section} announces {expected} statements and holds {count}")
                layout.counts[section] = count
                section = None
            elif layout.finished:
                raise ParseError("text after END DESIGN")
            elif section == "NETS":
                count += 1
                on_net(layout, *net(layout, tokens))
            elif section == "COMPONENTS":
                count += 1
                on_component(*component(tokens))
            elif section == "SPECIALNETS":
                count += 1
                special_net(layout, tokens)
            elif section == "VIAS":
                count += 1
                via_definition(layout, tokens)
            elif section is not None:
                count += 1
                layout.sections[section][tuple(tokens)] += 1
            elif keyword in SECTIONS:
                if keyword in layout.counts:
                    raise ParseError(f"second {keyword} section")
                if on_header and not layout.counts:
                    on_header(layout)
                section = keyword
                expected = int(tokens[1]) if len(tokens) > 1 else None
                count = 0
                layout.sections.setdefault(section, Counter())
            elif keyword in ("DESIGN", "UNITS", "DIEAREA"):
                layout.header[keyword] = " ".join(tokens[1:])
            elif keyword in HEADER_STATEMENTS:
                layout.other_header[tuple(tokens)] += 1
            else:
                raise ParseError(f"unknown statement '{' '.join(tokens[:3])}'")
    except StatementError as error:
        raise ParseError(f"{path}:{error.line}: {error}") from None
    except ParseError as error:
        raise ParseError(f"{path}:{first}: {error}") from None
    except (IndexError, ValueError) as error:
        raise ParseError(f"{path}:{first}: cannot read the statement ({error})") from None
    except OSError as error:
        raise ParseError(f"{path}: {error}") from None
    if section:
        raise ParseError(f"{path}: file ends inside {section}, before END {section}")
    missing = [name for name in ("COMPONENTS", "SPECIALNETS", "NETS") if name not in layout.counts]
    missing += [name for name in ("DESIGN", "UNITS", "DIEAREA") if name not in layout.header]
    if not layout.finished:
        missing.append("END DESIGN")
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)}")
    return layout


def same_design(before, after):
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if before.header.get(keyword) != after.header.get(keyword):
            raise ParseError(f"{keyword} differs: '{before.header.get(keyword)}' in {before.path},"
                             f" '{after.header.get(keyword)}' in {after.path}")


def database_units(layout):
    match = re.fullmatch(r"DISTANCE MICRONS (\d+)", layout.header["UNITS"])
    if not match or int(match.group(1)) == 0:
        raise ParseError(f"{layout.path}: cannot read UNITS {layout.header['UNITS']}")
    return int(match.group(1))


# Placement
def placement_text(record):
    master, placement, options = record
    text = f"{master} {placement[0]}"
    if len(placement) > 1:
        text += f" ( {placement[1]} {placement[2]} ) {placement[3]}"
    return text + "".join(" + " + " ".join(option) for option in options)


class ComponentCheck:
    def __init__(self):
        self.before = {}
        self.seen = set()
        self.differences = defaultdict(list)

    def store(self, name, record):
        if name in self.before:
            raise ParseError(f"component {name} is given twice")
        self.before[name] = record

    def compare(self, name, record):
        if name in self.seen:
            raise ParseError(f"component {name} is given twice")
        self.seen.add(name)
        old = self.before.pop(name, None)
        if old == record:
            return
        master = (old or record)[0]
        kind = "fill cell" if FILL_MASTER.match(master) else "cell"
        if old is None:
            what = "added"
        elif old[0] != record[0]:
            what = "master changed"
        elif old[1][0] != record[1][0]:
            what = "status changed"
        elif old[1][1:3] != record[1][1:3]:
            what = "moved"
        elif old[1][3:] != record[1][3:]:
            what = "turned"
        else:
            what = "options changed"
        before_text = placement_text(old) if old else "none"
        self.differences[f"{kind} {what}"].append(f"{name}: {before_text} -> {placement_text(record)}")

    def finish(self):
        for name, record in self.before.items():
            kind = "fill cell" if FILL_MASTER.match(record[0]) else "cell"
            self.differences[f"{kind} removed"].append(f"{name}: {placement_text(record)} -> none")


# Signal wiring
def named_key(name):
    return name.replace("\\", "")


class NetCheck:
    def __init__(self):
        self.before = {}
        self.seen = set()
        self.changed = {}

    def store(self, layout, name, record):
        if name in self.before:
            raise ParseError(f"net {name} is given twice")
        self.before[name] = record

    def compare(self, layout, name, record):
        if name in self.seen:
            raise ParseError(f"net {name} is given twice")
        self.seen.add(name)
        old = self.before.pop(name, None)
        if old != record:
            self.changed[name] = (old, record)

    def finish(self):
        for name, record in self.before.items():
            self.changed[name] = (record, None)
        self.before = {}


def tally(shapes, layout, units, vias_used):
    """Length in um per routing layer, vias per cut layer, and RECT, VIRTUAL and lone points as items."""
    totals = Counter()
    for shape in shapes:
        kind = shape[0]
        if kind == "wire":
            first, second = shape[5], shape[6]
            totals[(shape[1], "um")] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
        elif kind == "via":
            via = layout.via(shape[1])
            vias_used[shape[1]] = via[3]
            totals[(via[0], "vias")] += 1
        else:
            totals[(shape[1], "items")] += 1
    return totals


def change_text(added, removed):
    parts = []
    for layer, unit in sorted(set(added) | set(removed)):
        if unit == "um":
            parts.append(f"{layer} +{added[(layer, unit)]:.2f} -{removed[(layer, unit)]:.2f} um")
        else:
            parts.append(f"{layer} +{added[(layer, unit)]} -{removed[(layer, unit)]} {unit}")
    return ", ".join(parts) or "no wiring change"


def render(headings, rows, rst):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    def line(row):
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()
    rule = "  ".join("=" * width for width in widths)
    if rst:
        return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]
    return [line(headings), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(
        description="Compare two routed DEFs of one design and report a metal-only change by layer.")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--changed", nargs="+", default=[], metavar="NET",
                        help="nets that the change itself rewired")
    parser.add_argument("--changed-file", action="append", default=[], metavar="FILE",
                        help="file of net names, one or more a line, '#' starts a comment")
    parser.add_argument("--lef", help="technology LEF (default $FLOW_HOME/" + DEFAULT_LEF + ")")
    parser.add_argument("--rst", metavar="FILE", help="write the report as reStructuredText too")
    arguments = parser.parse_args()

    try:
        lef = arguments.lef
        if lef is None:
            if not os.environ.get("FLOW_HOME"):
                raise ParseError("FLOW_HOME is not set and no --lef is given")
            lef = os.path.join(os.environ["FLOW_HOME"], DEFAULT_LEF)
        technology = Technology(lef)
        named = set(arguments.changed)
        for path in arguments.changed_file:
            with open(path_checked(path), encoding="utf-8") as stream:
                for line in stream:
                    named.update(line.split("#", 1)[0].split())
        for path in (arguments.before, arguments.after):
            path_checked(path)

        components = ComponentCheck()
        nets = NetCheck()
        before = read_def(arguments.before, technology, components.store, nets.store)
        after = read_def(arguments.after, technology, components.compare, nets.compare,
                         on_header=lambda layout: same_design(before, layout))
        same_design(before, after)
        components.finish()
        nets.finish()
        units = database_units(before)
    except ParseError as error:
        print(f"metal_diff: error: {error}")
        print(f"metal_diff: FAIL (cannot compare: {error})")
        return 1

    faults = []
    report = [f"metal_diff: before {before.path}, after {after.path}",
              f"metal_diff: design {before.header['DESIGN']}, {units} units per um,"
              f" via layers from {technology.path} and the VIAS sections"]

    # Placement, fill included
    total = sum(len(entries) for entries in components.differences.values())
    report.append(f"metal_diff: components: {before.counts['COMPONENTS']} before,"
                  f" {after.counts['COMPONENTS']} after, {total} differ")
    for kind, entries in sorted(components.differences.items()):
        faults.append(f"{len(entries)} {kind}: "
                      + ", ".join(entry.split(":")[0] for entry in entries[:SHOWN])
                      + (f" and {len(entries) - SHOWN} more" if len(entries) > SHOWN else ""))
        for entry in entries[:SHOWN]:
            report.append(f"  {kind} {entry}")

    # Supply grid
    for name in sorted(set(before.special) | set(after.special)):
        old = before.special.get(name)
        new = after.special.get(name)
        if old is None or new is None:
            faults.append(f"special net {name} is only in {before.path if old else after.path}")
            continue
        if old[0] != new[0] or old[1] != new[1]:
            faults.append(f"special net {name}: connections or options differ")
        removed = old[2] - new[2]
        added = new[2] - old[2]
        if removed or added:
            layers = set()
            for layout, shapes in ((before, removed), (after, added)):
                for element in shapes:
                    layers |= special_layers(layout, element)
            faults.append(f"special net {name} differs on {', '.join(sorted(layers))}"
                          f" (shapes only before: {sum(removed.values())}, only after: {sum(added.values())})")
            for title, shapes in (("only before", removed), ("only after", added)):
                for element in list(shapes)[:5]:
                    report.append(f"  special net {name} {title}: {' '.join(element)}")
    report.append(f"metal_diff: special nets {' '.join(sorted(before.special))}:"
                  f" {sum(sum(entry[2].values()) for entry in before.special.values())} shapes before,"
                  f" {sum(sum(entry[2].values()) for entry in after.special.values())} after")

    # Other sections and the header
    for title in sorted(set(before.sections) | set(after.sections)):
        if title in ("COMPONENTS", "SPECIALNETS", "NETS", "VIAS"):
            continue
        old = before.sections.get(title, Counter())
        new = after.sections.get(title, Counter())
        if title not in before.sections or title not in after.sections:
            faults.append(f"{title} is only in {before.path if title in before.sections else after.path}")
        elif old != new:
            names = sorted({entry[1] if entry[0] == "-" else " ".join(entry[:2])
                            for entry in (old - new) + (new - old)})
            faults.append(f"{title} differs: {', '.join(names[:SHOWN])}")
    if before.other_header != after.other_header:
        names = sorted({" ".join(entry[:3]) for entry in
                        (before.other_header - after.other_header) + (after.other_header - before.other_header)})
        faults.append(f"header differs: {', '.join(names[:SHOWN])}")
    for via in sorted(set(before.via_text) & set(after.via_text)):
        if before.via_text[via] != after.via_text[via]:
            faults.append(f"via {via} is defined differently in the VIAS sections")
    for via in sorted(set(before.via_text) ^ set(after.via_text)):
        report.append(f"  via {via} is defined only {'before' if via in before.via_text else 'after'}")

    # Signal wiring by layer
    named_keys = {named_key(name): name for name in named}
    found = set()
    vias_used = {}
    sums = {"round": (Counter(), Counter()), "neighbours": (Counter(), Counter())}
    neighbours = []
    for name, (old, new) in sorted(nets.changed.items()):
        own = named_key(name) in named_keys
        if own:
            found.add(named_key(name))
        old_shapes = old[2] if old else frozenset()
        new_shapes = new[2] if new else frozenset()
        added = tally(new_shapes - old_shapes, after, units, vias_used)
        removed = tally(old_shapes - new_shapes, before, units, vias_used)
        group = "round" if own else "neighbours"
        sums[group][0].update(added)
        sums[group][1].update(removed)
        if old is None or new is None:
            where = "after" if old is None else "before"
            report.append(f"  net {name} is only {where}")
            if not own:
                faults.append(f"net {name} is only {where} and is not named by --changed")
        elif old[0] != new[0] or old[1] != new[1]:
            what = "connections" if old[0] != new[0] else "options"
            index = 0 if old[0] != new[0] else 1
            change = [f"-({' '.join(entry)})" for entry in sorted(set(old[index]) - set(new[index]))]
            change += [f"+({' '.join(entry)})" for entry in sorted(set(new[index]) - set(old[index]))]
            report.append(f"  net {name} {what} changed: {' '.join(change)}")
            if not own:
                faults.append(f"{what} of net {name} changed ({' '.join(change)}),"
                              " and it is not named by --changed")
        if own:
            report.append(f"  net {name} of the round: {change_text(added, removed)}")
        else:
            length = sum(value for key, value in (added + removed).items() if key[1] == "um")
            vias = sum(value for key, value in (added + removed).items() if key[1] != "um")
            neighbours.append((length, vias, name, added, removed))
    for key, name in sorted(named_keys.items()):
        if key in found:
            continue
        if name in nets.seen or any(named_key(other) == key for other in nets.seen):
            report.append(f"  net {name} is named by --changed but unchanged")
        else:
            faults.append(f"net {name} named by --changed is in neither DEF")
    report.append(f"metal_diff: nets: {before.counts['NETS']} before, {after.counts['NETS']} after,"
                  f" {len(nets.changed)} changed (named by the round: {len(nets.changed) - len(neighbours)},"
                  f" neighbours: {len(neighbours)})")
    by_source = defaultdict(list)
    for via, source in sorted(vias_used.items()):
        by_source[source].append(via)
    for source, title in (("LEF", f"the technology LEF {technology.path}"), ("DEF", "the DEF VIAS section")):
        if by_source[source]:
            report.append(f"metal_diff: cut layers of {' '.join(by_source[source])} from {title}")

    # Layer table
    rows = []
    unchanged = []
    item_rows = []
    layers = technology.routing() + technology.cuts()
    layers.sort(key=technology.layers.index)
    for layer in layers:
        unit = "um" if technology.types[layer] == "ROUTING" else "vias"
        keys = [(layer, unit)] + ([(layer, "items")] if unit == "um" else [])
        values = []
        for key in keys:
            values.append([sums["round"][0][key], sums["round"][1][key],
                           sums["neighbours"][0][key], sums["neighbours"][1][key]])
        if unit == "um":
            rows.append([layer, unit] + [f"{value:.2f}" for value in values[0]])
        else:
            rows.append([layer, unit] + [str(value) for value in values[0]])
        if unit == "um" and any(values[1]):
            item_rows.append([layer, "items"] + [str(value) for value in values[1]])
        if not any(any(value) for value in values):
            unchanged.append(layer)
    rows += item_rows
    headings = ["Layer", "Unit", "Round added", "Round removed", "Neighbours added", "Neighbours removed"]

    neighbours.sort(key=lambda entry: (-entry[0], -entry[1], entry[2]))
    neighbour_headings = ["Neighbour net", "um added", "um removed", "vias added", "vias removed"]
    neighbour_rows = []
    for length, vias, name, added, removed in neighbours[:TOP_NEIGHBOURS]:
        neighbour_rows.append([
            name,
            f"{sum(value for key, value in added.items() if key[1] == 'um'):.2f}",
            f"{sum(value for key, value in removed.items() if key[1] == 'um'):.2f}",
            str(sum(value for key, value in added.items() if key[1] == "vias")),
            str(sum(value for key, value in removed.items() if key[1] == "vias"))])

    if faults:
        verdict = f"metal_diff: FAIL ({len(faults)} fault{'s' if len(faults) > 1 else ''}:" \
                  f" {'; '.join(faults[:3])}" + ("; ..." if len(faults) > 3 else "") + ")"
    else:
        verdict = "metal_diff: PASS"

    output = report + [""] + render(headings, rows, False) + [""]
    output.append(f"Neighbour nets changed: {len(neighbours)}")
    if neighbour_rows:
        output += render(neighbour_headings, neighbour_rows, False)
    output.append("")
    output += [f"{layer}: unchanged" for layer in unchanged]
    output += [f"metal_diff: fault: {fault}" for fault in faults]
    output.append(verdict)
    print("\n".join(output))

    if arguments.rst:
        text = [f".. Generated by scripts/metal_diff.py from {before.path} and {after.path}", "",
                f"Wiring of {before.header['DESIGN']} after the change, by layer. The round's own nets are"
                f" {', '.join(f'``{name}``' for name in sorted(named)) or 'none'}."
                " Lengths are in um, vias are counted by cut layer.", ""]
        text += render(headings, rows, True) + [""]
        text += [f"Neighbour nets changed by the router: {len(neighbours)}.", ""]
        if neighbour_rows:
            literal_rows = [[f"``{row[0]}``"] + row[1:] for row in neighbour_rows]
            text += ["The ten with most change:", ""] + render(neighbour_headings, literal_rows, True) + [""]
        if unchanged:
            text += ["Unchanged layers:", ""] + [f"- {layer}" for layer in unchanged] + [""]
        if faults:
            text += ["Faults::", ""] + [f"   {fault}" for fault in faults] + [""]
        text += ["Verdict::", "", "   " + verdict, ""]
        with open(arguments.rst, "w", encoding="utf-8") as stream:
            stream.write("\n".join(text))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"metal_diff: FAIL (the check stopped: {error!r})")
        sys.exit(1)
