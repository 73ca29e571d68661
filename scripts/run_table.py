#!/usr/bin/env python3
# =============================================================================
# run_table.py
# Table rows of a layout run from its logs
# =============================================================================
import argparse
import os
import re
import sys

STAGES = [
    ("3_place", "place.log"),
    ("4_cts", "clock.log"),
    ("5_1_grt", "global_route.log"),
    ("6_final", "extract.log"),
]
TIMING = re.compile(r"^(\S+)\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+hold\s+(-?[\d.]+) ns", re.M)
CELLS = re.compile(r"^(\S+)\s+cells\s+(\d+)\s+registers\s+(\d+)\s+cell area\s+(\d+) um2", re.M)
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)", re.M)
VIOLATIONS = re.compile(r"^route: (\d+) violations left", re.M)


def stage_figures(logs, stage, log_name):
    path = os.path.join(logs, log_name)
    if not os.path.exists(path):
        return None
    text = open(path, errors="replace").read()
    timing = [match for match in TIMING.finditer(text) if match.group(1) == stage]
    cells = [match for match in CELLS.finditer(text) if match.group(1) == stage]
    if not timing or not cells:
        return None
    figures = {
        "stage": stage,
        "wns": float(timing[-1].group(2)),
        "tns": float(timing[-1].group(3)),
        "hold": float(timing[-1].group(4)),
        "cells": int(cells[-1].group(2)),
        "area": int(cells[-1].group(4)),
        "overflow": None,
        "drc": None,
    }
    overflow = OVERFLOW.findall(text)
    if stage == "5_1_grt" and overflow:
        figures["overflow"] = int(overflow[-1])
    if stage == "6_final":
        route_log = os.path.join(logs, "eco.log")
        violations = VIOLATIONS.findall(open(route_log, errors="replace").read()) if os.path.exists(route_log) else []
        if violations:
            figures["drc"] = int(violations[-1])
    return figures


def level_row(build, level):
    logs = os.path.join(build, level, "pnr", "logs")
    reached = None
    overflow = None
    for stage, log_name in STAGES:
        figures = stage_figures(logs, stage, log_name)
        if figures is None:
            break
        if figures["overflow"] is not None:
            overflow = figures["overflow"]
        reached = figures
    if reached is None:
        raise SystemExit("run_table: no stage finished under %s" % logs)
    reached["overflow"] = overflow
    return reached


def main():
    parser = argparse.ArgumentParser(description="Table rows of a layout run")
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", required=True, help="name of the run in the table")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    for level in arguments.levels:
        row = level_row(arguments.build, level)
        cells = [
            arguments.run,
            level,
            row["stage"],
            "%+.3f" % row["wns"],
            "%.3f" % row["tns"],
            "%+.3f" % row["hold"],
            "-" if row["overflow"] is None else str(row["overflow"]),
            "-" if row["drc"] is None else str(row["drc"]),
            "{:,}".format(row["area"]),
        ]
        print("  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
