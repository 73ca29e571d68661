#!/usr/bin/env python3
# =============================================================================
# spef_corner.py
# Corner copy of an extraction by capacitance unit
# =============================================================================

import argparse
import re
import sys

HEADER_END = re.compile(r"^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)\b")
CAP_UNIT   = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def scale_unit(line, factor):
    found = CAP_UNIT.match(line)
    value = float(found.group(1)) * factor
    return f"*C_UNIT {value:.6g} {found.group(2)}\n"


def main():
    parser = argparse.ArgumentParser(description="Writes SPEF with its capacitance unit scaled.")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    if args.factor <= 0:
        sys.exit(f"spef_corner: factor {args.factor} is not positive")

    units = 0
    header = True
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if header and HEADER_END.match(line):
                header = False
            if header and line.startswith("*C_UNIT"):
                if not CAP_UNIT.match(line):
                    sys.exit(f"spef_corner: unreadable line in {args.spef}: {line.strip()}")
                line = scale_unit(line, args.factor)
                units += 1
            target.write(line)

    # A header without exactly one unit line would leave the corner unscaled
    if units != 1:
        sys.exit(f"spef_corner: {args.spef} has {units} *C_UNIT lines in its header, not 1")
    print(f"spef_corner: {args.out}, capacitance unit times {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
