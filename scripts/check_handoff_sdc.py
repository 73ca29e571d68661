#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py
# Hand-off SDC read back against the project's
# =============================================================================
"""check_handoff_sdc.py --handoff SDC --project SDC --folder DIR [options]

Reads the hand-off SDC and the project's SDC of one mode, each in a timer
session of its own on the same netlist, Liberty and SPEF of one corner
(scripts/sdc_slack.tcl), and compares the worst setup and hold slack of
every port. It fails where a slack differs by more than 5 ps, where a port
or a slack is missing on either side, where an SDC line errors or warns, and
where the hand-off SDC sources a file outside the hand-off folder. A session
that can't run fails too.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

LIMIT_PS = 5.0
WORST    = "(worst)"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_slack.tcl")


def inside(path, folder):
    path = os.path.realpath(path)
    folder = os.path.realpath(folder)
    return os.path.commonpath([path, folder]) == folder


# A source command whose path can't be read from the text counts as outside
def outside_sources(sdc, folder):
    found = []
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for match in re.finditer(r"(?:^|[\s;\[{])source\s+(\S+)", line):
                word = match.group(1).strip("{}\"];")
                if re.search(r"[$\[]", match.group(1)):
                    found.append(f"line {number} sources a computed path ({match.group(1)})")
                    continue
                path = os.path.join(os.path.dirname(sdc), word)
                if not inside(path, folder):
                    found.append(f"line {number} sources {word}, outside the hand-off folder {folder}")
    return found


def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}: unreadable row '{line.rstrip()}'")
            name, kind, setup, hold = fields
            rows[name] = (kind, setup, hold)
    if not rows:
        raise ValueError(f"{path} holds no port")
    return rows


def session(args, sdc, table, log, folder=None):
    env = dict(os.environ, DESIGN=args.design, CORNER=args.corner, NETLIST=args.netlist, SPEF=args.spef,
               SDC=sdc, OUT=table, BLOCK_VIEWS=" ".join(args.block_views))
    env.pop("FOLDER", None)
    if folder:
        env["FOLDER"] = folder
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.sta) + [SCRIPT], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return [f"session did not start: {error}"]
    with open(log) as handle:
        text = handle.read()
    problems = [line.split("FAIL", 1)[1].strip() for line in text.splitlines() if line.startswith("sdc slack: FAIL")]
    if status != 0 and not problems:
        tail = " | ".join(text.strip().splitlines()[-3:])
        problems.append(f"session ended with status {status}: {tail}")
    if not problems and not os.path.isfile(table):
        problems.append(f"session wrote no table {table}")
    return problems


def compare(project, handoff):
    problems = []
    worst = {"setup": 0.0, "hold": 0.0}
    for name in sorted(set(project) | set(handoff)):
        what = "the worst path" if name == WORST else f"port {name}"
        if name not in handoff:
            problems.append(f"{what} is missing from the hand-off session")
            continue
        if name not in project:
            problems.append(f"{what} is missing from the project session")
            continue
        if project[name][0] != handoff[name][0]:
            problems.append(f"port {name} is {handoff[name][0]} in the hand-off SDC, {project[name][0]} in the project's")
            continue
        if project[name][0] == "clock":
            if project[name][1] != handoff[name][1]:
                problems.append(f"clock at {name} has period {handoff[name][1]} ns, the project's {project[name][1]} ns")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = handoff[name][index], project[name][index]
            if ours == "-" and theirs == "-":
                continue
            if ours == "-" or theirs == "-":
                side = "hand-off SDC" if ours == "-" else "project's SDC"
                problems.append(f"{what} has no {check} slack with the {side} "
                                f"(hand-off {ours}, project {theirs} ns)")
                continue
            difference = (float(ours) - float(theirs)) * 1000.0
            worst[check] = max(worst[check], abs(difference))
            if abs(difference) > LIMIT_PS:
                problems.append(f"{what} has {check} slack {float(ours):.3f} ns, the project's {float(theirs):.3f} ns "
                                f"({difference:+.1f} ps, limit {LIMIT_PS:.0f})")
    worst["ports"] = len(set(project) - {WORST})
    return problems, worst


def main():
    parser = argparse.ArgumentParser(description="Compares the port slacks of a hand-off SDC with the project's.")
    parser.add_argument("--handoff", required=True, help="hand-off SDC of one mode")
    parser.add_argument("--project", required=True, help="the project's SDC of the same mode")
    parser.add_argument("--folder", required=True, help="hand-off folder that the SDC may source from")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--block-views", nargs="*", default=[], help="PATH of each block's PATH_CORNER.lib")
    parser.add_argument("--sta", required=True, help="timer command that runs a script")
    parser.add_argument("--out", required=True, help="folder for the tables and logs")
    parser.add_argument("--name", default="", help="label of the verdict line")
    args = parser.parse_args()

    label = args.name or f"{args.design} {os.path.basename(args.handoff)}"
    args.handoff = os.path.normpath(args.handoff)
    args.folder = os.path.normpath(args.folder)
    os.makedirs(args.out, exist_ok=True)
    problems = []
    if not os.path.isfile(args.handoff) or os.path.getsize(args.handoff) == 0:
        problems.append(f"{args.handoff} is missing or empty")
    elif not inside(args.handoff, args.folder):
        problems.append(f"{args.handoff} is not in the hand-off folder {args.folder}")
    else:
        problems += [f"{args.handoff} {problem}" for problem in outside_sources(args.handoff, args.folder)]

    worst = None
    if not problems:
        tables = {side: os.path.join(args.out, f"{side}.txt") for side in ("project", "handoff")}
        for side in tables:
            if os.path.exists(tables[side]):
                os.remove(tables[side])
        problems += [f"project session: {problem}" for problem in
                     session(args, args.project, tables["project"], os.path.join(args.out, "project.log"))]
        problems += [f"hand-off session: {problem}" for problem in
                     session(args, args.handoff, tables["handoff"], os.path.join(args.out, "handoff.log"), args.folder)]
        if not problems:
            try:
                found, worst = compare(read_table(tables["project"]), read_table(tables["handoff"]))
                problems += found
            except (OSError, ValueError) as error:
                problems.append(str(error))

    for problem in problems:
        print(f"handoff sdc check: FAIL {label}: {problem}")
    if problems:
        print(f"handoff sdc check: {label} failed, {len(problems)} problems")
        return 1
    print(f"handoff sdc check: {label} passed, {worst['ports']} ports and the worst path at the {args.corner} "
          f"corner, largest difference {worst['setup']:.3f} ps in setup and {worst['hold']:.3f} ps in hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
