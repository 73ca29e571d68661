#!/usr/bin/env python3
# =============================================================================
# gds.py
# Routed DEF merged with cell and macro layouts
# =============================================================================
"""gds.py --def DEF --lef LEF.. --gds GDS.. --map MAP --top NAME OUT.gds

Reads the routed DEF with the LEF views, takes every cell's layout from the
given GDS files and writes one GDS with NAME as its top cell.
"""

import argparse
import os
import sys

import klayout.db as db


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("output")
    arguments = parser.parse_args()

    # KLayout finds a relative LEF from the DEF's folder, and a block it
    # can't find becomes a dummy of the wrong size, placed wrongly.
    arguments.lef = [os.path.abspath(path) for path in arguments.lef]
    arguments.gds = [os.path.abspath(path) for path in arguments.gds]

    # Cell layouts, each cell taken from the first file that has it
    sources = []
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.map_file = arguments.map
    lefdef.macro_layouts = sources
    # Mode 2: every macro comes from the layouts, never from its LEF shapes
    lefdef.macro_resolution_mode = 2
    lefdef.produce_lef_pins = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.top_cells()
    if len(top) != 1:
        print("gds.py: %d top cells in %s" % (len(top), arguments.def_file), file=sys.stderr)
        return 1
    top[0].name = arguments.top

    # A macro that no layout held stays an empty cell: that is an error
    placed = {layout.cell(instance.cell_index).name for instance in top[0].each_inst()}
    empty = sorted(name for name in placed
                   if layout.cell(layout.cell_by_name(name)).is_empty())
    if empty:
        print("gds.py: no layout for %s" % ", ".join(empty), file=sys.stderr)
        return 1

    # No time stamps, so that the same layout streams to the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print("gds.py: wrote %s, %d cells placed in %s" % (arguments.output, len(placed), arguments.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
