#!/usr/bin/env python3
# =============================================================================
# make_budget_cases.py
# Altered copies of the flat timing reports for the budget check
# =============================================================================
"""make_budget_cases.py FLAT_DIR CASES_DIR

Writes one folder per case under CASES_DIR, each with the six reports of the
flat timing. A folder named bad_* must fail scripts/check_budget.py against
the port budget document, and one named good_* must pass it, if the layout
under check passes.
"""

import re
import shutil
import sys
from pathlib import Path

REPORTS = [f"{mode}_{corner}.rpt" for mode in ("func", "capture", "shift") for corner in ("slow", "fast")]
PORT_LINE = re.compile(r"^(u_lane\d +(\S+) +(?:input|output) +\d+ .{13} .{13} +)(\S+)( +)(\S+)( .*)$")


def write_case(cases, name, texts):
    folder = cases / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for report, text in texts.items():
        (folder / report).write_text(text)


def alter(text, lane, port, column, change):
    """The report with one figure of a port line changed, and whether a line matched"""
    lines = text.split("\n")
    for number, line in enumerate(lines):
        found = PORT_LINE.match(line)
        if found and line.startswith(lane + " ") and found.group(2) == port:
            parts = list(found.groups())
            index = 2 if column == "max" else 4
            parts[index] = change(parts[index]).rjust(len(parts[index]))
            lines[number] = parts[0] + parts[2] + parts[3] + parts[4] + parts[5]
            return "\n".join(lines), True
    return text, False


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    flat, cases = Path(sys.argv[1]), Path(sys.argv[2])
    original = {}
    for report in REPORTS:
        if not (flat / report).is_file():
            print(f"make_budget_cases: {flat / report} is missing")
            return 1
        original[report] = (flat / report).read_text()

    write_case(cases, "good_copy", original)

    # rd_valid of u_lane2 leaves the lane 5 ns after the clock, far past the
    # 3.59 ns that the budget gives the top
    texts = dict(original)
    texts["func_slow.rpt"], found = alter(original["func_slow.rpt"], "u_lane2", "rd_valid", "max", lambda _: "5.000")
    if not found:
        print("make_budget_cases: no rd_valid line of u_lane2 in func_slow.rpt")
        return 1
    write_case(cases, "bad_late_output", texts)

    # hyp_valid of u_lane0 arrives before the minimum delay of its group
    texts = dict(original)
    texts["capture_fast.rpt"], found = alter(original["capture_fast.rpt"], "u_lane0", "hyp_valid", "min",
                                             lambda _: "-1.000")
    if not found:
        print("make_budget_cases: no hyp_valid line of u_lane0 in capture_fast.rpt")
        return 1
    write_case(cases, "bad_early_input", texts)

    # A report cut short, without its verdict
    texts = dict(original)
    texts["shift_slow.rpt"] = original["shift_slow.rpt"][: len(original["shift_slow.rpt"]) // 2]
    write_case(cases, "bad_cut_report", texts)

    # A report without the lane ports of u_lane3
    texts = dict(original)
    texts["func_fast.rpt"] = "\n".join(line for line in original["func_fast.rpt"].split("\n")
                                       if not line.startswith("u_lane3 "))
    write_case(cases, "bad_missing_lane", texts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
