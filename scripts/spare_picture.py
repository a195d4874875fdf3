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
MARK_MARGIN = 30.0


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    clusters = spare_clusters(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"spare_picture: no cell {args.top} in {args.gds}")

    # Marks on a layer of their own, a square around each cluster
    mark_layer = layout.layer(db.LayerInfo(999, 0))
    for x0, y0, x1, y1 in clusters.values():
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        top.shapes(mark_layer).insert(db.DBox(centre_x - MARK_MARGIN, centre_y - MARK_MARGIN,
                                              centre_x + MARK_MARGIN, centre_y + MARK_MARGIN))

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
    node = lay.LayerPropertiesNode()
    node.source = f"999/0@{index + 1}"
    node.fill_color = MARK_COLOUR
    node.frame_color = MARK_COLOUR
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {len(clusters)} clusters marked on {args.out}")


if __name__ == "__main__":
    sys.exit(main())
