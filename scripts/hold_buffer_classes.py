#!/usr/bin/env python3
"""Hold buffers of placed or routed DEFs by the path they sit on.

  hold_buffer_classes.py --def LEVEL=FINAL.def [--def LEVEL=FINAL.def ...]
      --lef CELLS.lef [--lef MACRO.lef ...] [--prefix hold] [--out TABLE] [--detail TSV]

A hold buffer is a cell whose instance name starts with the prefix, which the
router's hold repair gives every buffer it inserts. Each one is traced through
the netlist: back through buffers and inverters to its source (the first
driver that is neither) and forward through them to its sinks (every load that
is not a buffer, an inverter or an antenna diode). Its class is the first that applies:

  hit inputs  the source is a hit_valid or hit_data port
  scan        the source is a scan_in port or a partition's scan_out pin, or a
              sink is a scan flop's SCD pin, a scan_out port or a partition's
              scan_in pin
  crossings   a sink is the D pin of a synchronizer's register (an instance
              path with a u_sync_* or u_reset_sync* part), or of a register
              clocked from another clock port than a register in the fan-in
              cone of the source
  other       the rest

A register's clock port is found by tracing its CLK pin back through
buffers, inverters and clock gates. Any buffer, net or clock that cannot be
traced this way fails the run, as does a DEF or LEF that cannot be read.
"""

import argparse
import re
import sys

NOT_CELL_AREA = {"SPACER", "WELLTAP"}
BUFFER = re.compile(r"sg13g2_buf_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
HIT_PORT = re.compile(r"hit_(valid|data)(\[\d+\])?$")
SYNCHRONIZER = re.compile(r"(^|[./])u_(sync|reset_sync)_")
SCAN_DATA_PIN = "SCD"
CLASSES = ["hit inputs", "scan", "crossings", "other"]
PORT = None


class Failure(Exception):
    pass


def read_lef(path, masters):
    name = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": None, "area": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;?", line.strip())
                if not match:
                    raise Failure(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                masters[name]["area"] = float(match.group(1)) * float(match.group(2))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {keyword} section")
    entries = [entry.split() for entry in match.group(2).split(";")]
    entries = [words for words in entries if words]
    for words in entries:
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: unparsed {keyword} entry: {' '.join(words)[:80]}")
    if len(entries) != int(match.group(1)):
        raise Failure(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(entries)}")
    return entries


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, masters):
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.masters = masters

        self.cells = {}
        for words in section(text, "COMPONENTS", path):
            if len(words) < 3:
                raise Failure(f"{path}: component {words[1]} has no master")
            name, master = unescape(words[1]), words[2]
            if master not in masters:
                raise Failure(f"{path}: {name}: master {master} is in no LEF given")
            if masters[master]["class"] is None or masters[master]["area"] is None:
                raise Failure(f"{master}: no CLASS or SIZE in its LEF")
            self.cells[name] = master

        self.ports = {}
        for words in section(text, "PINS", path):
            if "DIRECTION" not in words:
                raise Failure(f"{path}: pin {words[1]} has no direction")
            self.ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]

        # Connections of each net up to its first option, and its driver
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for words in section(text, "NETS", path):
            net = unescape(words[1])
            end = words.index("+") if "+" in words else len(words)
            connections = words[2:end]
            if len(connections) % 4:
                raise Failure(f"{path}: unparsed connections of net {net}")
            self.loads[net] = []
            for at in range(0, len(connections), 4):
                opening, owner, pin, closing = connections[at:at + 4]
                if opening != "(" or closing != ")" or owner == "*":
                    raise Failure(f"{path}: unparsed connection of net {net}: {' '.join(connections[at:at + 4])}")
                if owner == "PIN":
                    key = (PORT, unescape(pin))
                    direction = self.ports.get(key[1])
                    if direction is None:
                        raise Failure(f"{path}: net {net} names an unknown port {key[1]}")
                    drives = direction == "INPUT"
                else:
                    key = (unescape(owner), unescape(pin))
                    if key[0] not in self.cells:
                        raise Failure(f"{path}: net {net} names an unknown component {key[0]}")
                    direction = self.masters[self.cells[key[0]]]["pins"].get(key[1])
                    if direction is None:
                        raise Failure(f"{path}: net {net}: {self.cells[key[0]]} has no pin {key[1]} with a direction")
                    drives = direction == "OUTPUT"
                if direction not in ("INPUT", "OUTPUT"):
                    raise Failure(f"{path}: net {net} joins {key[0] or 'port'} {key[1]} of direction {direction}")
                self.net_of[key] = net
                if drives:
                    if net in self.driver:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.driver[net] = key
                else:
                    self.loads[net].append(key)
        self.clock_of_net = {}
        self.cone_of_net = {}

    def master(self, cell):
        return self.masters[self.cells[cell]]

    def is_block(self, cell):
        return self.master(cell)["class"][0] == "BLOCK"

    def is_gate(self, cell):
        return self.master(cell)["pins"].get("GCLK") == "OUTPUT"

    def is_register(self, cell):
        pins = self.master(cell)["pins"]
        return pins.get("CLK") == "INPUT" and not self.is_gate(cell) and not self.is_block(cell)

    def pins(self, cell, direction):
        return [pin for pin, way in self.master(cell)["pins"].items() if way == direction and (cell, pin) in self.net_of]

    def single(self, cell, direction):
        pins = self.pins(cell, direction)
        if len(pins) != 1:
            raise Failure(f"{cell} ({self.cells[cell]}) has {len(pins)} connected {direction.lower()} pins, not one")
        return self.net_of[(cell, pins[0])]

    def source(self, net):
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"buffer loop through net {net}")
            seen.add(net)
            if net not in self.driver:
                raise Failure(f"net {net} has no driver")
            cell, pin = self.driver[net]
            if cell is PORT or not REPEATER.match(self.cells[cell]):
                return cell, pin
            net = self.single(cell, "INPUT")

    def sinks(self, net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                raise Failure(f"buffer loop through net {net}")
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell is not PORT and "ANTENNACELL" in self.master(cell)["class"]:
                    continue
                if cell is not PORT and REPEATER.match(self.cells[cell]):
                    queue.append(self.single(cell, "OUTPUT"))
                else:
                    found.append((cell, pin))
        return found

    def clock(self, register):
        """The clock port that reaches the register's CLK pin."""
        if (register, "CLK") not in self.net_of:
            raise Failure(f"register {register} has no clock net")
        net = self.net_of[(register, "CLK")]
        path = []
        while net not in self.clock_of_net:
            path.append(net)
            if net not in self.driver:
                raise Failure(f"the clock of {register} stops at net {net}, which has no driver")
            cell, pin = self.driver[net]
            if cell is PORT:
                self.clock_of_net[net] = pin
                break
            master = self.cells[cell]
            if REPEATER.match(master):
                net = self.single(cell, "INPUT")
            elif self.is_gate(cell) and (cell, "CLK") in self.net_of:
                net = self.net_of[(cell, "CLK")]
            else:
                raise Failure(f"the clock of {register} is driven by {cell} ({master}), not by a port, buffer or clock gate")
            if net in path:
                raise Failure(f"the clock of {register} loops through net {net}")
        for step in path:
            self.clock_of_net[step] = self.clock_of_net[net]
        return self.clock_of_net[net]

    def cone_clocks(self, net):
        """Clock ports of the registers in the combinational fan-in of a net."""
        stack = [(net, False)]
        on_stack = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.cone_of_net:
                continue
            if net not in self.driver:
                raise Failure(f"net {net} in a fan-in cone has no driver")
            cell, pin = self.driver[net]
            if cell is PORT or self.is_block(cell) or self.is_gate(cell):
                self.cone_of_net[net] = frozenset()
            elif self.is_register(cell):
                self.cone_of_net[net] = frozenset([self.clock(cell)])
            elif expanded:
                inputs = [self.net_of[(cell, pin)] for pin in self.pins(cell, "INPUT")]
                self.cone_of_net[net] = frozenset().union(*(self.cone_of_net[other] for other in inputs))
                on_stack.discard(net)
            else:
                if net in on_stack:
                    raise Failure(f"combinational loop through net {net}")
                on_stack.add(net)
                stack.append((net, True))
                for other in self.pins(cell, "INPUT"):
                    stack.append((self.net_of[(cell, other)], False))
        return self.cone_of_net[net]

    def classify(self, cell):
        master = self.cells[cell]
        if not BUFFER.match(master):
            raise Failure(f"hold cell {cell} is a {master}, not a buffer")
        source = self.source(self.single(cell, "INPUT"))
        sinks = self.sinks(self.single(cell, "OUTPUT"))
        if not sinks:
            raise Failure(f"hold buffer {cell} drives nothing")
        source_cell, source_pin = source

        if source_cell is PORT and HIT_PORT.match(source_pin):
            return "hit inputs", source, sinks

        scan_source = (source_cell is PORT and source_pin.startswith("scan_in")) or \
            (source_cell is not PORT and self.is_block(source_cell) and source_pin.startswith("scan_out"))
        scan_sink = any(
            (sink is PORT and pin.startswith("scan_out"))
            or (sink is not PORT and self.is_block(sink) and pin.startswith("scan_in"))
            or (sink is not PORT and self.is_register(sink) and pin == SCAN_DATA_PIN)
            for sink, pin in sinks)
        if scan_source or scan_sink:
            return "scan", source, sinks

        registers = [sink for sink, pin in sinks if sink is not PORT and pin == "D" and self.is_register(sink)]
        if any(SYNCHRONIZER.search(register) for register in registers):
            return "crossings", source, sinks
        launching = self.cone_clocks(self.net_of[source]) if source_cell is not PORT else frozenset()
        if any(launching - {self.clock(register)} for register in registers):
            return "crossings", source, sinks
        return "other", source, sinks


def cell_area(design):
    total = 0.0
    for master_name in design.cells.values():
        master = design.masters[master_name]
        if master["class"][0] != "CORE" or NOT_CELL_AREA & set(master["class"][1:]):
            continue
        total += master["area"]
    return total


def describe(point):
    cell, pin = point
    return pin if cell is PORT else f"{cell}/{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, and each macro's and block's LEF")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold buffers")
    parser.add_argument("--out", help="table file to write")
    parser.add_argument("--detail", help="file for one line per hold buffer")
    arguments = parser.parse_args()

    rows = []
    details = []
    try:
        masters = {}
        for lef in arguments.lef:
            read_lef(lef, masters)
        for entry in arguments.defs:
            level, separator, path = entry.partition("=")
            if not separator or not level or not path:
                raise Failure(f"--def {entry}: give LEVEL=DEF")
            design = Design(path, masters)
            area = cell_area(design)
            if area == 0:
                raise Failure(f"{path}: no standard cell found")
            counts = {name: [0, 0.0] for name in CLASSES}
            for cell in sorted(design.cells):
                if not cell.rsplit("/", 1)[-1].startswith(arguments.prefix):
                    continue
                name, source, sinks = design.classify(cell)
                counts[name][0] += 1
                counts[name][1] += design.master(cell)["area"]
                details.append("\t".join([level, cell, design.cells[cell], name, describe(source),
                                          str(len(sinks)), describe(sorted(sinks, key=describe)[0])]))
            for name in CLASSES:
                rows.append((level, name, counts[name][0], counts[name][1], 100.0 * counts[name][1] / area))
            rows.append((level, "all", sum(count for count, _ in counts.values()),
                         sum(size for _, size in counts.values()),
                         100.0 * sum(size for _, size in counts.values()) / area))
            rows.append((level, "cell area", None, area, 100.0))
    except Failure as error:
        print(f"hold buffer classes: FAIL ({error})")
        return 1

    header = ("Level", "Class", "Buffers", "Area (um2)", "Share of cell area")
    cells = [header] + [(level, name, "" if count is None else f"{count:,}", f"{size:,.1f}", f"{share:.2f}%")
                        for level, name, count, size, share in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    sources = ", ".join(entry for entry in arguments.defs)
    table = "\n".join([f".. Generated by scripts/hold_buffer_classes.py from {sources}", ""] + lines) + "\n"
    print(table, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(table)
    if arguments.detail:
        with open(arguments.detail, "w") as handle:
            handle.write("level\tbuffer\tmaster\tclass\tsource\tsinks\tfirst_sink\n")
            handle.write("".join(line + "\n" for line in details))
    return 0


if __name__ == "__main__":
    sys.exit(main())
