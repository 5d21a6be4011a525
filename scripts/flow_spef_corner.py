#!/usr/bin/env python3
"""Write a copy of a SPEF file with every capacitance scaled.

  flow_spef_corner.py INPUT.spef SCALE OUTPUT.spef

The extraction rules are nominal, and sign-off takes its slow and fast
corners as their capacitance times 1.12 and 0.88. The flow's ECO reads such
copies, so that it repairs what sign-off will see.
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, scale, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    section = None
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * scale:g}\n"
                    scaled += 1
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * scale:g}"
                line = " ".join(words) + "\n"
            writer.write(line)
    if scaled == 0:
        sys.exit(f"flow_spef_corner: no *D_NET found in {source}")
    print(f"flow_spef_corner: {scaled} nets of {source} scaled by {scale} into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
