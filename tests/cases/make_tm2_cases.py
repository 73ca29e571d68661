#!/usr/bin/env python3
# =============================================================================
# make_tm2_cases.py
# Small TopMetal2 layouts for the spacing check
# =============================================================================
"""make_tm2_cases.py OUT_DIR

Writes one GDS per case, top cell tm2_case. A file named bad_* must fail
scripts/check_tm2_spacing.py and one named good_* must pass it. The copies
in tests/cases/tm2 are written by this script.
"""

import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
METAL5     = (67, 0)

# Without timestamps the same cases give the same bytes, which the Makefile
# compares against the committed copies. The library name tells where each
# file came from.
OPTIONS = db.SaveLayoutOptions()
OPTIONS.format = "GDS2"
OPTIONS.gds2_write_timestamps = False
OPTIONS.gds2_libname = "tests/cases/make_tm2_cases.py"

# Rectangles in um: (left, bottom, right, top)
CASES = {
    # Two 6 um lines, 3 um apart over 100 um
    "bad_gap":      [(0, 0, 100, 6), (0, 9, 100, 15)],
    # A wide line beside a 2 um line
    "bad_narrow":   [(0, 0, 100, 6), (0, 9, 100, 11)],
    # Two wide arms of one shape, 3 um apart over 80 um
    "bad_notch":    [(0, 0, 6, 100), (9, 0, 15, 100), (0, 0, 15, 20)],
    "good_gap":     [(0, 0, 100, 6), (0, 11.5, 100, 17.5)],
    # 3 um apart, but side by side over 40 um only
    "good_overlap": [(0, 0, 100, 6), (60, 9, 160, 15)],
    # Both lines 4 um wide, so the wider spacing does not apply
    "good_thin":    [(0, 0, 100, 4), (0, 7, 100, 11)],
    # A wide strap with a narrow stub
    "good_stub":    [(0, 0, 100, 10), (40, 10, 42, 60)],
    # Limits: exactly 5 um apart, exactly 50 um side by side, exactly 5 um wide
    "good_space5":  [(0, 0, 100, 6), (0, 11, 100, 17)],
    "good_run50":   [(0, 0, 100, 6), (50, 9, 150, 15)],
    "bad_run51":    [(0, 0, 100, 6), (49, 9, 149, 15)],
    "good_width5":  [(0, 0, 100, 5), (0, 8, 100, 13)],
    # Metal5 only: the check must refuse a layout with no TopMetal2
    "bad_empty":    [],
}


def write_case(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal = layout.layer(*TOP_METAL2)
    for left, bottom, right, top_edge in boxes:
        top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
    lower = layout.layer(*METAL5)
    top.shapes(lower).insert(db.DBox(0, 0, 100, 6))
    layout.write(path, OPTIONS)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, boxes in CASES.items():
        write_case(os.path.join(sys.argv[1], name + ".gds"), boxes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
