#!/usr/bin/env python3
# =============================================================================
# design_files.py
# Prints file lists of a design description
# =============================================================================
"""Usage: design_files.py DESIGN.json KEY [KEY ..]

Prints the files under each key (files, bench.files, bench.plusargs ..), one
word each, with globs expanded in the order given. Plusargs are printed as the
names of the runs.
"""

import glob
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    words = []
    for key in sys.argv[2:]:
        value = design
        for part in key.split("."):
            value = value.get(part) if isinstance(value, dict) else None
        if value is None:
            sys.exit(f"design_files.py: {sys.argv[1]} has no {key}")
        for item in value if isinstance(value, list) else [value]:
            if key.endswith("plusargs"):
                words.append(item.split()[0].split("=", 1)[-1])
            else:
                words.extend(sorted(glob.glob(item)) or [item])
    print(" ".join(words))


if __name__ == "__main__":
    main()
