#!/usr/bin/env python3
"""Compares the supply wiring and the macro placement of two DEFs of passband_emulator."""

import argparse
import gzip
import sys
import traceback
from collections import Counter

SHOWN = 5
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "PLACED", "COVER", "UNPLACED"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"}
PARSED_SECTIONS = {"VIAS", "COMPONENTS", "SPECIALNETS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "SLOTS", "NETS", "SCANCHAINS", "NONDEFAULTRULES",
                    "STYLES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "NAMESCASESENSITIVE", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}


class ParseError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die_area = None
        self.vias = {}
        self.via_layers = {}
        self.macros = {}
        self.nets = {}
        self.sections = set()
        self.finished = False


def open_def(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


def number(token, previous=None):
    if token == "*":
        if previous is None:
            raise ParseError("'*' with no earlier point")
        return previous
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            raise ParseError(f"'{token}' is not a number") from None


def read_point(tokens, index, previous=None):
    """Point at tokens[index] == '(' as (x, y, extension); returns it and the next index."""
    if tokens[index] != "(":
        raise ParseError(f"expected '(' but found '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"bad point ( {' '.join(values)} )")
    x = number(values[0], previous[0] if previous else None)
    y = number(values[1], previous[1] if previous else None)
    extension = number(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def via_definition(layout, tokens):
    name = tokens[1]
    layout.vias[name] = tuple(tokens[2:])
    layers = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "LAYERS":
                layers = tokens[index + 2:index + 5]
                layout.via_layers[name] = (layers[1], set(layers), (layers[0], layers[2]))
                return
            if keyword in ("RECT", "POLYGON") and index + 2 < len(tokens):
                if tokens[index + 2] not in layers:
                    layers.append(tokens[index + 2])
        index += 1
    if not layers:
        raise ParseError(f"via {name} names no layer")
    layout.via_layers[name] = ("/".join(layers), set(layers), None)


def component(layout, tokens, prefix):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"bad component statement '{' '.join(tokens[:4])}'")
    name, master = tokens[1], tokens[2]
    if not master.startswith(prefix):
        return
    status = location = orientation = None
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
            status = tokens[index + 1]
            if status != "UNPLACED":
                point, after = read_point(tokens, index + 2)
                location = point[:2]
                orientation = tokens[after]
    if name in layout.macros:
        raise ParseError(f"component {name} is given twice")
    layout.macros[name] = (master, status, location, orientation)


def other_layer(layout, via, layer):
    pair = layout.via_layers.get(via, (None, None, None))[2]
    if pair is None or layer not in pair:
        raise ParseError(f"wire continues past via {via} on {layer}, and its layers are not known")
    return pair[1] if layer == pair[0] else pair[0]


def special_wiring(layout, tokens, index, status, shapes):
    """Paths after + ROUTED (or FIXED, COVER, SHIELD) up to the next '+' or the end."""
    while True:
        if tokens[index] == "+":
            return index
        layer = tokens[index]
        width = number(tokens[index + 1])
        index += 2
        shape = style = None
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            else:
                style = tokens[index + 2]
            index += 3
        run = []
        previous = None
        mask = None
        via_seen = False
        while True:
            token = tokens[index]
            if token == "(":
                previous, index = read_point(tokens, index, previous)
                run.append(previous + (mask,))
                mask = None
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            else:
                if previous is None:
                    raise ParseError(f"via {token} comes before any point")
                index += 1
                orientation = None
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                array = None
                if tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise ParseError(f"bad via array after {token}")
                    array = tuple(tokens[index + 1:index + 7])
                    index += 7
                if len(run) >= 2:
                    shapes.append(("wire", status, layer, width, shape, style, tuple(run)))
                shapes.append(("via", status, token, orientation, previous[0], previous[1],
                               array, mask, shape))
                via_seen = True
                mask = None
                if tokens[index] == "(":
                    layer = other_layer(layout, token, layer)
                run = [previous + (None,)]
        if len(run) >= 2 or (run and not via_seen):
            shapes.append(("wire", status, layer, width, shape, style, tuple(run)))
        if not run and not via_seen:
            raise ParseError(f"wire on {layer} has no point")
        if tokens[index] != "NEW":
            return index
        index += 1


def special_net(layout, tokens, wanted):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"bad special net statement '{' '.join(tokens[:4])}'")
    name = tokens[1]
    if name not in wanted:
        return
    tokens = tokens + [";"]
    shapes = layout.nets.setdefault(name, [])
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    status = None
    shape = None
    mask = None
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            status = keyword
            if keyword == "SHIELD":
                status = "SHIELD " + tokens[index]
                index += 1
            shape = mask = None
            if tokens[index] != "+":
                index = special_wiring(layout, tokens, index, status, shapes)
        elif keyword == "SHAPE":
            shape = tokens[index]
            index += 1
        elif keyword == "MASK":
            mask = tokens[index]
            index += 1
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            points = []
            previous = None
            while tokens[index] == "(":
                previous, index = read_point(tokens, index, previous)
                points.append(previous[:2])
            if keyword == "RECT":
                if len(points) != 2:
                    raise ParseError(f"net {name}: RECT on {layer} needs two points")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            elif len(points) < 3:
                raise ParseError(f"net {name}: POLYGON on {layer} needs three points")
            shapes.append((keyword.lower(), status, layer, shape, mask, tuple(points)))
            shape = mask = None
        elif keyword == "VIA":
            via = tokens[index]
            index += 1
            orientation = None
            if tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            count = 0
            while tokens[index] == "(":
                point, index = read_point(tokens, index)
                shapes.append(("via", status, via, orientation, point[0], point[1], None, mask,
                               shape))
                count += 1
            if not count:
                raise ParseError(f"net {name}: VIA {via} has no point")
            shape = mask = None
        elif keyword in NET_OPTIONS:
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise ParseError(f"net {name}: unknown keyword + {keyword}")


def header(layout, tokens):
    keyword = tokens[0]
    if keyword == "UNITS":
        layout.units = tuple(tokens[1:])
    elif keyword == "DIEAREA":
        layout.die_area = tuple(tokens[1:])
    elif keyword not in HEADER_STATEMENTS:
        raise ParseError(f"unknown statement '{' '.join(tokens[:3])}'")


def lines(first, last):
    return str(last) if first in (0, last) else f"{first}-{last}"


def read_def(path, nets, prefix):
    layout = Layout(path)
    section = None
    skipping = None
    pending = []
    line_number = 0
    first_line = 0
    try:
        with open_def(path) as stream:
            for line in stream:
                line_number += 1
                # NETS and the other skipped sections are not split into tokens, for speed
                if skipping:
                    stripped = line.strip()
                    if stripped.startswith(skipping) and stripped.split()[:2] == skipping.split():
                        skipping = None
                    continue
                for token in line.split():
                    if token == ";":
                        statement = pending
                        pending = []
                    elif pending == ["END"]:
                        statement = pending + [token]
                        pending = []
                    else:
                        if not pending:
                            first_line = line_number
                        pending.append(token)
                        if section is None and pending == ["PROPERTYDEFINITIONS"]:
                            skipping = "END PROPERTYDEFINITIONS"
                            layout.sections.add(pending[0])
                            pending = []
                        elif section is None and pending == ["BEGINEXT"]:
                            raise ParseError("BEGINEXT is not read by this check")
                        continue
                    if not statement:
                        raise ParseError("empty statement")
                    if statement[0] == "END":
                        ended = statement[1] if len(statement) > 1 else ""
                        if section is None and ended == "DESIGN":
                            layout.finished = True
                        elif ended != section:
                            raise ParseError(f"END {ended} inside {section or 'the header'}")
                        section = None
                    elif section == "VIAS":
                        via_definition(layout, statement)
                    elif section == "COMPONENTS":
                        component(layout, statement, prefix)
                    elif section == "SPECIALNETS":
                        special_net(layout, statement, nets)
                    elif layout.finished:
                        raise ParseError("text after END DESIGN")
                    elif statement[0] in PARSED_SECTIONS:
                        section = statement[0]
                        layout.sections.add(section)
                    elif statement[0] in SKIPPED_SECTIONS:
                        skipping = "END " + statement[0]
                        layout.sections.add(statement[0])
                    else:
                        header(layout, statement)
                if skipping and pending:
                    raise ParseError(f"text after the {skipping[4:]} header")
    except ParseError as error:
        raise ParseError(f"{path}:{lines(first_line, line_number)}: {error}") from None
    except (IndexError, ValueError) as error:
        raise ParseError(f"{path}:{lines(first_line, line_number)}: cannot read statement"
                         f" ({error})") from None
    except OSError as error:
        raise ParseError(f"{path}: {error}") from None
    if skipping:
        raise ParseError(f"{path}: file ends before {skipping}")
    if section or pending:
        raise ParseError(f"{path}: file ends inside {section or 'a statement'}")
    missing = [name for name in ("VIAS", "COMPONENTS", "SPECIALNETS") if name not in layout.sections]
    if not layout.finished:
        missing.append("END DESIGN")
    if layout.units is None:
        missing.append("UNITS")
    if layout.die_area is None:
        missing.append("DIEAREA")
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)}")
    return layout


def layer_of(layout, shape):
    if shape[0] == "via":
        known = layout.via_layers.get(shape[2])
        return known[0] if known else shape[2]
    return shape[2]


def compared(layout, shape, skipped):
    # A via is compared while any layer of its VIAS definition is checked, so the
    # TopVia1 arrays under the skipped TopMetal1 stripes stay in the comparison.
    # A via known only from the LEF is always compared.
    if shape[0] == "via":
        known = layout.via_layers.get(shape[2])
        return known is None or not known[1] <= skipped
    return shape[2] not in skipped


def describe(shape):
    kind, status = shape[0], shape[1]
    if kind == "via":
        _, _, via, orientation, x, y, array, mask, shape_type = shape
        text = f"via {via} at ( {x} {y} )"
        if orientation:
            text += f" {orientation}"
        if array:
            text += " DO " + " ".join(array)
        if mask:
            text += f" MASK {mask}"
    elif kind == "wire":
        _, _, layer, width, shape_type, style, points = shape
        text = f"wire {layer} {width}"
        for x, y, extension, mask in points:
            text += f" {'MASK ' + mask + ' ' if mask else ''}( {x} {y}"
            text += f" {extension} )" if extension is not None else " )"
        if style:
            text += f" STYLE {style}"
    else:
        _, _, layer, shape_type, mask, points = shape
        text = f"{kind} {layer} " + " ".join(f"( {x} {y} )" for x, y in points)
        if mask:
            text += f" MASK {mask}"
    if shape_type:
        text += f" SHAPE {shape_type}"
    return f"{text} [{status}]"


def compare_nets(base, eco, nets, skipped, problems, report):
    totals = {}
    for net in nets:
        tallies = []
        for layout in (base, eco):
            shapes = layout.nets.get(net)
            if shapes is None:
                problems.append(f"{net} not in SPECIALNETS of {layout.path}")
                shapes = []
            kept = Counter()
            counts = Counter()
            for shape in shapes:
                key = ("via" if shape[0] == "via" else "wire", layer_of(layout, shape))
                if compared(layout, shape, skipped):
                    kept[shape] += 1
                    counts[key] += 1
                else:
                    counts[key + ("skipped",)] += 1
            tallies.append((kept, counts))
        (base_kept, base_counts), (eco_kept, eco_counts) = tallies
        for key in sorted(set(base_counts) | set(eco_counts), key=lambda item: (item[1], item[0])):
            note = "  skipped" if len(key) == 3 else ""
            marker = "" if base_counts[key] == eco_counts[key] else "  <- differs"
            report.append(f"  {net:<4} {key[1]:<24} {key[0] + 's':<6}"
                          f" {base_counts[key]:>7} {eco_counts[key]:>7}{note}{marker}")
        for layout, kept in ((base, base_kept), (eco, eco_kept)):
            if not kept:
                problems.append(f"{net} has no checked supply shape in {layout.path}")
        missing = base_kept - eco_kept
        extra = eco_kept - base_kept
        if missing or extra:
            layers = sorted({layer_of(base, shape) for shape in missing}
                            | {layer_of(eco, shape) for shape in extra})
            problems.append(f"{net} differs on {', '.join(layers)} ({sum(missing.values())}"
                            f" only in base, {sum(extra.values())} only in eco)")
            for title, difference in (("only in base", missing), ("only in eco", extra)):
                for shape in list(difference.elements())[:SHOWN]:
                    report.append(f"  {net} {title}: {describe(shape)}")
        vias = sum(count for shape, count in base_kept.items() if shape[0] == "via")
        totals[net] = (sum(base_kept.values()) - vias, vias)
    return totals


def compare_vias(base, eco, nets, problems, report):
    used = set()
    for layout in (base, eco):
        for net in nets:
            used.update(shape[2] for shape in layout.nets.get(net, []) if shape[0] == "via")
    defined = 0
    for via in sorted(used):
        in_base = base.vias.get(via)
        in_eco = eco.vias.get(via)
        if in_base is None and in_eco is None:
            report.append(f"  via {via} is not in VIAS of either file, compared by name only")
            continue
        defined += 1
        if in_base != in_eco:
            problems.append(f"via {via} is defined differently")
            for layout, text in ((base, in_base), (eco, in_eco)):
                shown = " ".join(text) if text else "not defined"
                report.append(f"  via {via} in {layout.path}: {shown}")
    report.append(f"  {defined} via definitions used by the supply nets compared")


def compare_macros(base, eco, prefix, problems, report):
    if not base.macros:
        problems.append(f"no {prefix}* macro in {base.path}")
    if not eco.macros:
        problems.append(f"no {prefix}* macro in {eco.path}")
    for name in sorted(set(base.macros) | set(eco.macros)):
        before = base.macros.get(name)
        after = eco.macros.get(name)
        if before is None or after is None:
            where = base.path if before else eco.path
            problems.append(f"macro {name} is only in {where}")
            continue
        for layout, placement in ((base, before), (eco, after)):
            if placement[1] != "FIXED":
                problems.append(f"macro {name} is {placement[1]} in {layout.path}, not FIXED")
        if before != after:
            problems.append(f"macro {name} changed")
            report.append(f"  macro {name}: {placement_text(before)} -> {placement_text(after)}")
    return len(base.macros)


def placement_text(placement):
    master, status, location, orientation = placement
    if location is None:
        return f"{master} {status}"
    return f"{master} {status} ( {location[0]} {location[1]} ) {orientation}"


def main():
    parser = argparse.ArgumentParser(
        description="Check that the supply wiring and the SRAM macros of an ECO DEF match the base DEF.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--skip-layer", nargs="+", default=["TopMetal1"], metavar="LAYER",
                        help="routing layers left out of the wire comparison (default TopMetal1)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], metavar="NET",
                        help="supply nets to compare (default VDD VSS)")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_",
                        help="master name prefix of the frozen macros (default RM_IHPSG13_)")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base, set(arguments.nets), arguments.macro_prefix)
        eco = read_def(arguments.eco, set(arguments.nets), arguments.macro_prefix)
    except ParseError as error:
        print(f"check_frozen_supply: {error}")
        print(f"frozen supply: FAIL (cannot read the layout: {error})")
        return 1

    problems = []
    report = [f"frozen supply: base {base.path}, eco {eco.path},"
              f" skipping {' '.join(arguments.skip_layer) or 'no layer'}"]
    for title, before, after in (("UNITS", base.units, eco.units),
                                 ("DIEAREA", base.die_area, eco.die_area)):
        if before != after:
            problems.append(f"{title} differs")
            report.append(f"  {title}: {' '.join(before)} -> {' '.join(after)}")

    report.append(f"  {'net':<4} {'layer':<24} {'kind':<6} {'base':>7} {'eco':>7}")
    totals = compare_nets(base, eco, arguments.nets, set(arguments.skip_layer), problems, report)
    compare_vias(base, eco, arguments.nets, problems, report)
    macros = compare_macros(base, eco, arguments.macro_prefix, problems, report)
    report.append(f"  {macros} macros in base, {len(eco.macros)} in eco")

    print("\n".join(report))
    counts = "; ".join(f"{net}: {wires} wires, {vias} vias" for net, (wires, vias) in totals.items())
    if problems:
        for problem in problems:
            print(f"  problem: {problem}")
        shown = "; ".join(problems[:3])
        more = f"; {len(problems) - 3} more" if len(problems) > 3 else ""
        print(f"frozen supply: FAIL ({shown}{more})")
        return 1
    print(f"frozen supply: PASS ({counts}; {macros} macros)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"frozen supply: FAIL (the check stopped: {error!r})")
        sys.exit(1)
