#!/usr/bin/env python3
# =============================================================================
# make_antenna_cases.py
# Small gate and wire layouts for the strict antenna check
# =============================================================================
"""make_antenna_cases.py OUT_DIR

Writes one GDS per case, top cell antenna_case. A file named bad_* must fail
scripts/check_antenna_strict.py and one named good_* must pass it. The
copies in tests/cases/antenna are written by this script.
"""

import os
import sys

import klayout.db as db

ACTIV    = (1, 0)
GATPOLY  = (5, 0)
CONT     = (6, 0)
METAL1   = (8, 0)
VIA1     = (19, 0)
METAL2   = (10, 0)
VIA2     = (29, 0)
METAL3   = (30, 0)

WIRE_WIDTH = 0.5

# Without timestamps the same cases give the same bytes, which the Makefile
# compares against the committed copies. The library name tells where each
# file came from.
OPTIONS = db.SaveLayoutOptions()
OPTIONS.format = "GDS2"
OPTIONS.gds2_write_timestamps = False
OPTIONS.gds2_libname = "tests/cases/make_antenna_cases.py"


# -----------------------------------------------------------------------------
# Pieces
# -----------------------------------------------------------------------------

def gate_with_wire(length):
    """A 0.2 um2 gate, contacted on Metal1, with a Metal2 wire of the given
    length. Each 10 um of wire adds 25 to the ratio."""
    return [
        (ACTIV,   (0.0, 0.0, 2.0, 1.0)),
        (GATPOLY, (0.9, -0.4, 1.1, 2.0)),
        (GATPOLY, (0.8, 1.5, 1.2, 2.0)),
        (CONT,    (0.92, 1.67, 1.08, 1.83)),
        (METAL1,  (0.8, 1.5, 1.2, 2.0)),
        (VIA1,    (0.905, 1.655, 1.095, 1.845)),
        (METAL2,  (0.8, 1.5, 0.8 + length, 1.5 + WIRE_WIDTH)),
    ]


def diode_at(x, y):
    """A 1 um2 diffusion with a contact and a Metal1 pad."""
    return [
        (ACTIV,  (x, y, x + 1.0, y + 1.0)),
        (CONT,   (x + 0.42, y + 0.42, x + 0.58, y + 0.58)),
        (METAL1, (x, y, x + 1.0, y + 1.0)),
    ]


def diode_on_metal1():
    return diode_at(-2.0, 1.5) + [(METAL1, (-1.5, 1.5, 1.2, 2.0))]


def diode_on_metal3(length):
    """A diode beyond the end of the Metal2 wire, joined to it only by a
    Metal3 bridge."""
    end = 0.8 + length
    island = end + 1.0
    return diode_at(island, 1.5) + [
        (VIA1,   (island + 0.405, 1.905, island + 0.595, 2.095)),
        (METAL2, (island, 1.5, island + 1.0, 2.5)),
        (VIA2,   (island + 0.405, 1.905, island + 0.595, 2.095)),
        (VIA2,   (end - 0.595, 1.655, end - 0.405, 1.845)),
        (METAL3, (end - 1.0, 1.5, island + 1.0, 2.5)),
    ]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

CASES = {
    # Ratio about 50
    "good_short":        gate_with_wire(20.0),
    # Ratio about 190 and 210, beside the limit of 200
    "good_below_limit":  gate_with_wire(75.5),
    "bad_over_limit":    gate_with_wire(83.5),
    # Ratio about 250 with no diode, with one on Metal1 and with one that
    # only Metal3 joins
    "bad_long":          gate_with_wire(100.0),
    "good_diode_metal1": gate_with_wire(100.0) + diode_on_metal1(),
    "bad_diode_metal3":  gate_with_wire(100.0) + diode_on_metal3(100.0),
}


def write_case(path, shapes, top_name="antenna_case"):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(path, OPTIONS)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, shapes in CASES.items():
        write_case(os.path.join(sys.argv[1], name + ".gds"), shapes)

    # The check must refuse a layout without the cell that it is told to read
    write_case(os.path.join(sys.argv[1], "bad_no_cell.gds"), gate_with_wire(20.0), "other_cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
