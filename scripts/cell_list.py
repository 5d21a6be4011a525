#!/usr/bin/env python3
"""Restricted SG13G2 cell views and the excluded-cell report.

  cell_list.py views --out DIR [--kit DIR]
  cell_list.py check NETLIST [--top MODULE] [--clock PORT ...] [--report FILE] [--kit DIR]

The first writes the restricted Liberty of each corner and the restricted cell
LEF.  The second reads a Verilog netlist or a DEF and fails on any instance of
an excluded cell, and on any drive-1 buffer or inverter on a clock net.
"""

import argparse
import fnmatch
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

EXCLUDED = [
    ("sg13g2_nand4_*", "four-high stack"),
    ("sg13g2_nor4_*", "four-high stack"),
    ("sg13g2_and4_*", "four-high stack"),
    ("sg13g2_or4_*", "four-high stack"),
    ("sg13g2_dlygate*", "delay cell"),
    ("sg13g2_dlh*", "latch"),
    ("sg13g2_dll*", "latch"),
]

WEAK_CLOCK_CELLS = ["sg13g2_buf_1", "sg13g2_inv_1"]

# Cells a clock passes through, with the clock input and output
CLOCK_THROUGH = [
    ("sg13g2_buf_*", "A", "X"),
    ("sg13g2_inv_*", "A", "Y"),
    ("sg13g2_lgcp_*", "CLK", "GCLK"),
    ("sg13g2_slgcp_*", "CLK", "GCLK"),
]

DEFAULT_CLOCKS = ["clk_core", "clk_bx"]


def kit_folder(given):
    if given:
        return given
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("cell_list: PDK_ROOT is not set and --kit was not given")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")


def excluded_reason(cell):
    for pattern, reason in EXCLUDED:
        if fnmatch.fnmatchcase(cell, pattern):
            return reason
    return None


# Liberty

def liberty_cells(text):
    """Yield (name, start, end) of each top-level cell group."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        position = match.end() - 1
        while True:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        start = text.rfind("\n", 0, match.start()) + 1
        yield match.group(1), start, position + 1


def restrict_liberty(source, target):
    with open(source) as handle:
        text = handle.read()
    kept, removed = [], []
    pieces, last = [], 0
    for name, start, end in liberty_cells(text):
        if excluded_reason(name):
            pieces.append(text[last:start])
            last = end
            if last < len(text) and text[last] == "\n":
                last += 1
            removed.append(name)
        else:
            kept.append(name)
    pieces.append(text[last:])
    if not kept:
        sys.exit(f"cell_list: no cell found in {source}")
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return kept, removed


def liberty_pin_directions(path):
    """Map cell -> {pin: direction} from a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    directions = {}
    for name, start, end in liberty_cells(text):
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            tail = body[pin.end():pin.end() + 400]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", tail)
            if direction:
                pins[pin.group(1)] = direction.group(1)
        directions[name] = pins
    return directions


# LEF

def restrict_lef(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    output, removed, kept = [], [], []
    skipping = None
    for line in lines:
        words = line.split()
        if skipping:
            if len(words) == 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        if len(words) >= 2 and line.startswith("MACRO"):
            if excluded_reason(words[1]):
                skipping = words[1]
                removed.append(words[1])
                continue
            kept.append(words[1])
        output.append(line)
    if skipping:
        sys.exit(f"cell_list: {source} ends inside MACRO {skipping}")
    with open(target, "w") as handle:
        handle.writelines(output)
    return kept, removed


def write_views(arguments):
    kit = kit_folder(arguments.kit)
    os.makedirs(arguments.out, exist_ok=True)
    summary = []
    for corner in CORNERS:
        source = os.path.join(kit, "lib", f"sg13g2_stdcell_{corner}.lib")
        target = os.path.join(arguments.out, f"sg13g2_stdcell_{corner}.lib")
        kept, removed = restrict_liberty(source, target)
        summary.append(f"liberty {corner}: {len(kept)} kept, {len(removed)} removed")
    lef_kept, lef_removed = restrict_lef(os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
                                         os.path.join(arguments.out, "sg13g2_stdcell.lef"))
    summary.append(f"lef: {len(lef_kept)} kept, {len(lef_removed)} removed")
    with open(os.path.join(arguments.out, "excluded_cells.txt"), "w") as handle:
        for name in sorted(lef_removed):
            handle.write(f"{name} {excluded_reason(name).replace(' ', '_')}\n")
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.write(" ".join(sorted(lef_removed)) + "\n")
    print("\n".join(summary))
    return 0


# Verilog netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>\(\*|\*\)|[()\[\]{},;:.#=@!~&|^+\-*/?<>'])
""", re.S | re.X)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append(value)
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def skip_group(items, index, opening, closing):
    depth = 0
    while True:
        if items[index] == opening:
            depth += 1
        elif items[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def read_range(items, index):
    """Read '[a:b]' at index; return (msb, lsb, next index)."""
    msb = int(items[index + 1])
    if items[index + 2] == ":":
        lsb = int(items[index + 3])
        return msb, lsb, index + 5
    return msb, msb, index + 3


def parse_verilog(text):
    items = tokens(text)
    modules = {}
    index = 0
    module = None
    while index < len(items):
        word = items[index]
        if word == "(*":
            index = items.index("*)", index) + 1
            continue
        if word == "module":
            module = Module(items[index + 1])
            modules[module.name] = module
            index += 2
            if items[index] == "#":
                index = skip_group(items, index + 1, "(", ")")
            if items[index] == "(":
                end = skip_group(items, index, "(", ")")
                header = items[index + 1:end - 1]
                index = end
                direction, width = None, None
                position = 0
                while position < len(header):
                    entry = header[position]
                    if entry in ("input", "output", "inout"):
                        direction, width = entry, None
                    elif entry == "[":
                        msb, lsb, position = read_range(header, position)
                        width = (msb, lsb)
                        continue
                    elif entry in ("wire", "logic", "reg", "signed", ","):
                        pass
                    else:
                        module.ports.append(entry)
                        if direction:
                            module.directions[entry] = direction
                            module.widths[entry] = width
                    position += 1
            index += 1
            continue
        if module is None:
            index += 1
            continue
        if word == "endmodule":
            module = None
            index += 1
            continue
        if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            end = items.index(";", index)
            statement = items[index + 1:end]
            width = None
            position = 0
            while position < len(statement):
                entry = statement[position]
                if entry == "[":
                    msb, lsb, position = read_range(statement, position)
                    width = (msb, lsb)
                    continue
                if entry not in (",", "wire", "reg", "logic", "signed"):
                    if entry == "=":
                        break
                    module.widths[entry] = width
                    if word in ("input", "output", "inout"):
                        module.directions[entry] = word
                position += 1
            index = end + 1
            continue
        if word == "assign":
            end = items.index(";", index)
            statement = items[index + 1:end]
            equal = statement.index("=")
            module.assigns.append((statement[:equal], statement[equal + 1:]))
            index = end + 1
            continue
        if word in ("parameter", "localparam", "genvar", "timeunit", "timeprecision"):
            index = items.index(";", index) + 1
            continue
        # An instance: CELL [#(...)] NAME ( connections );
        cell = word
        index += 1
        if items[index] == "#":
            index = skip_group(items, index + 1, "(", ")")
        name = items[index]
        index += 1
        if items[index] == "[":
            index = skip_group(items, index, "[", "]")
        end = skip_group(items, index, "(", ")")
        body = items[index + 1:end - 1]
        index = end
        if items[index] == ";":
            index += 1
        connections = {}
        position = 0
        ordinal = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                close = skip_group(body, position + 2, "(", ")")
                connections[pin] = body[position + 3:close - 1]
                position = close
            elif body[position] == ",":
                position += 1
            else:
                # Connection by order
                close = position
                depth = 0
                while close < len(body) and not (depth == 0 and body[close] == ","):
                    depth += body[close] in "({[" and 1 or 0
                    depth -= body[close] in ")}]" and 1 or 0
                    close += 1
                connections[ordinal] = body[position:close]
                ordinal += 1
                position = close
        module.instances.append((cell, name, connections))
    return modules


def expression_bits(module, expression):
    """Expand a connection expression into net bit names (None for constants)."""
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        depth = 0
        for item in expression[1:-1]:
            if item in "{[":
                depth += 1
            elif item in "}]":
                depth -= 1
            if item == "," and depth == 0:
                bits.extend(expression_bits(module, part))
                part = []
            else:
                part.append(item)
        bits.extend(expression_bits(module, part))
        return bits
    first = expression[0]
    if re.match(r"\d", first):
        size = re.match(r"(\d+)'", first)
        return [None] * (int(size.group(1)) if size else 1)
    if len(expression) == 1:
        width = module.widths.get(first)
        if width is None:
            return [first]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{first}[{bit}]" for bit in range(msb, lsb + step, step)]
    if expression[1] == "[":
        msb, lsb, _ = read_range(expression, 1)
        if msb == lsb and expression[3] == "]":
            return [f"{first}[{msb}]"]
        step = -1 if msb >= lsb else 1
        return [f"{first}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [" ".join(expression)]


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Graph:
    """Flat connectivity: net -> list of (instance, cell, pin)."""

    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def add_pin(self, net, instance, cell, pin):
        self.pins.setdefault(net, []).append((instance, cell, pin))


def flatten(modules, top):
    graph = Graph()

    def walk(module, prefix, bindings):
        def net_name(bit):
            if bit is None:
                return None
            if bit in bindings:
                return bindings[bit]
            return prefix + bit

        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                if target is not None and source is not None:
                    graph.join(net_name(target), net_name(source))
        for cell, name, connections in module.instances:
            instance = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, expression in connections.items():
                    port = child.ports[pin] if isinstance(pin, int) else pin
                    for port_bit, bit in zip(port_bits(child, port), expression_bits(module, expression)):
                        if bit is not None:
                            child_bindings[port_bit] = net_name(bit)
                walk(child, instance + "/", child_bindings)
            else:
                graph.cells[instance] = cell
                for pin, expression in connections.items():
                    bits = expression_bits(module, expression)
                    if len(bits) == 1 and bits[0] is not None:
                        graph.add_pin(net_name(bits[0]), instance, cell, pin)
                    else:
                        for offset, bit in enumerate(bits):
                            if bit is not None:
                                graph.add_pin(net_name(bit), instance, cell, f"{pin}[{len(bits) - 1 - offset}]")

    walk(modules[top], "", {})
    merged = {}
    for net, pins in graph.pins.items():
        merged.setdefault(graph.find(net), []).extend(pins)
    graph.pins = merged
    graph.roots = {port: graph.find(port) for port in modules[top].ports}
    return graph


def pick_top(modules, top):
    if top:
        if top not in modules:
            sys.exit(f"cell_list: module {top} is not in the netlist")
        return top
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"cell_list: give --top, the netlist has tops {' '.join(sorted(tops))}")
    return tops[0]


# DEF reader

def read_def(path):
    graph = Graph()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                graph.cells[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                net = statement[1]
                position = 2
                while position < len(statement) and statement[position] != ";":
                    if statement[position] == "(":
                        instance, pin = statement[position + 1], statement[position + 2]
                        if instance == "PIN":
                            graph.alias[pin] = net
                        else:
                            graph.add_pin(net, instance, graph.cells.get(instance, "?"), pin)
                        position += 4
                    elif statement[position] == "+":
                        break
                    else:
                        position += 1
            statement = []
    graph.roots = dict(graph.alias)
    graph.alias = {}
    return graph


# Check

def through(cell):
    for pattern, clock_in, clock_out in CLOCK_THROUGH:
        if fnmatch.fnmatchcase(cell, pattern):
            return clock_in, clock_out
    return None


def check(arguments):
    kit = kit_folder(arguments.kit)
    path = arguments.netlist
    if not os.path.isfile(path):
        print(f"cell_list: {path} not found", file=sys.stderr)
        return 2
    kind = "def" if path.endswith(".def") else "verilog"
    if kind == "def":
        graph = read_def(path)
        top = "(def)"
    else:
        with open(path) as handle:
            modules = parse_verilog(handle.read())
        top = pick_top(modules, arguments.top)
        graph = flatten(modules, top)

    directions = liberty_pin_directions(os.path.join(kit, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))

    excluded = sorted((instance, cell, excluded_reason(cell))
                      for instance, cell in graph.cells.items() if excluded_reason(cell))

    # Clock nets from the clock ports through buffers, inverters and clock gates
    clock_ports = arguments.clock or DEFAULT_CLOCKS
    missing = [port for port in clock_ports if port not in graph.roots]
    clock_nets = {}
    queue = [(graph.roots[port], port) for port in clock_ports if port in graph.roots]
    while queue:
        net, root = queue.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = root
        for instance, cell, pin in graph.pins.get(net, []):
            passage = through(cell)
            if not passage or pin != passage[0]:
                continue
            queue.extend((output_net, root) for output_net in output_nets(graph, instance, passage[1]))

    weak = {}
    for net, root in sorted(clock_nets.items()):
        for instance, cell, pin in graph.pins.get(net, []):
            if cell in WEAK_CLOCK_CELLS and instance not in weak:
                weak[instance] = (instance, cell, pin, net, root)
    weak = sorted(weak.values())

    unknown = sorted({cell for cell in graph.cells.values()
                      if cell.startswith("sg13g2_") and cell not in directions})

    cells = list(graph.cells.values())
    buffers = sum(1 for cell in cells if fnmatch.fnmatchcase(cell, "sg13g2_buf_*"))
    ties = sum(1 for cell in cells if fnmatch.fnmatchcase(cell, "sg13g2_tie*"))
    flops = sum(1 for cell in cells if fnmatch.fnmatchcase(cell, "sg13g2_*df*"))
    blocks = sum(1 for cell in cells if not cell.startswith("sg13g2_"))
    lines = [
        f"excluded-cell report: {path} ({kind}, top {top})",
        f"instances: {len(graph.cells)} ({len(graph.cells) - buffers - ties} without buffers and ties, "
        f"{buffers} buffers, {ties} ties, {flops} flops, {blocks} macros)",
        f"clock ports: {' '.join(clock_ports)}",
        f"clock nets traced: {len(clock_nets)}",
        f"excluded instances: {len(excluded)}",
        f"drive-1 cells on clock nets: {len(weak)}",
    ]
    for instance, cell, reason in excluded:
        lines.append(f"EXCLUDED {instance} {cell} ({reason})")
    for instance, cell, pin, net, root in weak:
        lines.append(f"WEAK_CLOCK {instance} {cell} pin {pin} on net {net} (clock {root})")
    for port in missing:
        lines.append(f"MISSING_CLOCK_PORT {port}")
    for cell in unknown:
        lines.append(f"UNKNOWN_CELL {cell}")
    failed = bool(excluded or weak or missing or unknown or not graph.cells)
    lines.append(f"result: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text if failed or arguments.verbose else "\n".join(lines[:6] + lines[-1:]) + "\n")
    return 1 if failed else 0


def output_nets(graph, instance, pin):
    index = graph.outputs if hasattr(graph, "outputs") else None
    if index is None:
        index = {}
        for net, pins in graph.pins.items():
            for owner, _, owner_pin in pins:
                index.setdefault((owner, owner_pin), []).append(net)
        graph.outputs = index
    return index.get((instance, pin), [])


def main():
    parser = argparse.ArgumentParser(description="Restricted SG13G2 views and the excluded-cell report")
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="write the restricted Liberty and LEF")
    views.add_argument("--out", required=True)
    views.add_argument("--kit")
    checker = commands.add_parser("check", help="report excluded cells in a netlist or DEF")
    checker.add_argument("netlist")
    checker.add_argument("--top")
    checker.add_argument("--clock", action="append")
    checker.add_argument("--report")
    checker.add_argument("--kit")
    checker.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "views":
        return write_views(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
