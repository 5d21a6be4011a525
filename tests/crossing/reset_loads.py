#!/usr/bin/env python3
"""Loads of every reset synchronizer output of a level, other than asynchronous reset pins.

  reset_loads.py LEVEL [--swap FILE]...

LEVEL is cdu_partition or cdu_top, read from its design file. A --swap FILE
takes the place of the RTL file of the same name. Each load is followed
through logic to the flop pins, clock gates, macros and ports that it
reaches. A reset synchronizer output may reach flops only at their
asynchronous reset or load pins, another synchronizer only through that
one's test-mode bypass, and data only as the whole input of one flop of
its own clock, which samples it. Anything else fails.
"""

import argparse
import json
import os
import re
import subprocess
import sys

MACRO_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
         "$sdffce", "$dlatch", "$adlatch", "$dlatchsr"}
RESET_PINS = {"ARST", "ALOAD", "SET", "CLR"}


def stubs(files, out):
    # empty modules for the kit's clock gate and memories, from the memories' own port lists
    text = ["module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);", "endmodule"]
    macros = sorted({name for path in files for name in re.findall(r"\b(RM_IHPSG13_\w+)\s+u_", open(path).read())})
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), MACRO_DIR)
    for macro in macros:
        source = re.sub(r"//.*", "", open(os.path.join(kit, f"{macro}.v")).read())
        header = re.search(r"module\s+(\w+)\s*\(([^)]*)\)\s*;", source)
        body = source[header.end():].split("`ifdef")[0]
        declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
        text += [f"module {macro} ({' '.join(header.group(2).split())});"]
        text += [f"  {line}" for line in declarations] + ["endmodule"]
    open(out, "w").write("\n".join(text) + "\n")
    return macros


def elaborate(level, swaps, out, tool="reset_loads"):
    # flat netlist of a level, with swapped RTL files, and the memories that it instantiates
    files = json.load(open(f"designs/{level}.json"))["files"]
    for swap in swaps:
        matches = [i for i, path in enumerate(files) if os.path.basename(path) == os.path.basename(swap)]
        if len(matches) != 1:
            sys.exit(f"{tool}: {swap} replaces no RTL file of {level}")
        files[matches[0]] = swap

    os.makedirs(out, exist_ok=True)
    stub_file = os.path.join(out, f"{level}-stubs.sv")
    netlist_file = os.path.join(out, f"{level}.json")
    macros = stubs(files, stub_file)
    script = (f"read_slang --top {level} --ignore-assertions --empty-blackboxes {stub_file} {' '.join(files)}; "
              f"hierarchy -top {level}; proc; flatten; opt_clean; write_json {netlist_file}")
    log = os.path.join(out, f"{level}.log")
    with open(log, "w") as output:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=output, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"{tool}: FAIL (yosys did not elaborate {level}, see {log})")
    return json.load(open(netlist_file))["modules"][level], macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cdu_partition", "cdu_top"])
    parser.add_argument("--swap", action="append", default=[])
    parser.add_argument("--out", default="build/reset_loads")
    args = parser.parse_args()

    module, macros = elaborate(args.level, args.swap, args.out)
    cells = module["cells"]
    names = module["netnames"]
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") == "input" or cell["type"] in macros:
                if cell.get("port_directions", {}).get(port) == "output":
                    continue
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((name, port, index))
    outputs = {bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]}

    def flop_name(name):
        return re.sub(r"^\$driver\$", "", name)

    # synchronizers: a held flop and an output net under one instance name
    instances = sorted(name[:-len(".rst_out_n")] for name in names
                       if name.endswith(".rst_out_n") and name[:-len(".rst_out_n")] + ".held" in names)
    outputs_of = {tuple(names[f"{instance}.rst_out_n"]["bits"]): instance for instance in instances}
    clock_of = {}
    for instance in instances:
        held = names[f"{instance}.held"]["bits"]
        clock_of[instance] = next(cell["connections"]["CLK"] for cell in cells.values()
                                  if cell["type"] in FLOPS and cell["connections"].get("Q") == held)

    status = 0
    for instance in instances:
        bits = names[f"{instance}.rst_out_n"]["bits"]
        reset_flops = set()
        found = []
        seen = set()
        todo = [(bit, True) for bit in bits]
        while todo:
            bit, direct = todo.pop()
            if (bit, direct) in seen:
                continue
            seen.add((bit, direct))
            if bit in outputs:
                found.append(("port", "output port", "data", False))
            for name, port, index in loads.get(bit, []):
                cell = cells[name]
                kind = cell["type"]
                if kind in FLOPS:
                    if port in RESET_PINS:
                        reset_flops.add(name)
                        continue
                    sample = (direct and port == "D" and len(cell["connections"]["D"]) == 1
                              and cell["connections"].get("CLK") == clock_of[instance])
                    found.append((flop_name(name), f"{kind} {port}", "sample" if sample else "data", sample))
                elif kind == "sg13g2_slgcp_1":
                    found.append((name, f"clock gate {port}", "data", False))
                elif kind in macros:
                    found.append((name, f"memory {port}", "data", False))
                else:
                    for out_port, out_bits in cell["connections"].items():
                        if cell.get("port_directions", {}).get(out_port) != "output":
                            continue
                        other = outputs_of.get(tuple(out_bits))
                        if other and other != instance and kind == "$mux":
                            found.append((other, "test-mode bypass", "reset", True))
                            continue
                        todo += [(out_bit, False) for out_bit in out_bits]
        reset_bits = sum(len(cells[name]["connections"]["Q"]) for name in reset_flops)
        print(f"reset_loads: {args.level} {instance}: reset pins of {reset_bits} flops"
              f"{', other loads:' if found else ', no other load'}")
        for name, pin, use, allowed in sorted(set(found)):
            print(f"reset_loads:   {name} ({pin}, {use}){'' if allowed else ' NOT ALLOWED'}")
            if not allowed:
                status = 1
    print(f"reset_loads: {'PASS' if status == 0 else 'FAIL'} ({args.level}, {len(instances)} reset synchronizers)")
    return status


if __name__ == "__main__":
    sys.exit(main())
