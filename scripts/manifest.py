#!/usr/bin/env python3
"""Write the manifest of the hand-off views: level, kind, corner or mode,
generator, layout commit and SHA-256 of every file.

  manifest.py --handoff DIR --out handoff/manifest.rst --levels LEVEL.. --corners CORNER..
              --modes MODE.. --spef-scale CORNER=SCALE.. [--eco entry_reset]

A view that is missing fails the run, and so does a file in a level's
folder that is no view.
"""

import argparse
import hashlib
import os
import subprocess
import sys

# Paths whose content the layout stages read
LAYOUT_INPUTS = ["rtl", "constraints", "flow", "scripts", "tools", "eco", "Makefile"]


class Failure(Exception):
    pass


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"git {' '.join(arguments)} failed: {error}")
    return result.stdout


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def views(level, corners, modes, scales, eco):
    """(file, kind, corner or mode, generator) of every view of a level."""
    if not eco:
        gds = (f"make {level}-gds (scripts/flow_gds.py), merged with the kit's cells and macros"
               + (" and the partition's GDS" if level == "cdu_top" else ""))
        spares = f"make {level}-place (flow/spares.tcl), with master, place and cluster of every spare cell"
    elif level == "cdu_top":
        gds = ("make eco-gds (scripts/flow_gds.py), release 2.0's top layout merged with the kit's cells "
               "and macros and the ECO's partition GDS")
        spares = "make cdu_top-place (flow/spares.tcl), release 2.0's list, every spare unused"
    else:
        gds = "make eco-gds (scripts/flow_gds.py), the ECO's layout merged with the kit's cells and macros"
        spares = "make cdu_partition-place (flow/spares.tcl), release 2.0's list; the ECO uses no spare"
    rows = [
        (f"{level}.gds", "GDS", "", gds),
        (f"{level}.lef", "LEF abstract", "", f"make handoff-{level}-views (flow/handoff_views.tcl)"),
    ]
    moved = (", moved to the top's arrivals at its inputs (flow/handoff_context.tcl, scripts/model_context.py)"
             if level == "cdu_partition" else "")
    for corner in corners:
        rows.append((f"{level}_{corner}.lib", "Liberty", corner,
                     f"make handoff-{level}-views (flow/handoff_views.tcl), from {level}_{corner}.spef{moved}"))
    rows += [
        (f"{level}.v", "Verilog netlist", "", f"make handoff-{level}-netlist (flow/handoff_netlist.tcl), "
                                              "without fill, decap, tap and antenna cells"),
        (f"{level}_physical.v", "Verilog netlist", "", f"make handoff-{level}-netlist (flow/handoff_netlist.tcl), "
                                                       "every cell, with supply connections"),
    ]
    for corner in corners:
        rows.append((f"{level}_{corner}.spef", "SPEF", corner,
                     f"make handoff-{level}-spef (scripts/flow_spef_corner.py), capacitance of final.spef "
                     f"times {scales[corner]}"))
    for mode in modes:
        rows.append((f"{level}.{mode}.sdc", "SDC", mode, f"constraints/{level}.{mode}.sdc, copied by make handoff"))
    rows += [
        (f"{level}.sdc", "SDC", ", ".join(modes), f"constraints/{level}.sdc, sourced by each mode's file"),
        ("cdu_clocks.sdc", "SDC", ", ".join(modes), f"constraints/cdu_clocks.sdc, sourced by {level}.sdc"),
        (f"{level}_spares.csv", "spare cells", "", spares),
    ]
    return rows


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--spef-scale", nargs="+", required=True, help="CORNER=SCALE")
    parser.add_argument("--eco", choices=["entry_reset"], help="the ECO whose views these are")
    arguments = parser.parse_args()

    try:
        scales = dict(item.split("=", 1) for item in arguments.spef_scale)
        missing_scales = [corner for corner in arguments.corners if corner not in scales]
        if missing_scales:
            raise Failure(f"no SPEF scale for {' '.join(missing_scales)}")
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--", *LAYOUT_INPUTS).splitlines()
                   if not line.startswith("??")]

        rows = [("File", "Level", "Kind", "Corner or mode", "Generator", "Layout commit", "SHA-256")]
        for level in arguments.levels:
            folder = os.path.join(arguments.handoff, level)
            listed = views(level, arguments.corners, arguments.modes, scales, arguments.eco)
            names = {name for name, *_ in listed}
            if not os.path.isdir(folder):
                raise Failure(f"no folder {folder}")
            strays = sorted(set(os.listdir(folder)) - names)
            if strays:
                raise Failure(f"{folder} holds files that are no view: {' '.join(strays)}")
            for name, kind, condition, generator in listed:
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    raise Failure(f"view {path} is missing")
                rows.append((f"{level}/{name}", level, kind, condition or "all", generator,
                             commit[:12] + ("+" if changed else ""), f"``{sha256(path)}``"))
    except Failure as failure:
        print(f"manifest: FAIL ({failure})")
        return 1

    if changed:
        commit_text = (f"They were built from commit ``{commit}`` with uncommitted changes to "
                       f"{', '.join(f'``{path}``' for path in changed)} (``+`` in the table).")
    else:
        commit_text = f"They were built from commit ``{commit}``."
    if arguments.eco:
        command = f"make handoff ECO={arguments.eco}"
        title = "Hand-off manifest of release 2.1"
        source = ("The partition's views come from the ECO's database, and the top's from release 2.0's "
                  "top database, on the ECO's partition views. ")
    else:
        command = "make handoff"
        title = "Hand-off manifest"
        source = ""
    text = [
        f".. Generated by scripts/manifest.py, run by {command}. Do not edit: run {command} again.",
        "",
        title,
        "=" * len(title),
        "",
        f"The views of {' and '.join(f'``{level}``' for level in arguments.levels)} are written by "
        f"``{command}`` from each level's signed-off database (``final.odb``, ``final.def`` and "
        f"``final.spef`` in the build folder) into ``{arguments.handoff}/LEVEL``. {source}They are build "
        "outputs and are not committed, so this table is what identifies them.",
        "",
        f"{commit_text} The layout stages keep no commit of their own. Each stage "
        "reruns when the content of its inputs changes, so after ``make handoff`` every layout matches "
        "the checkout that the command ran in, and the layout commit is that checkout's ``HEAD``.",
        "",
        "Each Liberty file is written in a session of its own, from the level's flow constraints "
        "without their driving cells and from that corner's SPEF, and the top's rest on the "
        "partition's hand-off Liberty of the same corner. The partition's are then moved to the "
        "arrivals that the top gives at its input pins, because a Liberty pin cannot carry the "
        "resistance of the long wires behind the clock pins and the first two scan inputs. The "
        "move is measured in the top, so these files hold for the partition in ``cdu_top`` only. "
        "The flow extracts nominal parasitics, and "
        "each corner's SPEF scales their capacitance as the sign-off corners do. The constraints of "
        "each mode source ``LEVEL.sdc``, which sources ``cdu_clocks.sdc`` and the sign-off command's "
        "``/opt/signoff/sdc.tcl`` (port delays at the mean clock arrival). That last file is not "
        "handed off.",
        "",
        *table(rows),
        "",
    ]
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"manifest: {len(rows) - 1} views of {' '.join(arguments.levels)} listed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
