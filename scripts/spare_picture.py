"""Picture of a routed layout with its spare clusters marked, drawn by KLayout from the GDS."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers shown, by GDS layer and datatype, with the colour of each
SHOWN = [
    ((1, 0), 0x30508a),     # Activ
    ((10, 0), 0x2f6f2f),    # Metal2
]
MARK_COLOUR = 0xff3030
USED_COLOUR = 0xffd020
WIRE_COLOUR = 0x40e0ff
MARK_MARGIN = 30.0
WIRE_WIDTH = 4.0


def spare_clusters(path):
    """Bounding box of each spare cluster in um, from the DEF's COMPONENTS."""
    units = None
    boxes = {}
    sizes = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*- (spare_r\d+_c\d+)_\S+ (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)), int(match.group(4))
                box = boxes.setdefault(name, [x, y, x, y])
                box[0] = min(box[0], x)
                box[1] = min(box[1], y)
                box[2] = max(box[2], x)
                box[3] = max(box[3], y)
                sizes[name] = master
    if units is None or not in_components:
        raise SystemExit(f"spare_picture: {path} has no UNITS or COMPONENTS")
    if not boxes:
        raise SystemExit(f"spare_picture: {path} has no spare clusters")
    return {name: [value / units for value in box] for name, box in boxes.items()}


def routed_wires(path, names):
    """Segments of the named nets' routes in um, from the DEF's NETS."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    segments = []
    found = set()
    for block in text[start:end].split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        found.add(match.group(1).replace("\\", ""))
        for route in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if len(points) > 1:
                segments.append(points)
    missing = names - found
    if missing:
        raise SystemExit(f"spare_picture: {len(missing)} changed nets not in {path}, such as {sorted(missing)[0]}")
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--used", help="spares used by a metal change, marked in their own colour")
    parser.add_argument("--nets", help="nets that a metal change routed, drawn over the layout")
    args = parser.parse_args()

    clusters = spare_clusters(args.def_path)
    used = set()
    if args.used:
        used = {line.split()[1] for line in open(args.used) if line.strip()}
        if not used <= set(clusters):
            raise SystemExit(f"spare_picture: used clusters {sorted(used - set(clusters))} not in {args.def_path}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"spare_picture: no cell {args.top} in {args.gds}")

    # Marks on a layer of their own, a square around each cluster
    mark_layer = layout.layer(db.LayerInfo(999, 0))
    used_layer = layout.layer(db.LayerInfo(999, 1))
    wire_layer = layout.layer(db.LayerInfo(999, 2))
    for name, (x0, y0, x1, y1) in clusters.items():
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        top.shapes(used_layer if name in used else mark_layer).insert(
            db.DBox(centre_x - MARK_MARGIN, centre_y - MARK_MARGIN, centre_x + MARK_MARGIN, centre_y + MARK_MARGIN))
    wires = []
    if args.nets:
        wires = routed_wires(args.def_path, {line.strip() for line in open(args.nets) if line.strip()})
        for points in wires:
            top.shapes(wire_layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], WIRE_WIDTH))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(args.top).cell_index(), index)
    view.clear_layers()
    for (number, datatype), colour in SHOWN:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    for datatype, colour in ((2, WIRE_COLOUR), (0, MARK_COLOUR), (1, USED_COLOUR)):
        node = lay.LayerPropertiesNode()
        node.source = f"999/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        node.width = 3
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {len(clusters)} clusters marked on {args.out}, {len(used)} of them used, "
          f"{len(wires)} routed segments drawn")


if __name__ == "__main__":
    sys.exit(main())
