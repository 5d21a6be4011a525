#!/usr/bin/env python3
"""Draw a picture of a routed DEF with KLayout.

  flow_image.py --def LAYOUT.def --lef TECH.lef [--lef ...] --map LAYERS.map
                --out PICTURE.png [--width PIXELS]

Cells and macros are drawn from their LEF views, supply straps and signal
wires from the DEF. Filler cells are left out, since they cover the rows.
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--hide", default="sg13g2_fill_*")
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    # The reader resolves relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.map_file = arguments.map
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(arguments.layout, options, True)
    layout = view.cellview(0).layout()
    for cell in list(layout.each_cell()):
        if fnmatch.fnmatchcase(cell.name, arguments.hide):
            layout.delete_cell(cell.cell_index())
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(0).cell.dbbox()
    height = max(1, int(arguments.width * box.height() / box.width()))
    view.save_image(arguments.out, arguments.width, height)
    print(f"flow_image: {arguments.out}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
