#!/usr/bin/env python3
"""Power of the top's own cells and store macros, without its partitions.

  check_power_share.py --top build/signoff/cdu_top --partition build/signoff/cdu_partition
                       [--block cdu_partition] [--count 4] [--max-mw 10.8]

Sums the top's instance table from its sign-off power check, leaving out the
hardened blocks, whose power the top's run takes from the partition's own
run. The sum must agree with the top's power_mw less the blocks' share
within 1%, and lie within the bound.
"""

import argparse
import csv
import json
import os
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def report_power(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read the {level}'s report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"the {level}'s report {path} is not JSON: {error}")
    if report.get("early") or "power" in report.get("not_run", []):
        raise Failure(f"the {level}'s run {folder} has no power check")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status not in ("pass", "PASS"):
        raise Failure(f"the {level}'s power check in {folder} did not pass (status {status})")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Failure(f"the {level}'s report {path} gives no power_mw")
    return float(power)


def own_power(folder, block, count):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read the top's instance table {path}: {error.strerror}")
    own = 0.0
    blocks = 0
    rows = 0
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path} has the header {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Failure(f"{path} line {number} has {len(row)} fields")
            try:
                total = float(row[5])
            except ValueError:
                raise Failure(f"{path} line {number} has no power figure: {row[5]!r}")
            rows += 1
            if row[1] == block:
                blocks += 1
                continue
            own += total
    if rows == 0:
        raise Failure(f"{path} lists no instance")
    if blocks != count:
        raise Failure(f"{path} lists {blocks} instances of {block}, not {count}")
    return own * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--partition", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--block", default="cdu_partition")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--max-mw", type=float, default=10.8)
    arguments = parser.parse_args()

    try:
        top = report_power(arguments.top, "top")
        partition = report_power(arguments.partition, "partition")
        own = own_power(arguments.top, arguments.block, arguments.count)
        rest = top - arguments.count * partition
        if abs(own - rest) > 0.01 * top:
            raise Failure(f"the table's own cells give {own:.3f} mW, but the top's {top:.3f} mW less "
                          f"{arguments.count} x {partition:.3f} mW leaves {rest:.3f} mW")
    except Failure as failure:
        print(f"power share: FAIL ({failure})")
        return 1

    print(f"power share: top {top:.3f} mW, partition {partition:.3f} mW, top's own cells and macros {own:.3f} mW "
          f"(at most {arguments.max_mw})")
    if own > arguments.max_mw:
        print(f"power share: FAIL ({own:.3f} mW is over {arguments.max_mw} mW)")
        return 1
    print("power share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
