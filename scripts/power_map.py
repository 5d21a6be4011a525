#!/usr/bin/env python3
"""Power density of one level over its die, from sign-off's instance power and the placement.

  power_map.py --level cdu_top --def build/flow/cdu_top/final.def
               --signoff build/signoff/cdu_top --lef CELLS.lef [--lef ...]
               [--block cdu_partition=build/flow/cdu_partition/final.def,build/signoff/cdu_partition]
               --tile 50 --source "layout top-39, sign-off run signoff-5"
               --image doc/images/cdu_top_power_density.png --out doc/generated

Each instance's power (power/instances.tsv of the sign-off run) is put on
the tiles that its footprint covers, a hardened block's instances at the
block's origin and orientation. Writes the picture, the tile grid
(power_grid_LEVEL.csv), and power_LEVEL.rst with the level's power, its
units, its hot spots and, where a block is given, the IR-drop split.
"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import Failure, orient_point, read_def, read_lef  # noqa: E402
from check_ir_split import Failure as SplitFailure, rail_drops  # noqa: E402

# Instances that the flow adds, by name
FLOW_NAMES = [
    (r"^clkbuf_|^clkload", "clock tree"),
    (r"^hold\d", "hold buffers"),
    (r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d", "repair buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^(FILLER|ANTENNA|TAP|PHY|pin_diode)", "fill and diodes"),
]

# Colour ramp from cool to hot, by eighths
RAMP = ["#000004", "#1b0c41", "#4a0c6b", "#781c6d", "#a52c60", "#cf4446", "#ed6925", "#fb9b06", "#f7d13d"]


def unit_of(name):
    """RTL unit of a named instance: its first level of hierarchy, or a flow group."""
    match = re.match(r"^((?:u_part\d+/)?[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)[./]", name)
    if match:
        return match.group(1)
    return None


def flow_group(name):
    leaf = name.split("/")[-1]
    for pattern, group in FLOW_NAMES:
        if re.match(pattern, leaf):
            return group
    return None


def read_instances(path):
    """{instance: total power in W} of a sign-off power table."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    power = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Failure(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unparsed line")
    if not power:
        raise Failure(f"{path} lists no instance")
    return power


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


class Placed:
    """Instances with power, footprint and unit, in die coordinates (um)."""

    def __init__(self):
        self.names, self.power, self.boxes, self.units = [], [], [], []

    def add(self, name, power, box, unit):
        self.names.append(name)
        self.power.append(power)
        self.boxes.append(box)
        self.units.append(unit)


def footprint(location, orientation, size):
    """Box of a cell placed at a DEF location with an orientation."""
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def transform_box(box, origin, orientation, block_size):
    """A box inside a block, moved to where the block is placed at the level above."""
    x0, y0, x1, y1 = box
    corners = [orient_point(x, y, orientation) for x, y in ((x0, y0), (x1, y1))]
    width, height = block_size
    offset = {"N": (0, 0), "S": (width, height), "FN": (width, 0), "FS": (0, height),
              "W": (height, 0), "E": (0, width), "FW": (0, 0), "FE": (height, width)}[orientation]
    xs = [x + offset[0] + origin[0] for x, _ in corners]
    ys = [y + offset[1] + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def name_units(design, names, units):
    """Units for instances that the flow or synthesis named without hierarchy.

    Each takes the unit that most of its named neighbours on small nets
    belong to, over a few passes, so that a chain of unnamed gates or
    buffers takes the unit at its ends. What stays unknown keeps its flow
    group, or 'glue logic'.
    """
    index = {name: position for position, name in enumerate(names)}
    neighbours = collections.defaultdict(list)
    for connections in design.nets.values():
        if len(connections) > 40:
            continue
        members = [index[owner] for owner, _ in connections if owner in index]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for _ in range(4):
        changed = 0
        for position, unit in enumerate(units):
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours.get(position, [])
                                        if units[other] is not None and not units[other].startswith("("))
            if votes:
                units[position] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return units


def place_level(level_def, power, macros, prefix=""):
    """(name, power, box, named unit or None) of every placed instance of one DEF."""
    placed = []
    missing = []
    for name, (master, location, orientation, status) in level_def.components.items():
        full = prefix + name
        if name not in power:
            missing.append(name)
            continue
        if location is None:
            raise Failure(f"{name} is not placed")
        if master not in macros:
            raise Failure(f"no LEF view of {master}")
        box = footprint(location, orientation, macros[master].size)
        placed.append((full, power[name], box, master))
    if missing:
        raise Failure(f"{len(missing)} placed instances have no power, first {missing[:3]}")
    return placed


def collect(arguments, macros):
    design = read_def(arguments.layout)
    if design.name != arguments.level:
        raise Failure(f"{arguments.layout} holds {design.name}, not {arguments.level}")
    power = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    extra = set(power) - set(design.components)
    if extra:
        raise Failure(f"{len(extra)} instances of the power table are not in the DEF, first {sorted(extra)[:3]}")

    blocks = {}
    for entry in arguments.block:
        name, _, paths = entry.partition("=")
        block_def_path, block_signoff = paths.split(",")
        block_def = read_def(block_def_path)
        block_power = read_instances(os.path.join(block_signoff, "power", "instances.tsv"))
        blocks[name] = (block_def, block_power, block_signoff)

    result = Placed()
    groups = []
    for full, watts, box, master in place_level(design, power, macros):
        if master in blocks:
            if watts != 0.0:
                raise Failure(f"{full} has its own power ({watts} W) besides its block's run")
            block_def, block_power, _ = blocks[master]
            origin = design.components[full][1]
            orientation = design.components[full][2]
            inner = place_level(block_def, block_power, macros, prefix=full + "/")
            names = [name for name, _, _, _ in inner]
            units = name_units(block_def, [name.split("/", 1)[1] for name in names],
                               [unit_of(name.split("/", 1)[1]) for name in names])
            for (name, inner_watts, inner_box, _), unit in zip(inner, units):
                leaf = name.split("/", 1)[1]
                unit = unit or flow_group(leaf) or "glue logic"
                result.add(name, inner_watts, transform_box(inner_box, origin, orientation, macros[master].size),
                           f"{full}/{unit}")
        else:
            groups.append((full, watts, box))
    units = name_units(design, [name for name, _, _ in groups], [unit_of(name) for name, _, _ in groups])
    for (name, watts, box), unit in zip(groups, units):
        result.add(name, watts, box, unit or flow_group(name) or "glue logic")
    return design, result, blocks


def tile_grid(design, placed, tile):
    """Power per tile in W, and per tile and unit."""
    x0, y0, x1, y1 = design.die
    columns = math.ceil((x1 - x0) / tile - 1e-9)
    rows = math.ceil((y1 - y0) / tile - 1e-9)
    grid = numpy.zeros((rows, columns))
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for watts, box, unit in zip(placed.power, placed.boxes, placed.units):
        if watts == 0.0:
            continue
        bx0, by0, bx1, by1 = box
        area = max((bx1 - bx0) * (by1 - by0), 1e-12)
        first_column = max(0, int((bx0 - x0) // tile))
        last_column = min(columns - 1, int((bx1 - x0 - 1e-9) // tile))
        first_row = max(0, int((by0 - y0) // tile))
        last_row = min(rows - 1, int((by1 - y0 - 1e-9) // tile))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                tx0, ty0 = x0 + column * tile, y0 + row * tile
                overlap = (max(0.0, min(bx1, tx0 + tile) - max(bx0, tx0)) *
                           max(0.0, min(by1, ty0 + tile) - max(by0, ty0)))
                share = watts * overlap / area
                grid[row, column] += share
                by_unit[(row, column)][unit] += share
    areas = numpy.zeros((rows, columns))
    for row in range(rows):
        for column in range(columns):
            width = min(x1, x0 + (column + 1) * tile) - (x0 + column * tile)
            height = min(y1, y0 + (row + 1) * tile) - (y0 + row * tile)
            areas[row, column] = width * height
    return grid, areas, by_unit


def hot_spots(density, by_unit, count, spacing):
    """The densest tiles, each at least SPACING tiles from a denser one."""
    order = numpy.dstack(numpy.unravel_index(numpy.argsort(-density, axis=None), density.shape))[0]
    chosen = []
    for row, column in order:
        if density[row, column] <= 0:
            break
        if all(max(abs(row - other_row), abs(column - other_column)) > spacing for other_row, other_column in chosen):
            chosen.append((int(row), int(column)))
        if len(chosen) == count:
            break
    spots = []
    for row, column in chosen:
        shares = sorted(by_unit[(row, column)].items(), key=lambda item: -item[1])
        total = sum(value for _, value in shares)
        named = [(unit, value / total) for unit, value in shares[:2] if value / total >= 0.15]
        spots.append((row, column, named))
    return spots


# Picture

def hex_colour(text):
    return int(text.lstrip("#"), 16)


def ramp_colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = int(math.floor(fraction))
    high = min(low + 1, len(RAMP) - 1)
    weight = fraction - low
    first, second = hex_colour(RAMP[low]), hex_colour(RAMP[high])
    channels = []
    for shift in (16, 8, 0):
        a, b = (first >> shift) & 255, (second >> shift) & 255
        channels.append(int(round(a + (b - a) * weight)))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw(path, design, density, tile, outlines, spots, level, peak, width_pixels, steps=32):
    import klayout.db as db
    import klayout.lay as lay

    x0, y0, x1, y1 = design.die
    die_width, die_height = x1 - x0, y1 - y0
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(f"{level}_power")
    rows, columns = density.shape
    colours = {}
    for step in range(steps):
        colours[(step + 1, 0)] = ramp_colour((step + 0.5) / steps)
    for row in range(rows):
        for column in range(columns):
            step = min(steps - 1, int(density[row, column] / peak * steps)) if peak > 0 else 0
            box = db.DBox(x0 + column * tile, y0 + row * tile,
                          min(x1, x0 + (column + 1) * tile), min(y1, y0 + (row + 1) * tile))
            cell.shapes(layout.layer(step + 1, 0)).insert(box)

    # Outlines of macros and blocks, and the die
    frame = layout.layer(100, 0)
    colours[(100, 0)] = 0xffffff
    text_size = die_width / 45
    label_size = text_size * 0.7
    for name, box in outlines:
        if not name:
            continue
        label = db.DText(name, db.DTrans(db.DVector(box[2] - label_size * 0.4, box[3] - label_size * 0.4)))
        label.size = label_size
        label.halign = db.DText.HAlignRight
        label.valign = db.DText.VAlignTop
        cell.shapes(frame).insert(label)
    for box in [box for _, box in outlines] + [(x0, y0, x1, y1)]:
        outline = db.DBox(*box)
        cell.shapes(frame).insert(db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
                                            db.DPoint(outline.left, outline.top), outline.p1], die_width / 800))

    # Hot spots, numbered
    labels = layout.layer(101, 0)
    colours[(101, 0)] = 0xffffff
    for number, (row, column, _) in enumerate(spots, start=1):
        centre = db.DPoint(x0 + (column + 0.5) * tile, y0 + (row + 0.5) * tile)
        ring = db.DBox(centre.x - tile, centre.y - tile, centre.x + tile, centre.y + tile)
        cell.shapes(labels).insert(db.DPath([ring.p1, db.DPoint(ring.right, ring.bottom), ring.p2,
                                             db.DPoint(ring.left, ring.top), ring.p1], die_width / 500))
        number_text = db.DText(str(number), db.DTrans(db.DVector(ring.right + tile * 0.3, centre.y)))
        number_text.valign = db.DText.VAlignCenter
        cell.shapes(labels).insert(number_text)

    # Colour scale under the die
    legend = layout.layer(102, 0)
    colours[(102, 0)] = 0x000000
    bar_top = y0 - die_height * 0.06
    bar_height = die_height * 0.05
    bar_width = die_width * 0.5
    for step in range(steps):
        cell.shapes(layout.layer(step + 1, 0)).insert(db.DBox(x0 + bar_width * step / steps, bar_top - bar_height,
                                          x0 + bar_width * (step + 1) / steps, bar_top))
    text_y = bar_top - bar_height - text_size * 1.3
    cell.shapes(legend).insert(db.DText("0", db.DTrans(db.DVector(x0, text_y))))
    peak_text = db.DText(f"{peak:.1f} mW/mm2", db.DTrans(db.DVector(x0 + bar_width, text_y)))
    peak_text.halign = db.DText.HAlignRight
    cell.shapes(legend).insert(peak_text)
    cell.shapes(legend).insert(db.DText(f"{level}, {tile:g} um tiles",
                                        db.DTrans(db.DVector(x0 + bar_width * 1.05, bar_top - bar_height))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", f"{text_size:.3f}")
    view.show_layout(layout, False)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        colour = colours.get((properties.source_layer, properties.source_datatype), 0x808080)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    margin = die_width * 0.02
    bottom = text_y - text_size * 1.5
    view.zoom_box(db.DBox(x0 - margin, bottom, x1 + margin, y1 + margin))
    height_pixels = int(width_pixels * (y1 + margin - bottom) / (die_width + 2 * margin))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    view.save_image(path, width_pixels, height_pixels)
    return height_pixels


# Tables

def power_figures(report, folder):
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Failure(f"{folder}: the sign-off run has no power result")
    figures = report.get("figures", {})
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise Failure(f"{folder}: the power check names no run, mode and corner: {total!r}")
    return figures, match.groups()


def ir_power(folder, net):
    path = os.path.join(folder, "ir", f"{net}.log")
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"Total power\s*:\s*([-+0-9.eE]+)\s*W", text)
    if not match:
        raise Failure(f"{path} gives no total power")
    return float(match.group(1))


def write_tables(level, source, arguments, placed, density, areas, spots, tile, report, blocks):
    figures, (run, mode, corner) = power_figures(report, arguments.signoff)
    lines = [f".. Generated by scripts/power_map.py (make docs-tables) from the {level} placement and the "
             f"instance power of {source}. Do not edit.", ""]

    # Power of the level
    own = sum(placed.power) * 1e3
    rows = [("sign-off figure of the level", f"{figures['power_mw']:.2f}")]
    for key, label in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock network"),
                       ("sequential_power_mw", "registers"), ("combinational_power_mw", "logic"),
                       ("macro_power_mw", "memories")):
        rows.append((label, f"{figures[key]:.2f}"))
    if blocks:
        block_total = sum(power for power, unit in zip(placed.power, placed.units) if "/" in unit) * 1e3
        rows.append(("placed on the map: own cells", f"{own - block_total:.2f}"))
        rows.append(("placed on the map: partitions, from their own run", f"{block_total:.2f}"))
    rows.append(("placed on the map, in all", f"{own:.2f}"))
    lines += [f".. list-table:: {level}, power at the workload ({source}; run {run}, mode {mode}, corner {corner})",
              "   :header-rows: 1", "", "   * - Part", "     - mW"]
    for label, value in rows:
        lines += [f"   * - {label}", f"     - {value}"]
    lines.append("")

    # Units
    by_unit = collections.defaultdict(float)
    for watts, unit in zip(placed.power, placed.units):
        by_unit[unit.split("/")[0]] += watts
    ranked = sorted(by_unit.items(), key=lambda item: -item[1])
    lines += [f".. list-table:: {level}, power by unit ({source})", "   :header-rows: 1", "",
              "   * - Unit", "     - mW", "     - Share"]
    shown = [item for item in ranked if item[1] * 1e3 >= arguments.unit_floor_mw]
    for unit, watts in shown:
        lines += [f"   * - {literal(unit)}", f"     - {watts * 1e3:.3f}", f"     - {100 * watts / sum(by_unit.values()):.1f}%"]
    rest = sum(watts for unit, watts in ranked if (unit, watts) not in shown)
    if rest:
        lines += [f"   * - {len(ranked) - len(shown)} others", f"     - {rest * 1e3:.3f}",
                  f"     - {100 * rest / sum(by_unit.values()):.1f}%"]
    lines.append("")

    # Hot spots
    x0, y0 = arguments.die_origin
    lines += [f".. list-table:: {level}, hot spots on {tile:g} um tiles, mean {own / (areas.sum() / 1e6):.1f} mW/mm2 "
              f"over the die ({source})",
              "   :header-rows: 1", "",
              "   * - No.", "     - Tile centre (um)", "     - mW/mm2", "     - Units (share of the tile)"]
    for number, (row, column, named) in enumerate(spots, start=1):
        centre = (x0 + (column + 0.5) * tile, y0 + (row + 0.5) * tile)
        units = ", ".join(f"{literal(unit)} ({share * 100:.0f}%)" for unit, share in named) or "mixed"
        lines += [f"   * - {number}", f"     - {centre[0]:.0f}, {centre[1]:.0f}",
                  f"     - {density[row, column]:.1f}", f"     - {units}"]
    lines.append("")
    return lines


def literal(name):
    return f"``{name}``" if re.search(r"[._/\[]", name) else name


def ir_lines(arguments, blocks, source):
    """IR drop of each level and what is left of the limit for the chip's grid."""
    block_name, (block_def, block_power, block_signoff) = next(iter(blocks.items()))
    try:
        top = rail_drops(os.path.join(arguments.signoff, "report.json"), "top")
        partition = rail_drops(os.path.join(block_signoff, "report.json"), "partition")
    except SplitFailure as error:
        raise Failure(str(error))
    lines = [".. Generated by scripts/power_map.py (make docs-tables) from the sign-off runs of both levels. "
             "Do not edit.", "",
             f".. list-table:: Static IR drop of each level at the workload ({block_name}: "
             f"{arguments.block_source or block_signoff}; {arguments.level}: {source})",
             "   :header-rows: 1", "",
             "   * - Rail", f"     - {block_name} (%)", f"     - {arguments.level} (%)", "     - Sum (%)",
             f"     - Left of {arguments.ir_limit_pct:g}% for the chip (%)",
             f"     - Power in the {block_name} analysis (mW)", f"     - Power in the {arguments.level} analysis (mW)"]
    for net in sorted(top):
        if net not in partition:
            raise Failure(f"the partition's run gives no drop on {net}")
        total = top[net] + partition[net]
        lines += [f"   * - ``{net}``", f"     - {partition[net]:.3f}", f"     - {top[net]:.3f}", f"     - {total:.3f}",
                  f"     - {arguments.ir_limit_pct - total:.3f}",
                  f"     - {ir_power(block_signoff, net) * 1e3:.2f}", f"     - {ir_power(arguments.signoff, net) * 1e3:.2f}"]
    lines.append("")
    return lines


def write_grid(path, design, grid, areas, tile, by_unit, generator_line):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    x0, y0, x1, y1 = design.die
    rows, columns = grid.shape
    with open(path, "w", newline="") as handle:
        handle.write(f"# {generator_line}\n")
        writer = csv.writer(handle)
        writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um", "power_mw", "density_mw_per_mm2", "main_unit"])
        for row in range(rows):
            for column in range(columns):
                tx0, ty0 = x0 + column * tile, y0 + row * tile
                units = by_unit.get((row, column))
                main = max(units.items(), key=lambda item: item[1])[0] if units else ""
                writer.writerow([f"{tx0:.2f}", f"{ty0:.2f}", f"{min(x1, tx0 + tile):.2f}", f"{min(y1, ty0 + tile):.2f}",
                                 f"{grid[row, column] * 1e3:.6f}", f"{grid[row, column] * 1e3 / (areas[row, column] / 1e6):.3f}",
                                 main])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="MASTER=BLOCK.def,BLOCK_SIGNOFF_FOLDER")
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("--spots", type=int, default=5)
    parser.add_argument("--unit-floor-mw", type=float, default=0.0, help="units below this are summed in one row")
    parser.add_argument("--ir-limit-pct", type=float, default=3.0)
    parser.add_argument("--source", required=True, help="layout and run of the level, for the captions")
    parser.add_argument("--block-source", help="layout and run of the block, for the captions")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="folder for power_LEVEL.rst and power_grid_LEVEL.csv")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        design, placed, blocks = collect(arguments, macros)
        report = read_report(arguments.signoff)
        grid, areas, by_unit = tile_grid(design, placed, arguments.tile)
        density = grid * 1e3 / (areas / 1e6)
        peak = float(density.max())
        spots = hot_spots(density, by_unit, arguments.spots, spacing=max(2, int(200 / arguments.tile)))
        arguments.die_origin = design.die[:2]

        outlines = []
        for name, (master, location, orientation, status) in design.components.items():
            if master in macros and not master.startswith("sg13g2_"):
                outlines.append((unit_of(name + ".") or name, footprint(location, orientation, macros[master].size)))
                if master in blocks:
                    block_def = blocks[master][0]
                    for inner_master, inner_location, inner_orientation, _ in block_def.components.values():
                        if not inner_master.startswith("sg13g2_"):
                            box = footprint(inner_location, inner_orientation, macros[inner_master].size)
                            outlines.append(("", transform_box(box, location, orientation, macros[master].size)))

        lines = write_tables(arguments.level, arguments.source, arguments, placed, density, areas, spots,
                             arguments.tile, report, blocks)
        split = ir_lines(arguments, blocks, arguments.source) if blocks else None
    except Failure as error:
        print(f"power_map {arguments.level}: FAIL ({error})", file=sys.stderr)
        return 1

    table_path = os.path.join(arguments.out, f"power_{arguments.level}.rst")
    os.makedirs(arguments.out, exist_ok=True)
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if split:
        with open(os.path.join(arguments.out, "ir_split.rst"), "w") as handle:
            handle.write("\n".join(split) + "\n")
    grid_path = os.path.join(arguments.out, f"power_grid_{arguments.level}.csv")
    write_grid(grid_path, design, grid, areas, arguments.tile, by_unit,
               f"Generated by scripts/power_map.py (make docs-tables) from {arguments.source}. Do not edit.")
    height = draw(arguments.image, design, density, arguments.tile, outlines, spots, arguments.level, peak,
                  arguments.width)
    print(f"power_map {arguments.level}: {sum(placed.power) * 1e3:.2f} mW on {grid.size} tiles of "
          f"{arguments.tile:g} um, peak {peak:.1f} mW/mm2; {table_path}, {grid_path}, "
          f"{arguments.image} ({arguments.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
