#!/usr/bin/env python3
# =============================================================================
# energy_table.py
# Power by unit and class from sign-off power runs
# =============================================================================
"""Tabulate sign-off power by unit and class for one level.

Each RUN is NAME=FOLDER, a folder of a sign-off run with the power check
(report.json and power/instances.tsv). Registers and SRAMs belong to the unit
that their hierarchical name gives. Logic cells carry no hierarchy after
synthesis, so each one is given the unit that most of its loads belong to,
working back from the registers through the DEF's connectivity. Clock
buffers and clock gates form the clock network. A hardened block counts
nothing in the instance table, so the top's table is the top without its
lanes.
"""

import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ("clock network", "registers", "SRAMs", "logic")


def cell_class(instance, cell):
    if cell.startswith("sg13g2_slgcp") or instance.startswith("clkbuf"):
        return "clock network"
    if cell.startswith("RM_"):
        return "SRAMs"
    if re.match(r"sg13g2_(s?df|dl)", cell):
        return "registers"
    return "logic"


def read_def_nets(path):
    """Map each component to the components that its outputs drive."""
    loads = collections.defaultdict(set)
    in_nets = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            current.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
            if line.rstrip().endswith(";"):
                drivers = [comp for comp, pin in current if pin in OUTPUT_PINS and comp != "PIN"]
                sinks = [comp for comp, pin in current if pin not in OUTPUT_PINS and comp != "PIN"]
                for driver in drivers:
                    loads[driver.replace("\\", "")].update(sink.replace("\\", "") for sink in sinks)
                current = []
    if not in_nets:
        sys.exit("energy_table: no NETS section in %s" % path)
    return loads


def assign_units(rows, loads):
    unit = {}
    for row in rows:
        name = row["instance"]
        if "." in name:
            unit[name] = name.split(".")[0]
        elif cell_class(name, row["cell"]) == "registers":
            unit[name] = "boundary registers"
    logic = [row["instance"] for row in rows
             if row["instance"] not in unit and cell_class(row["instance"], row["cell"]) == "logic"]
    for _ in range(64):
        changed = 0
        for name in logic:
            if name in unit:
                continue
            votes = collections.Counter(unit[load] for load in loads.get(name, ()) if load in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return unit


def table(run_folder, loads):
    report = json.load(open("%s/report.json" % run_folder))
    figures = report.get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        sys.exit("energy_table: %s has no power figures" % run_folder)
    with open("%s/power/instances.tsv" % run_folder) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("energy_table: %s/power/instances.tsv is empty" % run_folder)
    unit = assign_units(rows, loads)
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    unplaced = 0.0
    for row in rows:
        values = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
        if row["cell"].startswith("sg13g2_fill") or row["cell"].startswith("sg13g2_decap"):
            continue
        kind = cell_class(row["instance"], row["cell"])
        owner = "clock tree" if kind == "clock network" else unit.get(row["instance"])
        if owner is None:
            owner = "unattributed logic"
            unplaced += sum(values)
        for index, value in enumerate(values):
            power[(owner, kind)][index] += value * 1e3
    return figures, power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER of a power run")
    parser.add_argument("--title", default="power by unit and class")
    args = parser.parse_args()

    loads = read_def_nets(args.def_file)
    results = []
    for item in args.run:
        name, _, folder = item.partition("=")
        if not folder:
            sys.exit("energy_table: --run wants NAME=FOLDER, got %s" % item)
        results.append((name,) + table(folder, loads))

    # Whole-table totals against the instance table, per run
    print(args.title)
    print()
    for name, figures, power in results:
        total = sum(sum(values) for values in power.values())
        print("%s: %.3f mW over %.3f ns, %.1f nJ (report power_mw %.3f)" % (
            name, total, figures["workload_ns"], total * figures["workload_ns"] * 1e-3, figures["power_mw"]))
    print()

    units = sorted({owner for _, _, power in results for owner, _ in power},
                   key=lambda owner: -sum(sum(v) for (o, _), v in results[0][2].items() if o == owner))
    header = ["unit", "class"] + ["%s int" % name for name, _, _ in results] + \
             ["%s sw" % name for name, _, _ in results] + ["%s mW" % name for name, _, _ in results]
    print("\t".join(header))
    for owner in units:
        for kind in CLASSES:
            cells = [power.get((owner, kind)) for _, _, power in results]
            if not any(cells):
                continue
            line = [owner, kind]
            line += ["%.3f" % (cell[0] if cell else 0.0) for cell in cells]
            line += ["%.3f" % (cell[1] if cell else 0.0) for cell in cells]
            line += ["%.3f" % (sum(cell) if cell else 0.0) for cell in cells]
            print("\t".join(line))


if __name__ == "__main__":
    main()
