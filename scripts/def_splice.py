#!/usr/bin/env python3
"""Copy the wiring of named nets from one DEF into another.

  def_splice.py --base BASE.def --routed ROUTED.def --nets NETS.txt --out OUT.def

Each named net must stand in both files with the same pins, and without
wiring in BASE. Its entry in BASE is replaced by the one in ROUTED; every
other line of BASE is kept. The routed wiring may name only vias that BASE
defines or that the technology defines.
"""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Entries of the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None:
            match = ENTRY_START.match(line)
            if not match:
                sys.exit(f"def_splice: unexpected line {number + 1} in NETS: {line.strip()}")
            name = match.group(1)
            start = number
        if line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    if start is not None:
        sys.exit("def_splice: the NETS section ends inside an entry")
    return entries


def pins_of(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = ENTRY_START.match(line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    if not nets:
        sys.exit("def_splice: no net named")
    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    base_vias = via_names(base)
    routed_vias = via_names(routed)

    replacements = {}
    for net in nets:
        if net not in base_entries:
            sys.exit(f"def_splice: net {net} is not in {args.base}")
        if net not in routed_entries:
            sys.exit(f"def_splice: net {net} is not in {args.routed}")
        first, last = base_entries[net]
        old = "".join(base[first:last + 1])
        start, end = routed_entries[net]
        new = "".join(routed[start:end + 1])
        if "ROUTED" in old:
            sys.exit(f"def_splice: net {net} is already wired in {args.base}")
        if "ROUTED" not in new:
            sys.exit(f"def_splice: net {net} has no wiring in {args.routed}")
        if pins_of(old) != pins_of(new):
            sys.exit(f"def_splice: net {net} has other pins in {args.routed}")
        for via in set(re.findall(r"\)\s+(\S+)\s*(?:;|$)", new, re.MULTILINE)) - {"*"}:
            if via in routed_vias and via not in base_vias:
                sys.exit(f"def_splice: net {net} uses via {via}, which only {args.routed} defines")
        replacements[first] = (last, new)

    with open(args.out, "w") as handle:
        number = 0
        while number < len(base):
            if number in replacements:
                last, new = replacements[number]
                handle.write(new)
                number = last + 1
            else:
                handle.write(base[number])
                number += 1
    print(f"def_splice: wiring of {len(nets)} nets copied into {args.out}: {' '.join(nets)}")


if __name__ == "__main__":
    main()
