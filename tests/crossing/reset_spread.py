#!/usr/bin/env python3
"""State that a reset does not clear but loads from logic that the reset clears.

  reset_spread.py LEVEL [--swap FILE]...

A reset asserts at scattered times over its tree, so an element outside it
(a flop with no reset or another one, a clock gate's latch, a memory) can
load a mix of cleared and uncleared values at an edge inside that spread.
That matters where logic outside the reset reads the element while it is
asserted. The script elaborates LEVEL as reset_loads.py does, lists every
such element and fails unless each one falls in an allowed class.
"""

import argparse
import re
import sys

from reset_loads import FLOPS, elaborate

RESETS = {"rst_core_n": "core", "rst_bx_n": "bx"}
TITLES = {"core": "core reset", "bx": "BX reset"}
CLEARED = {"core": 1, "bx": 2, "none": 4, "port": 8}
GATE = "sg13g2_slgcp_1"
GATE_LOADS = ("GATE", "SCE")
COMBINATIONAL = {"$add", "$sub", "$mul", "$and", "$or", "$xor", "$xnor", "$not", "$pos", "$neg", "$mux",
                 "$pmux", "$bmux", "$bwmux", "$demux", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
                 "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
                 "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
CARRY = {"$add", "$sub"}
FIFO = r"(?:^|\.)u_hit_cdc\."

# Each class names the elements it admits and the cleared flops that they may
# load from. The class without a pattern admits the first stages of the
# level's synchronizers, whatever they load. The write decision of the hit FIFO is the
# write flag and the clear handshake, and excludes the pointer and the data.
ALLOWED = [
    ("sample of the BX reset's copy, the first core flop after it",
     FIFO + r"u_sample_bx_reset\.stage\[0\]$", "reset synchronizer"),
    ("synchronizer first stage, a crossing by design",
     None, None),
    ("hit FIFO entry, entry clock gate or entry select, proved by the crossing check's safety_skew task",
     FIFO + r"(?:gen_entry\[\*\]\.|write_slot$)",
     FIFO + r"(?:port_valid|clear_answer|clear_zero|u_sync_clear_request\.stage\[1\])$"),
]


def group(name):
    # one name for the bits of a register, the passes of a generate loop and numbered instances
    name = re.sub(r"^\$driver\$", "", name)
    name = re.sub(r"\[\d+\](?=\.)", "[*]", name)
    return re.sub(r"(?<=[a-z_])\d+(?=\.)", "*", name)


def listed(names, most=4):
    names = sorted(set(names))
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + more


def dependencies(cell):
    # output bit -> input bits of a combinational cell
    kind = cell["type"]
    connections = cell["connections"]
    directions = cell["port_directions"]
    inputs = [bit for port, bits in connections.items() if directions[port] == "input" for bit in bits]
    outputs = [port for port in connections if directions[port] == "output"]
    if outputs != ["Y"]:
        return {bit: inputs for port in outputs for bit in connections[port]}
    y = connections["Y"]
    a = connections.get("A", [])
    b = connections.get("B", [])
    s = connections.get("S", [])
    if kind in BITWISE and len(a) == len(y) and len(b) in (0, len(y)):
        return {bit: [a[i]] + ([b[i]] if b else []) for i, bit in enumerate(y)}
    if kind == "$mux":
        return {bit: [a[i], b[i]] + s for i, bit in enumerate(y)}
    if kind == "$pmux":
        return {bit: [a[i]] + b[i::len(y)] + s for i, bit in enumerate(y)}
    if kind == "$bmux":
        return {bit: a[i::len(y)] + s for i, bit in enumerate(y)}
    if kind in CARRY:
        return {bit: a[:i + 1] + b[:i + 1] for i, bit in enumerate(y)}
    return {bit: inputs for bit in y}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cdu_partition", "cdu_top"])
    parser.add_argument("--swap", action="append", default=[])
    parser.add_argument("--out", default="build/reset_spread")
    args = parser.parse_args()

    module, macros = elaborate(args.level, args.swap, args.out, "reset_spread")
    cells = module["cells"]
    names = module["netnames"]
    ports = module["ports"]

    # drivers and loads of every net bit
    driver = {}
    for port, info in ports.items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                driver[bit] = ("port", port)
    backward = {}
    forward = {}
    sinks = {}
    elements = {}
    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in COMBINATIONAL:
            for out_bit, in_bits in dependencies(cell).items():
                driver[out_bit] = ("cell", name)
                backward[out_bit] = [bit for bit in in_bits if isinstance(bit, int)]
                for bit in backward[out_bit]:
                    forward.setdefault(bit, []).append(out_bit)
            continue
        if kind in FLOPS:
            outputs = ["Q"]
        elif kind == GATE or kind in macros:
            outputs = [port for port in connections if directions.get(port) == "output"]
        else:
            raise ValueError(f"cell {name} of type {kind} is neither logic, flop, clock gate nor memory")
        elements[name] = kind
        for port in outputs:
            for bit in connections[port]:
                driver[bit] = ("element", name)
        for port, bits in connections.items():
            if port not in outputs:
                for bit in bits:
                    sinks.setdefault(bit, []).append((name, port))
        if kind == GATE:
            # a clock that passes a gate is still the same clock for what it reaches
            for bit in connections["CLK"]:
                sinks[bit].remove((name, "CLK"))
                forward.setdefault(bit, []).extend(connections["GCLK"])
    for port, info in ports.items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                sinks.setdefault(bit, []).append((None, port))

    # reset synchronizers and their flops
    synchronizers = sorted(name[:-len(".rst_out_n")] for name in names
                           if name.endswith(".rst_out_n") and name[:-len(".rst_out_n")] + ".held" in names)
    reset_flops = {f"$driver${instance}.{stage}" for instance in synchronizers for stage in ("meta", "held")}
    level_syncs = sorted(name[:-len(".stage")] for name in names
                         if name.endswith(".stage") and name[:-len(".stage")] + ".q" in names)
    first_stages = {f"$driver${instance}.stage[0]" for instance in level_syncs}
    first_stages |= {f"$driver${instance}.meta" if f"$driver${instance}.meta" in cells else f"$driver${instance}.held"
                     for instance in synchronizers}
    if not synchronizers:
        raise ValueError("no reset synchronizer found")

    # the reset of each flop, from its reset pins back to a port, through
    # the data inputs of the test-mode bypass and through synchronizer flops
    def reset_pins(cell):
        connections = cell["connections"]
        return [bit for port in ("ARST", "ALOAD", "SET", "CLR") for bit in connections.get(port, [])]

    def reset_sources(bits):
        found = set()
        seen = set()
        todo = [bit for bit in bits if isinstance(bit, int)]
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            origin = driver.get(bit)
            if origin is None:
                found.add("undriven")
            elif origin[0] == "port":
                found.add(RESETS.get(origin[1], f"port {origin[1]}"))
            elif origin[0] == "element":
                if origin[1] not in reset_flops:
                    found.add(f"flop {group(origin[1])}")
                else:
                    todo += [bit for bit in reset_pins(cells[origin[1]]) if isinstance(bit, int)]
            else:
                cell = cells[origin[1]]
                if cell["type"] == "$mux":
                    todo += [b for b in cell["connections"]["A"] + cell["connections"]["B"] if isinstance(b, int)]
                else:
                    todo += backward[bit]
        return found

    cleared = {}
    unclassified = []
    for name, kind in elements.items():
        if kind not in FLOPS:
            cleared[name] = "none"
            continue
        found = reset_sources(reset_pins(cells[name]))
        if len(found) > 1 or (found and next(iter(found)) not in RESETS.values()):
            unclassified.append((name, found))
            cleared[name] = "unknown"
        else:
            cleared[name] = next(iter(found)) if found else "none"

    # load pins: data and enable, and the enables of the clock gates in front
    def clock_gates(bits):
        gates = []
        seen = set()
        todo = [bit for bit in bits if isinstance(bit, int)]
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            origin = driver.get(bit)
            if origin and origin[0] == "cell":
                todo += backward[bit]
            elif origin and origin[0] == "element" and elements[origin[1]] == GATE:
                gates.append(origin[1])
                todo += [bit for bit in cells[origin[1]]["connections"]["CLK"] if isinstance(bit, int)]
        return gates

    def load_bits(name):
        kind = elements[name]
        connections = cells[name]["connections"]
        directions = cells[name].get("port_directions", {})
        if kind in FLOPS:
            pins = [port for port in connections if port not in ("Q", "AD", "ARST", "ALOAD", "SET", "CLR", "CLK")]
            clocks = ["CLK"]
        elif kind == GATE:
            pins = list(GATE_LOADS)
            clocks = ["CLK"]
        else:
            inputs = [port for port in connections if directions.get(port) == "input"]
            pins = [port for port in inputs if not port.endswith("CLK")]
            clocks = [port for port in inputs if port.endswith("CLK")]
        bits = [bit for port in pins for bit in connections[port]]
        for gate in clock_gates([bit for port in clocks for bit in connections[port]]):
            bits += [bit for port in GATE_LOADS for bit in cells[gate]["connections"][port]]
        return [bit for bit in bits if isinstance(bit, int)]

    def output_bits(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if port == "Q" or cell.get("port_directions", {}).get(port) == "output"
                for bit in bits if isinstance(bit, int)]

    # a mask over the cone of a net bit, memoized, walked without recursion
    def cone_mask(start, step, at_end, memo):
        stack = [(start, False)]
        while stack:
            bit, done = stack.pop()
            if bit in memo and not done:
                continue
            if done:
                mask = at_end(bit)
                for other in step.get(bit, []):
                    mask |= memo.get(other, 0)
                memo[bit] = mask
                continue
            memo[bit] = 0
            stack.append((bit, True))
            stack += [(other, False) for other in step.get(bit, []) if other not in memo]
        return memo[start]

    # resets that clear a flop in the load cone of each net bit
    load_mask = {}

    def load_end(bit):
        origin = driver.get(bit)
        if origin and origin[0] == "element":
            return CLEARED.get(cleared[origin[1]], 0) & (CLEARED["core"] | CLEARED["bx"])
        return 0

    # reset classes of the elements and ports that read each net bit
    read_mask = {}

    def read_end(bit):
        mask = 0
        for name, port in sinks.get(bit, []):
            mask |= CLEARED["port"] if name is None else CLEARED.get(cleared[name], CLEARED["none"])
        return mask

    def sources(name, reset):
        found = {}
        seen = set()
        todo = load_bits(name)
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            origin = driver.get(bit)
            if origin and origin[0] == "element":
                if cleared[origin[1]] == reset:
                    found.setdefault(group(origin[1]), set()).add(origin[1])
            elif origin and origin[0] == "cell":
                todo += backward[bit]
        return found

    def readers(name):
        found = set()
        seen = set()
        todo = output_bits(name)
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader, port in sinks.get(bit, []):
                found.add(f"output {port}" if reader is None else group(reader))
            todo += forward.get(bit, [])
        return found

    # flagged elements: not cleared by R, loading from R, read outside R
    flagged = {}
    for name in sorted(elements):
        loads = 0
        for bit in load_bits(name):
            loads |= cone_mask(bit, backward, load_end, load_mask)
        reads = 0
        for bit in output_bits(name):
            reads |= cone_mask(bit, forward, read_end, read_mask)
        for reset in ("core", "bx"):
            if cleared[name] != reset and loads & CLEARED[reset] and reads & ~CLEARED[reset]:
                flagged.setdefault((reset, group(name)), []).append(name)

    status = 0
    for name, found in unclassified:
        print(f"reset_spread: FAIL {group(name)} has a reset traced to {listed(found)}")
        status = 1
    total = 0
    for (reset, name), members in sorted(flagged.items()):
        kind = elements[members[0]]
        bits = sum(len(cells[member]["connections"]["Q"]) for member in members) if kind in FLOPS else len(members)
        noun = {True: "bit", False: "clock gate" if kind == GATE else "memory"}[kind in FLOPS]
        what = f"{bits} {noun}" if bits == 1 else f"{bits} {'memories' if noun == 'memory' else noun + 's'}"
        taken = {}
        read = set()
        for member in members:
            for source, flops in sources(member, reset).items():
                taken.setdefault(source, set()).update(flops)
            read |= readers(member)
        verdict = None
        for reason, pattern, allowed_sources in ALLOWED:
            if pattern is None:
                if all(member in first_stages for member in members):
                    verdict = f"allowed, {reason}"
                    break
                continue
            if not re.search(pattern, name):
                continue
            if allowed_sources == "reset synchronizer":
                other = [source for source, flops in taken.items() if not flops <= reset_flops]
            else:
                other = [source for source in taken if not re.search(allowed_sources, source)]
            verdict = (f"allowed, {reason}" if not other
                       else f"FAIL, {reason.split(',')[0]} that also loads from {listed(other)}")
            break
        if verdict is None:
            verdict = "FAIL, in no allowed class"
        if verdict.startswith("FAIL"):
            status = 1
        total += len(members)
        print(f"reset_spread: {TITLES[reset]}: {name} ({what}, cleared by {TITLES.get(cleared[members[0]], 'none')})"
              f" loads from {listed(taken)}; read by {listed(read)}; {verdict}")
    counts = {}
    for name, reset in cleared.items():
        size = len(cells[name]["connections"]["Q"]) if elements[name] in FLOPS else 1
        counts[(elements[name] in FLOPS, reset)] = counts.get((elements[name] in FLOPS, reset), 0) + size
    print(f"reset_spread: {args.level}: flop bits cleared by the core reset {counts.get((True, 'core'), 0)}, "
          f"by the BX reset {counts.get((True, 'bx'), 0)}, by none {counts.get((True, 'none'), 0)}; "
          f"clock gates {sum(1 for kind in elements.values() if kind == GATE)}, "
          f"memories {sum(1 for kind in elements.values() if kind in macros)}")
    if not counts.get((True, "core")) or not counts.get((True, "bx")):
        print(f"reset_spread: FAIL (no flop of {args.level} is cleared by one of the two resets)")
        status = 1
    verdict = "PASS" if status == 0 else "FAIL"
    print(f"reset_spread: {verdict} ({args.level}, {total} elements not cleared by a reset they load from, "
          f"{'all in allowed classes' if status == 0 else 'not all in allowed classes'})")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"reset_spread: FAIL (the netlist could not be read: {error!r})")
        sys.exit(1)
