#!/usr/bin/env python3
"""Edge table of a crossing check trace (VCD written by the solver)."""
import argparse
import sys

COLUMNS = [
    ("step", None),
    ("core", "crossing_check.core_edge"),
    ("bx", "crossing_check.bx_edge"),
    ("rst_core_n", "crossing_check.rst_core_n"),
    ("rst_bx_n", "crossing_check.rst_bx_n"),
    ("write_rst", "crossing_check.write_reset_n"),
    ("entry_rst", "crossing_check.entry_reset_n"),
    ("copy_rst", "crossing_check.u_dut.u_reset_sync_bx_core.rst_seen_n"),
    ("copy", "crossing_check.u_dut.u_reset_sync_bx_core.rst_out_n"),
    ("hit", "crossing_check.hit_valid"),
    ("request", "crossing_check.u_dut.request"),
    ("clearing", "crossing_check.u_dut.clearing"),
    ("answer", "crossing_check.u_dut.u_sync_clear_ack.d"),
    ("ack_seen", "crossing_check.u_dut.acknowledge"),
    ("write", "crossing_check.u_dut.write"),
    ("wr_count", "crossing_check.u_dut.write_count"),
    ("wr_gray", "crossing_check.u_dut.write_gray"),
    ("wr_gray_core", "crossing_check.u_dut.write_gray_core"),
    ("bx_running", "crossing_check.u_dut.bx_running"),
    ("read_open", "crossing_check.u_dut.read_open"),
    ("rd_count", "crossing_check.u_dut.read_count"),
    ("read", "crossing_check.u_dut.read"),
    ("valid", "crossing_check.u_dut.word_valid"),
    ("word", None),
]

TAGS = {0: "plain", 1: "FIRST", 2: "SECOND", 3: "?"}


def read_vcd(path):
    ids = {}
    scope = []
    values = {}
    current = {}
    steps = []
    with open(path) as vcd:
        in_header = True
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = ".".join(scope + [words[4]])
                    if words[4] == "smt_step":
                        name = "smt_step"
                    ids.setdefault(words[3], []).append(name)
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if words[0].startswith("#"):
                if current.get("smt_step") is not None and (not steps or steps[-1]["smt_step"] != current["smt_step"]):
                    steps.append(dict(current))
                continue
            if words[0].startswith("b"):
                value, code = words[0][1:], words[1]
            else:
                value, code = words[0][0], words[0][1:]
            for name in ids.get(code, []):
                current[name] = value
    if current.get("smt_step") is not None and (not steps or steps[-1]["smt_step"] != current["smt_step"]):
        steps.append(dict(current))
    return steps


def number(text):
    if text is None or any(c in "xXzZ" for c in text):
        return None
    return int(text, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--all", action="store_true", help="every step, not only steps with an edge or reset change")
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    if not steps or "crossing_check.core_edge" not in steps[0]:
        sys.exit(f"edge_table: {args.vcd} is not a crossing check trace")

    rows = []
    last_resets = None
    for index, values in enumerate(steps):
        get = lambda name: number(values.get(name))
        resets = tuple(get(name) for name in (
            "crossing_check.rst_core_n", "crossing_check.rst_bx_n", "crossing_check.write_reset_n",
            "crossing_check.entry_reset_n", "crossing_check.u_dut.u_reset_sync_bx_core.rst_seen_n"))
        edge = get("crossing_check.core_edge") or get("crossing_check.bx_edge")
        delivery = get("crossing_check.delivered")
        if not (args.all or edge or delivery or resets != last_resets):
            continue
        last_resets = resets
        row = []
        for title, name in COLUMNS:
            if title == "step":
                row.append(str(index))
            elif title == "word":
                if get("crossing_check.delivered"):
                    tag = 1 if get("crossing_check.delivered_first") else 2 if get("crossing_check.delivered_second") else 0
                    parity = "" if get("crossing_check.word_parity_ok") else " bad parity"
                    row.append(TAGS[tag] + parity)
                else:
                    row.append("")
            elif title in ("core", "bx"):
                row.append(title.upper()[0] if get(name) else ".")
            else:
                value = get(name)
                if value is None and name.endswith("u_sync_clear_ack.d"):
                    value = get("crossing_check.u_dut.clearing")
                row.append("-" if value is None else str(value))
        rows.append(row)

    titles = [title for title, _ in COLUMNS]
    widths = [max(len(title), *(len(row[i]) for row in rows)) for i, title in enumerate(titles)]
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
