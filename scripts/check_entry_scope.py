#!/usr/bin/env python3
"""The FIFO entry ECO's RTL differs from a release's only in the changes named below.

    scripts/check_entry_scope.py --reference COMMIT [DIR]

Every file of DIR (rtl by default) is compared with the same file at COMMIT.
The two folders must hold the same files, and every file not named below
must be identical. In a named file each block of differing lines must be
one of that file's named changes, text and indentation included, and each
named change must occur exactly as often as listed.
"""
import argparse
import difflib
import os
import re
import subprocess
import sys

ENTRY_RESET_OLD = [
    "    always_ff @(posedge clk_entry or negedge rst_bx_n) begin",
    "      if (!rst_bx_n) begin",
    "        stored <= '0;",
    "      end else begin",
    "        stored <= write_word;",
    "      end",
]
ENTRY_RESET_NEW = [
    "    // The entries have no reset. A BX reset reaches them and the core",
    "    // side's copy of it at different times, and a cleared entry read in",
    "    // between would be delivered as a hit that was never sent. Kept, a word",
    "    // read in that window is one written before the reset.",
    "    always_ff @(posedge clk_entry) begin",
    "      stored <= write_word;",
]

# file: [(name, reference lines, patched lines, times)]
CHANGES = {
    "cdu_hit_cdc.sv": [
        ("entries without reset", ENTRY_RESET_OLD, ENTRY_RESET_NEW, 1),
    ],
    "cdu_hist_bank.sv": [
        ("test_mode port", [], ["  input  logic        test_mode,"], 1),
        ("assertion comment",
         ["  // the stage registers hold any value before it, and is off in shift."],
         ["  // the stage registers hold any value before it, and is off in shift and",
          "  // in test mode, whose capture cycles load the stage from the chains."], 1),
        ("assertion condition",
         ["    if (armed && rst_n && !scan_en) begin"],
         ["    if (armed && rst_n && !scan_en && !test_mode) begin"], 1),
    ],
    "cdu_partition.sv": [
        ("test_mode connection", [], ["    .test_mode     (test_mode),"], 4),
    ],
}

BANK_INSTANCE = re.compile(r"^\s*cdu_hist_bank\s+(u_bank_\d+)\s*\(")


def bank_instance_at(lines, index):
    """Name of the bank instance whose connection list holds line INDEX, or None."""
    for back in range(index - 1, -1, -1):
        if lines[back].strip() == ");":
            return None
        match = BANK_INSTANCE.match(lines[back])
        if match:
            return match.group(1)
    return None


def reference_files(commit):
    listing = subprocess.run(["git", "ls-tree", "--name-only", f"{commit}:rtl"],
                             capture_output=True, text=True, check=True).stdout
    return sorted(name for name in listing.split() if name.endswith(".sv"))


def reference_text(commit, name):
    return subprocess.run(["git", "show", f"{commit}:rtl/{name}"],
                          capture_output=True, text=True, check=True).stdout


def compare(name, old_text, new_text, problems, found):
    old = old_text.split("\n")
    new = new_text.split("\n")
    allowed = CHANGES.get(name, [])
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    connected = []
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed = old[old_start:old_end]
        added = new[new_start:new_end]
        change = next((entry for entry in allowed if entry[1] == removed and entry[2] == added), None)
        if change is None:
            shown = (added or removed or [""])[0].strip()
            problems.append(f"{name} line {new_start + 1} differs from the reference's line {old_start + 1} "
                            f"outside the named changes: {shown}")
            continue
        found[(name, change[0])] = found.get((name, change[0]), 0) + 1
        if change[0] == "test_mode connection":
            connected.append(bank_instance_at(new, new_start))
    if name == "cdu_partition.sv" and connected:
        if None in connected or len(set(connected)) != len(connected):
            problems.append(f"cdu_partition.sv: the test_mode connections are not one in each bank instance "
                            f"({', '.join(str(instance) for instance in connected)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("folder", nargs="?", default="rtl")
    args = parser.parse_args()

    problems = []
    found = {}
    try:
        old_names = reference_files(args.reference)
        new_names = sorted(name for name in os.listdir(args.folder) if name.endswith(".sv"))
        for name in sorted(set(old_names) ^ set(new_names)):
            side = "only in " + (args.folder if name in new_names else args.reference)
            problems.append(f"{name} {side}")
        for name in sorted(set(old_names) & set(new_names)):
            with open(os.path.join(args.folder, name)) as handle:
                new_text = handle.read()
            compare(name, reference_text(args.reference, name), new_text, problems, found)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"entry-scope: FAIL, {error}")
        return 1

    for name, changes in CHANGES.items():
        for change, _, _, times in changes:
            seen = found.get((name, change), 0)
            if seen != times:
                problems.append(f"{name}: {change} seen {seen} times, expected {times}")

    if problems:
        for problem in problems:
            print(f"entry-scope: {problem}")
        print(f"entry-scope: FAIL, {args.folder} against {args.reference}, differences: {len(problems)}")
        return 1
    count = sum(found.values())
    print(f"entry-scope: PASS, {args.folder} equals {args.reference}'s RTL but for the {count} named changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
