#!/usr/bin/env python3
# =============================================================================
# make_ir_sum_cases.py
# Altered copies of both levels' IR outputs for the sum check
# =============================================================================
"""make_ir_sum_cases.py LANE_RUN TOP_RUN CASES_DIR

Writes one folder per case under CASES_DIR, each with search_lane/ir and
picabo_acq/ir folders and a link to the top's layout. Unchanged files are
links to the runs' own. A folder named bad_* must fail
scripts/check_ir_sum.py and one named good_* must pass it.
"""

import os
import shutil
import sys

FILES = {
    "search_lane": ["VDD.voltage.csv", "VSS.voltage.csv"],
    "picabo_acq": ["VDD.current.csv", "VSS.current.csv", "VDD.voltage.csv", "VSS.voltage.csv"],
}


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_case(cases, name, runs, changed):
    folder = os.path.join(cases, name)
    shutil.rmtree(folder, ignore_errors=True)
    for level, run in runs.items():
        os.makedirs(os.path.join(folder, level, "ir"))
        for file_name in FILES[level]:
            target = os.path.join(folder, level, "ir", file_name)
            lines = changed.get((level, file_name), "link")
            if lines is None:
                continue
            if lines == "link":
                os.symlink(os.path.abspath(os.path.join(run, "ir", file_name)), target)
            else:
                with open(target, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
    os.symlink(os.path.abspath(os.path.join(runs["picabo_acq"], "layout")),
               os.path.join(folder, "picabo_acq", "layout"))


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    runs = {"search_lane": sys.argv[1], "picabo_acq": sys.argv[2]}
    cases = sys.argv[3]
    for level, run in runs.items():
        for file_name in FILES[level]:
            if not os.path.isfile(os.path.join(run, "ir", file_name)):
                print("make_ir_sum_cases: %s/ir/%s not found" % (run, file_name))
                return 1

    write_case(cases, "good_copy", runs, {})

    # One lane cell 50 mV low, 4.2% of the supply on its own
    voltages = read_lines(os.path.join(runs["search_lane"], "ir", "VDD.voltage.csv"))
    fields = voltages[1].split(",")
    fields[5] = "1.150000"
    write_case(cases, "bad_lane_drop", runs,
               {("search_lane", "VDD.voltage.csv"): [voltages[0], ",".join(fields)] + voltages[2:]})

    # Every top segment current a thousand times over
    currents = read_lines(os.path.join(runs["picabo_acq"], "ir", "VSS.current.csv"))
    scaled = [currents[0]]
    for line in currents[1:]:
        fields = line.split(",")
        fields[6] = "%.4e" % (float(fields[6]) * 1000.0)
        scaled.append(",".join(fields))
    write_case(cases, "bad_top_current", runs, {("picabo_acq", "VSS.current.csv"): scaled})

    # The solver's row of one lane instance 40 mV low at the top
    rows = read_lines(os.path.join(runs["picabo_acq"], "ir", "VDD.voltage.csv"))
    low = [",".join(line.split(",")[:5] + ["1.160000"]) if line.startswith("u_lane2,") else line
           for line in rows]
    write_case(cases, "bad_top_row", runs, {("picabo_acq", "VDD.voltage.csv"): low})

    garbled = read_lines(os.path.join(runs["picabo_acq"], "ir", "VDD.current.csv"))
    garbled[1] = garbled[1].replace(",", ";", 2)
    write_case(cases, "bad_garbled", runs, {("picabo_acq", "VDD.current.csv"): garbled})

    write_case(cases, "bad_empty", runs, {("search_lane", "VDD.voltage.csv"): voltages[:1]})
    write_case(cases, "bad_missing", runs, {("search_lane", "VSS.voltage.csv"): None})
    return 0


if __name__ == "__main__":
    sys.exit(main())
