#!/usr/bin/env python3
# =============================================================================
# synth_area.py
# Cell counts, scan-flop area and derived outlines
# =============================================================================
"""Usage: synth_area.py [--lane NETLIST] [--top NETLIST] [--width UM] [--spine UM] [--channel UM] [--utilization SHARE]

Counts the cells of synthesized netlists by the kit's slow Liberty, counts every
flip-flop at the area of its scan twin, and derives the lane outline and the
die area at the starting utilization.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "{}.lef")

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
BUFFERS_AND_TIES = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")
X_GRID = 3.36
Y_GRID = 3.78


def liberty_areas(path):
    areas, cell = {}, None
    with open(path) as handle:
        for line in handle:
            if found := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                cell = found.group(1)
            elif cell and (found := re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)):
                areas[cell] = float(found.group(1))
                cell = None
    return areas


def lef_size(name):
    with open(SRAM_LEF.format(name)) as handle:
        found = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        sys.exit(f"synth_area.py: no SIZE in the LEF of {name}")
    return float(found.group(1)), float(found.group(2))


def netlist_cells(path, known):
    counts = Counter()
    blocks = Counter()
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            if found.group(1) in known:
                counts[found.group(1)] += 1
            elif found.group(1).startswith("RM_IHPSG13_"):
                counts[found.group(1)] += 1
            else:
                blocks[found.group(1)] += 1
    return counts, blocks


def summary(name, path, areas):
    counts, blocks = netlist_cells(path, areas)
    if not counts:
        sys.exit(f"synth_area.py: no library cell found in {path}")
    macros = {cell: count for cell, count in counts.items() if cell.startswith("RM_IHPSG13_")}
    standard = {cell: count for cell, count in counts.items() if cell not in macros}
    flops = {cell: count for cell, count in standard.items() if cell in SCAN_TWIN}
    cell_area = sum(areas[cell] * count for cell, count in standard.items())
    scan_area = cell_area + sum((areas[SCAN_TWIN[cell]] - areas[cell]) * count for cell, count in flops.items())
    macro_area = 0.0
    for cell, count in macros.items():
        width, height = lef_size(cell)
        macro_area += width * height * count
    figures = {
        "cells": sum(standard.values()),
        "logic_cells": sum(count for cell, count in standard.items() if not BUFFERS_AND_TIES.match(cell)),
        "flops": sum(flops.values()),
        "cell_area": cell_area,
        "scan_area": scan_area,
        "macros": sum(macros.values()),
        "macro_area": macro_area,
        "blocks": dict(blocks),
    }
    print(f"{name}: {path}")
    print(f"  standard cells          {figures['cells']:>12,d}")
    print(f"  without buffers, ties   {figures['logic_cells']:>12,d}")
    print(f"  flip-flops              {figures['flops']:>12,d}")
    print(f"  cell area (um2)         {cell_area:>12,.0f}")
    print(f"  with scan flops (um2)   {scan_area:>12,.0f}")
    print(f"  SRAMs                   {figures['macros']:>12,d}")
    print(f"  SRAM area (um2)         {macro_area:>12,.0f}")
    for block, count in sorted(blocks.items()):
        print(f"  instances of {block:<10s} {count:>12,d}")
    return figures


def on_grid(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", help="synthesized search_lane netlist")
    parser.add_argument("--top", help="synthesized picabo_acq netlist (lane as a black box)")
    parser.add_argument("--width", type=float, default=433 * X_GRID, help="lane width in um")
    parser.add_argument("--spine", type=float, default=520.0, help="height of the top's spine in um")
    parser.add_argument("--channel", type=float, default=11 * X_GRID, help="channel between lanes in um")
    parser.add_argument("--utilization", type=float, default=0.66, help="starting utilization of the lane")
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.lane and not arguments.top:
        parser.error("give --lane, --top or both")

    areas = liberty_areas(STDCELL_LIB)
    lane = summary("search_lane", arguments.lane, areas) if arguments.lane else None
    top = summary("picabo_acq", arguments.top, areas) if arguments.top else None

    if lane:
        core = lane["macro_area"] + lane["scan_area"] / arguments.utilization
        width = on_grid(arguments.width, X_GRID)
        height = on_grid(core / width, Y_GRID)
        print(f"lane outline at {arguments.utilization:.0%}:")
        print(f"  core area needed (um2)  {core:>12,.0f}")
        print(f"  width (um)              {width:>12.2f}")
        print(f"  height (um)             {height:>12.2f}")
        print(f"  outline (um2)           {width * height:>12,.0f}")
        die_width = 2 * width + arguments.channel
        die_height = 2 * height + arguments.spine
        print(f"die from {arguments.lanes} lanes and a {arguments.spine:g} um spine:")
        print(f"  width x height (um)     {die_width:>8.2f} x {die_height:.2f}")
        print(f"  die area (um2)          {die_width * die_height:>12,.0f}")
        if top:
            spine_area = die_width * arguments.spine
            spine_need = top["macro_area"] + top["scan_area"] / arguments.utilization
            print(f"  spine area (um2)        {spine_area:>12,.0f}")
            print(f"  spine at {arguments.utilization:.0%} needs      {spine_need:>12,.0f}")
        print(f"all_levels_cells          {lane['cells'] * arguments.lanes + (top['cells'] if top else 0):>12,d}")


if __name__ == "__main__":
    main()
