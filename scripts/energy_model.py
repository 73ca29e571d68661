#!/usr/bin/env python3
# =============================================================================
# energy_model.py
# Energy of the workload's phases and of a live re-acquisition
# =============================================================================
"""energy_model.py SIGNOFF_DIR ENERGY_DIR WAIT_REPORT

Reads the sign-off power runs of both levels (SIGNOFF_DIR/LEVEL), the phase
window runs (ENERGY_DIR/LEVEL_WINDOW) and the waiting power report of
make wait-power, and prints the energy of each phase window and of one
re-acquisition at the live rate. The top's runs count each lane at its own
whole-run power, so the top without its lanes is the top's figure less four
times the lane's whole-run power, and the block adds four times the lane's
own window.

Live rate: a 2 ms capture of 1,024 beats (one every 250 cycles), the
transform, and a search of four hypotheses, one a lane. The capture takes
P_wait x 2 ms + 1,024 x E_beat, where E_beat is the capture window's energy
less P_wait over the window's length, shared over its 1,024 beats.
"""

import json
import re
import sys

WINDOWS = ("capture", "transform", "ready", "search", "tail")
LANES = 4
BEATS = 1024
CAPTURE_NS = 2.0e6
PERIOD_NS = 7.8125


def figures(folder):
    try:
        report = json.load(open("%s/report.json" % folder))
    except (OSError, ValueError) as error:
        sys.exit("energy_model: can't read %s/report.json (%s)" % (folder, error))
    values = report.get("figures", {})
    for name in ("power_mw", "workload_ns", "workload_energy_nj"):
        if name not in values:
            sys.exit("energy_model: %s has no %s" % (folder, name))
    return values


def wait_power(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("energy_model: can't read %s (%s)" % (path, error.strerror))
    found = {}
    for key, label in (("lane", r"lane \(u_lane0\)"), ("top", r"top without lanes")):
        match = re.search(r"^%s\s+(\d+\.\d+) mW" % label, text, re.M)
        if not match:
            sys.exit("energy_model: %s has no line for the %s" % (path, key))
        found[key] = float(match.group(1))
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    signoff, energy, wait_report = sys.argv[1:]
    lane_whole = figures("%s/search_lane" % signoff)
    top_whole = figures("%s/picabo_acq" % signoff)
    lane_mw = lane_whole["power_mw"]
    wait = wait_power(wait_report)
    wait_block = wait["top"] + LANES * wait["lane"]

    rows = []
    for window in WINDOWS:
        lane = figures("%s/search_lane_%s" % (energy, window))
        top = figures("%s/picabo_acq_%s" % (energy, window))
        length = top["workload_ns"]
        if abs(length - lane["workload_ns"]) > 1e-3:
            sys.exit("energy_model: the %s windows of the levels differ in length" % window)
        top_own = (top["power_mw"] - LANES * lane_mw) * length * 1e-3
        lane_energy = lane["workload_energy_nj"]
        rows.append((window, length, top_own, lane_energy, top_own + LANES * lane_energy))

    whole_block = top_whole["workload_energy_nj"]
    whole_top = (top_whole["power_mw"] - LANES * lane_mw) * top_whole["workload_ns"] * 1e-3
    print("Phase windows of the workload run (nJ)")
    print()
    print("%-10s %12s %8s %12s %12s %12s" % ("window", "length ns", "cycles", "top", "lane", "block"))
    for window, length, top_own, lane_energy, block in rows:
        print("%-10s %12.3f %8d %12.1f %12.1f %12.1f" % (
            window, length, round(length / PERIOD_NS), top_own, lane_energy, block))
    print("%-10s %12.3f %8d %12.1f %12.1f %12.1f" % (
        "windows", sum(r[1] for r in rows), round(sum(r[1] for r in rows) / PERIOD_NS),
        sum(r[2] for r in rows), sum(r[3] for r in rows), sum(r[4] for r in rows)))
    print("%-10s %12.3f %8d %12.1f %12.1f %12.1f" % (
        "whole run", top_whole["workload_ns"], round(top_whole["workload_ns"] / PERIOD_NS),
        whole_top, lane_whole["workload_energy_nj"], whole_block))
    print()

    by_name = {row[0]: row for row in rows}
    capture = by_name["capture"]
    beat = (capture[4] - wait_block * capture[1] * 1e-3) / BEATS
    live_capture = wait_block * CAPTURE_NS * 1e-3 + BEATS * beat
    transform = by_name["transform"][4]
    search = by_name["search"][4]
    print("Live-rate re-acquisition (nJ)")
    print()
    print("%-44s %12.3f mW" % ("P_wait, lane", wait["lane"]))
    print("%-44s %12.3f mW" % ("P_wait, top without lanes", wait["top"]))
    print("%-44s %12.3f mW" % ("P_wait, block", wait_block))
    print("%-44s %12.4f nJ" % ("E_beat", beat))
    print("%-44s %12.1f" % ("capture, P_wait x 2 ms", wait_block * CAPTURE_NS * 1e-3))
    print("%-44s %12.1f" % ("capture, 1,024 beats", BEATS * beat))
    print("%-44s %12.1f" % ("transform", transform))
    print("%-44s %12.1f" % ("search of four hypotheses", search))
    print("%-44s %12.1f" % ("re-acquisition", live_capture + transform + search))
    return 0


if __name__ == "__main__":
    sys.exit(main())
