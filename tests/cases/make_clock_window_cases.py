#!/usr/bin/env python3
# =============================================================================
# make_clock_window_cases.py
# Altered flat timing reports for the clock window check
# =============================================================================
"""make_clock_window_cases.py FLAT_DIR CASES_DIR

Writes one folder per case under CASES_DIR with the functional flat timing
reports of both corners. A folder named bad_* must fail
scripts/check_clock_window.py against the specification, and good_copy must
pass it if the layout under check passes.
"""

import re
import shutil
import sys
from pathlib import Path

REPORTS = ("func_slow.rpt", "func_fast.rpt")
MEAN_LINE = re.compile(r"^(u_lane\d|top)(\s+\d+\s+)(-?\d+\.\d+)$")


def shifted(text, region, change):
    lines = text.split("\n")
    for number, line in enumerate(lines):
        found = MEAN_LINE.match(line)
        if found and found.group(1) == region:
            value = "%.3f" % change(float(found.group(3)))
            lines[number] = found.group(1) + found.group(2) + value.rjust(len(found.group(3)))
            return "\n".join(lines)
    raise SystemExit("make_clock_window_cases: no mean arrival line of %s" % region)


def write_case(cases, name, texts):
    folder = cases / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for report, text in texts.items():
        (folder / report).write_text(text)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    flat, cases = Path(sys.argv[1]), Path(sys.argv[2])
    original = {}
    for report in REPORTS:
        if not (flat / report).is_file():
            print("make_clock_window_cases: %s is missing" % (flat / report))
            return 1
        original[report] = (flat / report).read_text()
    write_case(cases, "good_copy", original)

    # a clock gate at the lane's root, 0.25 ns later at the slow corner
    late = dict(original)
    late["func_slow.rpt"] = shifted(original["func_slow.rpt"], "u_lane2", lambda value: value + 0.25)
    write_case(cases, "bad_lane_late", late)

    # a lane tree trimmed by 0.4 ns at the fast corner
    early = dict(original)
    early["func_fast.rpt"] = shifted(original["func_fast.rpt"], "u_lane0", lambda value: value - 0.4)
    write_case(cases, "bad_lane_early", early)

    # the top's tree 0.3 ns shorter moves every lane late against it
    short = dict(original)
    short["func_slow.rpt"] = shifted(original["func_slow.rpt"], "top", lambda value: value - 0.3)
    write_case(cases, "bad_top_short", short)

    # a report without its clock arrival section
    cut = dict(original)
    cut["func_fast.rpt"] = re.sub(r"1 Mean clock arrival.*?\n2 ", "2 ", original["func_fast.rpt"], flags=re.S)
    write_case(cases, "bad_no_section", cut)
    return 0


if __name__ == "__main__":
    sys.exit(main())
