#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed level.

  check_targets.py --level cdu_partition --def PLACED.def --settings flow/cdu_partition.mk [--lef FILE ...]
                   [--stage placed|final] [--open-items tb/pending]

Reads the DEF and the flow's settings and fails on any miss of utilization,
the top's aspect ratio and channels, keep-outs, pin sides, macro orientation,
scan chains or routing layers. Cell sizes and pin directions come from the
kit's LEF files, and from each --lef given (a hardened partition at the top).
A miss with a row targets:LEVEL:CHECK in the open-items file is printed as
OPEN with the row's reason and does not fail; a row whose target passes, or
names no target, fails.
"""

import argparse
import glob
import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

TARGETS = {
    "cdu_partition": {
        "utilization_pct": 52.0,
        "aspect": None,
        "top_layer": "TopMetal1",
        "bx_chains": [0],
        "sides": [("south", ["hit_valid", "hit_data[*", "clk_bx"]), ("north", ["*"])],
    },
    "cdu_top": {
        "utilization_pct": None,
        "aspect": (2.4, 2.6),
        "top_layer": "TopMetal2",
        "bx_chains": [],
        "sides": [("south", ["hit_*", "clk_bx"]), ("west", ["seed_*"]), ("east", ["road_*"]), ("north", ["*"])],
    },
}

SITE_WIDTH = 0.48
SITE_HEIGHT = 3.78
CHANNEL_UM = 25.0
UTILIZATION_BAND_PCT = 2.0
CHAIN_FLOPS = 500
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
CLOCK_PORTS = ["clk_core", "clk_bx"]

# Cells a clock passes through: clock input of each
CLOCK_THROUGH = [("sg13g2_buf_", "A"), ("sg13g2_inv_", "A"), ("sg13g2_slgcp_", "CLK"), ("sg13g2_lgcp_", "CLK")]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_THROUGH = [("sg13g2_buf_", "A"), ("sg13g2_inv_", "A")]
# Cells that a channel may hold beside its wires: port, hold and tree
# buffers, ties, fill and diodes. Any other cell or macro is the strip's.
CHANNEL_CELLS = re.compile(r"^sg13g2_(buf|inv|tie|fill|decap|antenna)")


def matches(name, patterns):
    for pattern in patterns:
        expression = re.escape(pattern).replace(r"\*", ".*")
        if re.fullmatch(expression, name):
            return True
    return False


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None


def kit_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("check_targets: PDK_ROOT is not set, so the kit's LEF files can't be found")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    return files


# DEF

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()


def statements(handle, end):
    text = []
    for line in handle:
        if line.strip().startswith(end):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design.rows.append(words)
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    read_component(design, statement)
            elif words[0] == "PINS":
                for statement in statements(handle, "END PINS"):
                    read_pin(design, statement)
            elif words[0] == "NETS":
                for statement in statements(handle, "END NETS"):
                    read_net(design, statement)
    if design.die is None:
        raise SystemExit(f"check_targets: {path} has no DIEAREA")
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    entry = {"master": master, "status": None, "at": None, "orient": None, "halo": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            entry["status"] = word
            entry["at"] = (float(words[index + 2]), float(words[index + 3]))
            entry["orient"] = words[index + 5]
        elif word == "HALO":
            offset = index + 2 if words[index + 1] == "SOFT" else index + 1
            entry["halo"] = [float(value) for value in words[offset:offset + 4]]
    design.components[name] = entry


def read_pin(design, words):
    name = words[1]
    entry = {"use": "SIGNAL", "direction": None, "at": None}
    for index, word in enumerate(words):
        if word == "USE":
            entry["use"] = words[index + 1]
        elif word == "DIRECTION":
            entry["direction"] = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
            entry["at"] = (float(words[index + 2]), float(words[index + 3]))
    design.pins[name] = entry


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    for position, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
            design.wire_layers.add(words[position + 1])
    design.nets[name] = connections


# Checks

class Report:
    def __init__(self, open_items=None):
        self.failures = 0
        self.open_items = dict(open_items or {})

    def result(self, check, passed, text):
        reason = self.open_items.pop(check, None)
        if reason is not None and not passed:
            print(f"OPEN  {check:<14} {text} (listed as open: {reason})")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {check:<14} {text}")
        if not passed:
            self.failures += 1
        if reason is not None:
            print(f"FAIL  {check:<14} listed as open, but it passes: remove its row")
            self.failures += 1

    def finish(self):
        for check, reason in self.open_items.items():
            print(f"FAIL  {check:<14} listed as open, but no such target is checked")
            self.failures += 1


def read_open_items(path, level):
    """Rows targets:LEVEL:CHECK REASON of the open-items file"""
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            parts = key.split(":")
            if len(parts) == 3 and parts[0] == "targets" and parts[1] == level:
                if not reason.strip():
                    sys.exit(f"check_targets: row {key} gives no reason")
                found[parts[2]] = reason.strip()
    return found


def microns(design, value):
    return value / design.units


def component_box(design, masters, entry):
    master = masters[entry["master"]]
    width, height = master.width, master.height
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (microns(design, value) for value in entry["at"])
    return x, y, x + width, y + height


def row_box(design, words):
    x, y = float(words[3]), float(words[4])
    count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
    step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else SITE_WIDTH * design.units
    left, bottom = microns(design, x), microns(design, y)
    return left, bottom, left + microns(design, step_x) * count_x, bottom + SITE_HEIGHT


def is_block(masters, name):
    return masters[name].kind.startswith("BLOCK")


def check_masters(design, masters, report):
    unknown = sorted({entry["master"] for entry in design.components.values()} - set(masters))
    report.result("views", not unknown,
                  "every component has a LEF view" if not unknown else "no LEF for " + ", ".join(unknown[:5]))
    return not unknown


def check_utilization(design, masters, level, stage, report):
    target = TARGETS[level]["utilization_pct"]
    if target is None:
        return
    if not design.rows:
        report.result("utilization", False, "the DEF has no rows, so there is no core area")
        return
    boxes = [row_box(design, words) for words in design.rows]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core = (right - left) * (top - bottom)
    used = 0.0
    for entry in design.components.values():
        master = masters[entry["master"]]
        if master.kind.startswith("CORE SPACER"):
            continue
        used += master.width * master.height
    percent = 100.0 * used / core
    if stage == "final":
        passed = abs(percent - target) <= UTILIZATION_BAND_PCT
        bound = f"{target:.0f} +/- {UTILIZATION_BAND_PCT:.0f}%"
    else:
        passed = percent <= target
        bound = f"at most {target:.0f}% before the tree and repair"
    report.result("utilization", passed, f"{percent:.1f}% of {core:.0f} um2 core ({bound})")


def check_aspect(design, level, report):
    bounds = TARGETS[level]["aspect"]
    if bounds is None:
        return
    left, bottom, right, top = (microns(design, value) for value in design.die)
    ratio = (right - left) / (top - bottom)
    low, high = bounds
    report.result("aspect", low <= ratio <= high,
                  f"die {right - left:.2f} x {top - bottom:.2f} um, {ratio:.3f} : 1 (from {low} to {high})")


def strip_edge(design, masters, row_top, west, east):
    """South edge of the lowest strip cell or macro above the partition row within west..east, or None."""
    lowest = None
    for entry in design.components.values():
        if entry["at"] is None or entry["master"] == "cdu_partition" or CHANNEL_CELLS.match(entry["master"]):
            continue
        if masters[entry["master"]].kind.startswith(("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP")):
            continue
        left, bottom, right, _ = component_box(design, masters, entry)
        if bottom >= row_top and right > west and left < east:
            lowest = bottom if lowest is None else min(lowest, bottom)
    return lowest


def check_channels(design, masters, level, report):
    """Channels of the top: the die's west edge to the first partition, each
    partition to the next, the last partition to the east edge, the south edge
    to each partition, and each partition to the strip above it. Over each
    partition the strip begins at the lowest cell or macro that a channel may
    not hold."""
    if level != "cdu_top":
        return
    partitions = [(name, component_box(design, masters, entry)) for name, entry in design.components.items()
                  if entry["master"] == "cdu_partition" and entry["at"] is not None]
    if len(partitions) != 4:
        report.result("channels", False, f"{len(partitions)} placed partitions, where 4 are planned")
        return
    partitions.sort(key=lambda item: item[1][0])
    die_left, die_bottom, die_right, _ = (microns(design, value) for value in design.die)
    gaps = [("west edge", partitions[0][1][0] - die_left), ("east edge", die_right - partitions[-1][1][2])]
    for (west, west_box), (east, east_box) in zip(partitions, partitions[1:]):
        gaps.append((f"{west} to {east}", east_box[0] - west_box[2]))
    for name, box in partitions:
        gaps.append((f"{name} to south edge", box[1] - die_bottom))

    row_top = max(box[3] for _, box in partitions)
    stripless = []
    for name, box in partitions:
        edge = strip_edge(design, masters, row_top, box[0], box[2])
        if edge is None:
            stripless.append(name)
        else:
            gaps.append((f"{name} to strip", edge - box[3]))
    wide = [f"{name} {gap:.1f} um" for name, gap in gaps if gap > CHANNEL_UM or gap < 0]
    wide += [f"no strip cell above {name}" for name in stripless]
    widest = max(gap for _, gap in gaps)
    strip = [gap for name, gap in gaps if name.endswith(" to strip")]
    report.result("channels", not wide,
                  f"{len(gaps)} channels, widest {widest:.1f} um (row to strip {min(strip):.1f} to "
                  f"{max(strip):.1f} um), at most {CHANNEL_UM:.0f}" if not wide else "; ".join(wide))


def check_keepouts(design, report):
    wide = []
    for name, entry in design.components.items():
        if entry["halo"] and max(microns(design, value) for value in entry["halo"]) > CHANNEL_UM:
            wide.append(name)
    report.result("keepouts", not wide,
                  f"every macro halo at most {CHANNEL_UM:.0f} um" if not wide else "halo too wide: " + ", ".join(wide[:5]))


def check_orientation(design, masters, report):
    macros = {name: entry for name, entry in design.components.items() if is_block(masters, entry["master"])}
    wrong = [f"{name} {entry['orient']}" for name, entry in macros.items()
             if entry["orient"] not in MACRO_ORIENTATIONS]
    unplaced = [name for name, entry in macros.items() if entry["at"] is None]
    passed = not wrong and not unplaced and macros
    if not macros:
        text = "no macro found"
    elif wrong or unplaced:
        text = "; ".join(wrong[:5] + [f"{name} unplaced" for name in unplaced[:5]])
    else:
        text = f"{len(macros)} macros in R0 or MX"
    report.result("orientation", passed, text)


def side_of(design, point):
    x, y = point
    left, bottom, right, top = design.die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def check_pin_sides(design, level, report):
    wrong = []
    signal_pins = {name: entry for name, entry in design.pins.items() if entry["use"] in ("SIGNAL", "CLOCK", "RESET", "SCAN")}
    for name, entry in sorted(signal_pins.items()):
        if entry["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        expected = next(side for side, patterns in TARGETS[level]["sides"] if matches(name, patterns))
        found = side_of(design, entry["at"])
        if found != expected:
            wrong.append(f"{name} {found}, not {expected}")
    report.result("pin_sides", not wrong and bool(signal_pins),
                  f"{len(signal_pins)} pins on their sides" if not wrong else "; ".join(wrong[:6])
                  + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else ""))


def net_index(design):
    """Loads and driver of each net, by instance pin."""
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    return net_of


def clock_root(design, net_of, drivers, instance):
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return "unconnected"
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        owner, pin = driver
        if owner == "PIN":
            return pin
        master = design.components[owner]["master"]
        through = next((clock_pin for prefix, clock_pin in CLOCK_THROUGH if master.startswith(prefix)), None)
        if through is None:
            return f"{owner}/{pin}"
        net = net_of.get((owner, through))
    return "a clock path deeper than 64 cells"


def find_drivers(design, masters):
    drivers = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (owner, pin)
                continue
            master = masters[design.components[owner]["master"]]
            if master.pins.get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
    return drivers


def next_flops(design, masters, net_of, net):
    """Scan flops, hardened blocks and scan_out ports that the net reaches through buffers and inverters."""
    found = []
    ports = []
    blocks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for owner, pin in design.nets.get(current, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    ports.append(pin)
                continue
            master = design.components[owner]["master"]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(owner)
            elif is_block(masters, master):
                blocks.append(owner)
            for prefix, input_pin in SCAN_THROUGH:
                if master.startswith(prefix) and pin == input_pin:
                    output = "X" if prefix == "sg13g2_buf_" else "Y"
                    pending.append(net_of.get((owner, output)))
    return found, ports, blocks


def check_chains(design, masters, level, report):
    net_of = net_index(design)
    drivers = find_drivers(design, masters)
    flops = {name for name, entry in design.components.items()
             if SCAN_FLOP.match(entry["master"]) or PLAIN_FLOP.match(entry["master"])}
    chained = set()
    faults = []
    notes = []
    lengths = []
    scan_inputs = sorted((name for name in design.pins if name.startswith("scan_in")),
                         key=lambda text: int(re.sub(r"\D", "", text) or 0))
    for port in scan_inputs:
        index = re.sub(r"\D", "", port)
        net = next((net for net, connections in design.nets.items() if ("PIN", port) in connections), None)
        if net is None:
            faults.append(f"{port} unconnected")
            continue
        first, _, blocks = next_flops(design, masters, net_of, net)
        if not first and blocks:
            continue
        if not first and len(design.nets[net]) == 1:
            notes.append(f"{port} drives nothing")
            continue
        chain = []
        ends = []
        current = first
        while len(current) == 1 and current[0] not in chain and len(chain) <= 100000:
            chain.append(current[0])
            current, ends, _ = next_flops(design, masters, net_of, net_of.get((current[0], "Q")))
        if len(current) > 1:
            faults.append(f"chain {index} forks after {chain[-1] if chain else port}")
        if not chain:
            faults.append(f"{port} reaches no scan flop")
            continue
        if f"scan_out[{index}]" not in ends:
            faults.append(f"chain {index} does not end at scan_out[{index}]")
        # The constraints time each scan port on its chain's clock by this rule
        expected = "clk_bx" if int(index) in TARGETS[level]["bx_chains"] else "clk_core"
        roots = {clock_root(design, net_of, drivers, flop) for flop in chain}
        if roots != {expected}:
            faults.append(f"chain {index} clocked by {', '.join(sorted(roots))}, not {expected}")
        if len(chain) > CHAIN_FLOPS:
            faults.append(f"chain {index} holds {len(chain)} flops")
        lengths.append(len(chain))
        chained.update(chain)
    loose = sorted(flops - chained)
    if loose:
        faults.append(f"{len(loose)} flops on no chain, e.g. {loose[0]}")
    if not lengths:
        faults.append("no chain found")
    text = (f"{len(lengths)} chains, longest {max(lengths)} flops, each in one clock domain"
            if not faults else "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else ""))
    report.result("scan_chains", not faults, text)
    for note in notes:
        print(f"      note: {note}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            assignment = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*)", line)
            if assignment:
                name, value = assignment.groups()
                settings.setdefault(name, value.strip())
                for word in value.split():
                    if re.fullmatch(r"[A-Z][A-Z0-9_]*=\S*", word):
                        key, item = word.split("=", 1)
                        settings[key] = item
    return settings


def check_settings(settings, design, level, report):
    top_layer = TARGETS[level]["top_layer"]
    if "SIGNAL_LAYERS" in settings:
        bottom, _, top = settings["SIGNAL_LAYERS"].partition("-")
    else:
        bottom, top = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    used = sorted(design.wire_layers & set(LAYERS), key=LAYERS.index)
    above = [layer for layer in used if LAYERS.index(layer) > LAYERS.index(top_layer)]
    passed = top == top_layer and bottom in LAYERS and not above
    if top is None or bottom is None:
        text = "the settings give no routing layers"
    elif above:
        text = f"wires on {', '.join(above)}, above {top_layer}"
    else:
        text = f"signals on {bottom} to {top}, where the level's top layer is {top_layer}"
    report.result("layers", passed, text)

    length = settings.get("SCAN_MAX_LENGTH")
    passed = length is not None and length.isdigit() and int(length) <= CHAIN_FLOPS
    report.result("scan_setting", passed,
                  f"SCAN_MAX_LENGTH {length}, at most {CHAIN_FLOPS}" if length else "the settings give no SCAN_MAX_LENGTH")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed or routed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    parser.add_argument("--no-kit", action="store_true", help="read only the LEF files given")
    parser.add_argument("--open-items", help="tb/pending, whose targets:LEVEL:CHECK rows are reported as open")
    arguments = parser.parse_args()

    masters = {}
    for path in ([] if arguments.no_kit else kit_lefs()) + arguments.lef:
        read_lef(path, masters)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)

    report = Report(read_open_items(arguments.open_items, arguments.level) if arguments.open_items else None)
    if check_masters(design, masters, report):
        check_utilization(design, masters, arguments.level, arguments.stage, report)
        check_aspect(design, arguments.level, report)
        check_channels(design, masters, arguments.level, report)
        check_keepouts(design, report)
        check_orientation(design, masters, report)
        check_chains(design, masters, arguments.level, report)
    check_pin_sides(design, arguments.level, report)
    check_settings(settings, design, arguments.level, report)
    report.finish()

    verdict = "FAIL" if report.failures else "PASS"
    print(f"{verdict} {arguments.level}: {report.failures} targets missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
