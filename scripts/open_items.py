#!/usr/bin/env python3
# =============================================================================
# open_items.py
# Failures of a project check against the pending list
# =============================================================================
"""Usage: open_items.py CHECK PENDING LOG

LOG holds the output of the project check CHECK: lines 'PASS NAME  DETAIL' or
'FAIL NAME  DETAIL', closed by 'CHECK: N failed'. A failure is open when
PENDING has a row keyed CHECK/NAME, with blanks in NAME written as '_'.
Exits 1 if a failure is not open, if a row of CHECK names no failure, or if
the log is not complete.
"""

import re
import sys


def pending_keys(path, check):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith(check + "/"):
                keys.add(words[0])
    return keys


def failures(path, check):
    failed = {}
    reported = None
    summary = re.compile(r"^" + re.escape(check) + r": (\d+) failed$")
    row = re.compile(r"^FAIL (\S.*?)(?:\s{2,}(.*))?$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if found := summary.match(line):
                reported = int(found.group(1))
                continue
            if found := row.match(line):
                key = check + "/" + re.sub(r"\s+", "_", found.group(1).strip())
                failed[key] = found.group(2) or ""
    return failed, reported == len(failed)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    check, pending_path, log_path = sys.argv[1:]
    keys = pending_keys(pending_path, check)
    failed, complete = failures(log_path, check)

    problems = 0
    if not complete:
        print(f"FAIL {check} did not finish, or its count of failures differs from its FAIL lines ({log_path})")
        problems += 1
    for key, detail in sorted(failed.items()):
        if key in keys:
            print(f"OPEN {key}  {detail}")
        else:
            print(f"FAIL {key}  {detail} (not on the pending list)")
            problems += 1
    for key in sorted(keys - failed.keys()):
        print(f"FAIL {key}  nothing fails under this pending row: remove it")
        problems += 1

    open_count = len(failed.keys() & keys)
    print(f"{check}: {len(failed)} failed, {open_count} of them pending, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
