#!/usr/bin/env python3
"""Pin tables of one level for the integration notes, by edge.

  pin_table.py --level cdu_top --def build/flow/cdu_top/final.def
               --lef build/flow/cdu_partition/cdu_partition.lef --lef CELLS.lef [--lef ...]
               --sdc func=TIMING/func/slow_1p08V_125C/effective.sdc --sdc shift=...
               [--partition-def build/flow/cdu_partition/final.def]
               --source "layout top-39, sign-off run signoff-5" --out doc/generated

Writes pins_LEVEL.rst (signal pins, buses in one row), supply_LEVEL.rst
(supply pin shapes) and outline_LEVEL.rst (die and placed macros). Budgets come from the constraints as the sign-off run
wrote them back (effective.sdc of each mode). The register that a port meets
is traced through buffers and inverters in the DEF's netlist; at the top a
partition pin is followed into the partition's DEF.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

EDGES = ["north", "east", "south", "west"]

# Cells a signal passes through unchanged, with input and output pin
PASS_THROUGH = [("sg13g2_buf_*", "A", "X"), ("sg13g2_inv_*", "A", "Y")]
IGNORED = ["sg13g2_antennanp", "sg13g2_fill_*", "sg13g2_decap_*"]
SEQUENTIAL = ["sg13g2_*df*", "sg13g2_*lgcp*"]
TIES = ["sg13g2_tie*"]


class Failure(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(paths):
    """{macro name: Macro} of every LEF given."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif pin is not None and key == "DIRECTION":
                pin.direction = words[1]
            elif pin is not None and key == "USE":
                pin.use = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                pin.shapes.append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin.name:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


# DEF

class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_nets = {}


def unescape(name):
    return name.replace("\\", "")


def orient_point(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path, nets=True):
    """Components, pins with their shapes in microns, and the connections of each net."""
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    section = None
    statement = []
    skipping = False
    with handle:
        for line in handle:
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / design.units for word in words if re.match(r"^-?\d+$", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and nets):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            if section == "NETS":
                statement.extend(words)
                if "+" in statement or statement[-1] == ";":
                    add_net(design, statement)
                    skipping = statement[-1] != ";"
                    statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(design, statement)
            elif section == "PINS":
                add_pin(design, statement)
            statement = []
    if not design.components and not design.pins:
        raise Failure(f"{path} holds no components and no pins")
    return design


def add_component(design, words):
    name, master = unescape(words[1]), words[2]
    location, orientation, status = None, "N", None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            location = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units)
            orientation = words[index + 5]
            status = word
    design.components[name] = (master, location, orientation, status)


def add_pin(design, words):
    name = unescape(words[1])
    pin = {"net": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    location, orientation = (0.0, 0.0), "N"
    local = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [float(value) / design.units for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
            local.append((words[index + 1], *numbers))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            location = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units)
            orientation = words[index + 5]
        index += 1
    for layer, x0, y0, x1, y1 in local:
        corners = [orient_point(x, y, orientation) for x, y in ((x0, y0), (x1, y1))]
        xs = [x + location[0] for x, _ in corners]
        ys = [y + location[1] for _, y in corners]
        pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    design.pins[name] = pin


def add_net(design, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "(":
            owner, terminal = unescape(words[index + 1]), unescape(words[index + 2])
            if owner == "PIN":
                design.pin_nets[terminal] = name
            else:
                connections.append((owner, terminal))
            index += 4
        else:
            index += 1
    design.nets[name] = connections


# Netlist tracing

def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def register_name(instance):
    """Instance name as the RTL names the register: no synthesis suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    """Connectivity of one DEF with pin directions from the LEF views."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design.nets.items():
            for owner, terminal in connections:
                self.net_of[(owner, terminal)] = net
        missing = sorted({design.components[owner][0] for owner, _ in self.net_of
                          if owner in design.components and design.components[owner][0] not in macros})
        if missing:
            raise Failure(f"no LEF view of {', '.join(missing)}")

    def master(self, instance):
        return self.design.components[instance][0]

    def direction(self, instance, terminal):
        pin = self.macros[self.master(instance)].pins.get(terminal)
        if pin is None:
            raise Failure(f"{instance} ({self.master(instance)}) has no pin {terminal}")
        return pin.direction

    def outputs(self, instance):
        macro = self.macros[self.master(instance)]
        return [name for name, pin in macro.pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]

    def inputs(self, instance):
        macro = self.macros[self.master(instance)]
        return [name for name, pin in macro.pins.items() if pin.direction == "INPUT" and pin.use == "SIGNAL"]

    def loads(self, port, depth_limit=12):
        """Pins that an input port reaches: [(instance, pin, through logic)].

        A clock is followed through clock gates as well, so that its
        registers are counted behind them.
        """
        net = self.design.pin_nets.get(port)
        if net is None:
            return []
        found = []
        queue = [(net, False, 0)]
        seen = set()
        while queue:
            net, logic, depth = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, terminal in self.design.nets.get(net, []):
                master = self.master(instance)
                if matches(master, IGNORED) or self.direction(instance, terminal) != "INPUT":
                    continue
                passage = [entry for entry in PASS_THROUGH if fnmatch.fnmatchcase(master, entry[0])]
                if passage and terminal == passage[0][1]:
                    following = self.net_of.get((instance, passage[0][2]))
                    if following:
                        queue.append((following, logic, depth))
                elif not master.startswith("sg13g2_"):
                    found.append((instance, terminal, logic))
                elif matches(master, SEQUENTIAL):
                    found.append((instance, terminal, logic))
                    if terminal == "CLK" and matches(master, ["sg13g2_*lgcp*"]):
                        following = self.net_of.get((instance, "GCLK"))
                        if following:
                            queue.append((following, logic, depth))
                elif depth < depth_limit:
                    for output in self.outputs(instance):
                        following = self.net_of.get((instance, output))
                        if following:
                            queue.append((following, True, depth + 1))
        return found

    def drivers(self, port, depth_limit=12):
        """Pins that drive an output port: [(instance, pin, through logic)]."""
        net = self.design.pin_nets.get(port)
        if net is None:
            return []
        found = []
        queue = [(net, False, 0)]
        seen = set()
        while queue:
            net, logic, depth = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, terminal in self.design.nets.get(net, []):
                master = self.master(instance)
                if matches(master, IGNORED) or self.direction(instance, terminal) != "OUTPUT":
                    continue
                passage = [entry for entry in PASS_THROUGH if fnmatch.fnmatchcase(master, entry[0])]
                if passage and terminal == passage[0][2]:
                    previous = self.net_of.get((instance, passage[0][1]))
                    if previous:
                        queue.append((previous, logic, depth))
                elif matches(master, TIES) or matches(master, SEQUENTIAL) or not master.startswith("sg13g2_"):
                    found.append((instance, terminal, logic))
                elif depth < depth_limit:
                    for source in self.inputs(instance):
                        previous = self.net_of.get((instance, source))
                        if previous:
                            queue.append((previous, True, depth + 1))
        return found


# Constraints as written back by the timer

SDC_PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
SDC_CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def read_effective_sdc(path):
    """Per port: input/output max delay and clock, clock periods, bounds and case values."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = text.replace("\\\n", " ")
    facts = {"delay": {}, "period": {}, "max_delay": {}, "case": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        ports = SDC_PORTS.findall(line)
        if command in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = SDC_CLOCK.search(line)
            if not clock or len(ports) != 1:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            kind = "in" if command == "set_input_delay" else "out"
            facts["delay"][ports[0]] = (kind, clock.group(1), float(words[1]))
        elif command == "create_clock":
            facts["period"][ports[0]] = float(words[words.index("-period") + 1])
        elif command == "set_max_delay":
            for port in ports:
                facts["max_delay"][port] = float(words[-1])
        elif command == "set_case_analysis":
            facts["case"][ports[0]] = words[1]
    if not facts["period"]:
        raise Failure(f"{path} creates no clock")
    return facts


# Rows

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(box, die):
    layer, x0, y0, x1, y1 = box
    tolerance = 0.01
    if abs(y1 - die[3]) < tolerance:
        return "north", (x0 + x1) / 2
    if abs(y0 - die[1]) < tolerance:
        return "south", (x0 + x1) / 2
    if abs(x0 - die[0]) < tolerance:
        return "west", (y0 + y1) / 2
    if abs(x1 - die[2]) < tolerance:
        return "east", (y0 + y1) / 2
    raise Failure(f"pin shape {box} lies on no die edge")


def budget_text(port, modes):
    """Clock and budget of one port bit from the constraints of each mode."""
    func, shift = modes.get("func"), modes.get("shift")
    if port in func["period"]:
        periods = [f"{func['period'][port]:.2f} ns"]
        if shift and port in shift["period"] and shift["period"][port] != func["period"][port]:
            periods.append(f"{shift['period'][port]:.2f} ns in shift")
        return "clock, " + ", ".join(periods)
    if port in func["case"]:
        values = [f"{func['case'][port]} in func"]
        if shift and port in shift["case"]:
            values.append(f"{shift['case'][port]} in shift")
        return "static, " + ", ".join(values)
    if port in func["max_delay"] and port not in func["delay"]:
        return f"asynchronous, {func['max_delay'][port]:.2f} ns at most"
    texts = []
    for mode in ("func", "shift"):
        facts = modes.get(mode)
        if facts and port in facts["delay"]:
            kind, clock, value = facts["delay"][port]
            texts.append((mode, clock, value, kind))
    if not texts:
        return None
    if len({(clock, value) for _, clock, value, _ in texts}) == 1:
        _, clock, value, kind = texts[0]
        return f"{clock}, {value:.2f} ns {kind}"
    return "; ".join(f"{clock}, {value:.2f} ns {kind} ({mode})" for mode, clock, value, kind in texts)


def pin_kind(netlist, instance, terminal):
    master = netlist.master(instance)
    if not master.startswith("sg13g2_"):
        return "clock" if "clk" in terminal.lower() else "data"
    if terminal == "CLK":
        return "gate clock" if matches(master, ["sg13g2_*lgcp*"]) else "clock"
    if terminal in ("RESET_B", "SET_B"):
        return "reset"
    if terminal == "SCE":
        return "scan enable"
    if terminal == "GATE":
        return "gate enable"
    if terminal == "SCD":
        return "scan data"
    return "data"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def common_prefix(names):
    """Shared instance prefix of a few register names, up to a dot."""
    prefix = os.path.commonprefix(names)
    return prefix[:prefix.rfind(".")] if "." in prefix else ""


def instance_list(names):
    """u_part0, u_part1, u_part2, u_part3 as u_part0 to u_part3."""
    names = sorted(names)
    split = [split_index(name) for name in names]
    if len(names) > 2 and len({base for base, _ in split}) == 1 and all(index is not None for _, index in split):
        indexes = [index for _, index in split]
        if indexes == list(range(indexes[0], indexes[0] + len(indexes))):
            return f"{names[0]} to {names[-1]}"
    return ", ".join(names)


def split_index(name):
    match = re.match(r"^(.*?)(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def describe_pins(netlist, pins, port, inner=None):
    """Text for the cells a port meets, a key that bus bits must share, and the bit index met."""
    if not pins:
        unread = netlist.design.pins[port]["direction"] == "INPUT"
        return ("unread", "unread", None) if unread else ("undriven", "undriven", None)
    inner = inner or {}
    kinds = collections.defaultdict(list)
    for instance, terminal, logic in pins:
        master = netlist.master(instance)
        if matches(master, TIES):
            kinds["tie"].append((instance, terminal, logic))
        elif master in inner and pin_kind(netlist, instance, terminal) == "data":
            kinds["block"].append((instance, terminal, logic))
        else:
            kinds[pin_kind(netlist, instance, terminal)].append((instance, terminal, logic))
    if kinds["tie"] and len(pins) == 1:
        return "tie cell", "tie cell", None
    texts = []
    index = None

    # A single pin of a hardened block is followed inside it
    blocks = kinds["block"]
    if len(blocks) == 1:
        instance, terminal, logic = blocks[0]
        text, index = inner[netlist.master(instance)](instance, terminal)
        texts.append(text)
    elif blocks:
        by_terminal = collections.defaultdict(set)
        for instance, terminal, _ in blocks:
            by_terminal[terminal].add(instance)
        texts += [f"{terminal} of {instance_list(instances)}" for terminal, instances in sorted(by_terminal.items())]

    # Scan chains: the head or tail flop, named in the chain table
    if kinds["scan data"] and not kinds["data"]:
        texts.append("first flop of its chain")
    if port.startswith("scan_out") and len(pins) == 1 and kinds["data"]:
        return "last flop of its chain", "chain tail", None

    data = kinds["data"]
    if data and len(data) <= 2:
        for instance, terminal, logic in data:
            master = netlist.master(instance)
            name = register_name(instance) if master.startswith("sg13g2_") else f"{instance}/{terminal}"
            base, bit = split_bit(name)
            if bit is not None:
                name, index = base + "[#]", bit
            if logic:
                name += " (through logic)"
            texts.append(name)
    elif data:
        units = sorted({unit_of(instance) for instance, _, _ in data})
        through = " through logic" if any(logic for _, _, logic in data) else ""
        texts.append(f"{plural(len(data), 'register input')} in {', '.join(units[:4])}"
                     + (" and more" if len(units) > 4 else "") + through)

    clocks = kinds["clock"]
    if clocks:
        flops = sum(1 for instance, _, _ in clocks if netlist.master(instance).startswith("sg13g2_"))
        gates = len(kinds["gate clock"])
        parts = []
        if flops:
            parts.append(plural(flops, "flop") + (f" ({gates} clock gates)" if gates else ""))
        others = collections.Counter(netlist.master(instance) for instance, _, _ in clocks
                                     if not netlist.master(instance).startswith("sg13g2_"))
        parts += [f"{plural(count, 'pin')} of {master}" for master, count in sorted(others.items())]
        texts.append("clock tree: " + ", ".join(parts))

    resets = kinds["reset"]
    if resets:
        direct = sorted({register_name(instance) for instance, _, logic in resets if not logic})
        rest = len(resets) - len(direct)
        if direct and len(direct) <= 3:
            prefix = common_prefix(direct)
            text = f"reset synchronizer {prefix}" if prefix and "reset_sync" in prefix else "reset of " + ", ".join(direct)
            if rest:
                text += f", and the reset of {plural(rest, 'flop')} through the test-mode bypass"
        else:
            text = f"reset of {plural(len(resets), 'flop')}"
        texts.append(text)

    if kinds["scan enable"]:
        texts.append(f"scan enable of {plural(len(kinds['scan enable']), 'cell')}")
    if kinds["gate enable"]:
        names = sorted({register_name(instance) for instance, _, _ in kinds["gate enable"]})
        if len(names) == 1 and not kinds["scan enable"] and len(texts) <= 1:
            texts.append("a clock-gate enable")
        else:
            texts.append(plural(len(names), "clock-gate enable"))
    text = "; ".join(texts)
    return text, text, index


def unit_of(instance):
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*(\[\d+\])?)[./]", instance)
    return match.group(1) if match else "(top)"


def format_index(name, low, high):
    return name.replace("[#]", f"[{high}:{low}]" if high != low else f"[{low}]")


def build_rows(design, netlist, geometry, modes, inner=None):
    """One row for each port or run of bus bits that share every column."""
    bits = []
    for port, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = geometry[port]
        edge, position = edge_of(shapes[0], design.die)
        layer = shapes[0][0]
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], pin["direction"].lower())
        budget = budget_text(port, modes)
        if budget is None:
            raise Failure(f"port {port} has no clock, budget, bound or case value in the constraints")
        traced = netlist.loads(port) if direction == "in" else netlist.drivers(port)
        text, key, index = describe_pins(netlist, traced, port, inner)
        base, bit = split_bit(port)
        bits.append({"base": base, "bit": bit, "edge": edge, "position": position, "layer": layer,
                     "direction": direction, "budget": budget, "text": text, "key": key, "index": index})

    rows = []
    groups = collections.defaultdict(list)
    for entry in bits:
        groups[entry["base"]].append(entry)
    for base, entries in groups.items():
        entries.sort(key=lambda entry: -1 if entry["bit"] is None else entry["bit"])
        run = []
        for entry in entries:
            if run and joins(run, entry):
                run.append(entry)
            else:
                if run:
                    rows.append(make_row(run))
                run = [entry]
        rows.append(make_row(run))
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low_position"]))
    return rows


def joins(run, entry):
    last = run[-1]
    if entry["bit"] is None or last["bit"] is None or entry["bit"] != last["bit"] + 1:
        return False
    for field in ("edge", "layer", "direction", "budget", "key"):
        if entry[field] != last[field]:
            return False
    if (entry["index"] is None) != (last["index"] is None):
        return False
    if entry["index"] is not None and entry["index"] - entry["bit"] != last["index"] - last["bit"]:
        return False
    return True


def make_row(run):
    first, last = run[0], run[-1]
    if first["bit"] is None:
        name = first["base"]
    elif len(run) == 1:
        name = f"{first['base']}[{first['bit']}]"
    else:
        name = f"{first['base']}[{last['bit']}:{first['bit']}]"
    positions = [entry["position"] for entry in run]
    if len(run) == 1:
        position = f"{positions[0]:.2f}"
    else:
        position = f"{min(positions):.2f} to {max(positions):.2f}"
    text = first["text"]
    if "[#]" in text:
        if first["index"] is not None:
            text = format_index(text, first["index"], last["index"])
        else:
            text = text.replace("[#]", "")
    return {"name": name, "direction": first["direction"], "width": len(run), "layer": first["layer"],
            "edge": first["edge"], "position": position, "low_position": min(positions),
            "budget": first["budget"], "register": text}


# Partition ports seen from inside, for the top's table

def inner_resolver(partition_design, partition_netlist):
    cache = {}

    def resolve(instance, terminal):
        if terminal not in cache:
            direction = partition_design.pins[terminal]["direction"]
            traced = partition_netlist.loads(terminal) if direction == "INPUT" else partition_netlist.drivers(terminal)
            cache[terminal] = describe_pins(partition_netlist, traced, terminal)
        text, _, index = cache[terminal]
        if "[#]" in text or "." in text.split(" ")[0]:
            return f"{instance}/{text}", index
        return f"{text} in {instance}", index
    return resolve


# Output

def write_pins(path, level, rows, source, generator_line):
    lines = [f".. {generator_line}", ""]
    for edge in EDGES:
        selected = [row for row in rows if row["edge"] == edge]
        if not selected:
            continue
        lines += [f".. list-table:: {level}, {edge} edge ({source})",
                  "   :header-rows: 1",
                  "   :widths: 22 6 6 9 18 22 30",
                  "",
                  "   * - Port",
                  "     - Dir.",
                  "     - Bits",
                  "     - Layer",
                  "     - Position (um)",
                  "     - Clock and budget",
                  "     - Meets"]
        for row in selected:
            lines += [f"   * - ``{row['name']}``",
                      f"     - {row['direction']}",
                      f"     - {row['width']}",
                      f"     - {row['layer']}",
                      f"     - {row['position']}",
                      f"     - {row['budget']}",
                      f"     - {literal_names(row['register'])}"]
        lines.append("")
    write(path, lines)


def literal_names(text):
    """Put instance names in literals, leave the words around them."""
    parts = []
    for piece in text.split("; "):
        words = piece.split(" ")
        parts.append(" ".join(literal(word) for word in words))
    return "; ".join(parts)


def literal(word):
    core = word.rstrip(",")
    if ("." in core or "/" in core or "[" in core or "_" in core) and core[0] != "(":
        return f"``{core}``" + word[len(core):]
    return word


def supply_rows(shapes_by_net):
    rows = []
    for net, shapes in sorted(shapes_by_net.items()):
        by_layer = collections.defaultdict(list)
        for shape in shapes:
            by_layer[shape[0]].append(shape[1:])
        for layer, boxes in sorted(by_layer.items()):
            widths = [round(min(x1 - x0, y1 - y0), 2) for x0, y0, x1, y1 in boxes]
            horizontal = sum(1 for x0, y0, x1, y1 in boxes if x1 - x0 > y1 - y0)
            orientation = "horizontal" if horizontal * 2 > len(boxes) else "vertical"
            centres = sorted(((y0 + y1) / 2 if orientation == "horizontal" else (x0 + x1) / 2)
                             for x0, y0, x1, y1 in boxes)
            centres = sorted(set(round(value, 2) for value in centres))
            steps = [round(b - a, 2) for a, b in zip(centres, centres[1:])]
            pitch = collections.Counter(steps).most_common(1)[0][0] if steps else None
            axis = "y" if orientation == "horizontal" else "x"
            rows.append({"net": net, "layer": layer, "count": len(boxes), "orientation": orientation,
                         "width": f"{min(widths):.2f}" if min(widths) == max(widths) else f"{min(widths):.2f} to {max(widths):.2f}",
                         "pitch": f"{pitch:.2f}" if pitch else "(one shape)",
                         "span": f"{axis} {centres[0]:.2f} to {centres[-1]:.2f}" if len(centres) > 1 else f"{axis} {centres[0]:.2f}"})
    return rows


def write_supply(path, level, rows, source, generator_line):
    lines = [f".. {generator_line}", "",
             f".. list-table:: {level}, supply pins ({source})",
             "   :header-rows: 1",
             "",
             "   * - Net",
             "     - Layer",
             "     - Shapes",
             "     - Direction",
             "     - Width (um)",
             "     - Pitch (um)",
             "     - Centres (um)"]
    for row in rows:
        lines += [f"   * - ``{row['net']}``",
                  f"     - {row['layer']}",
                  f"     - {row['count']}",
                  f"     - {row['orientation']}",
                  f"     - {row['width']}",
                  f"     - {row['pitch']}",
                  f"     - {row['span']}"]
    lines.append("")
    write(path, lines)


def write_outline(path, level, design, macros, source, generator_line):
    """Die and the placed macros and blocks, as the chip places the level."""
    x0, y0, x1, y1 = design.die
    rows = [[f"``{level}``", "(die)", f"{x0:.2f}, {y0:.2f}", "(none)", f"{x1 - x0:.2f} x {y1 - y0:.2f}"]]
    for name, (master, location, orientation, status) in sorted(design.components.items()):
        if master.startswith("sg13g2_"):
            continue
        width, height = macros[master].size if master in macros else (0.0, 0.0)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.append([f"``{name}``", f"``{master}``", f"{location[0]:.2f}, {location[1]:.2f}", orientation,
                     f"{width:.2f} x {height:.2f}"])
    lines = [f".. {generator_line}", "",
             f".. list-table:: {level}, die and placed macros ({source})",
             "   :header-rows: 1", "",
             "   * - Instance", "     - Master", "     - Origin (um)", "     - Orientation", "     - Size (um)"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    write(path, lines)


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEF views")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=effective.sdc, func required")
    parser.add_argument("--partition-def", help="the partition's DEF, to follow the top's partition pins inside")
    parser.add_argument("--source", required=True, help="layout and run that the table comes from, for its caption")
    parser.add_argument("--out", required=True, help="folder for pins_LEVEL.rst and supply_LEVEL.rst")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        modes = {}
        for entry in arguments.sdc:
            mode, _, path = entry.partition("=")
            modes[mode] = read_effective_sdc(path)
        if "func" not in modes:
            raise Failure("no func constraints given (--sdc func=...)")

        design = read_def(arguments.layout)
        if design.name != arguments.level:
            raise Failure(f"{arguments.layout} holds {design.name}, not {arguments.level}")
        netlist = Netlist(design, macros)

        # A hardened level's pins are taken from its LEF view, which the chip reads
        geometry = {port: pin["shapes"] for port, pin in design.pins.items()}
        if arguments.level in macros:
            view = macros[arguments.level]
            if set(view.pins) != set(design.pins):
                raise Failure(f"the LEF view of {arguments.level} and its DEF list different pins: "
                              f"{sorted(set(view.pins) ^ set(design.pins))[:6]}")
            geometry = {port: pin.shapes for port, pin in view.pins.items()}

        inner = None
        if arguments.partition_def:
            partition = read_def(arguments.partition_def)
            inner = {partition.name: inner_resolver(partition, Netlist(partition, macros))}

        rows = build_rows(design, netlist, geometry, modes, inner)
        supplies = {port: geometry[port] for port, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
        if not supplies:
            raise Failure(f"{arguments.level} has no supply pins")
    except Failure as error:
        print(f"pin_table {arguments.level}: FAIL ({error})", file=sys.stderr)
        return 1

    generator_line = (f"Generated by scripts/pin_table.py (make docs-tables) from the {arguments.level} "
                      f"DEF, LEF and sign-off constraints of {arguments.source}. Do not edit.")
    pins_path = os.path.join(arguments.out, f"pins_{arguments.level}.rst")
    supply_path = os.path.join(arguments.out, f"supply_{arguments.level}.rst")
    write_pins(pins_path, arguments.level, rows, arguments.source, generator_line)
    write_supply(supply_path, arguments.level, supply_rows(supplies), arguments.source, generator_line)
    write_outline(os.path.join(arguments.out, f"outline_{arguments.level}.rst"), arguments.level, design, macros,
                  arguments.source, generator_line)
    print(f"pin_table {arguments.level}: {len(rows)} rows for {sum(row['width'] for row in rows)} signal pins "
          f"in {pins_path}, {len(supplies)} supply nets in {supply_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
