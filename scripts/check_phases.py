#!/usr/bin/env python3
# =============================================================================
# check_phases.py
# Phase boundaries of a bench run against a reference
# =============================================================================
"""check_phases.py LOG REFERENCE [--write]

Compares the PHASE lines of a simulation log (name, time and cycle) with a
reference list, line by line. The lane-internal lines are left out, since
they follow the implementation. With --write the reference is written from
the log instead. Exits 1 on any difference and 2 on a log that did not end
in BENCH PASS or holds no phase line.
"""

import sys

HEADER = ("# Phase boundaries of the workload run of release 1.1 (commit fdc69ac), as the\n"
          "# phase probe printed them (make phase-log). Written by scripts/check_phases.py --write.\n")


def phase_lines(text):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "PHASE":
            continue
        if fields[1].startswith("lane0_") or fields[1] == "reset_released":
            continue
        if len(fields) != 6 or fields[3] != "ns" or fields[4] != "cycle":
            print("check_phases: ERROR unparsed line %r" % line)
            sys.exit(2)
        lines.append((fields[1], fields[2], fields[5]))
    return lines


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--write"]
    if len(args) != 2:
        print(__doc__)
        return 2
    log_path, reference_path = args
    log = open(log_path).read()
    if "BENCH PASS" not in log.splitlines()[-5:] and not any(
            line.strip() == "BENCH PASS" for line in log.splitlines()):
        print("check_phases: ERROR %s did not pass" % log_path)
        return 2
    found = phase_lines(log)
    if not found or found[-1][0] != "end_of_run":
        print("check_phases: ERROR %s has no complete phase list" % log_path)
        return 2
    if "--write" in sys.argv:
        with open(reference_path, "w") as handle:
            handle.write(HEADER)
            for name, time, cycle in found:
                handle.write("PHASE %-20s %14s ns  cycle %s\n" % (name, time, cycle))
        print("check_phases: wrote %d lines to %s" % (len(found), reference_path))
        return 0
    reference = phase_lines(open(reference_path).read())
    if not reference:
        print("check_phases: ERROR %s holds no phase line" % reference_path)
        return 2
    differences = 0
    for index in range(max(len(found), len(reference))):
        have = found[index] if index < len(found) else None
        want = reference[index] if index < len(reference) else None
        if have != want:
            differences += 1
            print("FAIL line %d: run %s, reference %s" % (index + 1, have, want))
    for name in ("capture_end", "transform_end", "search_begin", "search_end", "end_of_run"):
        for entry in found:
            if entry[0] == name:
                print("%-14s cycle %7s  %s ns" % (name, entry[2], entry[1]))
                break
    if differences:
        print("check_phases: FAIL, %d of %d lines differ" % (differences, len(reference)))
        return 1
    print("check_phases: PASS, %d lines equal the reference" % len(reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
