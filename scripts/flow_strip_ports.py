#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top made inner wires.

  flow_strip_ports.py NETLIST TOP PORT.. > COPY

Scan outputs are taken off both sides of an equivalence check this way, since
the RTL ties them low and the layout stitches the chains to them.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"flow_strip_ports: module {top} not found in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    if len(kept) == len(names):
        sys.exit(f"flow_strip_ports: none of {' '.join(sorted(ports))} is a port of {top}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    body_start = header.start(1)
    end = text.index("endmodule", body_start)
    body = text[body_start:end]
    for port in ports:
        body, count = re.subn(r"(^|\n)(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1\2wire\3" + port + ";", body)
        if count == 0:
            sys.exit(f"flow_strip_ports: no output declaration of {port}")
    sys.stdout.write(text[:body_start] + body + text[end:])


if __name__ == "__main__":
    main()
