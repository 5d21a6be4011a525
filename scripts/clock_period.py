#!/usr/bin/env python3
"""The core clock's functional period, from the one line that sets it.

    scripts/clock_period.py                 prints the period in ns
    scripts/clock_period.py --bench         prints the testbench's core period (for +period_ns)
    scripts/clock_period.py --write         writes both into the design descriptions
    scripts/clock_period.py --check         fails unless every design description agrees
    [--sdc constraints/cdu_clocks.sdc] [--design designs/cdu_top.json ..]

The clocks file's 'set core_func_period' and 'set bx_func_period' lines are
the source. The design descriptions (designs/*.json), which sign-off and the
reference model read, carry the same periods as each clock's period_ns and
target_ns. Anything else that cannot be read is an error, never a default.

The testbench asserts both resets 60 ns after time zero and checks the
outputs at every core edge from then on. Its core clock rises half a period
after time zero, so at 8.00 ns its eighth edge falls exactly on the reset's
assertion, where the outputs are judged before the reset has acted. From
any state but zeros that fails in RTL and netlist simulation alike. The
bench's runs therefore take a core period 2 ps longer wherever an edge
would meet the reset (2 ps, since the bench resolves half periods to 1 ps).
Every run's plusargs carry that period, except a run with a case folder of
its own (+cases=), whose cases are made at the period it names.
"""
import argparse
import json
import re
import sys

DESIGNS = ["designs/cdu_partition.json", "designs/cdu_top.json"]
BENCH_RESET_NS = 60.0
BENCH_STEP_NS = 0.002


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


def bench_period(period):
    """The bench's core period: the design's, unless an edge meets the reset"""
    edges = (BENCH_RESET_NS / period) - 0.5
    if abs(edges - round(edges)) * period < 0.001:
        period = round(period + BENCH_STEP_NS, 3)
    return period


def run_period(entry, bench):
    """The +period_ns that a bench run's plusargs must carry, or None for a run of its own"""
    if "+cases=" in entry:
        return None
    return bench


def with_period(entry, period):
    words = [word for word in entry.split() if not word.startswith("+period_ns=")]
    return " ".join(words + [f"+period_ns={period:.3f}"])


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
        bench = bench_period(periods["clk_core"])
        design, _ = design_clocks(path)
        for entry in design.get("bench", {}).get("plusargs", []):
            want = run_period(entry, bench)
            found = re.findall(r"\+period_ns=([0-9.]+)", entry)
            if want is None:
                if len(found) != 1:
                    faults.append(f"{path}: run '{entry}' has a case folder of its own but no single period")
            elif len(found) != 1 or abs(float(found[0]) - want) > 1e-9:
                faults.append(f"{path}: run '{entry}' must carry +period_ns={want:.3f}")
    return faults


def write(periods, designs):
    for path in designs:
        design, clocks = design_clocks(path)
        for clock, period in periods.items():
            if clock not in clocks:
                raise ClockError(f"{path}: no clock {clock}")
            clocks[clock]["period_ns"] = period
            clocks[clock]["target_ns"] = period
        bench = bench_period(periods["clk_core"])
        runs = design.get("bench", {}).get("plusargs", [])
        design["bench"]["plusargs"] = [entry if run_period(entry, bench) is None else with_period(entry, bench)
                                       for entry in runs]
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
    action.add_argument("--bench", action="store_true", help="print the testbench's core period")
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
        elif arguments.bench:
            print(f"{bench_period(periods['clk_core']):.3f}")
        else:
            print(f"{periods[arguments.clock]:.2f}")
    except ClockError as error:
        print(f"clock_period: FAIL ({error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
