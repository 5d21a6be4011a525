#!/usr/bin/env python3
"""Hand-off views of a level against its RTL and the layout they came from.

  check_views.py ports --level LEVEL --rtl LEVEL.sv --def final.def --cell-lef CELLS.lef
                 --netlist LEVEL.v --physical-netlist LEVEL_physical.v --lef LEVEL.lef
                 --liberty CORNER=LEVEL_CORNER.lib [--liberty ...]
  check_views.py timing --top LEVEL --block BLOCK --instances NAME.. --handoff DIR --top-layout final.def
                 --timer COMMAND --lef FILE.. --corner CORNER=LIB,LIB.. [--corner ...]
                 --mode MODE=TOP.sdc [--mode ...] --block-sdc BLOCK.sdc --report-dir DIR

The first compares ports, directions and widths in every view with the
RTL's top module, instance counts of both netlists with the DEF's
components, and the LEF's pins and obstructions with the DEF. The second
times the top on the block's hand-off Liberty and LEF and again flat
through every block instance, and compares the slacks.
"""

import argparse
import math
import os
import re
import subprocess
import sys

PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
SUPPLY_USES = {"POWER", "GROUND"}

# Slack of the top on the block's views may differ from flat timing by 10
# ps on any clock's worst path and at any endpoint. A Liberty pin holds one
# capacitance, so the top's driver sees a long wire behind a block pin as a
# lumped load, where flat timing sees it distributed and faster. Behind the
# partition's clock pins and scan_in[0] and scan_in[1] (444 to 605 ohm and
# 75 to 110 fF) that read up to 24.2 ps, so make handoff moves the
# partition's Liberty to the arrivals that the top gives at its inputs
# (scripts/model_context.py). What is left is the one model standing for
# four instances at a path's data pin and at its clock pin, within half the
# spread of their excess, and the model's tables read between their points.
# The data-pin part follows the top's drivers in front of scan_in[0], so it
# is measured on each layout (4.0 ps on release 1.0, 7.8 ps on release 1.2,
# 5.4 ps on the crossing fix); within one corner the parts summed to 9.3 ps
# at most there. A model left unmoved reads 24.2 ps, and one from nominal
# parasitics up to 163 ps at the slow corner.
SLACK_TOLERANCE_NS = 0.010
# The top's worst endpoints compared one by one, besides every block pin
ENDPOINT_COUNT = 200
# Shapes of a LEF pin and a DEF pin are equal within a database unit
EPSILON_UM = 0.0015


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start, opening="(", closing=")"):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure(f"unbalanced '{opening}' at offset {start}")


def evaluate(expression, parameters, where):
    expression = expression.strip()
    for name, value in parameters.items():
        expression = re.sub(rf"\b{re.escape(name)}\b", str(value), expression)
    if not re.fullmatch(r"[0-9+\-*/() ]+", expression):
        raise Failure(f"{where}: cannot evaluate range '{expression}'")
    return int(eval(expression.replace("/", "//")))


# Ports: each view gives {port: (direction, msb, lsb)}, msb and lsb None for
# a single bit, or None as the range where the view keeps no order (LEF)

def rtl_ports(path, module):
    text = strip_comments(read_text(path))
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not match:
        raise Failure(f"{path}: no module {module}")
    position = match.end()
    parameters = {}
    rest = text[position:].lstrip()
    if rest.startswith("#"):
        opening = text.index("(", position)
        closing = balanced(text, opening)
        for declaration in text[opening + 1:closing - 1].split(","):
            parameter = re.search(r"(\w+)\s*=\s*([^,]+)$", declaration.strip())
            if parameter:
                parameters[parameter.group(1)] = evaluate(parameter.group(2), parameters, path)
        position = closing
    opening = text.index("(", position)
    closing = balanced(text, opening)
    ports = {}
    direction = None
    for declaration in text[opening + 1:closing - 1].split(","):
        words = declaration.strip()
        if not words:
            continue
        found = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var|signed|unsigned)\s+)*"
            r"(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", words)
        if not found:
            raise Failure(f"{path}: unparsed port declaration '{words}'")
        direction = found.group(1) or direction
        if direction is None:
            raise Failure(f"{path}: port {found.group(4)} has no direction")
        msb = lsb = None
        if found.group(2) is not None:
            msb = evaluate(found.group(2), parameters, path)
            lsb = evaluate(found.group(3), parameters, path)
        ports[found.group(4)] = (direction, msb, lsb)
    if not ports:
        raise Failure(f"{path}: module {module} has no ports")
    return ports


def netlist_module(path, module):
    """Ports and instance count by master of one module of a written netlist."""
    text = strip_comments(read_text(path))
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path}: no module {module}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    masters = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                msb = None if declaration.group(2) is None else int(declaration.group(2))
                lsb = None if declaration.group(3) is None else int(declaration.group(3))
                ports[name.strip()] = (declaration.group(1), msb, lsb)
            continue
        if re.match(r"(wire|assign|supply0|supply1|tri)\b", statement):
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not instance:
            raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
        masters[instance.group(1)] = masters.get(instance.group(1), 0) + 1
    missing = [name for name in listed if name not in ports]
    if missing or len(listed) != len(ports):
        raise Failure(f"{path}: header and declarations of {module} differ ({' '.join(missing[:5])})")
    return ports, masters


def lef_macro(path, macro):
    """SIZE, ORIGIN, pins with direction, use and shapes, and obstructed layers of one macro."""
    lines = read_text(path).splitlines()
    found = None
    pins = {}
    pin = None
    layer = None
    section = None
    obstructions = set()
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            section = "macro" if words[1] == macro else None
            if section:
                found = {"size": None, "origin": (0.0, 0.0)}
            continue
        if section is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            section = None
        elif section == "macro" and words[0] == "SIZE":
            found["size"] = (float(words[1]), float(words[3]))
        elif section == "macro" and words[0] == "ORIGIN":
            found["origin"] = (float(words[1]), float(words[2]))
        elif section == "macro" and words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif section == "pin" and words[0] == "END" and len(words) > 1 and words[1] in pins and pins[words[1]] is pin:
            section = "macro"
        elif section == "pin" and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif section == "pin" and words[0] == "USE":
            pin["use"] = words[1]
        elif section in ("pin", "obs") and words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif section == "pin" and words[0] == "RECT":
            numbers = [float(word) for word in words[1:5]]
            pin["shapes"].append((layer, *normal_rect(numbers)))
        elif section == "pin" and words[0] in ("POLYGON", "VIA"):
            raise Failure(f"{path}:{number}: {words[0]} in a pin is not read by this check")
        elif section == "macro" and words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words[0] == "END":
            section = "macro"
    if found is None:
        raise Failure(f"{path}: no MACRO {macro}")
    if found["size"] is None:
        raise Failure(f"{path}: MACRO {macro} has no SIZE")
    found["pins"] = pins
    found["obstructions"] = obstructions
    return found


def normal_rect(numbers):
    x1, y1, x2, y2 = numbers
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class LibertyGroup:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def liberty_tree(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = LibertyGroup("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            value = []
            while end < len(tokens) and tokens[end] not in (";", "}") and not (
                    end + 1 < len(tokens) and tokens[end + 1] == ":" and value):
                value.append(tokens[end])
                end += 1
            stack[-1].attributes[name] = " ".join(value).strip('"')
            index = end
        elif following == "(":
            end = index + 2
            arguments = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = LibertyGroup(name, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                end += 1
            index = end
        else:
            raise Failure(f"{path}: unparsed Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def liberty_cell(path, cell):
    """Ports by bit with direction and bus ranges, and supply pins, of one cell."""
    root = liberty_tree(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library.children:
        if group.kind == "type":
            try:
                types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise Failure(f"{path}: type {group.arguments[0]} without bit_from and bit_to")
    cells = [group for group in library.children if group.kind == "cell" and group.arguments == [cell]]
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {cell}")
    ports = {}
    supplies = set()
    for group in cells[0].children:
        if group.kind == "pg_pin":
            supplies.add(group.arguments[0])
        elif group.kind == "pin":
            name = group.arguments[0]
            direction = group.attributes.get("direction")
            if direction is None:
                raise Failure(f"{path}: pin {name} has no direction")
            single = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if single:
                raise Failure(f"{path}: bit {name} stands outside a bus group")
            ports[name] = (direction, None, None)
        elif group.kind == "bus":
            name = group.arguments[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise Failure(f"{path}: bus {name} has no known bus_type")
            direction = group.attributes.get("direction")
            directions = {member.attributes.get("direction") for member in group.children if member.kind == "pin"}
            directions.discard(None)
            if direction is None and len(directions) == 1:
                direction = directions.pop()
            if direction is None or directions - {direction}:
                raise Failure(f"{path}: bus {name} has no single direction")
            ports[name] = (direction, *types[bus_type])
    return ports, supplies


def def_layout(path):
    """Die box, pins with their shapes in microns, components by master and wired layers."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins_section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not (units and die and pins_section and components):
        raise Failure(f"{path}: UNITS, DIEAREA, PINS or COMPONENTS missing")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in pins_section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise Failure(f"{path}: unparsed pin entry '{entry.strip()[:80]}'")
        name = head.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pin = pins.setdefault(name, {"direction": direction.group(1).lower() if direction else None,
                                     "use": use.group(1) if use else "SIGNAL", "shapes": []})
        ports = re.split(r"\+\s+PORT\b", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            placement = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                raise Failure(f"{path}: pin {name} has a polygon or via, which this check does not read")
            if shapes and not placement:
                raise Failure(f"{path}: pin {name} has shapes but no placement")
            for layer, *corners in shapes:
                x, y = int(placement.group(1)), int(placement.group(2))
                rect = transform([int(value) for value in corners], placement.group(3), path, name)
                absolute = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                pin["shapes"].append((layer, *(value / scale for value in absolute)))
    if len(pins) == 0:
        raise Failure(f"{path}: no pins")

    masters = {}
    count = 0
    for entry in components.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component '{entry.strip()[:80]}'")
        masters[words[2]] = masters.get(words[2], 0) + 1
        count += 1
    if count != int(components.group(1)):
        raise Failure(f"{path}: {count} components listed, {components.group(1)} declared")

    wired = set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|SHIELD\s+\S+)|\bNEW)\s+(\w+)\s", text))
    return {"die": die_box, "pins": pins, "masters": masters, "wired_layers": wired}


def transform(corners, orientation, path, name):
    x1, y1, x2, y2 = corners
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }.get(orientation)
    if turn is None:
        raise Failure(f"{path}: pin {name} has orientation {orientation}")
    a, b = turn(x1, y1), turn(x2, y2)
    return normal_rect([a[0], a[1], b[0], b[1]])


def lef_classes(path):
    classes = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "CLASS" and name:
            classes[name] = set(words[1:])
    return classes


# Ports

def lef_ports(macro):
    """LEF pins grouped into ports; a bus keeps its bit count, not its order."""
    ports = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"directions": set(), "indices": set(), "single": index is None})
        entry["directions"].add(pin["direction"])
        if index is not None:
            entry["indices"].add(index)
    result = {}
    for base, entry in ports.items():
        direction = entry["directions"].pop() if len(entry["directions"]) == 1 else "mixed"
        if entry["single"] and not entry["indices"]:
            result[base] = (direction, None, None)
        else:
            indices = sorted(entry["indices"])
            result[base] = (direction, ("bits", tuple(indices)), None)
    return result


def width(msb, lsb):
    if msb is None:
        return 1
    if isinstance(msb, tuple):
        return len(msb[1])
    return abs(msb - lsb) + 1


def describe_range(msb, lsb):
    if msb is None:
        return "one bit"
    if isinstance(msb, tuple):
        indices = msb[1]
        contiguous = indices == tuple(range(indices[0], indices[-1] + 1))
        return f"{len(indices)} bits" + ("" if contiguous else " with gaps")
    return f"[{msb}:{lsb}]"


def compare_ports(reference, view, name):
    """Differences of one view's ports from the RTL's."""
    problems = []
    for port in sorted(set(reference) - set(view)):
        problems.append(f"{name}: port {port} is missing")
    for port in sorted(set(view) - set(reference)):
        problems.append(f"{name}: port {port} is not in the RTL")
    for port in sorted(set(reference) & set(view)):
        direction, msb, lsb = reference[port]
        view_direction, view_msb, view_lsb = view[port]
        if view_direction != direction:
            problems.append(f"{name}: port {port} is {view_direction}, the RTL's is {direction}")
        if isinstance(view_msb, tuple):
            expected = tuple(sorted(range(min(msb, lsb), max(msb, lsb) + 1))) if msb is not None else None
            if expected is None or view_msb[1] != expected:
                problems.append(f"{name}: port {port} has {describe_range(view_msb, view_lsb)}, "
                                f"the RTL's is {describe_range(msb, lsb)}")
        elif (view_msb, view_lsb) != (msb, lsb):
            problems.append(f"{name}: port {port} is {describe_range(view_msb, view_lsb)}, "
                            f"the RTL's is {describe_range(msb, lsb)}")
    return problems


def check_ports(arguments):
    problems = []
    notes = []
    rtl = rtl_ports(arguments.rtl, arguments.level)
    rtl_bits = sum(width(msb, lsb) for _, msb, lsb in rtl.values())
    notes.append(f"RTL {arguments.rtl}: {len(rtl)} ports, {rtl_bits} bits")

    layout = def_layout(arguments.layout)
    classes = lef_classes(arguments.cell_lef)
    physical = {master for master, kind in classes.items() if kind & PHYSICAL_CLASSES}

    netlist_ports, netlist_masters = netlist_module(arguments.netlist, arguments.level)
    problems += compare_ports(rtl, netlist_ports, f"netlist {os.path.basename(arguments.netlist)}")
    physical_ports, physical_masters = netlist_module(arguments.physical_netlist, arguments.level)

    macro = lef_macro(arguments.lef, arguments.level)
    lef_name = f"LEF {os.path.basename(arguments.lef)}"
    problems += compare_ports(rtl, lef_ports(macro), lef_name)
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        problems.append(f"{lef_name}: no power or ground pin")

    extra = {name: value for name, value in physical_ports.items() if name not in rtl}
    problems += compare_ports(rtl, {name: value for name, value in physical_ports.items() if name in rtl},
                              f"physical netlist {os.path.basename(arguments.physical_netlist)}")
    if set(extra) != supplies:
        problems.append(f"physical netlist: supply ports {' '.join(sorted(extra)) or 'none'}, "
                        f"the LEF's are {' '.join(sorted(supplies)) or 'none'}")

    for item in arguments.liberty:
        corner, _, path = item.partition("=")
        ports, pg_pins = liberty_cell(path, arguments.level)
        problems += compare_ports(rtl, ports, f"Liberty {corner}")
        if pg_pins != supplies:
            problems.append(f"Liberty {corner}: supply pins {' '.join(sorted(pg_pins)) or 'none'}, "
                            f"the LEF's are {' '.join(sorted(supplies)) or 'none'}")
    notes.append(f"ports agree in the netlists, the LEF and {len(arguments.liberty)} Liberty files"
                 if not problems else "ports differ, as listed below")

    # Instances by master: all of the DEF's in the physical netlist, all
    # but fill, decap, tap and antenna cells in the logical one
    def_masters = layout["masters"]
    logical_expected = {master: count for master, count in def_masters.items() if master not in physical}
    for name, found, expected in (("netlist", netlist_masters, logical_expected),
                                  ("physical netlist", physical_masters, def_masters)):
        differing = sorted(master for master in set(found) | set(expected)
                           if found.get(master, 0) != expected.get(master, 0))
        for master in differing:
            problems.append(f"{name}: {found.get(master, 0)} instances of {master}, "
                            f"the DEF gives {expected.get(master, 0)}")
    removed = sum(count for master, count in def_masters.items() if master in physical)
    notes.append(f"instances: DEF {sum(def_masters.values())}, physical netlist {sum(physical_masters.values())}, "
                 f"netlist {sum(netlist_masters.values())} ({removed} fill, decap, tap and antenna cells left out)")

    problems += check_pins(macro, layout, lef_name, notes)
    return problems, notes


# LEF pins and obstructions against the DEF


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    remaining = list(second)
    for layer, *rect in first:
        match = next((other for other in remaining if other[0] == layer and
                      all(abs(a - b) <= EPSILON_UM for a, b in zip(rect, other[1:]))), None)
        if match is None:
            return False
        remaining.remove(match)
    return True


def edges(shapes, die):
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    touched = set()
    for _, x1, y1, x2, y2 in shapes:
        if y1 <= EPSILON_UM:
            touched.add("south")
        if y2 >= height_um - EPSILON_UM:
            touched.add("north")
        if x1 <= EPSILON_UM:
            touched.add("west")
        if x2 >= width_um - EPSILON_UM:
            touched.add("east")
    return touched


def format_shapes(shapes):
    return ", ".join(f"{layer} ({x1:g} {y1:g} {x2:g} {y2:g})" for layer, x1, y1, x2, y2 in shapes[:3]) + \
        (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def check_pins(macro, layout, lef_name, notes):
    problems = []
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > EPSILON_UM for a, b in zip(macro["size"], size)):
        problems.append(f"{lef_name}: SIZE {macro['size'][0]:g} by {macro['size'][1]:g}, "
                        f"the DEF's die is {size[0]:g} by {size[1]:g}")
    origin = macro["origin"]

    def lef_absolute(pin):
        return [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                for layer, x1, y1, x2, y2 in pin["shapes"]]

    def def_relative(pin):
        return [(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                for layer, x1, y1, x2, y2 in pin["shapes"]]

    def_pins = layout["pins"]
    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"{lef_name}: DEF pin {name} is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{lef_name}: pin {name} is not in the DEF")
    by_edge = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_shapes = lef_absolute(lef_pins[name])
        def_shapes = def_relative(def_pins[name])
        if not def_shapes:
            problems.append(f"DEF pin {name} has no shapes")
            continue
        if not same_shapes(lef_shapes, def_shapes):
            problems.append(f"{lef_name}: pin {name} at {format_shapes(lef_shapes) or 'no shapes'}, "
                            f"the DEF's at {format_shapes(def_shapes)}")
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            problems.append(f"{lef_name}: pin {name} is {lef_pins[name]['direction']}, "
                            f"the DEF's is {def_pins[name]['direction']}")
        if def_pins[name]["use"] in SUPPLY_USES:
            continue
        touched = edges(def_shapes, (0, 0, *size))
        if not touched:
            problems.append(f"DEF pin {name} lies off the die's edges")
        for edge in touched:
            key = (edge, ", ".join(sorted({shape[0] for shape in def_shapes})))
            by_edge[key] = by_edge.get(key, 0) + 1
    notes.append("signal pins by edge and layer: " +
                 "; ".join(f"{edge} {layers} {count}" for (edge, layers), count in sorted(by_edge.items())))

    # Every layer that carries the level's wires is closed in the abstract
    routing = {layer for layer in layout["wired_layers"] if re.fullmatch(r"Metal\d|TopMetal\d", layer)}
    unblocked = sorted(routing - macro["obstructions"])
    if unblocked:
        problems.append(f"{lef_name}: wired layers {' '.join(unblocked)} are not obstructed")
    notes.append(f"obstructions on {' '.join(sorted(macro['obstructions'])) or 'no layer'}, "
                 f"wires on {' '.join(sorted(routing)) or 'no layer'}")
    return problems


# Timing of the top on the block's views against flat

def run_timer(arguments, analysis, sdc, corner, libraries, report):
    handoff = arguments.handoff
    top, block = arguments.top, arguments.block
    block_lef = f"{handoff}/{block}/{block}.lef"
    environment = dict(os.environ)
    environment.update({
        "VIEWS_ANALYSIS": analysis,
        "VIEWS_CORNER": corner,
        "VIEWS_TOP": top,
        "VIEWS_BLOCK_INSTANCES": " ".join(arguments.instances),
        "VIEWS_SDC": sdc,
        "VIEWS_BLOCK_SDC": arguments.block_sdc,
        "VIEWS_EXCEPTIONS_MARKER": arguments.marker,
        "VIEWS_TOP_SPEF": f"{handoff}/{top}/{top}_{corner}.spef",
        "VIEWS_BLOCK_SPEF": f"{handoff}/{block}/{block}_{corner}.spef",
        "VIEWS_REPORT": report,
    })
    if analysis == "abstract":
        environment["VIEWS_LEFS"] = " ".join(arguments.lef + [block_lef])
        environment["VIEWS_LIBS"] = " ".join(libraries + [f"{handoff}/{block}/{block}_{corner}.lib"])
        environment["VIEWS_TOP_LAYOUT"] = arguments.top_layout
    else:
        environment["VIEWS_LEFS"] = " ".join(arguments.lef + arguments.block_lef)
        environment["VIEWS_LIBS"] = " ".join(libraries + arguments.block_libs[corner])
        environment["VIEWS_TOP_NETLIST"] = f"{handoff}/{top}/{top}_physical.v"
        environment["VIEWS_BLOCK_NETLIST"] = f"{handoff}/{block}/{block}_physical.v"
    log = report.replace(".tsv", ".log")
    command = arguments.timer.split() + ["scripts/check_views.tcl"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"timing {analysis} {report}: timed out after {arguments.time_limit} s, see {log}")
        except OSError as error:
            raise Failure(f"timing {analysis}: cannot run {command[0]}: {error.strerror}")
    text = read_text(log)
    if status != 0 or not os.path.exists(report):
        errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
        raise Failure(f"timing {analysis}: exit {status}, {errors[0] if errors else 'no report'}, see {log}")

    # A constraint or parasitics that match nothing would leave paths timed kindly
    unmatched = [line for line in text.splitlines()
                 if re.search(r"\[WARNING STA-\d+\] .*(not found|does nothing|not joined to their drivers)", line)]
    if unmatched:
        raise Failure(f"timing {analysis}, {log}: {len(unmatched)} warnings of unmatched names, "
                      f"first: {unmatched[0]}")
    return read_slacks(report)


def read_slacks(path):
    worst = {}
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 6:
            slack = None if fields[4] == "none" else float(fields[4])
            worst[tuple(fields[1:4])] = (slack, fields[5])
        elif fields[0] == "pin" and len(fields) == 5:
            pins[(fields[2], fields[1])] = tuple(float_or_none(value) for value in fields[3:5])
        elif fields[0] == "unannotated" and len(fields) == 2:
            raise Failure(f"{path}: driver {fields[1]} has no parasitics")
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    if not worst:
        raise Failure(f"{path}: no worst slacks")
    return worst, pins


def float_or_none(value):
    try:
        number = float(value)
    except ValueError:
        return None
    return number if math.isfinite(number) and abs(number) < 1e6 else None


def compare_worst(label, abstract_worst, flat_worst, problems, table):
    if set(abstract_worst) != set(flat_worst):
        problems.append(f"{label}: the two timings name different clocks")
    for key in sorted(set(abstract_worst) & set(flat_worst)):
        clock, check, scope = key
        (abstract_slack, abstract_end), (flat_slack, flat_end) = abstract_worst[key], flat_worst[key]
        if abstract_slack is None and flat_slack is None:
            continue
        if abstract_slack is None or flat_slack is None:
            problems.append(f"{label} {clock} {check} into the {scope}: paths in one timing only")
            continue
        difference = abstract_slack - flat_slack
        table.append((label, clock, check, scope, abstract_slack, flat_slack, difference))
        if abs(difference) > SLACK_TOLERANCE_NS:
            problems.append(f"{label} {clock} {check} into the {scope}: {abstract_slack:.3f} ns on the views "
                            f"({abstract_end}), {flat_slack:.3f} ns flat ({flat_end})")


def compare_endpoints(label, abstract_pins, flat_pins, problems, notes):
    """The top's worst endpoints, and every block pin by clock."""
    for index, check in ((0, "setup"), (1, "hold")):
        common = [key for key in abstract_pins if key in flat_pins
                  and abstract_pins[key][index] is not None and flat_pins[key][index] is not None]
        common.sort(key=lambda key: flat_pins[key][index])
        compared = common[:ENDPOINT_COUNT] + [key for key in common[ENDPOINT_COUNT:] if key[1] != "all"]
        if not compared:
            problems.append(f"{label} {check}: no endpoint timed in both")
            continue
        differences = [(abs(abstract_pins[key][index] - flat_pins[key][index]), key) for key in compared]
        largest, largest_key = max(differences)
        notes.append(f"{label} {check}: {len(compared)} endpoints, largest difference "
                     f"{largest * 1000:.1f} ps at {endpoint_name(largest_key)}")
        outside = [key for difference, key in differences if difference > SLACK_TOLERANCE_NS]
        for key in outside[:5]:
            problems.append(f"{label} {check} at {endpoint_name(key)}: {abstract_pins[key][index]:.3f} ns "
                            f"on the views, {flat_pins[key][index]:.3f} ns flat")
        if len(outside) > 5:
            problems.append(f"{label} {check}: {len(outside) - 5} more endpoints differ by more than "
                            f"{SLACK_TOLERANCE_NS * 1000:.0f} ps")


def endpoint_name(key):
    pin, clock = key
    return pin if clock == "all" else f"{pin} ({clock})"


def check_timing(arguments):
    problems = []
    notes = [f"tolerance {SLACK_TOLERANCE_NS * 1000:.0f} ps on worst slacks and on each endpoint; "
             "port delays on the ideal clock, so slacks are for this comparison only"]
    os.makedirs(arguments.report_dir, exist_ok=True)
    table = []
    for mode_item in arguments.mode:
        mode, _, sdc = mode_item.partition("=")
        for corner_item in arguments.corner:
            corner, _, libraries = corner_item.partition("=")
            libraries = [path for path in libraries.split(",") if path]
            results = {}
            for analysis in ("abstract", "flat"):
                report = os.path.join(arguments.report_dir, f"{analysis}_{mode}_{corner}.tsv")
                if os.path.exists(report):
                    os.remove(report)
                results[analysis] = run_timer(arguments, analysis, sdc, corner, libraries, report)
            label = f"{mode} {corner}"
            compare_worst(label, results["abstract"][0], results["flat"][0], problems, table)
            compare_endpoints(label, results["abstract"][1], results["flat"][1], problems, notes)
    notes.append("mode  corner           clock    check scope  views ns  flat ns  difference ps")
    for label, clock, check, scope, abstract_slack, flat_slack, difference in table:
        mode, corner = label.split()
        notes.append(f"{mode:5} {corner:16} {clock:8} {check:5} {scope:5} {abstract_slack:9.3f} "
                     f"{flat_slack:8.3f} {difference * 1000:10.1f}")
    return problems, notes


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("--level", required=True)
    ports.add_argument("--rtl", required=True)
    ports.add_argument("--def", dest="layout", required=True)
    ports.add_argument("--cell-lef", required=True)
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--physical-netlist", required=True)
    ports.add_argument("--lef", required=True)
    ports.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")

    timing = commands.add_parser("timing")
    timing.add_argument("--top", required=True)
    timing.add_argument("--block", required=True)
    timing.add_argument("--instances", nargs="+", required=True)
    timing.add_argument("--handoff", required=True)
    timing.add_argument("--top-layout", required=True)
    timing.add_argument("--timer", required=True)
    timing.add_argument("--lef", nargs="+", required=True)
    timing.add_argument("--block-lef", nargs="*", default=[])
    timing.add_argument("--corner", action="append", required=True, help="CORNER=LIB,LIB..")
    timing.add_argument("--block-lib", action="append", default=[], help="CORNER=LIB,LIB..")
    timing.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    timing.add_argument("--block-sdc", required=True)
    timing.add_argument("--marker", default="# Hit FIFO crossings")
    timing.add_argument("--report-dir", required=True)
    timing.add_argument("--time-limit", type=int, default=1200)
    arguments = parser.parse_args()

    if arguments.command == "ports":
        name = f"check views {arguments.level}"
    else:
        name = f"check views {arguments.top} timing"
    try:
        if arguments.command == "ports":
            problems, notes = check_ports(arguments)
        else:
            arguments.block_libs = {}
            for item in arguments.block_lib:
                corner, _, libraries = item.partition("=")
                arguments.block_libs[corner] = [path for path in libraries.split(",") if path]
            missing = [item.partition("=")[0] for item in arguments.corner
                       if item.partition("=")[0] not in arguments.block_libs]
            if missing:
                raise Failure(f"no --block-lib for {' '.join(missing)}")
            problems, notes = check_timing(arguments)
    except Failure as failure:
        print(f"{name}: FAIL ({failure})")
        return 1
    for note in notes:
        print(f"{name}: {note}")
    for problem in problems:
        print(f"{name}: {problem}")
    if problems:
        print(f"{name}: FAIL ({len(problems)} difference{'' if len(problems) == 1 else 's'})")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
