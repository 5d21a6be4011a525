#!/usr/bin/env python3
"""Area of hold buffers against standard-cell area in a placed or routed DEF.

  check_hold_buffers.py --def FINAL.def --lef CELLS.lef [--lef MACRO.lef ...] [--prefix hold] [--limit-pct 10]

Hold buffers are the cells that the router's hold repair inserts, which it
names with the prefix given. Fill, decap and tap cells count in neither area.
"""

import argparse
import re
import sys

NOT_CELL_AREA = {"SPACER", "WELLTAP"}


class Failure(Exception):
    pass


def read_lef(path, masters):
    name = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;?", line.strip())
                if not match:
                    raise Failure(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                masters[name]["area"] = float(match.group(1)) * float(match.group(2))
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None


def read_components(path):
    """(instance, master) of every component of the DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component entry: {' '.join(words)[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} entries and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, and each macro's LEF")
    parser.add_argument("--prefix", action="append", help="instance name prefix of hold cells (default: hold)")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    arguments = parser.parse_args()
    prefixes = arguments.prefix or ["hold"]

    try:
        masters = {}
        for lef in arguments.lef:
            read_lef(lef, masters)
        components = read_components(arguments.def_file)

        cell_area = 0.0
        hold_area = 0.0
        hold_count = 0
        hold_masters = {}
        for instance, master_name in components:
            master = masters.get(master_name)
            if master is None:
                raise Failure(f"{instance}: master {master_name} is in no LEF given")
            if master["class"] is None or master["area"] is None:
                raise Failure(f"{master_name}: no CLASS or SIZE in its LEF")
            if master["class"][0] != "CORE" or NOT_CELL_AREA & set(master["class"][1:]):
                continue
            cell_area += master["area"]
            leaf = instance.rsplit("/", 1)[-1]
            if any(leaf.startswith(prefix) for prefix in prefixes):
                hold_area += master["area"]
                hold_count += 1
                hold_masters[master_name] = hold_masters.get(master_name, 0) + 1
        if cell_area == 0:
            raise Failure(f"{arguments.def_file}: no standard cell found")
    except Failure as error:
        print(f"hold buffers: FAIL ({error})")
        return 1

    share = 100.0 * hold_area / cell_area
    used = ", ".join(f"{count} {name}" for name, count in sorted(hold_masters.items())) or "none"
    print(f"hold buffers: {hold_count} cells ({used}), {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"standard-cell area, {share:.2f}% against a limit of {arguments.limit_pct:g}%")
    if share >= arguments.limit_pct:
        print("hold buffers: FAIL")
        return 1
    print("hold buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
