#!/usr/bin/env python3
# =============================================================================
# check_budget.py
# Top's side of every lane port against the lane budget
# =============================================================================
"""Usage: check_budget.py FLAT_DIR DOC

Reads the revised delays of each port group from the port budget document
(the first table that scripts/port_budget.py wrote) and the six reports of
the flat timing, and checks every instance: the top's side of each port's
paths (the latest figure at the slow corner, the earliest at either corner,
in each mode of the group) must lie within the group's maximum and minimum
delay. It fails on a port over its budget and on anything it can't read.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_budget import BEGIN, END, GROUPS, LANES, MODES, read_report  # noqa: E402

REPORTS = [(mode, corner) for mode in ("func", "capture", "shift") for corner in ("slow", "fast")]


class Unreadable(Exception):
    pass


def budget_table(doc):
    """{(group, direction, modes label): (max, min)} from the document's first generated table"""
    text = Path(doc).read_text()
    if BEGIN not in text or END not in text:
        raise Unreadable(f"{doc} has no section written by scripts/port_budget.py")
    lines = text.split(BEGIN, 1)[1].split(END, 1)[0].splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line)]
    if len(rules) < 3:
        raise Unreadable(f"{doc}: the budget table is not complete")
    spans = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[rules[0]])]
    columns = [lines[rules[0] + 1][start:end if i < len(spans) - 1 else None].strip()
               for i, (start, end) in enumerate(spans)]
    if columns[:3] != ["Group", "Dir", "Modes"] or "Max (ns)" not in columns or "Min (ns)" not in columns:
        raise Unreadable(f"{doc}: the first generated table is not the budget table ({columns})")
    budget = {}
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:spans[i + 1][0]].strip() if i < len(spans) - 1 else line[start:].strip()
                 for i, (start, _) in enumerate(spans)]
        row = dict(zip(columns, cells))
        try:
            limits = (float(row["Max (ns)"]), float(row["Min (ns)"]))
        except ValueError:
            raise Unreadable(f"{doc}: can't read the budget line '{line}'")
        budget[(row["Group"].strip("`"), row["Dir"], row["Modes"])] = limits
    return budget


def check(flat, doc):
    """Rows of instance, group, direction, modes, latest, max, earliest, min, verdict"""
    budget = budget_table(doc)
    reports = {}
    for key in REPORTS:
        path = Path(flat) / f"{key[0]}_{key[1]}.rpt"
        try:
            reports[key] = read_report(path)[1]
        except SystemExit as error:
            raise Unreadable(str(error))

    rows = []
    for name, direction, ports, modes in GROUPS:
        mode_names, label = MODES[modes]
        if (name, direction, label) not in budget:
            raise Unreadable(f"{doc} gives no budget for {name} {direction} in {label}")
        limit_max, limit_min = budget[(name, direction, label)]
        for lane in LANES:
            latest = []
            earliest = []
            for mode in mode_names:
                for port in ports:
                    for corner in ("slow", "fast"):
                        row = reports[(mode, corner)].get((lane, port))
                        if row is None:
                            raise Unreadable(f"the {mode} {corner} report has no line for {lane} {port}")
                        if corner == "slow" and row["max"] is not None:
                            latest.append((row["max"], port, mode))
                        if row["min"] is not None:
                            earliest.append((row["min"], port, mode))
            if not latest:
                raise Unreadable(f"no figure of the top's side for {lane} {name} {direction} in {label}")
            late = max(latest)
            early = min(earliest) if earliest else None
            fits = late[0] <= limit_max and (early is None or early[0] >= limit_min)
            rows.append((lane, name, direction, label, late, limit_max, early, limit_min, fits))
    return rows


def group_lines(rows):
    """One verdict line a group, 'PASS NAME  DETAIL' or 'FAIL NAME  DETAIL'"""
    lines = []
    groups = {}
    for row in rows:
        groups.setdefault(row[1:4], []).append(row)
    for (name, direction, label), members in groups.items():
        late = max(members, key=lambda row: row[4][0])
        early = min((row for row in members if row[6] is not None), key=lambda row: row[6][0], default=None)
        over = [row[0] for row in members if not row[8]]
        detail = f"latest {late[4][0]:.3f} ({late[0]} {late[4][1]}, {late[4][2]}) against {late[5]:.2f}"
        if early is not None:
            detail += f", earliest {early[6][0]:.3f} ({early[0]} {early[6][1]}, {early[6][2]}) against {early[7]:.2f}"
        if over:
            detail += ", outside the budget at " + " ".join(over)
        key = f"{name} {direction} {label.replace(', ', '_')}"
        lines.append(f"{'FAIL' if over else 'PASS'} {key}  {detail}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("doc")
    options = parser.parse_args()

    try:
        rows = check(options.flat, options.doc)
    except (Unreadable, OSError) as error:
        print(f"check_budget: FAIL {error}")
        return 1

    lines = group_lines(rows)
    for line in lines:
        print(line)
    failed = sum(1 for line in lines if line.startswith("FAIL"))
    print(f"check_budget: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
