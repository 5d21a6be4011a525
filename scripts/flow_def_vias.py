#!/usr/bin/env python3
"""Write the generated vias of a DEF as plain rectangles, in place.

  flow_def_vias.py LAYOUT.def

The grid's via arrays are written as references to the technology's via
generate rules, which the sign-off reader does not find under the names that
the router used. Each such via is written out as its metal and cut
rectangles, which every reader takes.
"""

import re
import sys

FIELD = re.compile(r"\+\s*(VIARULE|CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET|PATTERN)\s+([^+;]*)")


def expand(name, text):
    fields = {key: value.split() for key, value in FIELD.findall(text)}
    if "VIARULE" not in fields:
        return None
    for key in ("ORIGIN", "OFFSET", "PATTERN"):
        if key in fields:
            sys.exit(f"flow_def_vias: via {name} uses {key}, which this script does not expand")
    cut_x, cut_y = map(int, fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = map(int, fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
    rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = -width // 2, -height // 2
    shapes = [
        (bottom, left - bottom_x, low - bottom_y, left + width + bottom_x, low + height + bottom_y),
        (top, left - top_x, low - top_y, left + width + top_x, low + height + top_y),
    ]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    rectangles = "\n".join(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in shapes)
    return f"    - {name}\n{rectangles} ;\n"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^VIAS\s+\d+\s*;\n(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return 0
    output = []
    expanded = 0
    for statement in re.findall(r"-\s.*?;", section.group(1), re.S):
        name = statement.split()[1]
        written = expand(name, statement)
        if written is None:
            output.append("    " + statement.strip() + "\n")
        else:
            output.append(written)
            expanded += 1
    text = text[:section.start(1)] + "".join(output) + text[section.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"flow_def_vias: {expanded} generated vias written as rectangles in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
