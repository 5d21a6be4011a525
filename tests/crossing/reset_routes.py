#!/usr/bin/env python3
"""Copy of the crossing under check with the BX reset of its write side and of its entries on nets of their own.

  reset_routes.py RTL COPY HEADER

HEADER tells the check which flop, if any, samples the core side's copy of the
BX reset before the read logic sees it.
"""

import re
import sys

RESET = re.compile(r"\brst_bx_n\b")


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        code = lines[index].split("//")[0]
        depth += len(re.findall(r"\bbegin\b", code))
        depth -= len(re.findall(r"\bend\b", code))
        if depth == 0 and index > start:
            return index
    return None


def sample_instance(lines, copy_start, copy_end):
    # the cdu_sync instance whose input is the copy's output
    copy_lines = " ".join(lines[copy_start:copy_end + 1])
    output = re.search(r"\.rst_out_n\s*\(\s*(\w+)\s*\)", copy_lines)
    if output is None:
        return None
    code = "\n".join(line.split("//")[0] for line in lines)
    instances = re.finditer(r"\bcdu_sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;", code)
    for instance in instances:
        if re.search(rf"\.d\s*\(\s*{output.group(1)}\s*\)", instance.group(2)):
            return instance.group(1)
    return None


def main():
    source, target, header = sys.argv[1], sys.argv[2], sys.argv[3]
    lines = open(source).read().split("\n")

    module = next((i for i, line in enumerate(lines) if re.match(r"\s*module\s+cdu_hit_cdc\b", line)), None)
    if module is None:
        sys.exit(f"reset_routes: no module cdu_hit_cdc in {source}")
    header_end = next((i for i in range(module, len(lines)) if lines[i].strip() == ");"), None)
    if header_end is None:
        sys.exit(f"reset_routes: no end of the port list in {source}")

    entry_start = next((i for i, line in enumerate(lines) if re.search(r"begin\s*:\s*gen_entry\b", line)), None)
    if entry_start is None:
        sys.exit(f"reset_routes: no gen_entry block in {source}")
    entry_end = block_end(lines, entry_start)
    if entry_end is None:
        sys.exit(f"reset_routes: the gen_entry block of {source} does not end")

    copy_start = next((i for i, line in enumerate(lines) if re.search(r"\bu_reset_sync_bx_core\s*\(", line)), None)
    if copy_start is None:
        sys.exit(f"reset_routes: no u_reset_sync_bx_core in {source}")
    copy_end = next((i for i in range(copy_start, len(lines)) if lines[i].strip() == ");"), None)

    counts = {"write": 0, "entry": 0, "copy": 0}
    for index in range(header_end + 1, len(lines)):
        uses = len(RESET.findall(lines[index]))
        if not uses:
            continue
        if copy_start <= index <= copy_end:
            counts["copy"] += uses
        elif entry_start <= index <= entry_end:
            counts["entry"] += uses
            lines[index] = RESET.sub("rst_bx_entry_n", lines[index])
        else:
            counts["write"] += uses
            lines[index] = RESET.sub("rst_bx_write_n", lines[index])

    if counts["copy"] != 1:
        sys.exit(f"reset_routes: u_reset_sync_bx_core takes rst_bx_n {counts['copy']} times in {source}, not once")
    if counts["write"] == 0:
        sys.exit(f"reset_routes: no write-side register of {source} takes rst_bx_n")

    sample = sample_instance(lines, copy_start, copy_end)
    lines[header_end + 1:header_end + 1] = [
        "",
        "  // BX reset on the write side's and the entries' routes, driven by the check",
        "  logic rst_bx_write_n;",
        "  logic rst_bx_entry_n;",
    ]
    open(target, "w").write("\n".join(lines))
    with open(header, "w") as options:
        options.write(f"// Written by reset_routes.py from {source}\n")
        if sample:
            options.write(f"`define BX_RESET_SAMPLE {sample}\n")
    print(f"reset_routes: {source}: write side {counts['write']}, entries {counts['entry']}, copy {counts['copy']}, "
          f"sample of the copy {sample or 'none'}")


if __name__ == "__main__":
    main()
