#!/usr/bin/env python3
# =============================================================================
# make_current_cases.py
# Altered copies of a sign-off IR output for the current check
# =============================================================================
"""make_current_cases.py SIGNOFF_OUT CASES_DIR

Writes one folder per case under CASES_DIR, each with an ir/ folder and a
link to the layout of SIGNOFF_OUT, and in some a tech.lef to read in place of
the kit's. A folder named bad_* must fail scripts/check_current_density.py
and one named good_* must pass it.
"""

import glob
import os
import shutil
import sys

TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                        "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

def read_rows(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_case(cases, name, source, files):
    folder = os.path.join(cases, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "ir"))
    os.symlink(os.path.abspath(os.path.join(source, "layout")), os.path.join(folder, "layout"))
    for file_name, lines in files.items():
        with open(os.path.join(folder, "ir", file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, cases = sys.argv[1], sys.argv[2]
    paths = sorted(glob.glob(os.path.join(source, "ir", "*.current.csv")))
    if not paths:
        print("make_current_cases: no ir/*.current.csv under %s" % source)
        return 1
    original = {os.path.basename(path): read_rows(path) for path in paths}
    first = os.path.basename(paths[0])
    lines = original[first]

    write_case(cases, "good_copy", source, original)

    # The wire segment with the largest current, ten thousand times over. With
    # the supplies fed at their real points that segment is a TopMetal1 strap,
    # whose limit a hundredfold current did not reach.
    scaled = list(lines)
    row = max((number for number in range(1, len(lines))
               if lines[number].split(",")[0] == lines[number].split(",")[3]),
              key=lambda number: abs(float(lines[number].split(",")[6])))
    fields = scaled[row].split(",")
    fields[6] = "%.4e" % (float(fields[6]) * 10000.0)
    scaled[row] = ",".join(fields)
    write_case(cases, "bad_scaled", source, dict(original, **{first: scaled}))

    garbled = list(lines)
    garbled[1] = garbled[1].replace(",", ";", 2)
    write_case(cases, "bad_garbled", source, dict(original, **{first: garbled}))

    write_case(cases, "bad_empty", source, dict(original, **{first: lines[:1]}))

    # Cont carries no DC limit in the technology LEF
    no_limit = list(lines)
    fields = no_limit[1].split(",")
    fields[0] = fields[3] = "Cont"
    no_limit[1] = ",".join(fields)
    write_case(cases, "bad_no_limit", source, dict(original, **{first: no_limit}))

    write_case(cases, "bad_missing", source, {})

    # Metal1 limit given as a width table: 0.1 mA/um up to 0.3 um fails the
    # narrowest cell pins, 1 mA/um throughout passes.
    for name, entries in (("bad_width_table", "0.1 1.0"), ("good_width_table", "1.0 1.0")):
        write_case(cases, name, source, original)
        write_table_lef(os.path.join(cases, name, "tech.lef"), entries)
    return 0


def write_table_lef(path, entries):
    text = open(TECH_LEF).read()
    start = text.index("LAYER Metal1\n")
    line = text.index("DCCURRENTDENSITY AVERAGE 1 ;", start)
    table = "DCCURRENTDENSITY AVERAGE\n    WIDTH 0.16 0.3 ;\n    TABLEENTRIES %s ;" % entries
    text = text[:line] + table + text[line + len("DCCURRENTDENSITY AVERAGE 1 ;"):]
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
