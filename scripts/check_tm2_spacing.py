#!/usr/bin/env python3
# =============================================================================
# check_tm2_spacing.py
# Wide TopMetal2 line spacing over long parallel runs
# =============================================================================
"""check_tm2_spacing.py GDS --top CELL [--map MAP]

Flags every place where a TopMetal2 line wider than 5 um comes closer than
5 um to another TopMetal2 shape over a parallel run longer than 50 um (the
IHP SG13G2 layout rule TM2.bR). Exits 1 on a violation or on any input that
cannot be read.
"""

import argparse
import os
import sys

import klayout.db as db

KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                       "libs.tech", "klayout", "tech", "sg13g2.map")

LAYER_NAME  = "TopMetal2"
WIDE_UM     = 5.0
SPACE_UM    = 5.0
RUN_UM      = 50.0


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def drawing_layer(map_path):
    """GDS layer and datatype of TopMetal2 wires in a LEF/DEF layer map."""
    if not os.path.isfile(map_path):
        raise InputError("layer map %s not found" % map_path)
    with open(map_path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) < 4 or fields[0] != LAYER_NAME:
                continue
            if "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise InputError("no %s wire entry in layer map %s" % (LAYER_NAME, map_path))


def read_shapes(gds_path, top_name, layer, datatype):
    if not os.path.isfile(gds_path):
        raise InputError("layout %s not found" % gds_path)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise InputError("cannot read %s: %s" % (gds_path, error))
    if not layout.has_cell(top_name):
        raise InputError("no cell %s in %s" % (top_name, gds_path))
    top = layout.cell(top_name)

    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is not None:
        region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise InputError("no %s shape (%d/%d) under %s in %s"
                         % (LAYER_NAME, layer, datatype, top_name, gds_path))
    return layout.dbu, region


# -----------------------------------------------------------------------------
# Rule
# -----------------------------------------------------------------------------

def wide_parts(metal, dbu):
    """Parts of the metal wider than WIDE_UM."""
    half = int(round(WIDE_UM / 2.0 / dbu))
    return metal.sized(-half).sized(half) & metal


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


def parallel_run(first, second):
    """Length over which the second edge projects onto the first."""
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    ends = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
            for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


def violations(metal, dbu):
    wide = wide_parts(metal, dbu)
    if wide.is_empty():
        return wide, []

    # The run must exceed RUN_UM, and the check takes projections of RUN_UM
    # and up, so one database unit is added.
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1

    # Shielding stays off: each wide edge lies on an edge of the metal
    # itself, which would otherwise hide every neighbour from it.
    pairs = wide.separation_check(metal, space, False, db.Metrics.Euclidian,
                                  None, run, None, False)

    # Two wide lines give each place twice, once from either side
    found = {}
    for pair in pairs.each():
        key = tuple(sorted([edge_key(pair.first), edge_key(pair.second)]))
        if key not in found:
            run_length = parallel_run(pair.first, pair.second) * dbu
            found[key] = (pair.distance() * dbu, run_length, pair.first, pair.second)
    return wide, [found[key] for key in sorted(found)]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def edge_text(edge, dbu):
    return "(%.3f, %.3f)-(%.3f, %.3f)" % (edge.p1.x * dbu, edge.p1.y * dbu,
                                          edge.p2.x * dbu, edge.p2.y * dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", default=KIT_MAP)
    arguments = parser.parse_args()

    try:
        layer, datatype = drawing_layer(arguments.map)
        dbu, metal = read_shapes(arguments.gds, arguments.top, layer, datatype)
    except InputError as error:
        print("check_tm2_spacing: FAIL, %s" % error)
        return 1

    wide, found = violations(metal, dbu)
    for space, run, first, second in found:
        print("TM2.bR  space %7.3f um  run %8.3f um  wide edge %s  other edge %s"
              % (space, run, edge_text(first, dbu), edge_text(second, dbu)))

    print("check_tm2_spacing: %s, %d shapes on %d/%d, %d wide parts, %d violations"
          % ("FAIL" if found else "PASS", metal.count(), layer, datatype,
             wide.count(), len(found)))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
