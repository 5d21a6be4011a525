#!/usr/bin/env python3
"""Moves a block model's arcs to the arrivals that its parent gives at the
block's input pins.

  model_context.py --liberty MODEL.lib --out MODEL.lib --report REPORT
                   --parent PARENT.tsv --flat FLAT.tsv --own OWN.tsv --derates EARLY LATE

A Liberty pin holds one capacitance, so the parent's driver sees a long
wire behind an input pin as a lumped load, where flat timing sees it
distributed behind the driver, which is faster. The tables come from
flow/handoff_context.tcl. What the model adds over flat timing at the first
cell behind each pin, the middle of the instances' figures, comes off
every arc that a clock pin starts or checks and off the checks of each
data pin. Delay arcs are written without derates, which the parent
applies, so their share is divided by the derate, while the checks carry
the derates already.
"""

import argparse
import re
import sys

EDGES = ("rise", "fall")


class Failure(Exception):
    pass


def read_rows(path, width):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {width}")
            try:
                times = [None if value == "none" else float(value) for value in fields[4:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed times '{line.strip()}'")
            rows[(fields[0], fields[1])] = (fields[2], fields[3], times)
    if not rows:
        raise Failure(f"{path}: no input pins")
    return rows


def sense(master):
    """Whether a pin's excess is taken at its cell's output, and whether that inverts."""
    if re.match(r"sg13g2_inv_", master):
        return True, True
    if re.match(r"sg13g2_buf_", master):
        return True, False
    return False, False


def excess(parent, flat, own):
    """{pin: {(edge, 'late' or 'early'): excess in ns}} and the report's lines.

    Times are ordered late rise, early rise, late fall, early fall, those of
    a cell's output by its own edges. Behind a buffer or an inverter the
    excess is taken at the cell's output, so that the cell's own response to
    the pin's slew counts, and elsewhere at the pin that the port drives."""
    missing = sorted(set(own) - set(parent)) + sorted(set(flat) ^ set(own))
    if missing:
        raise Failure(f"the tables disagree on {' '.join('/'.join(key) for key in missing[:4])}")
    by_pin = {}
    for key in sorted(own):
        instance, pin = key
        point, master, own_times = own[key]
        flat_point, flat_master, flat_times = flat[key]
        if flat_point != f"{instance}/{point}" or flat_master != master:
            raise Failure(f"{instance}/{pin}: flat timing reaches {flat_point}, the block alone {point}")
        at_output, swap = sense(master)
        pin_times = parent[key][2]
        for index, edge in enumerate(EDGES):
            output = (1 - index) if swap else index
            for offset, kind in enumerate(("late", "early")):
                step = own_times[8 + 2 * index + offset]
                if at_output:
                    own_output = own_times[2 * output + offset]
                    flat_output = flat_times[2 * output + offset]
                    if own_output is None or flat_output is None:
                        raise Failure(f"{instance}/{pin}: no arrival at the output of its {master}")
                    model = own_output - own_times[4 + 2 * index + offset] + step
                    value = pin_times[2 * index + offset] + model - flat_output
                else:
                    value = pin_times[2 * index + offset] + step - flat_times[4 + 2 * index + offset]
                by_pin.setdefault(pin, {}).setdefault((edge, kind), []).append(value)
    shifts = {}
    lines = ["pin              late rise  early rise  late fall  early fall  (ps, middle of the instances' "
             "excess; the farthest instance from it)"]
    for pin, values in by_pin.items():
        shifts[pin] = {key: (max(excesses) + min(excesses)) / 2 for key, excesses in values.items()}
    for pin in sorted(shifts, key=lambda name: -max(abs(value) for value in shifts[name].values())):
        spread = max((max(excesses) - min(excesses)) / 2 for excesses in by_pin[pin].values())
        lines.append(f"{pin:16} " + "  ".join(f"{shifts[pin][(edge, kind)] * 1000:9.1f}" for edge in EDGES
                                              for kind in ("late", "early")) + f"  ({spread * 1000:.1f})")
    return shifts, lines


def shift_values(text, amount):
    def shifted(match):
        numbers = []
        for value in match.group(1).split(","):
            try:
                numbers.append(float(value))
            except ValueError:
                raise Failure(f"unparsed table value '{value}'")
        return '"' + ",".join(f"{number + amount:.5f}".rstrip("0").rstrip(".") for number in numbers) + '"'
    return re.sub(r'"([^"]*)"', shifted, text)


def move_tables(text, amounts, where):
    """Adds amounts[table] to every value of each named table of one group."""
    moved = 0
    for table, amount in amounts.items():
        pattern = re.compile(rf"(\b{table}\s*\([^)]*\)\s*\{{\s*values\s*\()(.*?)(\);)", re.S)
        text, found = pattern.subn(lambda match: match.group(1) + shift_values(match.group(2), amount)
                                   + match.group(3), text)
        if found > 1:
            raise Failure(f"{where} has {found} {table} tables")
        moved += found
    if moved == 0:
        raise Failure(f"{where} has no {' or '.join(amounts)} table")
    return text


def move_group(text, pin, clocks, shifts, derates, counts):
    """One timing() group of the pin, moved by its clock's and its pin's excess."""
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = kind.group(1) if kind else "combinational"
    clock = related.group(1) if related else pin
    zero = {(edge, late): 0.0 for edge in EDGES for late in ("late", "early")}
    clock_shift = shifts.get(clock, zero)
    pin_shift = shifts.get(pin, zero)
    where = f"{kind} group of {pin} on {clock}"
    if kind in ("min_pulse_width", "minimum_period"):
        return text
    if clock not in clocks:
        if pin in shifts or clock in shifts:
            raise Failure(f"{where}: no rule for a group whose related pin is no clock")
        return text
    if kind == "rising_edge":
        timing = "early" if "sdf_cond" in text else "late"
        amount = -clock_shift[("rise", timing)] / derates[timing]
        amounts = {"cell_rise": amount, "cell_fall": amount}
    elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
        timing = "late" if kind.startswith("max") else "early"
        amounts = {f"cell_{edge}": -clock_shift[(edge, timing)] / derates[timing] for edge in EDGES}
    elif kind == "setup_rising":
        amounts = {f"{edge}_constraint": clock_shift[("rise", "early")] - pin_shift[(edge, "late")]
                   for edge in EDGES}
    elif kind == "hold_rising":
        amounts = {f"{edge}_constraint": pin_shift[(edge, "early")] - clock_shift[("rise", "late")]
                   for edge in EDGES}
    else:
        raise Failure(f"{where}: no rule for this kind of group")
    counts[kind] = counts.get(kind, 0) + 1
    return move_tables(text, amounts, where)


def move_model(text, shifts, derates):
    clocks = set(re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*true', text))
    if not clocks:
        raise Failure("the model has no clock pin")
    unknown = sorted(set(shifts) - set(re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)))
    if unknown:
        raise Failure(f"the model has no pin {' '.join(unknown[:4])}")
    output = []
    counts = {}
    group = None
    depth = 0
    pin = None
    for line in text.splitlines(keepends=True):
        if group is None:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = [line]
                depth = line.count("{") - line.count("}")
                continue
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            output.append(move_group("".join(group), pin, clocks, shifts, derates, counts))
            group = None
    if group is not None:
        raise Failure("the model ends inside a timing group")
    return "".join(output), clocks, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--parent", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--own", required=True)
    parser.add_argument("--derates", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    arguments = parser.parse_args()
    derates = {"early": arguments.derates[0], "late": arguments.derates[1]}
    try:
        parent = read_rows(arguments.parent, 12)
        flat = read_rows(arguments.flat, 12)
        own = read_rows(arguments.own, 16)
        shifts, lines = excess(parent, flat, own)
        try:
            with open(arguments.liberty) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {arguments.liberty}: {error.strerror}")
        moved, clocks, counts = move_model(text, shifts, derates)
        missing = sorted(clocks - set(shifts))
        if missing:
            raise Failure(f"the parent gives no arrival at the clock pins {' '.join(missing)}")
        summary = "; ".join(f"{clock} {shifts[clock][('rise', 'late')] * 1000:.1f} ps late and "
                            f"{shifts[clock][('rise', 'early')] * 1000:.1f} ps early" for clock in sorted(clocks))
        moved, found = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"',
                               lambda match: f'{match.group(1)}"Arcs moved to the parent\'s arrivals '
                                             f'(scripts/model_context.py): {summary}"', moved, count=1)
        if found != 1:
            raise Failure(f"{arguments.liberty}: no library comment")
        lines.append("groups moved: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        with open(arguments.out, "w") as handle:
            handle.write(moved)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except Failure as failure:
        print(f"model context: FAIL ({failure})")
        return 1
    print(f"model context: {arguments.out}: {summary}; {lines[-1]}, report {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
