#!/usr/bin/env python3
"""The core clock's functional period, from the one line that sets it.

    scripts/clock_period.py                 prints the period in ns (for +period_ns)
    scripts/clock_period.py --write         writes it into the design descriptions
    scripts/clock_period.py --check         fails unless every design description agrees
    [--sdc constraints/cdu_clocks.sdc] [--design designs/cdu_top.json ..]

The clocks file's 'set core_func_period' and 'set bx_func_period' lines are
the source. The design descriptions (designs/*.json), which sign-off and the
reference model read, carry the same periods as each clock's period_ns and
target_ns. Anything else that cannot be read is an error, never a default.
"""
import argparse
import json
import re
import sys

DESIGNS = ["designs/cdu_partition.json", "designs/cdu_top.json"]


class ClockError(Exception):
    pass


def read_periods(sdc):
    """{'clk_core': ns, 'clk_bx': ns} from the clocks file"""
    try:
        text = open(sdc).read()
    except OSError as error:
        raise ClockError(f"{sdc}: {error.strerror}")
    periods = {}
    for clock, name in (("clk_core", "core_func_period"), ("clk_bx", "bx_func_period")):
        found = re.findall(rf"^\s*set\s+{name}\s+([0-9]+(?:\.[0-9]+)?)\s*$", text, re.M)
        if len(found) != 1:
            raise ClockError(f"{sdc}: {len(found)} lines set {name}, one expected")
        periods[clock] = float(found[0])
    return periods


def design_clocks(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ClockError(f"{path}: {error}")
    clocks = {entry.get("port"): entry for entry in design.get("clocks", [])}
    return design, clocks


def check(periods, designs):
    faults = []
    for path in designs:
        _, clocks = design_clocks(path)
        for clock, period in periods.items():
            entry = clocks.get(clock)
            if entry is None:
                faults.append(f"{path}: no clock {clock}")
                continue
            for key in ("period_ns", "target_ns"):
                if not isinstance(entry.get(key), (int, float)) or abs(entry[key] - period) > 1e-9:
                    faults.append(f"{path}: {clock} {key} is {entry.get(key)}, the clocks file sets {period:g}")
    return faults


def write(periods, designs):
    for path in designs:
        design, clocks = design_clocks(path)
        for clock, period in periods.items():
            if clock not in clocks:
                raise ClockError(f"{path}: no clock {clock}")
            clocks[clock]["period_ns"] = period
            clocks[clock]["target_ns"] = period
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", default="constraints/cdu_clocks.sdc")
    parser.add_argument("--design", action="append", help="a design description (default: both levels')")
    parser.add_argument("--clock", default="clk_core", choices=["clk_core", "clk_bx"], help="the clock to print")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    designs = arguments.design or DESIGNS
    try:
        periods = read_periods(arguments.sdc)
        if arguments.write:
            write(periods, designs)
        elif arguments.check:
            faults = check(periods, designs)
            for fault in faults:
                print(f"clock_period: {fault}")
            if faults:
                print(f"clock_period: FAIL ({len(faults)} disagreements)")
                return 1
            print(f"clock_period: PASS (clk_core {periods['clk_core']:g} ns, clk_bx {periods['clk_bx']:g} ns "
                  f"in {len(designs)} design descriptions)")
        else:
            print(f"{periods[arguments.clock]:.2f}")
    except ClockError as error:
        print(f"clock_period: FAIL ({error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
