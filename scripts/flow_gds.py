#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks.

  flow_gds.py --def LAYOUT.def --lef TECH.lef [--lef CELLS.lef ...] --map LAYERS.map
              --gds LIBRARY.gds [--gds ...] --out LAYOUT.gds

The DEF is read with every macro as an empty cell of its name. Each empty
cell is then filled from the first library GDS that holds it, its own child
cells with it, so that a partition's GDS brings its cells along and no cell
is drawn twice. A cell left empty fails the run.
"""

import argparse
import os
import sys

import klayout.db as db


def fill(target_layout, target_cell, source_layout, source_cell, filled, layers):
    for source_index in source_layout.layer_indexes():
        info = source_layout.get_info(source_index)
        if info not in layers:
            layers[info] = target_layout.layer(info)
        shapes = source_cell.shapes(source_index)
        if not shapes.is_empty():
            target_cell.shapes(layers[info]).insert(shapes)
    for instance in source_cell.each_inst():
        child_source = source_layout.cell(instance.cell_index)
        child_target = target_layout.cell(child_source.name)
        if child_target is None:
            child_target = target_layout.create_cell(child_source.name)
        if child_target.cell_index() not in filled:
            filled.add(child_target.cell_index())
            fill(target_layout, child_target, source_layout, child_source, filled, layers)
        array = instance.cell_inst.dup()
        array.cell_index = child_target.cell_index()
        target_cell.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    # The reader resolves relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.map_file = arguments.map
    config.macro_resolution_mode = 2
    config.produce_fills = True
    layout = db.Layout()
    layout.read(arguments.layout, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"flow_gds: {arguments.layout} gives {len(tops)} top cells")
    top = tops[0]

    layers = {layout.get_info(index): index for index in layout.layer_indexes()}
    filled = {top.cell_index()}
    for library_path in arguments.gds:
        library = db.Layout()
        library.read(library_path)
        for cell in list(layout.each_cell()):
            if cell.cell_index() in filled or not cell.is_empty():
                continue
            source = library.cell(cell.name)
            if source is None:
                continue
            filled.add(cell.cell_index())
            fill(layout, cell, library, source, filled, layers)

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() not in filled and cell.is_empty() and cell.child_cells() == 0)
    if empty:
        sys.exit(f"flow_gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(arguments.out)
    print(f"flow_gds: {top.name} written to {arguments.out} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
