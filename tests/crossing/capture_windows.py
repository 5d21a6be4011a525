#!/usr/bin/env python3
"""Per-endpoint capture of resets that change a flop output in the step of an edge, for the crossing check.

  capture_windows.py [--per-source] IN.json OUT.json

IN is the check's netlist after tick_map.v, as written by write_json. Every
flop loads through a $__capture cell and every flop output that a reset
clears between edges comes from a $__async_q cell. OUT is the same netlist
in which each flop bit takes, at its edge, either the load computed before
this step's reset assertions or the one computed after them, each flop bit
choosing for itself. With --per-source each flop bit and its clock take
every cleared output before or after on their own.
"""

import argparse
import json
import re
import sys

SOURCES = {"$ff", "$anyseq", "$anyconst", "$allseq", "$allconst", "$initstate", "$__capture", "$__async_q"}
MARKER_PORTS = {
    "$__capture": {"TICK": "input", "D": "input", "HELD": "input", "RESET": "input", "Y": "output"},
    "$__async_q": {"NOW": "input", "BEFORE": "input", "RESET": "input", "Y": "output"},
}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 2 + max(
            [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in self.cells.values() for bits in cell["connections"].values()
               for bit in bits if isinstance(bit, int)])
        self.next_cell = 0
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if self.direction(cell, port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.taints = {}

    @staticmethod
    def direction(cell, port):
        if cell["type"] in MARKER_PORTS:
            return MARKER_PORTS[cell["type"]][port]
        directions = cell.get("port_directions", {})
        if port not in directions:
            sys.exit(f"capture_windows: no direction for port {port} of a {cell['type']} cell")
        return directions[port]

    def new_bits(self, width, name=None):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        key = name or f"$capture${self.next_bit}"
        self.module["netnames"][key] = {"hide_name": 0 if name else 1, "bits": bits, "attributes": {}}
        return bits

    def add_cell(self, kind, parameters, inputs, outputs):
        self.next_cell += 1
        name = f"$capture${kind[1:]}${self.next_cell}"
        connections = dict(inputs)
        connections.update(outputs)
        directions = {port: "input" for port in inputs}
        directions.update({port: "output" for port in outputs})
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}
        for port, bits in outputs.items():
            for index, bit in enumerate(bits):
                self.driver[bit] = (name, port, index)
        return name

    # Resets whose assertion can reach a bit through logic, as (reset bits, polarity)
    def taint(self, bit):
        if not isinstance(bit, int) or bit not in self.driver:
            return frozenset()
        name = self.driver[bit][0]
        if name in self.taints:
            return self.taints[name]
        cell = self.cells[name]
        if cell["type"] == "$__async_q":
            found = frozenset([reset_key(cell)])
        elif cell["type"] in SOURCES:
            found = frozenset()
        else:
            self.taints[name] = frozenset()
            found = frozenset()
            for port, bits in cell["connections"].items():
                if self.direction(cell, port) == "input":
                    for source in bits:
                        found |= self.taint(source)
        self.taints[name] = found
        return found

    # The bit as one endpoint sees it, where each flop output that a reset
    # clears in this step is taken as the view gives it
    def seen(self, bit, view):
        if not self.taint(bit):
            return bit
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        if cell["type"] == "$__async_q":
            return view.source(self, name, index)
        if name not in view.copies:
            inputs = {}
            outputs = {}
            for cell_port, bits in cell["connections"].items():
                if self.direction(cell, cell_port) == "input":
                    inputs[cell_port] = [self.seen(source, view) for source in bits]
                else:
                    outputs[cell_port] = self.new_bits(len(bits))
            view.copies[name] = self.add_cell(cell["type"], dict(cell["parameters"]), inputs, outputs)
        return self.cells[view.copies[name]]["connections"][port][index]

    def gate(self, kind, inputs, width):
        parameters = {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width}
        if "B" in inputs:
            parameters.update({"B_SIGNED": 0, "B_WIDTH": width})
        output = self.new_bits(width)
        self.add_cell(kind, parameters, inputs, {"Y": output})
        return output

    # bitwise choice: one where choose is 1, zero where it is 0
    def choose(self, choose, one, zero):
        width = len(choose)
        others = self.gate("$not", {"A": choose}, width)
        return self.gate("$or", {"A": self.gate("$and", {"A": choose, "B": one}, width),
                                 "B": self.gate("$and", {"A": others, "B": zero}, width)}, width)


class Before:
    """Every output as it was before this step's assertions, shared by all endpoints."""

    def __init__(self):
        self.copies = {}

    def source(self, netlist, name, index):
        return netlist.cells[name]["connections"]["BEFORE"][index]


class Skewed:
    """Each output before or after its assertion, as one endpoint sees it."""

    def __init__(self):
        self.copies = {}
        self.sources = {}

    def source(self, netlist, name, index):
        if (name, index) not in self.sources:
            connections = netlist.cells[name]["connections"]
            choice = netlist.new_bits(1)
            netlist.add_cell("$anyseq", {"WIDTH": 1}, {}, {"Y": choice})
            self.sources[(name, index)] = netlist.choose(choice, [connections["BEFORE"][index]],
                                                         [connections["NOW"][index]])[0]
        return self.sources[(name, index)]


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2)


def reset_key(cell):
    return (tuple(cell["connections"]["RESET"]), number(cell["parameters"]["RESET_POLARITY"]))


def endpoint_name(netlist, cell):
    # the flop's public output net, seen through its $__async_q cell where it has one
    held = cell["connections"]["HELD"]
    outputs = [held]
    for other in netlist.cells.values():
        if other["type"] == "$__async_q" and other["connections"]["BEFORE"] == held:
            outputs.insert(0, other["connections"]["Y"])
    for bits in outputs:
        for name, net in netlist.module["netnames"].items():
            if not net["hide_name"] and net["bits"] == bits:
                return name
    # a stage of a synchronizer's array, named after the flop that the map replaced
    match = re.search(r"\$driver\$(.*)\.capture$", name_of(netlist, cell))
    return match.group(1) if match else name_of(netlist, cell).lstrip("$\\")


def name_of(netlist, cell):
    return next(name for name, other in netlist.cells.items() if other is cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--per-source", action="store_true",
                        help="each endpoint may see each cleared output before or after, not all of them alike")
    args = parser.parse_args()
    source, target = args.source, args.target
    design = json.load(open(source))
    tops = [module for module in design["modules"].values()
            if number(module.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        sys.exit(f"capture_windows: {len(tops)} top modules in {source}, not 1")
    netlist = Netlist(tops[0])
    cells = netlist.cells

    unknown = sorted({cell["type"] for cell in cells.values() if not cell["type"].startswith("$")})
    if unknown:
        sys.exit(f"capture_windows: cells of unknown modules in {source}: {' '.join(unknown)}")

    captures = [name for name, cell in cells.items() if cell["type"] == "$__capture"]
    outputs = [name for name, cell in cells.items() if cell["type"] == "$__async_q"]
    resolved = []
    before = Before()

    for name in captures:
        cell = cells[name]
        connections = cell["connections"]
        width = len(connections["Y"])
        tick = connections["TICK"][0]
        data = connections["D"]
        held = connections["HELD"]
        own = reset_key(cell) if number(cell["parameters"]["HAS_RESET"]) else None

        # A reset that also clears this flop needs no choice: while it
        # asserts, the flop is held at its reset value.
        seen = netlist.taint(tick)
        for bit in data:
            seen |= netlist.taint(bit)
        seen -= {own}

        if not seen:
            netlist.add_cell("$mux", {"WIDTH": width}, {"A": held, "B": data, "S": [tick]},
                             {"Y": connections["Y"]})
        else:
            label = endpoint_name(netlist, cell)
            if args.per_source:
                ticks = [netlist.seen(tick, Skewed()) for _ in data]
                data = [netlist.seen(bit, Skewed()) for bit in data]
            else:
                tick_before = netlist.seen(tick, before)
                data_before = [netlist.seen(bit, before) for bit in data]
                ticks = [tick] * width
                if tick_before != tick:
                    choice = netlist.new_bits(width, f"capture_choice.{label}.tick")
                    netlist.add_cell("$anyseq", {"WIDTH": width}, {}, {"Y": choice})
                    ticks = netlist.choose(choice, [tick_before] * width, ticks)
                if data_before != data:
                    choice = netlist.new_bits(width, f"capture_choice.{label}.data")
                    netlist.add_cell("$anyseq", {"WIDTH": width}, {}, {"Y": choice})
                    data = netlist.choose(choice, data_before, data)
            loaded = netlist.choose(ticks, data, held)
            netlist.add_cell("$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
                             {"A": loaded}, {"Y": connections["Y"]})
            resolved.append(f"{label} ({width} bits)")
        del cells[name]

    # outputs as they are after this step's resets
    for name in outputs:
        connections = cells[name]["connections"]
        width = len(connections["Y"])
        netlist.add_cell("$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
                         {"A": connections["NOW"]}, {"Y": connections["Y"]})
        del cells[name]

    json.dump(design, open(target, "w"), indent=1)
    print(f"capture_windows: {len(captures)} flops, {len(resolved)} resolved per bit:")
    for line in resolved:
        print(f"capture_windows:   {line}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
