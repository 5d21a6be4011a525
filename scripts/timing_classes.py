#!/usr/bin/env python3
"""Endpoint slacks of a sign-off timing run, grouped into path classes.

    scripts/timing_classes.py --level cdu_top|cdu_partition --setup SLOW.tsv --hold FAST.tsv [--csv OUT]

SLOW.tsv and FAST.tsv are the timing facts that a sign-off run leaves in
timing/func/CORNER/sta.tsv. Each endpoint's worst path falls into one class,
and each class gets its worst slack and the number of endpoints below zero.
A slack line that cannot be read, or a file with no slack lines, fails.
"""
import argparse
import csv
import re
import sys


class ClassError(Exception):
    pass


def read_slacks(path, kind):
    """[(kind, check, slack, endpoint, startpoint)] of one corner"""
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise ClassError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ClassError(f"{path}:{number}: unread slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ClassError(f"{path}:{number}: unread slack {fields[4]!r}")
            if fields[1] == kind:
                rows.append((fields[1], fields[2], slack, fields[5], fields[6]))
    if not rows:
        raise ClassError(f"{path}: no {kind} slack lines")
    return rows


def unit(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)", name)
    if match:
        return match.group(1)
    match = re.match(r"gen_lane\[\d+\]\.(u_[A-Za-z0-9_]+)", name)
    return match.group(1) if match else "unassigned"


def top_class(check, endpoint, startpoint):
    if check in ("recovery", "removal"):
        return "resets and test controls"
    if startpoint.startswith(("u_store_high.u_macro/", "u_store_low.u_macro/")) or re.match(r"u_store_\w+\.u_macro/", startpoint):
        return "store read to extractor"
    if startpoint.startswith("seed_") and "/" not in startpoint:
        return "seed inputs"
    if endpoint == "seed_ready":
        return "seed_ready"
    if startpoint == "road_ready":
        return "road_ready"
    if endpoint.startswith("road_") and "/" not in endpoint:
        return "road outputs"
    if endpoint.startswith("scan_") or startpoint.startswith("scan_"):
        return "scan ports"
    if re.match(r"u_part\d", endpoint) or re.match(r"u_part\d", startpoint):
        return "partition ports"
    if "/" not in startpoint and startpoint.startswith(("hit_", "rst_")):
        return "hit and reset inputs"
    return f"top logic, {unit(endpoint)}"


def partition_class(check, endpoint, startpoint):
    if check in ("recovery", "removal"):
        return "resets and test controls"
    if "u_hit_cdc." in endpoint and ".stage[0]" in endpoint:
        return "crossing bounds"
    if "u_hit_cdc.gen_entry" in startpoint and ".stored" in startpoint:
        return "crossing bounds"
    if "u_reset_sync_bx_core" in endpoint:
        return "crossing bounds"
    if "/" not in startpoint and not startpoint.startswith("u_"):
        return "partition input ports"
    if "/" not in endpoint and not endpoint.startswith("u_"):
        return "partition output ports"
    if "u_hist_bank" in startpoint and "u_macro/" in startpoint:
        return "history bank read"
    return f"partition logic, {unit(endpoint)}"


def classify(rows, level):
    classes = {}
    pick = top_class if level == "cdu_top" else partition_class
    for _, check, slack, endpoint, startpoint in rows:
        name = pick(check, endpoint, startpoint)
        entry = classes.setdefault(name, {"worst": slack, "failing": 0, "endpoints": 0, "path": (startpoint, endpoint)})
        entry["endpoints"] += 1
        if slack < 0:
            entry["failing"] += 1
        if slack < entry["worst"]:
            entry["worst"] = slack
            entry["path"] = (startpoint, endpoint)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["cdu_top", "cdu_partition"])
    parser.add_argument("--setup", required=True, help="the slow corner's sta.tsv")
    parser.add_argument("--hold", required=True, help="the fast corner's sta.tsv")
    parser.add_argument("--csv", help="write the table here as well")
    arguments = parser.parse_args()
    try:
        table = []
        for kind, path, label in (("max", arguments.setup, "setup, slow"), ("min", arguments.hold, "hold, fast")):
            classes = classify(read_slacks(path, kind), arguments.level)
            for name in sorted(classes, key=lambda key: classes[key]["worst"]):
                entry = classes[name]
                table.append([label, name, f"{entry['worst']:.3f}", entry["failing"], entry["endpoints"],
                              f"{entry['path'][0]} -> {entry['path'][1]}"])
    except ClassError as error:
        print(f"timing_classes: FAIL ({error})")
        return 1
    header = ["check", "class", "worst ns", "failing", "endpoints", "worst path"]
    print("\t".join(header))
    for row in table:
        print("\t".join(str(value) for value in row))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
