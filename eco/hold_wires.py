#!/usr/bin/env python3
"""Copies a routed DEF with every net but the changed ones made special, so that a router run on
the copy routes the changed nets around wires that it cannot move."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
PATCH = re.compile(r"(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"hold wires: {message}")


def layer_widths(lef):
    widths = {}
    extensions = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and len(words) == 3 and words[0] == "WIREEXTENSION":
            extensions[layer] = float(words[1])
    if "Metal1" not in widths:
        fail(f"no routing layer widths in {lef}")
    return widths, extensions


def entries(lines, start, end):
    """Groups of lines, one for each item of a DEF section, each ending with ';'."""
    group = []
    for line in lines[start + 1:end]:
        group.append(line)
        if line.rstrip().endswith(";"):
            yield group
            group = []
    if group:
        fail("a section ends inside an item")


def special_wiring(text, widths, extensions, units):
    """The special wiring of a regular net's routing: one element a line, as the router writes it."""
    head, _, routing = text.partition("+ ROUTED")
    if not routing:
        return head, [], []
    body, _, tail = routing.rpartition(";")
    if "+" in body or tail.strip():
        fail(f"options after the routing of '{head.strip()[:60]}'")
    elements = re.split(r"\bNEW\b", body)
    wires = []
    rects = []
    for element in elements:
        words = element.split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            fail(f"unknown layer {layer} in '{element.strip()}'")
        width = round(widths[layer] * units)
        extension = round(extensions.get(layer, widths[layer] / 2) * units)
        points = POINT.findall(element)
        rest = POINT.sub(" ", " ".join(words[1:])).split()
        if "RECT" in element:
            patch = PATCH.fullmatch(element.strip())
            if patch is None:
                fail(f"unread patch '{element.strip()}'")
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups()[1:])
            x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                # The reader takes a special RECT only with one even side, and no polygon, so an
                # odd patch is two overlapping rectangles one unit narrower.
                rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )")
                rects.append(f"+ RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )")
            else:
                rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            continue
        if len(points) == 1 and len(rest) == 1:
            wires.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {rest[0]}")
            continue
        if len(points) == 2 and not rest:
            (x1, y1, e1), (x2, y2, e2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            e1 = e1 if e1 else extension
            e2 = e2 if e2 else extension
            wires.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
            continue
        if len(points) == 2 and len(rest) == 1:
            (x1, y1, e1), (x2, y2, e2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append(f"{layer} {width} ( {x1} {y1} {e1 or extension} ) ( {x2} {y2} {e2 or extension} ) {rest[0]}")
            continue
        fail(f"unread wiring element '{element.strip()}'")
    return head, wires, rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="the technology LEF, for the layers' widths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths, extensions = layer_widths(args.lef)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:200])).group(1))
    special_start = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(index for index, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    nets_start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    nets_end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))

    specials = list(entries(lines, special_start, special_end))
    kept = []
    held = []
    found = set()
    for group in entries(lines, nets_start, nets_end):
        name = group[0].split()[1].replace("\\", "")
        if name in changed:
            found.add(name)
            kept.append(group)
            continue
        text = " ".join(line.strip() for line in group)
        head, wires, rects = special_wiring(text, widths, extensions, units)
        head = head.strip().rstrip(";").strip()
        out = [f"    {head}\n"]
        if wires:
            out.append(f"      + ROUTED {wires[0]}\n")
            out.extend(f"      NEW {wire}\n" for wire in wires[1:])
        out.extend(f"      {rect}\n" for rect in rects)
        out.append("      ;\n")
        held.append(out)
    if found != changed:
        fail(f"{len(changed - found)} changed nets are not in the DEF, such as {sorted(changed - found)[0]}")

    with open(args.out, "w") as handle:
        handle.writelines(lines[:special_start])
        handle.write(f"SPECIALNETS {len(specials) + len(held)} ;\n")
        handle.writelines(line for group in specials for line in group)
        handle.writelines(line for group in held for line in group)
        handle.writelines(lines[special_end:nets_start])
        handle.write(f"NETS {len(kept)} ;\n")
        handle.writelines(line for group in kept for line in group)
        handle.writelines(lines[nets_end:])
    print(f"hold wires: {len(held)} nets held as special wiring, {len(kept)} left to route")


if __name__ == "__main__":
    main()
