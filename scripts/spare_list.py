#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF against the list written at placement.

  spare_list.py --def FINAL.def --list reports/spares.csv --lef CELLS.lef [--lef ...] [--expect-used N]

Fails when a listed spare is missing, moved or of another master, when an
unused spare gate has an input that is not on a tie net, or when
the list or the DEF can't be read. A spare whose output drives a net is
counted as used by an ECO, and each used spare is listed with the nets on
its pins. With --expect-used, a count of used spares other than N fails.
"""

import argparse
import csv
import re
import sys

COLUMNS = ["level", "name", "master", "x_um", "y_um", "cluster"]
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}


class Failure(Exception):
    pass


def read_lef(path, directions):
    master = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                directions[master] = {}
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[master][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None


def statements(handle, section):
    words = []
    for line in handle:
        if line.split()[:2] == ["END", section]:
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise Failure(f"the DEF ends inside {section}")


def read_def(path):
    components = {}
    pin_nets = {}
    units = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = set()
    with handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if not words or words[0] not in ("COMPONENTS", "NETS"):
                continue
            found.add(words[0])
            for statement in statements(handle, words[0]):
                if statement[0] != "-":
                    continue
                if words[0] == "COMPONENTS":
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (word, int(statement[index + 2]), int(statement[index + 3]))
                    components[statement[1]] = (statement[2], place)
                else:
                    net = statement[1]
                    text = " ".join(statement[2:]).split("+")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        pin_nets[(instance, pin)] = net
    missing = {"COMPONENTS", "NETS"} - found
    if missing:
        raise Failure(f"{path} has no {' or '.join(sorted(missing))} section")
    if units is None:
        raise Failure(f"{path} gives no UNITS")
    return components, pin_nets, units


def read_list(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise Failure(f"{path} has columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    if not rows:
        raise Failure(f"{path} lists no spare")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF against the placement's list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect-used", type=int, help="the number of spares that ECOs use")
    arguments = parser.parse_args()

    try:
        directions = {}
        for path in arguments.lef:
            read_lef(path, directions)
        components, pin_nets, units = read_def(arguments.def_file)
        rows = read_list(arguments.list)

        faults = []
        drivers = {}
        for (instance, pin), net in pin_nets.items():
            master = components.get(instance, (None,))[0]
            if master in directions and directions[master].get(pin) == "OUTPUT":
                drivers[net] = master
        clusters = set()
        gates = 0
        used = []
        for row in rows:
            name, master = row["name"], row["master"]
            clusters.add(row["cluster"])
            if name not in components:
                faults.append(f"{name} is missing")
                continue
            found, place = components[name]
            if found != master:
                faults.append(f"{name} is {found}, listed as {master}")
                continue
            if master not in directions:
                raise Failure(f"no LEF gives the pins of {master}")
            expected = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units))
            if place is None:
                faults.append(f"{name} is not placed")
            elif place[0] != "FIXED" or place[1:] != expected:
                faults.append(f"{name} is {place[0]} at ({place[1] / units:.3f}, {place[2] / units:.3f}), "
                              f"listed FIXED at ({row['x_um']}, {row['y_um']})")
            if master in TIE_CELLS:
                continue
            gates += 1
            outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            if any((name, pin) in pin_nets for pin in outputs):
                nets = ", ".join(f"{pin} on {pin_nets[(name, pin)]}" for pin in sorted(directions[master])
                                 if (name, pin) in pin_nets)
                used.append(f"{name} ({master}, cluster {row['cluster']}): {nets}")
                continue
            for pin, direction in sorted(directions[master].items()):
                if direction != "INPUT":
                    continue
                net = pin_nets.get((name, pin))
                if net is None or drivers.get(net) not in TIE_CELLS:
                    faults.append(f"{name}/{pin} of an unused spare is on {net or 'no net'}, not a tie net")
    except Failure as error:
        print(f"spares: FAIL ({error})")
        return 1

    if arguments.expect_used is not None and len(used) != arguments.expect_used:
        faults.append(f"{len(used)} spares are used, not {arguments.expect_used}")
    print(f"spares: {len(clusters)} clusters, {len(rows)} cells, {gates} gates of which {len(used)} used, "
          f"{len(faults)} faults")
    for spare in used:
        print(f"  used: {spare}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print("spares: FAIL" if faults else "spares: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
