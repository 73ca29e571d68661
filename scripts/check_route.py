#!/usr/bin/env python3
# =============================================================================
# check_route.py
# Router violations, antennas and final slack of each level
# =============================================================================
import argparse
import os
import re
import sys

TIMING = re.compile(r"^6_final\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns\s+hold\s+(-?[\d.]+) ns", re.M)
VIOLATIONS = re.compile(r"^route: (\d+) violations left", re.M)
ANTENNAS = re.compile(r"Found (\d+) net violations")
OVERFLOW_LINE = re.compile(r"^overflow (first|repair)\s+(\d+) tracks on\s+\d+ gcell edges\s*$")
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)", re.M)


def report(failures, name, passed, detail):
    print("%s %s  %s" % ("PASS" if passed else "FAIL", name, detail))
    return failures + (0 if passed else 1)


def read_overflow(path):
    """Both figures of the overflow report, or the reason why they can't be read"""
    if not os.path.exists(path):
        return "no overflow report at %s" % path
    figures = {}
    for line in open(path, errors="replace"):
        if not line.strip():
            continue
        found = OVERFLOW_LINE.match(line)
        if not found:
            return "unread line in %s: %s" % (path, line.strip())
        figures[found.group(1)] = int(found.group(2))
    if sorted(figures) != ["first", "repair"]:
        return "%s gives %s, not the first route and the route after repair" % (path, sorted(figures) or "nothing")
    return figures


def check_level(build, level, failures):
    log = os.path.join(build, level, "pnr", "logs", "eco.log")
    if not os.path.exists(log):
        return report(failures, "%s route" % level, False, "no ECO log at %s" % log)
    text = open(log, errors="replace").read()
    extract_log = os.path.join(build, level, "pnr", "logs", "extract.log")
    if not os.path.exists(extract_log):
        return report(failures, "%s route" % level, False, "no extraction log at %s" % extract_log)

    timing = TIMING.findall(open(extract_log, errors="replace").read())
    violations = VIOLATIONS.findall(text)
    antennas = ANTENNAS.findall(text)
    if not timing or not violations or not antennas:
        return report(failures, "%s route" % level, False,
                      "the logs lack the final timing, violation count or antenna count")

    # Detailed routing starts only from a global route without overflow: the
    # first route and the route after repair, from which detailed routing
    # starts, must both have none. The first figure must also agree with the
    # congestion table of the route's log.
    route_log = os.path.join(build, level, "pnr", "logs", "global_route.log")
    table = OVERFLOW.findall(open(route_log, errors="replace").read()) if os.path.exists(route_log) else []
    figures = read_overflow(os.path.join(build, level, "pnr", "reports", "5_1_grt.overflow.rpt"))
    if not table:
        failures = report(failures, "%s overflow" % level, False, "no congestion table in %s" % route_log)
    elif isinstance(figures, str):
        failures = report(failures, "%s overflow" % level, False, figures)
    elif figures["first"] != int(table[0]):
        failures = report(failures, "%s overflow" % level, False,
                          "the overflow report gives %d at the first route, the congestion table %s"
                          % (figures["first"], table[0]))
    else:
        failures = report(failures, "%s overflow" % level, figures["first"] == 0 and figures["repair"] == 0,
                          "%d at global route, %d after repair, where detailed routing starts"
                          % (figures["first"], figures["repair"]))

    wns, tns, hold = (float(value) for value in timing[-1])
    failures = report(failures, "%s drc" % level, int(violations[-1]) == 0,
                      "%s violations left after the route, the timing ECO and fill" % violations[-1])
    failures = report(failures, "%s antenna" % level, int(antennas[-1]) == 0,
                      "%s nets over the antenna ratio" % antennas[-1])
    failures = report(failures, "%s setup" % level, wns >= 0.0,
                      "WNS %+.3f ns, TNS %.3f ns on extracted wires" % (wns, tns))
    failures = report(failures, "%s hold" % level, hold >= 0.0, "worst hold %+.3f ns" % hold)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Router violations and final slack")
    parser.add_argument("--build", default="build")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    for level in arguments.levels:
        failures = check_level(arguments.build, level, failures)
    print("check_route: %d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
