#!/usr/bin/env python3
"""Reads the hand-off views back and holds them to the RTL port list."""

import argparse
import ast
import mmap
import os
import re
import struct
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
TOLERANCES = {"V": 0.005, "C": 0.5}
LISTED_DIFFERENCES = 6

# Port clocks as the interface description gives them (section "Ports"). The scan chains run on
# clk_core but for the last one, which runs on hclk.
CLOCK_PORTS = {"clk_core", "hclk"}
PORT_CLOCKS = [
    (r"cv_drive_valid|cv_drive_index\[\d+\]|cv_drive_iq\[\d+\]", "clk_core"),
    (r"cv_out_valid|cv_out_index\[\d+\]|cv_out_iq\[\d+\]", "clk_core"),
    (r"hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready", "hclk"),
    (r"hreadyout|hresp|hrdata\[\d+\]", "hclk"),
]
SCAN_PORTS = ("scan_in", "scan_out")
# Inputs that get no setup or hold arc. The asynchronous ones only reach synchronizers, and the
# functional model holds the static test inputs at 0 by case analysis, which removes their arcs.
UNCLOCKED_INPUTS = {"rst_core_n", "line_sync", "test_mode", "scan_en"}
INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge",)


class ParseError(Exception):
    pass


def listed(items):
    items = sorted(items)
    text = ", ".join(items[:LISTED_DIFFERENCES])
    if len(items) > LISTED_DIFFERENCES:
        text += f" and {len(items) - LISTED_DIFFERENCES} more"
    return text


def bits_of(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
            continue
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            bits[f"{name}[{index}]"] = direction
    return bits


def compare_bits(expected, found):
    """Differences between two maps of bit name to direction."""
    faults = []
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = [f"{name} {found[name]}" for name in set(expected) & set(found)
              if found[name] != expected[name]]
    if missing:
        faults.append(f"missing {listed(missing)}")
    if extra:
        faults.append(f"extra {listed(extra)}")
    if turned:
        faults.append(f"wrong direction {listed(turned)}")
    return faults


# Verilog

VERILOG_NOISE = re.compile(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)', re.S)
NET_KINDS = ("wire", "logic", "reg", "bit", "var", "tri", "tri0", "tri1", "wand", "wor",
             "uwire", "signed", "unsigned")
KEYWORDS = {"input", "output", "inout", "ref", "module", "parameter", "localparam"} | set(NET_KINDS)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PORT_ITEM = re.compile(
    r"\s*(?:(?P<direction>input|output|inout)\b)?"
    rf"\s*(?P<kinds>(?:(?:{'|'.join(NET_KINDS)})\b\s*)*)"
    r"(?P<packed>(?:\[[^\]]*\]\s*)*)"
    rf"(?P<name>{IDENTIFIER})"
    r"\s*(?P<unpacked>(?:\[[^\]]*\]\s*)*)"
    r"(?:=.*)?",
    re.S)
DECLARATION = re.compile(
    r"\s*(?P<direction>input|output|inout)\b"
    rf"\s*(?P<kinds>(?:(?:{'|'.join(NET_KINDS)})\b\s*)*)"
    r"(?P<packed>(?:\[[^\]]*\]\s*)*)"
    r"(?P<names>.*)",
    re.S)
PARAMETER_ITEM = re.compile(
    r"\s*(?:(?:parameter|localparam)\b)?"
    r"\s*(?:(?:int|integer|longint|shortint|logic|bit|signed|unsigned|real|string)\b\s*|\[[^\]]*\]\s*)*"
    rf"(?P<name>{IDENTIFIER})\s*=\s*(?P<value>.+)",
    re.S)
SIZED_LITERAL = re.compile(r"(?:\d+\s*)?'[sS]?([dDhHbBoO])\s*([0-9a-fA-F_]+)")
LITERAL_BASES = {"d": 10, "h": 16, "b": 2, "o": 8}
OPERATORS = {
    ast.Add: lambda left, right: left + right,
    ast.Sub: lambda left, right: left - right,
    ast.Mult: lambda left, right: left * right,
    ast.FloorDiv: lambda left, right: left // right,
    ast.Mod: lambda left, right: left % right,
    ast.Pow: lambda left, right: left ** right,
    ast.LShift: lambda left, right: left << right,
    ast.RShift: lambda left, right: left >> right,
}


def strip_verilog(text):
    return VERILOG_NOISE.sub(lambda match: match.group(0) if match.group(0).startswith('"') else " ", text)


def split_top(text, separator):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def balanced(text, start, where):
    """End of the parenthesis group that opens at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ParseError(f"{where}: unbalanced parentheses")


def evaluate(expression, parameters, where):
    text = SIZED_LITERAL.sub(
        lambda match: str(int(match.group(2).replace("_", ""), LITERAL_BASES[match.group(1).lower()])),
        expression)
    text = re.sub(r"\$clog2\b", "clog2", text).replace("/", "//").strip()
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise ParseError(f"{where}: cannot evaluate '{expression.strip()}'") from None

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if parameters.get(node.id) is None:
                raise ParseError(f"{where}: no integer value for '{node.id}'")
            return parameters[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            operand = value(node.operand)
            return -operand if isinstance(node.op, ast.USub) else operand
        if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "clog2"
                and len(node.args) == 1):
            return max(value(node.args[0]) - 1, 0).bit_length()
        raise ParseError(f"{where}: cannot evaluate '{expression.strip()}'")

    return value(tree.body)


def read_parameters(items, parameters, where):
    for item in items:
        if not item.strip():
            continue
        match = PARAMETER_ITEM.fullmatch(item)
        if not match:
            raise ParseError(f"{where}: unparsed parameter '{' '.join(item.split())}'")
        try:
            parameters[match["name"].lstrip("\\")] = evaluate(match["value"], parameters, where)
        except ParseError:
            parameters[match["name"].lstrip("\\")] = None


def read_range(packed, parameters, where):
    dimensions = re.findall(r"\[([^\]]*)\]", packed)
    if not dimensions:
        return None
    if len(dimensions) > 1:
        raise ParseError(f"{where}: more than one packed dimension in '{packed.strip()}'")
    bounds = dimensions[0].split(":")
    if len(bounds) != 2:
        raise ParseError(f"{where}: unparsed range '[{dimensions[0]}]'")
    return tuple(evaluate(bound, parameters, where) for bound in bounds)


def read_module(path, top):
    """Ports of module top as name -> (direction, (msb, lsb) or None)."""
    with open(path, errors="replace") as stream:
        text = strip_verilog(stream.read())
    headers = list(re.finditer(rf"\b(?:macro)?module\s+{re.escape(top)}\b", text))
    if len(headers) != 1:
        raise ParseError(f"{path}: {len(headers)} definitions of module {top}, expected one")
    where = f"{path}: module {top}"
    position = headers[0].end()
    while text[position].isspace():
        position += 1

    parameters = {}
    if text[position] == "#":
        opening = text.index("(", position)
        closing = balanced(text, opening, where)
        read_parameters(split_top(text[opening + 1:closing], ","), parameters, where)
        position = closing + 1
        while text[position].isspace():
            position += 1
    if text[position] != "(":
        raise ParseError(f"{where}: no port list")
    closing = balanced(text, position, where)
    items = [item for item in split_top(text[position + 1:closing], ",") if item.strip()]
    ending = re.compile(r"\s*;").match(text, closing + 1)
    if not ending:
        raise ParseError(f"{where}: port list does not end with ';'")
    body_end = re.compile(r"\bendmodule\b").search(text, ending.end())
    if not body_end:
        raise ParseError(f"{where}: no endmodule")
    body = text[ending.end():body_end.start()]
    if not items:
        raise ParseError(f"{where}: empty port list")

    ports = {}
    ansi = re.match(r"\s*(input|output|inout|ref)\b", items[0])
    if ansi:
        direction = None
        width = None
        for item in items:
            match = PORT_ITEM.fullmatch(item)
            if not match or match["name"] in KEYWORDS:
                raise ParseError(f"{where}: unparsed port '{' '.join(item.split())}'")
            if match["unpacked"].strip():
                raise ParseError(f"{where}: unpacked port '{' '.join(item.split())}' is not supported")
            if match["direction"]:
                direction = match["direction"]
            if match["direction"] or match["kinds"].strip() or match["packed"].strip():
                width = read_range(match["packed"], parameters, where)
            name = match["name"].lstrip("\\")
            if name in ports:
                raise ParseError(f"{where}: port {name} declared twice")
            ports[name] = (direction, width)
        return ports

    names = []
    for item in items:
        if not re.fullmatch(rf"\s*{IDENTIFIER}\s*", item):
            raise ParseError(f"{where}: unparsed port '{' '.join(item.split())}'")
        names.append(item.strip().lstrip("\\"))
    for statement in body.split(";"):
        head = statement.lstrip()[:10]
        if head.startswith(("parameter", "localparam")):
            read_parameters(split_top(statement, ","), parameters, where)
            continue
        if not re.match(r"(input|output|inout)\b", head):
            continue
        match = DECLARATION.fullmatch(statement)
        if not match:
            raise ParseError(f"{where}: unparsed declaration '{' '.join(statement.split())}'")
        width = read_range(match["packed"], parameters, where)
        for name in split_top(match["names"], ","):
            name = name.strip()
            if not re.fullmatch(IDENTIFIER, name):
                raise ParseError(f"{where}: unparsed declaration '{' '.join(statement.split())}'")
            name = name.lstrip("\\")
            if name not in names:
                raise ParseError(f"{where}: {name} is declared {match['direction']} but is not in the port list")
            if name in ports:
                raise ParseError(f"{where}: port {name} declared twice")
            ports[name] = (match["direction"], width)
    undeclared = [name for name in names if name not in ports]
    if undeclared:
        raise ParseError(f"{where}: no direction for {listed(undeclared)}")
    return {name: ports[name] for name in names}


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"]+')
LEF_SKIPPED_BY_KEYWORD = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
LEF_SKIPPED_BY_NAME = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE",
                        "SOURCE", "POWER", "FIXEDMASK", "PROPERTY"}
LEF_PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY", "FOREIGN", "LEQ"}
LEF_GEOMETRY = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "CLASS", "WIDTH", "DESIGNRULEWIDTH"}
LEF_DIRECTIONS = {("INPUT",): "input", ("OUTPUT",): "output", ("OUTPUT", "TRISTATE"): "output",
                  ("INOUT",): "inout", ("FEEDTHRU",): "feedthru"}
LEF_USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "TIEOFF", "SCAN"}
LEF_STATEMENT_STARTS = {"END", "PIN", "PORT", "MACRO", "OBS", "DIRECTION", "USE", "SHAPE", "RECT",
                        "POLYGON", "PATH", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"}


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                for token in LEF_TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    self.tokens.append((number, token))
        self.position = 0

    def fault(self, line, message):
        return ParseError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: file ends inside a statement or block")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            line, token = self.next()
            if token == ";":
                return words
            # A keyword here means the previous statement lost its ';'
            if token in LEF_STATEMENT_STARTS or token.startswith("ANTENNA"):
                raise self.fault(line, f"'{token}' inside a statement, a ';' is missing before it")
            words.append(token)

    def skip_to_end(self, name):
        while True:
            _, token = self.next()
            if token == "END" and self.next()[1] == name:
                return

    def skip_geometry(self, block):
        while True:
            line, keyword = self.next()
            if keyword == "END":
                return
            if keyword not in LEF_GEOMETRY:
                raise self.fault(line, f"unexpected '{keyword}' in {block}")
            self.statement()

    def port_shapes(self, block):
        """Shapes of one PORT as (layer, kind, coordinates in microns or None)."""
        shapes = []
        layer = None
        while True:
            line, keyword = self.next()
            if keyword == "END":
                return shapes
            if keyword not in LEF_GEOMETRY:
                raise self.fault(line, f"unexpected '{keyword}' in {block}")
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    raise self.fault(line, f"LAYER without a name in {block}")
                layer = words[0]
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                if keyword != "VIA" and layer is None:
                    raise self.fault(line, f"{keyword} before any LAYER in {block}")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                coordinates = None
                if keyword == "RECT":
                    try:
                        coordinates = tuple(float(word) for word in words)
                    except ValueError:
                        coordinates = ()
                    if len(coordinates) != 4:
                        raise self.fault(line, f"unparsed RECT {' '.join(words)} in {block}")
                shapes.append((words[-1] if keyword == "VIA" else layer, keyword, coordinates))

    def read(self):
        macros = {}
        bus_characters = "[]"
        while True:
            line, keyword = self.next()
            if keyword == "END":
                if self.next()[1] != "LIBRARY":
                    raise self.fault(line, "END outside a block")
                return macros, bus_characters
            if keyword == "MACRO":
                name, pins, outline = self.macro()
                if name in macros:
                    raise self.fault(line, f"MACRO {name} defined twice")
                macros[name] = (pins, outline)
            elif keyword == "BUSBITCHARS":
                words = self.statement()
                bus_characters = words[0].strip('"') if words else ""
                if len(bus_characters) != 2:
                    raise self.fault(line, "unparsed BUSBITCHARS")
            elif keyword in LEF_SKIPPED_BY_KEYWORD:
                self.skip_to_end(keyword)
            elif keyword in LEF_SKIPPED_BY_NAME:
                self.skip_to_end(self.next()[1])
            else:
                self.statement()

    def macro(self):
        _, name = self.next()
        pins = {}
        outline = {"size": None, "origin": (0.0, 0.0)}
        while True:
            line, keyword = self.next()
            if keyword == "PIN":
                pin_name, pin = self.pin()
                if pin_name in pins:
                    raise self.fault(line, f"PIN {pin_name} defined twice")
                pins[pin_name] = pin
            elif keyword in ("OBS", "DENSITY"):
                self.skip_geometry(keyword)
            elif keyword == "END":
                _, end_name = self.next()
                if end_name != name:
                    raise self.fault(line, f"END {end_name} inside MACRO {name}")
                return name, pins, outline
            elif keyword in ("SIZE", "ORIGIN"):
                words = self.statement()
                try:
                    if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
                        outline["size"] = (float(words[0]), float(words[2]))
                    elif keyword == "ORIGIN" and len(words) == 2:
                        outline["origin"] = (float(words[0]), float(words[1]))
                    else:
                        raise ValueError
                except ValueError:
                    raise self.fault(line, f"unparsed {keyword} {' '.join(words)} of MACRO {name}") from None
            elif keyword in LEF_MACRO_STATEMENTS:
                self.statement()
            else:
                raise self.fault(line, f"unexpected '{keyword}' in MACRO {name}")

    def pin(self):
        _, name = self.next()
        pin = {"direction": None, "use": "SIGNAL", "ports": 0, "shapes": []}
        while True:
            line, keyword = self.next()
            if keyword == "PORT":
                pin["shapes"] += self.port_shapes(f"PIN {name}")
                pin["ports"] += 1
            elif keyword == "END":
                _, end_name = self.next()
                if end_name != name:
                    raise self.fault(line, f"END {end_name} inside PIN {name}")
                if pin["direction"] is None:
                    raise self.fault(line, f"PIN {name} has no DIRECTION")
                return name, pin
            elif keyword == "DIRECTION":
                words = tuple(self.statement())
                if words not in LEF_DIRECTIONS:
                    raise self.fault(line, f"unparsed DIRECTION {' '.join(words)} of PIN {name}")
                pin["direction"] = LEF_DIRECTIONS[words]
            elif keyword == "USE":
                words = self.statement()
                if len(words) != 1 or words[0] not in LEF_USES:
                    raise self.fault(line, f"unparsed USE {' '.join(words)} of PIN {name}")
                pin["use"] = words[0]
            elif keyword.startswith("ANTENNA") or keyword in LEF_PIN_STATEMENTS:
                self.statement()
            else:
                raise self.fault(line, f"unexpected '{keyword}' in PIN {name}")


def read_lef(path, top):
    """Pins of macro top by bus-bit name, and its SIZE and ORIGIN."""
    macros, bus_characters = LefReader(path).read()
    if list(macros) != [top]:
        raise ParseError(f"{path}: macros {listed(macros) or 'none'}, expected only {top}")
    pins = {}
    opening, closing = map(re.escape, bus_characters)
    for name, pin in macros[top][0].items():
        pins[re.sub(rf"{opening}(\d+){closing}$", r"[\1]", name)] = pin
    return pins, macros[top][1]


# DEF

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}
DEF_PLACEMENTS = {"PLACED", "FIXED", "COVER"}
# (x, y) of a shape point after the pin's orientation, about the pin's own origin
DEF_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def def_point(tokens, position, where):
    """The point '( x y )' at position, and the position after it."""
    if tokens[position:position + 1] != ["("] or tokens[position + 3:position + 4] != [")"]:
        raise ParseError(f"{where}: expected a point '( x y )' at '{' '.join(tokens[position:position + 4])}'")
    try:
        return (int(tokens[position + 1]), int(tokens[position + 2])), position + 4
    except ValueError:
        raise ParseError(f"{where}: point '( {tokens[position + 1]} {tokens[position + 2]} )' is not in integers") from None


def def_pin(tokens, where, bus_characters):
    """Name and shapes of one '- name ... ;' statement of the PINS section."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: pin statement does not start with '- name'")
    name = tokens[1].replace("\\", "")
    opening, closing = map(re.escape, bus_characters)
    name = re.sub(rf"{opening}(\d+){closing}$", r"[\1]", name)
    where = f"{where}: pin {name}"
    ports = []
    use = "SIGNAL"
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise ParseError(f"{where}: unexpected '{tokens[position]}'")
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        position += 2
        if keyword == "PORT" or (not ports and keyword in {"LAYER", "POLYGON", "VIA"} | DEF_PLACEMENTS):
            ports.append({"shapes": [], "place": None})
            if keyword == "PORT":
                continue
        if keyword == "LAYER":
            layer = tokens[position]
            position += 1
            while position < len(tokens) and tokens[position] != "(":
                position += 1
            first, position = def_point(tokens, position, where)
            second, position = def_point(tokens, position, where)
            ports[-1]["shapes"].append((layer, "RECT", first + second))
        elif keyword in ("POLYGON", "VIA"):
            ports[-1]["shapes"].append((tokens[position], keyword, None))
        elif keyword in DEF_PLACEMENTS:
            place, position = def_point(tokens, position, where)
            orientation = tokens[position] if position < len(tokens) else ""
            if orientation not in DEF_ORIENTATIONS:
                raise ParseError(f"{where}: unparsed orientation '{orientation}'")
            position += 1
            ports[-1]["place"] = (place, orientation)
        elif keyword == "USE":
            use = tokens[position]
        while position < len(tokens) and tokens[position] != "+":
            position += 1

    shapes = []
    for port in ports:
        if port["place"] is None:
            if port["shapes"]:
                raise ParseError(f"{where}: shapes without PLACED, FIXED or COVER")
            continue
        (x, y), orientation = port["place"]
        turn = DEF_ORIENTATIONS[orientation]
        for layer, kind, corners in port["shapes"]:
            if corners is None:
                shapes.append((layer, kind, None))
                continue
            x1, y1 = turn(corners[0], corners[1])
            x2, y2 = turn(corners[2], corners[3])
            shapes.append((layer, kind, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
    return name, {"use": use, "shapes": shapes}


def read_def_pins(path):
    """Database units, die area and the pins of a DEF, read up to the end of its PINS section."""
    header = {"dbu": None, "die": None}
    bus_characters = "[]"
    pins = None
    skipping = None
    statement = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = re.sub(r"(^|\s)#.*", "", line).split()
            if not words:
                continue
            if skipping:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if pins is None:
                if statement or words[0] in ("UNITS", "DIEAREA", "BUSBITCHARS"):
                    statement += words
                    if statement[-1] != ";":
                        continue
                    where = f"{path}:{number}"
                    if statement[0] == "UNITS":
                        if len(statement) != 5 or statement[1:3] != ["DISTANCE", "MICRONS"] or not statement[3].isdigit():
                            raise ParseError(f"{where}: unparsed UNITS {' '.join(statement[1:-1])}")
                        header["dbu"] = int(statement[3])
                    elif statement[0] == "DIEAREA":
                        points = []
                        position = 1
                        while statement[position] == "(":
                            point, position = def_point(statement, position, where)
                            points.append(point)
                        if len(points) != 2:
                            raise ParseError(f"{where}: DIEAREA with {len(points)} points, only a rectangle is read")
                        header["die"] = points[0] + points[1]
                    elif statement[0] == "BUSBITCHARS":
                        bus_characters = statement[1].strip('"')
                        if len(bus_characters) != 2:
                            raise ParseError(f"{where}: unparsed BUSBITCHARS")
                    statement = []
                elif words[0] == "PINS":
                    pins = {}
                elif words[0] in DEF_SECTIONS:
                    skipping = words[0]
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise ParseError(f"{path}:{number}: last pin does not end with ';'")
                break
            statement += words
            while ";" in statement:
                end = statement.index(";")
                name, pin = def_pin(statement[:end], f"{path}:{number}", bus_characters)
                if name in pins:
                    raise ParseError(f"{path}:{number}: pin {name} defined twice")
                pins[name] = pin
                statement = statement[end + 1:]
        else:
            raise ParseError(f"{path}: no PINS section" if pins is None else f"{path}: no END PINS")
    if header["dbu"] is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS before PINS")
    if header["die"] is None:
        raise ParseError(f"{path}: no DIEAREA before PINS")
    return header["dbu"], header["die"], pins


# Liberty

LIBERTY_TOKEN = re.compile(r'(\\?\n)|[ \t\r\f]+|(/\*.*?\*/)|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        newline, comment, token = match.groups()
        if newline:
            line += 1
        elif comment:
            line += comment.count("\n")
        elif token:
            tokens.append((line, token))
    if LIBERTY_TOKEN.sub("", text).strip():
        raise ParseError(f"{path}: characters outside any token")
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def fault(line, message):
        return ParseError(f"{path}:{line}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: file ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments(line):
        values = []
        current = []
        while True:
            _, token = take()
            if token == ")":
                if current:
                    values.append("".join(current))
                return values
            if token == ",":
                values.append("".join(current))
                current = []
            elif token in ("(", ")", "{", "}", ";"):
                raise fault(line, f"unexpected '{token}' in an argument list")
            else:
                current.append(token.strip('"'))

    def body(group):
        while True:
            line, name = take()
            if name == "}":
                return
            if name in ("(", ")", "{", ";", ":", ","):
                raise fault(line, f"unexpected '{name}' in {group.kind}")
            _, token = take()
            if token == ":":
                words = []
                while True:
                    _, token = take()
                    if token == ";":
                        break
                    if token in ("(", ")", "{", "}", ":"):
                        raise fault(line, f"attribute {name} does not end with ';'")
                    words.append(token.strip('"'))
                if not words:
                    raise fault(line, f"attribute {name} has no value")
                group.simple.setdefault(name, []).append(" ".join(words))
            elif token == "(":
                values = arguments(line)
                _, token = take()
                if token == "{":
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                elif token == ";":
                    group.complex.append((name, values))
                else:
                    raise fault(line, f"{name}(...) is followed by '{token}'")
            else:
                raise fault(line, f"unparsed statement starting '{name} {token}'")

    root = Group("file", [], 0)
    body_end = len(tokens)
    tokens.append((tokens[-1][0] if tokens else 0, "}"))
    body(root)
    if position != body_end + 1:
        raise ParseError(f"{path}: text after the last group")
    if root.simple or root.complex or [group.kind for group in root.groups] != ["library"]:
        raise ParseError(f"{path}: expected exactly one library group")
    return root.groups[0]


def liberty_number(group, attribute, where):
    values = group.simple.get(attribute)
    if values is None:
        return None
    if len(values) != 1:
        raise ParseError(f"{where}: {attribute} given {len(values)} times")
    try:
        return float(values[0])
    except ValueError:
        raise ParseError(f"{where}: {attribute} '{values[0]}' is not a number") from None


def liberty_direction(group, where, inherited=None):
    values = group.simple.get("direction")
    if not values:
        if inherited:
            return inherited
        raise ParseError(f"{where}: {group.kind} {','.join(group.names)} has no direction")
    if values[-1] not in ("input", "output", "inout", "internal"):
        raise ParseError(f"{where}: unparsed direction '{values[-1]}'")
    return values[-1]


def liberty_pins(library, cell, where):
    return {name: direction for name, (direction, _) in liberty_pin_timing(library, cell, where).items()}


def liberty_pin_timing(library, cell, where):
    """Direction and timing groups of every bit; a bus's own timing groups apply to each of its bits."""
    types = {}
    for group in library.children("type") + cell.children("type"):
        for name in group.names:
            try:
                types[name] = (int(group.simple["bit_from"][0]), int(group.simple["bit_to"][0]))
            except (KeyError, ValueError):
                raise ParseError(f"{where}:{group.line}: type {name} without integer bit_from and bit_to") from None

    pins = {}

    def add(name, direction, timing, line):
        if name in pins:
            raise ParseError(f"{where}:{line}: pin {name} defined twice")
        pins[name] = (direction, timing)

    if cell.children("bundle"):
        raise ParseError(f"{where}: bundle groups are not supported")
    for group in cell.children("pin"):
        for name in group.names:
            add(name, liberty_direction(group, where), group.children("timing"), group.line)
    for bus in cell.children("bus"):
        if len(bus.names) != 1:
            raise ParseError(f"{where}:{bus.line}: bus group with {len(bus.names)} names")
        name = bus.names[0]
        bus_type = (bus.simple.get("bus_type") or [None])[0]
        if bus_type not in types:
            raise ParseError(f"{where}:{bus.line}: bus {name} has no known bus_type")
        first, last = types[bus_type]
        step = -1 if first >= last else 1
        indices = set(range(first, last + step, step))
        bus_direction = bus.simple.get("direction", [None])[-1]
        directions = {index: bus_direction for index in indices}
        timings = {index: list(bus.children("timing")) for index in indices}
        for member in bus.children("pin"):
            for member_name in member.names:
                match = re.fullmatch(rf"(?:{re.escape(name)})?\[?(\d+)(?::(\d+))?\]?", member_name)
                if not match:
                    raise ParseError(f"{where}:{member.line}: pin {member_name} does not belong to bus {name}")
                low, high = int(match[1]), int(match[2] if match[2] else match[1])
                for index in range(min(low, high), max(low, high) + 1):
                    if index not in indices:
                        raise ParseError(f"{where}:{member.line}: pin {member_name} is outside bus {name}")
                    directions[index] = liberty_direction(member, where, bus_direction)
                    timings[index] += member.children("timing")
        for index in sorted(indices, reverse=True):
            if directions[index] is None:
                raise ParseError(f"{where}:{bus.line}: bit {index} of bus {name} has no direction")
            add(f"{name}[{index}]", directions[index], timings[index], bus.line)
    return pins


# Checks

class Report:
    def __init__(self):
        self.total = 0
        self.failed = 0
        self.parsed = {}

    def record(self, passed, item, detail):
        self.total += 1
        if not passed:
            self.failed += 1
        print(f"{'OK  ' if passed else 'FAIL'} {item}: {detail}")

    def check(self, item, function, *arguments):
        try:
            faults, summary = function(*arguments)
        except (ParseError, OSError) as error:
            faults, summary = [str(error)], ""
        except Exception as error:
            faults, summary = [f"check broke on {type(error).__name__}: {error}"], ""
        self.record(not faults, item, "; ".join(faults) if faults else summary)

    def load(self, reader, *arguments):
        """Parses a view once; a fault is raised again for every check that needs the view."""
        key = (reader.__name__,) + arguments
        if key not in self.parsed:
            try:
                self.parsed[key] = (reader(*arguments), None)
            except (ParseError, OSError) as error:
                self.parsed[key] = (None, str(error))
            except Exception as error:
                self.parsed[key] = (None, f"reader broke on {type(error).__name__}: {error}")
        value, fault = self.parsed[key]
        if fault:
            raise ParseError(fault)
        return value


def check_file(path):
    if not os.path.isfile(path):
        return ["missing"], ""
    size = os.path.getsize(path)
    if size == 0:
        return ["empty"], ""
    return [], f"{size} bytes"


def check_gds(path, top):
    name = top.encode() + b"\0" * (len(top) % 2)
    structure = struct.pack(">HBB", 4 + len(name), 0x06, 0x06) + name
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        faults = []
        if data[:4] != b"\x00\x06\x00\x02":
            faults.append("no GDSII HEADER record at the start")
        if data.find(structure) < 0:
            faults.append(f"no structure {top}")
        tail = data[max(0, len(data) - 4096):]
        end = tail.rfind(b"\x00\x04\x04\x00")
        if end < 0 or tail[end + 4:].strip(b"\0"):
            faults.append("no ENDLIB record at the end")
    return faults, f"GDSII stream with structure {top}"


def check_spef(path, top):
    with open(path, errors="replace") as stream:
        head = [stream.readline() for _ in range(40)]
    faults = []
    if not head[0].startswith("*SPEF"):
        faults.append("first line is not *SPEF")
    if not any(re.fullmatch(rf'\*DESIGN\s+"?{re.escape(top)}"?\s*', line) for line in head):
        faults.append(f"no *DESIGN {top} in the header")
    return faults, f"SPEF header for {top}"


# Paths in a view: absolute, from a home folder or up out of the folder, at the start of a word
PATH_STARTS = (re.compile(rb"/[\w.+-]+(?:/|\.[A-Za-z]\w{0,4}\b)"), re.compile(rb"\.\./"))
WORD_BOUNDARY = b" \t\r\n\"'{([=,;~"
INCLUDES = (re.compile(rb'include_file\s*\(\s*"?([^")\s]+)'), re.compile(rb'`include\s+"([^"]+)"'))
BINARY_PROBE = 65536


def line_of(data, position):
    return data[:position].count(b"\n") + 1


def check_references(path, folder):
    if not os.path.isfile(path):
        raise ParseError("not a file")
    with open(path, "rb") as stream:
        if b"\0" in stream.read(BINARY_PROBE):
            raise ParseError("binary file, expected text")
    if os.path.getsize(path) == 0:
        return [], "empty"
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        paths = {}
        for match in (match for pattern in PATH_STARTS for match in pattern.finditer(data)):
            start = match.start()
            if start > 0 and data[start - 1] not in WORD_BOUNDARY:
                continue
            end = start
            while end < len(data) and data[end] not in b" \t\r\n\"'{}()[];,":
                end += 1
            name = data[start:end].decode(errors="replace")
            if name not in paths:
                paths[name] = line_of(data, start)
        outside = []
        for match in (match for pattern in INCLUDES for match in pattern.finditer(data)):
            if match.start() > 0 and re.match(rb"\w", data[match.start() - 1:match.start()]):
                continue
            target = match[1].decode(errors="replace")
            if os.path.basename(target) != target or not os.path.isfile(os.path.join(folder, target)):
                outside.append(f"{target} (line {line_of(data, match.start())})")
    faults = []
    if paths:
        faults.append(f"names paths outside the views: {listed(f'{name} (line {line})' for name, line in paths.items())}")
    if outside:
        faults.append(f"includes files that are not in the views: {listed(outside)}")
    return faults, "no path or include out of the views"


# Tcl in a written SDC: a resolved file holds plain commands with literal arguments
TCL_VARIABLE_COMMANDS = {"set", "unset", "incr", "append", "lappend", "global", "variable", "upvar", "array", "dict"}
TCL_FILE_COMMANDS = {"source", "read_sdc", "open", "exec", "file", "load", "package", "glob", "cd"}
TCL_SCRIPT_COMMANDS = {"proc", "if", "for", "foreach", "while", "expr", "eval", "uplevel", "namespace", "apply",
                       "catch", "switch", "return", "info", "lmap", "llength", "lindex", "string", "format"}
TCL_VARIABLE = re.compile(r"\$(?:\{[^}]*\}|(?:::)?\w+(?:::\w+)*)")


def tcl_commands(text, where):
    """Line, first word and substituted variables of every command, those inside brackets included."""
    commands = []
    length = len(text)

    def substitution(position, found):
        if text[position] == "$":
            match = TCL_VARIABLE.match(text, position)
            if match:
                found.append(match[0])
                return match.end()
            return position + 1
        return script(position + 1, True)

    def word(position, nested, found):
        if text.startswith("{*}", position) and position + 3 < length and not text[position + 3].isspace():
            position += 3
        start = position
        if text[position] == "{":
            depth = 0
            while position < length:
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        return text[start + 1:position], position + 1
                position += 1
            raise ParseError(f"{where}:{text.count(chr(10), 0, start) + 1}: unbalanced braces")
        if text[position] == '"':
            position += 1
            while position < length and text[position] != '"':
                if text[position] == "\\":
                    position += 2
                elif text[position] in "$[":
                    position = substitution(position, found)
                else:
                    position += 1
            if position >= length:
                raise ParseError(f"{where}:{text.count(chr(10), 0, start) + 1}: unbalanced quotes")
            return None, position + 1
        literal = True
        while position < length and text[position] not in " \t\n;" and not (nested and text[position] == "]"):
            if text[position] == "\\":
                if text.startswith("\\\n", position):
                    break
                position += 2
            elif text[position] in "$[":
                position = substitution(position, found)
                literal = False
            else:
                position += 1
        return (text[start:position] if literal else None), position

    def script(position, nested):
        while True:
            while position < length and (text[position] in " \t\n;" or text.startswith("\\\n", position)):
                position += 2 if text[position] == "\\" else 1
            if position >= length:
                if nested:
                    raise ParseError(f"{where}: unbalanced brackets")
                return position
            if nested and text[position] == "]":
                return position + 1
            if text[position] == "#":
                while position < length and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue
            line = text.count("\n", 0, position) + 1
            words = []
            found = []
            while position < length and text[position] not in "\n;" and not (nested and text[position] == "]"):
                if text[position] in " \t":
                    position += 1
                    continue
                if text.startswith("\\\n", position):
                    position += 2
                    continue
                value, position = word(position, nested, found)
                words.append(value)
            commands.append((line, words, found))

    script(0, False)
    return commands


def check_sdc_resolved(path):
    with open(path, errors="replace") as stream:
        commands = tcl_commands(stream.read(), path)
    variables = {}
    files = []
    scripts = {}
    for line, words, found in commands:
        for variable in found:
            variables.setdefault(variable, line)
        name = words[0]
        if name is None:
            scripts.setdefault("a substituted command name", line)
        elif name in TCL_VARIABLE_COMMANDS:
            variables.setdefault(f"{name} {words[1] if len(words) > 1 and words[1] else ''}".strip(), line)
        elif name in TCL_FILE_COMMANDS:
            files.append(f"{' '.join(word or '...' for word in words[:2])} (line {line})")
        elif name in TCL_SCRIPT_COMMANDS:
            scripts.setdefault(name, line)
    faults = []
    if files:
        faults.append(f"reads files: {listed(files)}")
    if variables:
        faults.append(f"Tcl variables: {listed(f'{name} (line {line})' for name, line in variables.items())}")
    if scripts:
        faults.append(f"Tcl script commands: {listed(f'{name} (line {line})' for name, line in scripts.items())}")
    return faults, f"{len(commands)} commands with literal arguments"


def check_sdc(path):
    with open(path, errors="replace") as stream:
        clocks = [line for line in stream if re.match(r"\s*create_clock\b", line)]
    if not clocks:
        return ["no create_clock"], ""
    return [], f"{len(clocks)} clocks"


# Each mode's static test inputs, as its SDC holds them by case analysis
MODE_CASES = {
    "func": {"test_mode": "0", "scan_en": "0"},
    "shift": {"test_mode": "1", "scan_en": "1"},
}


def check_sdc_cases(path, mode):
    with open(path, errors="replace") as stream:
        text = stream.read()
    found = {}
    for value, port in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", text, re.M):
        found.setdefault(port, set()).add(value)
    faults = []
    for port, value in MODE_CASES[mode].items():
        if port not in found:
            faults.append(f"no case analysis on {port}, which {mode} holds at {value}")
        elif found[port] != {value}:
            faults.append(f"{port} held at {', '.join(sorted(found[port]))}, {mode} holds it at {value}")
    return faults, ", ".join(f"{port} {value}" for port, value in MODE_CASES[mode].items())


def check_rtl(report, rtl, top):
    ports = report.load(read_module, rtl, top)
    return [], f"module {top}, {len(ports)} ports, {len(bits_of(ports))} bits"


def rtl_bits(report, rtl, top):
    try:
        return bits_of(report.load(read_module, rtl, top))
    except ParseError:
        raise ParseError("RTL ports could not be read, nothing to compare with") from None


def check_lef_pins(report, path, top, rtl, power, ground):
    expected = rtl_bits(report, rtl, top)
    pins, _ = report.load(read_lef, path, top)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    faults = compare_bits(expected, signals)
    for supply in (power, ground):
        if supply in signals:
            faults.append(f"{supply} is a signal pin")
    bare = [name for name, pin in pins.items() if pin["ports"] == 0]
    if bare:
        faults.append(f"no PORT geometry on {listed(bare)}")
    return faults, f"{len(signals)} signal pins match the RTL"


def shape_text(shapes):
    return ", ".join(f"{layer} {kind} {' '.join(map(str, corners)) if corners else ''}".strip()
                     for layer, kind, corners in shapes)


def check_lef_shapes(report, path, top, layout):
    pins, outline = report.load(read_lef, path, top)
    dbu, die, placed = report.load(read_def_pins, layout)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if outline["size"] is None:
        faults.append("no SIZE")
    elif tuple(round(value * dbu) for value in outline["size"]) != (width, height):
        faults.append(f"SIZE {outline['size'][0]:g} BY {outline['size'][1]:g}, the DEF die is "
                      f"{width / dbu:g} by {height / dbu:g}")

    # LEF coordinates are microns from the macro origin, DEF ones database units from the die's corner
    origin_x, origin_y = (round(value * dbu) for value in outline["origin"])
    unread = []
    moved = []
    for name in sorted(set(pins) & set(placed)):
        abstract = []
        for layer, kind, corners in pins[name]["shapes"]:
            if corners is not None:
                x1, y1, x2, y2 = (round(value * dbu) for value in corners)
                corners = (min(x1, x2) + origin_x, min(y1, y2) + origin_y, max(x1, x2) + origin_x, max(y1, y2) + origin_y)
            abstract.append((layer, kind, corners))
        routed = [(layer, kind, corners and (corners[0] - die[0], corners[1] - die[1], corners[2] - die[0], corners[3] - die[1]))
                  for layer, kind, corners in placed[name]["shapes"]]
        if any(kind != "RECT" for _, kind, _ in abstract + routed):
            unread.append(name)
        elif sorted(abstract) != sorted(routed):
            moved.append((name, sorted(abstract), sorted(routed)))
    if set(pins) - set(placed):
        faults.append(f"not in the DEF {listed(set(pins) - set(placed))}")
    if set(placed) - set(pins):
        faults.append(f"not in the LEF {listed(set(placed) - set(pins))}")
    if unread:
        faults.append(f"shapes other than rectangles, which are not compared, on {listed(unread)}")
    if moved:
        name, abstract, routed = moved[0]
        faults.append(f"layer or place differs on {listed(name for name, _, _ in moved)} "
                      f"({name}: LEF {shape_text(abstract) or 'no shapes'}, DEF {shape_text(routed) or 'no shapes'}, "
                      f"in database units from the die corner)")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    return faults, f"{len(pins)} pins, {shapes} rectangles, on the same layers and places as in {os.path.basename(layout)}"


def check_lef_supply(report, path, top, supply, use):
    pins, _ = report.load(read_lef, path, top)
    if supply not in pins:
        return [f"no PIN {supply}"], ""
    if pins[supply]["use"] != use:
        return [f"PIN {supply} is USE {pins[supply]['use']}, expected {use}"], ""
    return [], f"PIN {supply} USE {use}"


def check_corner(report, path, corner, power, ground):
    kit_corner, voltage, temperature = CORNERS[corner]
    library = report.load(read_liberty, path)
    readings = [
        ("nom_voltage", liberty_number(library, "nom_voltage", path), voltage, "V"),
        ("nom_temperature", liberty_number(library, "nom_temperature", path), temperature, "C"),
    ]
    faults = []

    conditions = library.children("operating_conditions")
    chosen = library.simple.get("default_operating_conditions")
    if chosen:
        conditions = [group for group in conditions if chosen[-1] in group.names]
        if not conditions:
            faults.append(f"default_operating_conditions {chosen[-1]} is not defined")
    elif len(conditions) > 1:
        faults.append("several operating_conditions and no default_operating_conditions")
    for group in conditions[:1]:
        label = f"operating_conditions {','.join(group.names)}"
        readings.append((f"{label} voltage", liberty_number(group, "voltage", path), voltage, "V"))
        readings.append((f"{label} temperature", liberty_number(group, "temperature", path), temperature, "C"))

    # Supply rails only confirm the corner, they do not name it
    present = {unit for _, value, _, unit in readings if value is not None}
    if "V" not in present:
        faults.append("neither nom_voltage nor an operating_conditions voltage")
    if "C" not in present:
        faults.append("neither nom_temperature nor an operating_conditions temperature")
    voltage_maps = {values[0]: values[1] for name, values in library.complex
                    if name == "voltage_map" and len(values) == 2}
    for supply, expected in ((power, voltage), (ground, 0.0)):
        if supply in voltage_maps:
            readings.append((f"voltage_map {supply}", float(voltage_maps[supply]), expected, "V"))

    found = []
    for label, value, expected, unit in readings:
        if value is None:
            continue
        found.append(f"{label} {value:g} {unit}")
        if abs(value - expected) > TOLERANCES[unit]:
            faults.append(f"{label} {value:g} {unit}, expected {expected:g} {unit} for {corner}")
    return faults, f"{corner} ({kit_corner}) {', '.join(found)}"


def liberty_cell(report, path, top):
    library = report.load(read_liberty, path)
    cells = [name for group in library.children("cell") for name in group.names]
    if cells != [top]:
        raise ParseError(f"{path}: cells {listed(cells) or 'none'}, expected only {top}")
    return library, library.children("cell")[0]


def check_cell(report, path, top, power, ground):
    _, cell = liberty_cell(report, path, top)
    supplies = {name: group.simple.get("pg_type", [""])[-1]
                for group in cell.children("pg_pin") for name in group.names}
    faults = []
    for supply, kind in ((power, "primary_power"), (ground, "primary_ground")):
        if supplies.get(supply) != kind:
            faults.append(f"no pg_pin {supply} of pg_type {kind}")
    return faults, f"one cell {top} with pg_pins {power} and {ground}"


def port_clock(name, last_chain):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, name):
            return clock
    match = re.fullmatch(rf"(?:{'|'.join(SCAN_PORTS)})\[(\d+)\]", name)
    if match:
        return "hclk" if int(match[1]) == last_chain else "clk_core"
    return None


def read_netlist_body(path, top):
    """Statements of module top other than declarations, for finding what a port drives."""
    with open(path, errors="replace") as stream:
        text = strip_verilog(stream.read())
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not header:
        raise ParseError(f"{path}: no module {top}")
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if not end:
        raise ParseError(f"{path}: module {top} has no endmodule")
    opening = text.index("(", header.end())
    body = text[balanced(text, opening, f"{path}: module {top}") + 1:end.start()]
    kept = [statement for statement in body.split(";")
            if not re.match(r"\s*(input|output|inout|wire|reg|logic|tri|supply0|supply1)\b", statement)]
    return ";".join(kept)


def netlist_uses(body, name):
    """Whether a statement of the netlist names the bit, by itself or through its whole bus."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (match[1], int(match[2])) if match else (name, None)
    for reference in re.finditer(rf"(?<![\w$\\]){re.escape(base)}(?![\w$])\s*(\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", body):
        if index is None or not reference[1]:
            return True
        low, high = sorted((int(reference[2]), int(reference[3] or reference[2])))
        if low <= index <= high:
            return True
    return False


def check_arcs(report, path, top, rtl, netlist):
    expected = rtl_bits(report, rtl, top)
    library, cell = liberty_cell(report, path, top)
    pins = liberty_pin_timing(library, cell, path)
    scan_chains = [int(name[len(SCAN_PORTS[0]) + 1:-1]) for name in expected
                   if re.fullmatch(rf"{SCAN_PORTS[0]}\[\d+\]", name)]
    last_chain = max(scan_chains, default=None)
    faults = []
    missing = {}
    unconnected = []
    absent_pins = []
    counts = {"input": 0, "output": 0}
    for name, direction in sorted(expected.items()):
        if name in CLOCK_PORTS or (direction == "input" and name in UNCLOCKED_INPUTS):
            continue
        clock = port_clock(name, last_chain)
        if clock is None:
            faults.append(f"no clock is known for {name}")
            continue
        if name not in pins:
            absent_pins.append(name)
            continue
        # Conditional groups are left out: this writer puts the early times in groups with an
        # sdf_cond, and an arc under a when condition does not hold for every state.
        found = set()
        for timing in pins[name][1]:
            if "when" in timing.simple or "sdf_cond" in timing.simple:
                continue
            related = " ".join(timing.simple.get("related_pin", [])).split()
            if clock in related:
                found.add(timing.simple.get("timing_type", ["combinational"])[-1])
        needed = INPUT_ARCS if direction == "input" else OUTPUT_ARCS
        absent = [arc for arc in needed if arc not in found]
        if direction == "input" and len(absent) == len(needed) \
                and not netlist_uses(report.load(read_netlist_body, netlist, top), name):
            unconnected.append(name)
            continue
        for arc in absent:
            missing.setdefault((arc, clock), []).append(name)
        if not absent:
            counts[direction] += 1
    if absent_pins:
        faults.append(f"no pin {listed(absent_pins)}")
    for (arc, clock), names in sorted(missing.items()):
        faults.append(f"no {arc} arc to {clock} on {listed(names)}")
    summary = f"setup and hold on {counts['input']} inputs, clock to output on {counts['output']} outputs"
    if unconnected:
        summary += f"; without arcs, driving nothing in the netlist: {listed(unconnected)}"
    return faults, summary


def check_cell_pins(report, path, top, rtl):
    expected = rtl_bits(report, rtl, top)
    library, cell = liberty_cell(report, path, top)
    pins = liberty_pins(library, cell, path)
    return compare_bits(expected, pins), f"{len(pins)} pins match the RTL"


def check_netlist(report, path, top, rtl):
    try:
        expected = report.load(read_module, rtl, top)
    except ParseError:
        raise ParseError("RTL ports could not be read, nothing to compare with") from None
    found = report.load(read_module, path, top)
    faults = []
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    if missing:
        faults.append(f"missing {listed(missing)}")
    if extra:
        faults.append(f"extra {listed(extra)}")
    for name in sorted(set(expected) & set(found)):
        if found[name] != expected[name]:
            direction, width = found[name]
            shown = f"[{width[0]}:{width[1]}]" if width else "scalar"
            faults.append(f"{name} is {direction} {shown}")
    return faults, f"module {top} with {len(found)} ports matching the RTL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()
    top = arguments.top
    power = arguments.power
    ground = arguments.ground
    rtl = arguments.rtl

    def view(suffix):
        return os.path.join(arguments.views, f"{top}{suffix}")

    lef = view(".lef")
    netlist = view(".v")
    gds = view(".gds")
    spefs = [view(f"_{corner}.spef") for corner in CORNERS]
    sdcs = [view("_func.sdc"), view("_shift.sdc")]
    libraries = {corner: view(f"_{corner}.lib") for corner in CORNERS}
    report = Report()

    # Files
    for path in [lef, *libraries.values(), netlist, *spefs, gds, *sdcs]:
        report.check(f"file {os.path.basename(path)}", check_file, path)
    report.check(f"gds {os.path.basename(gds)}", check_gds, gds, top)
    for spef in spefs:
        report.check(f"spef {os.path.basename(spef)}", check_spef, spef, top)
    for sdc, mode in zip(sdcs, ("func", "shift")):
        report.check(f"sdc {os.path.basename(sdc)}", check_sdc, sdc)
        report.check(f"sdc {os.path.basename(sdc)} resolved", check_sdc_resolved, sdc)
        report.check(f"sdc {os.path.basename(sdc)} cases", check_sdc_cases, sdc, mode)

    # Every text file that goes with the views, named above or not
    for name in sorted(os.listdir(arguments.views)):
        path = os.path.join(arguments.views, name)
        if path != gds:
            report.check(f"refs {name}", check_references, path, arguments.views)

    # RTL ports
    report.check(f"rtl {rtl}", check_rtl, report, rtl, top)

    # Abstract
    report.check("lef signal pins", check_lef_pins, report, lef, top, rtl, power, ground)
    report.check(f"lef supply {power}", check_lef_supply, report, lef, top, power, "POWER")
    report.check(f"lef supply {ground}", check_lef_supply, report, lef, top, ground, "GROUND")
    report.check("lef pin shapes", check_lef_shapes, report, lef, top, arguments.def_file)

    # Timing models
    for corner, path in libraries.items():
        name = os.path.basename(path)
        report.check(f"lib {name} corner", check_corner, report, path, corner, power, ground)
        report.check(f"lib {name} cell", check_cell, report, path, top, power, ground)
        report.check(f"lib {name} pins", check_cell_pins, report, path, top, rtl)
        report.check(f"lib {name} arcs", check_arcs, report, path, top, rtl, netlist)

    # Netlist
    report.check(f"netlist {os.path.basename(netlist)} ports", check_netlist, report, netlist, top, rtl)

    if report.failed:
        print(f"views: FAIL ({report.failed} of {report.total})")
        sys.exit(1)
    print(f"views: PASS ({report.total} checks)")


if __name__ == "__main__":
    main()
