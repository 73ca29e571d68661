#!/usr/bin/env python3
# =============================================================================
# check_clock_window.py
# Lane clock arrival against the specification's window
# =============================================================================
"""check_clock_window.py FLAT_DIR SPEC

Reads the mean clock arrival of each lane instance and of the top from the
functional flat timing reports (FLAT_DIR/func_slow.rpt and func_fast.rpt),
and checks the difference lane less top at each corner against the window
table of the specification (the rows between the clock window markers).
Prints one line per instance and corner and a verdict. Exits 1 on any
instance outside its window, and 2 when a report or the table can't be read.
"""

import re
import sys

CORNERS = ("slow", "fast")
BEGIN = ".. clock window, begin"
END = ".. clock window, end"


def fail(message):
    print("check_clock_window: ERROR %s" % message)
    sys.exit(2)


def read_means(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("can't read %s (%s)" % (path, error.strerror))
    means = {}
    inside = False
    for line in lines:
        if line.startswith("1 Mean clock arrival"):
            inside = True
            continue
        if inside and re.match(r"^\d+ ", line):
            break
        if not inside or not line.strip() or line.startswith("region"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail("%s: unparsed line in section 1: %r" % (path, line))
        try:
            means[fields[0]] = float(fields[2])
        except ValueError:
            fail("%s: unparsed line in section 1: %r" % (path, line))
    if "top" not in means or not any(name.startswith("u_lane") for name in means):
        fail("%s has no mean clock arrival of the top and the lanes" % path)
    return means


def read_window(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("can't read %s (%s)" % (path, error.strerror))
    if BEGIN not in text or END not in text:
        fail("%s has no clock window table" % path)
    block = text.split(BEGIN, 1)[1].split(END, 1)[0]
    window = {}
    for line in block.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].strip("`").startswith("u_lane") and fields[1] in CORNERS:
            try:
                window[(fields[0].strip("`"), fields[1])] = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail("unparsed window row %r" % line)
    if not window:
        fail("the clock window table has no rows")
    return window


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    flat_dir, spec = sys.argv[1:]
    window = read_window(spec)
    failures = 0
    for corner in CORNERS:
        means = read_means("%s/func_%s.rpt" % (flat_dir, corner))
        lanes = sorted(name for name in means if name.startswith("u_lane"))
        for lane in lanes:
            if (lane, corner) not in window:
                fail("no window row for %s at the %s corner" % (lane, corner))
            reference, lowest, highest = window[(lane, corner)]
            offset = means[lane] - means["top"]
            verdict = "ok" if lowest <= offset <= highest else "FAIL"
            failures += verdict == "FAIL"
            print("%-4s %-8s %-4s lane %.3f top %.3f offset %+.3f (release 1.1 %+.3f, window %+.3f to %+.3f)" % (
                verdict, lane, corner, means[lane], means["top"], offset, reference, lowest, highest))
    if failures:
        print("check_clock_window: FAIL, %d instance corners outside the window" % failures)
        sys.exit(1)
    print("check_clock_window: PASS")


if __name__ == "__main__":
    main()
