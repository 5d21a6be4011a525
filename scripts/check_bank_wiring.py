#!/usr/bin/env python3
"""The partition differs from a release's only in its history bank wiring.

    scripts/check_bank_wiring.py --reference COMMIT [FILE]

FILE (rtl/cdu_partition.sv by default) and the same file at COMMIT are
compared with the four bank instances and every line that carries a bank
signal taken out. Whatever is left must be identical, line for line, since
the RTL equivalence against COMMIT takes the partition itself from the work
tree and so cannot see a change there.
"""
import argparse
import re
import subprocess
import sys

BANK_INSTANCE = re.compile(r"^\s*cdu_hist_bank\s+u_bank_\d+\s*\(")


def without_banks(text):
    kept = []
    in_instance = False
    for number, line in enumerate(text.splitlines(), 1):
        if BANK_INSTANCE.match(line):
            in_instance = True
        if in_instance:
            if line.strip() == ");":
                in_instance = False
            continue
        if "bank_" in line:
            continue
        kept.append((number, line))
    if in_instance:
        raise ValueError("a bank instance is not closed")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("file", nargs="?", default="rtl/cdu_partition.sv")
    args = parser.parse_args()

    try:
        reference = subprocess.run(["git", "show", f"{args.reference}:rtl/cdu_partition.sv"],
                                   capture_output=True, text=True, check=True).stdout
        with open(args.file) as handle:
            current = handle.read()
        old = without_banks(reference)
        new = without_banks(current)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"bank-wiring: FAIL, {error}")
        return 1

    for (old_number, old_line), (new_number, new_line) in zip(old, new):
        if old_line != new_line:
            print(f"bank-wiring: FAIL, {args.file} line {new_number} differs from "
                  f"{args.reference}'s line {old_number} outside the bank wiring: {new_line.strip()}")
            return 1
    if len(old) != len(new):
        print(f"bank-wiring: FAIL, {args.file} has {len(new)} lines outside the bank wiring, "
              f"{args.reference} has {len(old)}")
        return 1

    dropped = len(current.splitlines()) - len(new)
    print(f"bank-wiring: PASS, {args.file} equals {args.reference}'s but for {dropped} lines of bank wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
