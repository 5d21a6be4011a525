#!/usr/bin/env python3
"""Draw a picture of a routed DEF with KLayout.

  flow_image.py --def LAYOUT.def --lef TECH.lef [--lef ...] --map LAYERS.map
                --out PICTURE.png [--width PIXELS] [--window X1 Y1 X2 Y2] [--nets NAME ...]

Cells and macros are drawn from their LEF views, supply straps and signal
wires from the DEF. Filler cells are left out, since they cover the rows. --window draws only
the box given in microns, and --nets draws only the wiring of the nets named,
without the supply grid.
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay


def select_nets(source, target, names):
    """Copy a DEF with only the named nets in NETS and no special wiring."""
    section = None
    keep = True
    found = set()
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
                out.write(line)
                continue
            if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
                out.write(line)
                continue
            if section == "SPECIALNETS":
                continue
            if section == "NETS":
                if words[:1] == ["-"]:
                    keep = words[1] in names
                    if keep:
                        found.add(words[1])
                if keep:
                    out.write(line)
                continue
            out.write(line)
    missing = names - found
    if missing:
        sys.exit(f"flow_image: no net {' '.join(sorted(missing))} in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--hide", default="sg13g2_fill_*")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--nets", nargs="+")
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    # The reader resolves relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.map_file = arguments.map
    config.macro_resolution_mode = 1

    layout_file = arguments.layout
    if arguments.nets:
        layout_file = arguments.out + ".def"
        select_nets(arguments.layout, layout_file, set(arguments.nets))
    view = lay.LayoutView()
    view.load_layout(layout_file, options, True)
    if arguments.nets:
        os.remove(layout_file)
    layout = view.cellview(0).layout()
    for cell in list(layout.each_cell()):
        if fnmatch.fnmatchcase(cell.name, arguments.hide):
            layout.delete_cell(cell.cell_index())
    view.max_hier()
    if arguments.window:
        box = db.DBox(*arguments.window)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = view.cellview(0).cell.dbbox()
    height = max(1, int(arguments.width * box.height() / box.width()))
    view.save_image(arguments.out, arguments.width, height)
    print(f"flow_image: {arguments.out}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
