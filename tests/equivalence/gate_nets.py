#!/usr/bin/env python3
# =============================================================================
# gate_nets.py
# Clock gate nets left out of the lane proof
# =============================================================================
"""Writes the names of the nets inside clock gate instances of either design.
After ungate.py the gates drive no register, and their enables are checked
through the registers that now load on them. Left in, a gate opened through
reset would be an unproved pair that equiv_induct still assumes, and that
assumption hides every difference at the release of reset."""

import json
import re
import sys

GATE_NET = re.compile(r"(^|\.)(g_\w+\[\d+\]\.)?u_cg_\w+\.")


def main():
    names_file = sys.argv[-1]
    names = set()
    for path, top in zip(sys.argv[1:-1:2], sys.argv[2:-1:2]):
        for name in json.load(open(path))["modules"][top]["netnames"]:
            if GATE_NET.search(name):
                names.add(name)
    if not names:
        sys.exit("gate_nets: no clock gate nets found")
    with open(names_file, "w") as out:
        out.write("".join(name + "\n" for name in sorted(names)))
    print(f"gate_nets: {len(names)} clock gate nets left out")


if __name__ == "__main__":
    main()
