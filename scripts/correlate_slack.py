#!/usr/bin/env python3
"""Endpoint slack of the flow's timing against sign-off's, for one level.

  correlate_slack.py --level cdu_top --flow build/flow/cdu_top --signoff build/signoff/cdu_top
                     [--count 20] [--out DIR] [--flow-table slow=FILE --flow-table fast=FILE]

The flow's side is timed as the ECO times it, on final.odb with the flow's
constraints and final.spef scaled for the corner, one corner in each session
of flow/correlate.tcl (PNR_CMD, with CELL_DIR, PLATFORM_DIR, FLOW_SDC,
MACRO_LIBS_SLOW and MACRO_LIBS_FAST in the environment). A difference is flow
minus sign-off, so a positive one is what an ECO margin must cover.
"""

import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SPEF_SCALE = {"slow": 1.12, "fast": 0.88}
CHECKS = {"setup": "max", "hold": "min"}
REPORTS = {"max": "setup.rpt", "min": "hold.rpt"}
TIMER_SETTINGS = ["PNR_CMD", "CELL_DIR", "PLATFORM_DIR", "FLOW_SDC", "MACRO_LIBS_SLOW", "MACRO_LIBS_FAST"]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Report line with the path's slack, as report_checks writes it
REPORT_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
REPORT_ENDPOINT = re.compile(r"^Endpoint: (\S+)")


class Failure(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


# Slack tables: "slack SIDE ROLE PORT SLACK ENDPOINT STARTPOINT", "worst SIDE SLACK", "end"

def read_table(path, source):
    """{side: {endpoint: (slack, role)}}, {side: worst} and {side: {endpoint: [slack of each path group]}}
    of one timing table."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {source} {path}: {error.strerror}")
    slacks = {"max": {}, "min": {}}
    groups = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise ValueError(line)
                side, role, value, endpoint = fields[1], fields[2], float(fields[4]), bare(fields[5])
                groups[side].setdefault(endpoint, []).append(value)
                known = slacks[side].get(endpoint)
                if known is None or value < known[0]:
                    slacks[side][endpoint] = (value, role)
            elif kind == "worst":
                worst[fields[1]] = float(fields[2])
            elif kind == "end":
                ended = True
        except (IndexError, ValueError):
            raise Failure(f"{source} {path} line {number} is not understood: {line[:120]!r}")
    for side in ("max", "min"):
        if not slacks[side]:
            raise Failure(f"{source} {path} has no {side} slack section")
        if side not in worst:
            raise Failure(f"{source} {path} has no worst {side} slack")
        lowest = min(value for value, _ in slacks[side].values())
        if abs(lowest - worst[side]) > 1e-5:
            raise Failure(f"{source} {path}: its endpoints' lowest {side} slack {lowest:.6f} is not its worst "
                          f"{worst[side]:.6f}, so the table is cut short")
    if not ended:
        raise Failure(f"{source} {path} has no end line, so it is cut short")
    return slacks, worst, groups


def check_report(path, groups, source):
    """Sign-off's reports hold only the worst paths of each group, so slack is taken from its table, and
    every path of a report must agree with the table."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {source} {path}: {error.strerror}")
    endpoint = None
    paths = 0
    for line in lines:
        found = REPORT_ENDPOINT.match(line)
        if found:
            endpoint = bare(found.group(1))
            continue
        found = REPORT_SLACK.match(line)
        if found and endpoint is not None:
            paths += 1
            value = float(found.group(1))
            listed = [slack for name, values in groups.items() if name.rsplit("/", 1)[0] == endpoint
                      or name == endpoint for slack in values]
            if not listed:
                raise Failure(f"{source} {path} reports endpoint {endpoint}, which its table lacks")
            if min(abs(value - slack) for slack in listed) > 6e-5:
                raise Failure(f"{source} {path} gives {endpoint} {value:.4f} ns, its table "
                              f"{', '.join(f'{slack:.4f}' for slack in listed)}")
            endpoint = None
    if paths == 0:
        raise Failure(f"{source} {path} holds no path")
    return paths


def signoff_slacks(folder, corner):
    """{side: {endpoint: (slack, mode)}} and {side: worst} over every mode of sign-off's run at one corner."""
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        raise Failure(f"sign-off folder {folder} has no timing section")
    modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
    if not modes:
        raise Failure(f"sign-off's timing in {timing} has no mode")
    merged = {"max": {}, "min": {}}
    worst = {"max": math.inf, "min": math.inf}
    for mode in modes:
        place = os.path.join(timing, mode, CORNERS[corner])
        source = f"sign-off's {mode} timing"
        slacks, mode_worst, groups = read_table(os.path.join(place, "sta.tsv"), source)
        for side in ("max", "min"):
            check_report(os.path.join(place, REPORTS[side]), groups[side], source)
            worst[side] = min(worst[side], mode_worst[side])
            for endpoint, (value, _) in slacks[side].items():
                known = merged[side].get(endpoint)
                if known is None or value < known[0]:
                    merged[side][endpoint] = (value, mode)
    return merged, worst


# Flow timing

def flow_table(level, flow, corner, out):
    """Runs the flow's timer on final.odb at one corner and returns the table it wrote."""
    missing = [name for name in TIMER_SETTINGS if not os.environ.get(name)]
    if missing:
        raise Failure(f"the flow's timer needs {', '.join(missing)} in the environment")
    database = os.path.join(flow, "final.odb")
    parasitics = os.path.join(flow, "final.spef")
    for path in (database, parasitics):
        if not os.path.isfile(path):
            raise Failure(f"the flow's {os.path.basename(path)} is missing in {flow}")

    scale = os.environ.get(f"SPEF_SCALE_{corner.upper()}", SPEF_SCALE[corner])
    scaled = os.path.join(out, f"flow_{corner}.spef")
    table = os.path.join(out, f"flow_{corner}.tsv")
    log = os.path.join(out, f"flow_{corner}.log")
    scaling = subprocess.run([sys.executable, os.path.join(REPOSITORY, "scripts", "flow_spef_corner.py"),
                              os.path.abspath(parasitics), str(scale), scaled], capture_output=True, text=True)
    if scaling.returncode != 0:
        raise Failure(f"the flow's SPEF could not be scaled for the {corner} corner: {scaling.stderr.strip()}")
    environment = dict(os.environ, LEVEL=level, VIEW_CORNER=CORNERS[corner], INPUT=os.path.abspath(database),
                       SPEF=scaled, REPORT=table)
    if os.path.exists(table):
        os.remove(table)
    command = shlex.split(os.environ["PNR_CMD"]) + ["flow/correlate.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=REPOSITORY, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        raise Failure(f"the flow's timer {command[0]} did not start: {error.strerror}")
    finally:
        os.remove(scaled)
    if result.returncode != 0:
        raise Failure(f"the flow's timer at the {corner} corner ended with {result.returncode} (log {log})")
    return table


# Tables

def ns(value):
    return f"{value:+.3f}"


def margin(difference):
    return math.ceil(max(difference, 0.0) * 100 - 1e-9) / 100


def correlate(level, flow_tables, signoff, count, held_pins=()):
    rows = []
    summary = []
    unmatched = []
    for corner in CORNERS:
        flow_slacks, flow_worst, _ = read_table(flow_tables[corner], f"the flow's {corner} table")
        signed, signed_worst = signoff_slacks(signoff, corner)
        for check, side in CHECKS.items():
            timed = {endpoint: value for endpoint, value in flow_slacks[side].items()
                     if endpoint.rsplit("/", 1)[-1] not in held_pins}
            ranked = sorted(timed.items(), key=lambda item: (item[1][0], item[0]))[:count]
            differences = []
            for rank, (endpoint, (flow_value, role)) in enumerate(ranked, 1):
                match = signed[side].get(endpoint)
                if match is None:
                    unmatched.append(f"{corner} {check} {endpoint}")
                    continue
                difference = flow_value - match[0]
                differences.append(difference)
                rows.append({"level": level, "corner": corner, "check": check, "rank": rank, "endpoint": endpoint,
                             "role": role, "flow_ns": f"{flow_value:.4f}", "signoff_ns": f"{match[0]:.4f}",
                             "signoff_mode": match[1], "difference_ns": f"{difference:.4f}"})
            if len(ranked) < count:
                raise Failure(f"the flow times only {len(ranked)} {check} endpoints at the {corner} corner")
            # Sign-off's own worst endpoint, which the flow's ranking can miss
            signed_end, (signed_value, signed_mode) = min(signed[side].items(), key=lambda item: (item[1][0], item[0]))
            flow_there = flow_slacks[side].get(signed_end)
            summary.append({"corner": corner, "check": check, "count": len(differences),
                            "flow_worst": flow_worst[side], "signoff_worst": signed_worst[side],
                            "mean": sum(differences) / len(differences) if differences else math.nan,
                            "largest": max(differences) if differences else math.nan,
                            "signoff_end": signed_end, "signoff_end_mode": signed_mode,
                            "signoff_end_difference": flow_there[0] - signed_value if flow_there else None})
    if unmatched:
        raise Failure(f"{len(unmatched)} endpoints of the flow have no sign-off slack: "
                      + "; ".join(unmatched[:8]) + (" ..." if len(unmatched) > 8 else ""))
    return rows, summary


def write_endpoints(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def summary_table(level, count, summary):
    header = ["Corner", "Check", "Endpoints", "Flow worst", "Sign-off worst", "Mean diff.", "Largest diff.",
              "Margin", "At sign-off's worst"]
    body = []
    for entry in summary:
        there = entry["signoff_end_difference"]
        body.append([entry["corner"], entry["check"], str(entry["count"]), ns(entry["flow_worst"]),
                     ns(entry["signoff_worst"]), ns(entry["mean"]), ns(entry["largest"]),
                     f"{margin(entry['largest']):.2f}", "not timed" if there is None else ns(there)])
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"{level}: the {count} worst endpoints of the flow at each corner and check, slack in ns, "
             "difference = flow - sign-off", "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)),
             rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, ""]
    for entry in summary:
        lines.append(f"{entry['corner']} {entry['check']}: sign-off's worst endpoint {entry['signoff_end']} "
                     f"({entry['signoff_end_mode']})")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["cdu_partition", "cdu_top"])
    parser.add_argument("--flow", required=True, help="the level's flow folder, with final.odb and final.spef")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", default=None, help="folder for the tables (default: FLOW/reports/correlation)")
    parser.add_argument("--flow-table", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--held-pin", action="append", default=[], metavar="PIN",
                        help="leave out the flow's endpoints at this pin, which every sign-off mode holds by case analysis")
    arguments = parser.parse_args()

    out = arguments.out or os.path.join(arguments.flow, "reports", "correlation")
    os.makedirs(out, exist_ok=True)
    try:
        if arguments.count < 1:
            raise Failure("--count must be 1 or more")
        given = {}
        for item in arguments.flow_table:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise Failure(f"--flow-table {item!r} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
            given[corner] = path
        tables = {corner: given.get(corner) or flow_table(arguments.level, arguments.flow, corner, out)
                  for corner in CORNERS}
        rows, summary = correlate(arguments.level, tables, arguments.signoff, arguments.count, set(arguments.held_pin))
    except Failure as error:
        print(f"correlate {arguments.level}: FAIL ({error})")
        return 1

    write_endpoints(os.path.join(out, "endpoints.csv"), rows)
    text = summary_table(arguments.level, arguments.count, summary)
    with open(os.path.join(out, "summary.rst"), "w") as handle:
        handle.write(f".. Written by scripts/correlate_slack.py from {arguments.flow} and {arguments.signoff}\n\n")
        handle.write(text)
    print(text, end="")
    print(f"correlate {arguments.level}: {len(rows)} endpoints matched, tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
