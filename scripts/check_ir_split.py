#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up on each rail.

  check_ir_split.py --partition build/signoff-full/cdu_partition/report.json
                    --top build/signoff-full/cdu_top/report.json [--limit-pct 3]

Takes each level's drop on each supply net from its sign-off report as
measured there, and fails where the two add up past the limit, or where a
figure is missing.
"""

import argparse
import json
import re
import sys

# Item text as sign-off writes it for a bound: "1.234 % (at most 1.5), ..."
FIGURE = re.compile(r"^\s*([-+0-9.eE]+)\s*%\s*\(")


class Failure(Exception):
    pass


def rail_drops(path, level):
    """{net: drop in percent of the supply} of one level's report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read the {level}'s report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"the {level}'s report {path} is not JSON: {error}")
    if report.get("early"):
        raise Failure(f"the {level}'s report {path} is from an early run")
    if "ir" in report.get("not_run", []):
        raise Failure(f"the {level}'s run {path} left out the ir check")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"the {level}'s report {path} has no ir check")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = FIGURE.match(item.get("text", ""))
        if not match:
            raise Failure(f"the {level}'s drop on {net} has no figure: {item.get('text', '')!r}")
        drops[net] = float(match.group(1))
    if not drops:
        raise Failure(f"the {level}'s ir check gives no drop for any rail (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, help="report.json of the partition's whole run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole run")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        partition = rail_drops(arguments.partition, "partition")
        top = rail_drops(arguments.top, "top")
        if set(partition) != set(top):
            raise Failure(f"the levels name different rails: partition {sorted(partition)}, top {sorted(top)}")
    except Failure as error:
        print(f"ir split: FAIL ({error})")
        return 1

    over = []
    for net in sorted(partition):
        total = partition[net] + top[net]
        print(f"ir split: {net} partition {partition[net]:.3f}% + top {top[net]:.3f}% = {total:.3f}% "
              f"(limit {arguments.limit_pct:g}%)")
        if total > arguments.limit_pct:
            over.append(net)
    if over:
        print(f"ir split: FAIL ({', '.join(over)} over {arguments.limit_pct:g}%)")
        return 1
    print("ir split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
