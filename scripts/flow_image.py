#!/usr/bin/env python3
"""Draw a picture of a routed DEF with KLayout.

  flow_image.py --def LAYOUT.def --lef TECH.lef [--lef ...] --map LAYERS.map
                --out PICTURE.png [--width PIXELS] [--window X1 Y1 X2 Y2] [--nets NAME ...]
                [--mark PATTERN --mark-size MICRONS]

Cells and macros are drawn from their LEF views, supply straps and signal
wires from the DEF. Filler cells are left out, since they cover the rows. --window draws only
the box given in microns, and --nets draws only the wiring of the nets named,
without the supply grid. --mark draws a red square around each component
whose instance name matches PATTERN, so that a few cells show at any zoom.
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


def marked_components(path, pattern):
    """Centres in microns of the components whose names match pattern."""
    per_micron = None
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                per_micron = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and fnmatch.fnmatchcase(words[1], pattern):
                if "(" not in words:
                    sys.exit(f"flow_image: component {words[1]} has no place on its first line")
                at = words.index("(")
                found.append((float(words[at + 1]) / per_micron, float(words[at + 2]) / per_micron))
    if per_micron is None:
        sys.exit(f"flow_image: no UNITS line in {path}")
    if not found:
        sys.exit(f"flow_image: no component matches {pattern}")
    return found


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
    parser.add_argument("--mark")
    parser.add_argument("--mark-size", type=float, default=10.0)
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
    if arguments.mark:
        marks = marked_components(arguments.layout, arguments.mark)
        top = view.cellview(0).cell
        index = layout.layer(db.LayerInfo(1000, 0, "marks"))
        half = arguments.mark_size / 2
        for x, y in marks:
            top.shapes(index).insert(db.DBox(x - half, y - half, x + half, y + half))
        view.add_missing_layers()
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            if properties.source_layer == 1000 and properties.source_datatype == 0:
                properties.fill_color = 0xff2020
                properties.frame_color = 0xff2020
                properties.dither_pattern = 1
                properties.width = 3
            node.next()
        print(f"flow_image: {len(marks)} components marked")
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
