#!/usr/bin/env python3
"""Chain lengths measured by the scan shift testbench against the flow's chain reports.

  check_chains.py --log SIM.log --chains 72 --report build/flow/cdu_top/reports/scan_chains.rpt
                  [--report-at 0,16,32,48:build/flow/cdu_partition/reports/scan_chains.rpt]

A report read with --report-at is placed at each offset given, as the
partition's chains are at the top. A chain that no report lists must hold
no flop, and its output must stay constant.
"""

import argparse
import re
import sys

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\b")
LOG_LINE = re.compile(r"^SCAN chain (\d+) (length (\d+)|constant ([01])|broken|ambiguous \d+)\s*$")


class Failure(Exception):
    pass


def read_report(path, offset, expected):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise Failure(f"{path}: unparsed line: {line.strip()}")
        chain = offset + int(match.group(1))
        if chain in expected:
            raise Failure(f"{path}: chain {chain} is listed twice")
        expected[chain] = (int(match.group(3)), match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--report-at", action="append", default=[], help="OFFSET[,OFFSET...]:REPORT")
    parser.add_argument("--level", default="level")
    arguments = parser.parse_args()

    try:
        expected = {}
        for path in arguments.report:
            read_report(path, 0, expected)
        for entry in arguments.report_at:
            offsets, path = entry.split(":", 1)
            for offset in offsets.split(","):
                read_report(path, int(offset), expected)

        measured = {}
        finished = False
        try:
            log = open(arguments.log).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {arguments.log}: {error.strerror}")
        for line in log:
            if line.startswith("SCAN done"):
                finished = True
            elif line.startswith("SCAN chain"):
                match = LOG_LINE.match(line)
                if not match:
                    raise Failure(f"{arguments.log}: unparsed line: {line}")
                measured[int(match.group(1))] = match
        if not finished:
            raise Failure(f"{arguments.log}: the simulation did not finish")
        if sorted(measured) != list(range(arguments.chains)):
            raise Failure(f"{arguments.log}: {len(measured)} chains measured, {arguments.chains} expected")
        if extra := sorted(set(expected) - set(measured)):
            raise Failure(f"the chain reports list chains {extra} that have no port")
    except Failure as error:
        print(f"scan shift {arguments.level}: FAIL ({error})")
        return 1

    misses = 0
    for chain in range(arguments.chains):
        match = measured[chain]
        flops, clock = expected.get(chain, (0, "none"))
        if flops:
            good = match.group(3) is not None and int(match.group(3)) == flops
            result = f"length {match.group(3)}" if match.group(3) is not None else match.group(2)
            print(f"scan shift {arguments.level}: chain {chain:2d} {clock:8s} {flops:4d} flops listed, {result}"
                  f"{'' if good else '  MISS'}")
        else:
            good = match.group(4) is not None
            print(f"scan shift {arguments.level}: chain {chain:2d} {'none':8s}    0 flops listed, {match.group(2)}"
                  f"{'' if good else '  MISS'}")
        misses += not good

    if misses:
        print(f"scan shift {arguments.level}: FAIL ({misses} of {arguments.chains} chains miss)")
        return 1
    print(f"scan shift {arguments.level}: PASS ({arguments.chains} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
