#!/usr/bin/env python3
"""Streams a routed DEF of passband_emulator to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for macro in arguments.macros:
        own = os.path.join(platform, "lef", macro + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"))
        layouts.append(os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds"))
    for path in lefs + layouts:
        if not os.path.exists(path):
            sys.exit(f"stream: {path} is missing")

    # LEF paths are given in full, since a technology file counts them from the DEF's folder
    # and the vias would be lost without a word.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

    # Cells from the DEF are outlines only: their layouts come from the kit's files.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    faults = 0
    for cell in result.each_cell():
        if cell.name in placed and not cell.name.startswith("VIA") and cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            faults += 1
    for cell in result.top_cells():
        if cell.name != arguments.top:
            print(f"stream: stray top cell {cell.name}")
            faults += 1
    if faults:
        sys.exit(f"stream: {faults} faults")
    result.write(arguments.out)
    print(f"stream: wrote {arguments.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
