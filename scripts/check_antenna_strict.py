#!/usr/bin/env python3
# =============================================================================
# check_antenna_strict.py
# Antenna ratios with diodes joined below each layer
# =============================================================================
"""check_antenna_strict.py GDS --top CELL --out DIR
   check_antenna_strict.py --report LYRDB

Runs the kit's antenna rule deck on GDS, from a copy written into DIR that
counts a diode or driver only on the layers at and above the one that first
joins it to the gate. The kit's own deck counts a diode joined by any metal,
and so passes a wire that is cut off from its driver until a higher metal.
The copy has no separate limit with a diode, so every gate is held to the
kit's ratios without one (200 for metal, 20 for vias), and a ratio at the
limit fails. No allowance over those limits is taken.

Gates from 75% of a limit up are listed as well, and do not fail. The check
fails on a gate at or over a limit, on any other marker, on a deck that did
not finish and on a report that cannot be read. With --report, only an
existing report is judged.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                        "tech", "drc", "rule_decks", "antenna.drc")

WATCH = 0.75

# Edits to the kit's deck. Each pattern must match exactly once, or the copy
# could silently keep the kit's diode rule.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"value\('#\{ratio\}'\) >= #\{ant_b_ratio\}", r"value('#{ratio}') >= #{ant_b_ratio * %s}" % WATCH),
    (r"value\('#\{ratio\}'\) >= #\{ant_d_ratio\}", r"value('#{ratio}') >= #{ant_d_ratio * %s}" % WATCH),
]

# Cumulative ratio that each category of marker is judged on
RATIO_KEYS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1":      "sum_v1",
    "Via2":      "sum_v1_v2",
    "Via3":      "sum_v1_v3",
    "Via4":      "sum_v1_v4",
    "TopVia1":   "sum_v1_tv1",
    "TopVia2":   "sum_v1_tv2",
}

# A deck that ran to its end writes all of these
REQUIRED_CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    ["Ant.%s_%s" % (rule, layer) for layer in RATIO_KEYS
     for rule in (("b", "e") if "Metal" in layer else ("d", "f"))]

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"= ([0-9.]+)\.$")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Deck
# -----------------------------------------------------------------------------

def write_deck(kit_deck, path):
    if not os.path.isfile(kit_deck):
        raise InputError("kit deck %s not found" % kit_deck)
    with open(kit_deck) as handle:
        text = handle.read()

    # The copy lives outside the kit, so it is pointed back at the kit's rule
    # values.
    edits = DECK_EDITS + [(r"^ *script_dir = .*$", "script_dir = '%s'" % os.path.dirname(kit_deck))]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise InputError("pattern %r matched %d times in %s, not once" % (pattern, count, kit_deck))

    with open(path, "w") as handle:
        handle.write(text)


def run_deck(deck, gds, top, report, log, timeout):
    if not os.path.isfile(gds):
        raise InputError("layout %s not found" % gds)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + os.path.abspath(report), "-rd", "threads=1"]
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise InputError("deck stopped after %d s" % timeout)
    print("check_antenna_strict: deck ran %.1f min on %s, exit %d"
          % ((time.time() - start) / 60.0, gds, result.returncode))

    # KLayout exits 0 even where it could not write the report
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if line.startswith("ERROR")]
    if result.returncode != 0 or errors:
        raise InputError("deck failed, see %s: %s" % (log, errors[0] if errors else "exit %d" % result.returncode))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def read_report(path):
    """Markers grouped by gate: {(cell, polygon): [(category, ratio, limit)]}.
    Ratio and limit are None for a rule without a ratio."""
    if not os.path.isfile(path):
        raise InputError("report %s not found" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if root.tag != "report-database":
        raise InputError("%s is no report database" % path)

    limits = {}
    for node in root.findall("./categories/category"):
        match = LIMIT.search(node.findtext("description") or "")
        limits[node.findtext("name")] = float(match.group(1)) if match else None
    missing = [name for name in REQUIRED_CATEGORIES if name not in limits]
    if missing:
        raise InputError("%s lacks the categories %s" % (path, " ".join(missing)))

    gates = {}
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        texts = [node.text or "" for node in item.findall("./values/value")]
        shapes = [text[len("polygon: "):] for text in texts if text.startswith("polygon: ")]
        if category not in limits or not cell or len(shapes) != 1:
            raise InputError("unreadable marker in %s: %s %s" % (path, category, texts))

        values = {}
        for text in texts:
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        key = RATIO_KEYS.get(category.split("_", 1)[-1])
        ratio, limit = None, None
        if key is not None:
            if key not in values or limits[category] is None:
                raise InputError("marker of %s in %s has no ratio or limit" % (category, path))
            ratio, limit = values[key], limits[category]
        gates.setdefault((cell, shapes[0]), []).append((category, ratio, limit))
    return gates


def polygon_box(text):
    points = [[float(value) for value in point.split(",")] for point in text.strip("()").split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return "(%.3f, %.3f)-(%.3f, %.3f)" % (min(xs), min(ys), max(xs), max(ys))


# A marker without a ratio always fails and sorts first
def weight(marker):
    category, ratio, limit = marker
    return float("inf") if ratio is None else ratio / limit


def judge(gates):
    """Prints one line a gate shape, failures first and the highest ratio
    first among them, and returns the count of failing shapes."""
    lines = []
    for (cell, polygon), markers in gates.items():
        category, ratio, limit = max(markers, key=weight)
        failed = ratio is None or ratio >= limit
        figure = "no ratio" if ratio is None else "ratio %7.1f of %5.0f" % (ratio, limit)
        lines.append((not failed, -weight((category, ratio, limit)),
                      "%-4s %-15s %s  in %s, gate %s" % ("FAIL" if failed else "near", category, figure,
                                                          cell, polygon_box(polygon))))
    for line in sorted(lines):
        print(line[2])
    return sum(1 for line in lines if not line[0])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--report", help="judge this report without running the deck")
    parser.add_argument("--kit-deck", default=KIT_DECK)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    arguments = parser.parse_args()

    try:
        if arguments.report:
            report = arguments.report
        else:
            if not (arguments.gds and arguments.top and arguments.out):
                parser.error("GDS, --top and --out are needed to run the deck")
            os.makedirs(arguments.out, exist_ok=True)
            deck = os.path.join(arguments.out, "antenna_strict.drc")
            report = os.path.join(arguments.out, arguments.top + ".lyrdb")
            write_deck(arguments.kit_deck, deck)
            run_deck(deck, arguments.gds, arguments.top, report,
                     os.path.join(arguments.out, arguments.top + ".log"), arguments.timeout)
        gates = read_report(report)
    except InputError as error:
        print("check_antenna_strict: FAIL, %s" % error)
        return 1

    failed = judge(gates)
    print("check_antenna_strict: %s, %d gate shapes at or over a limit, %d from %d%% of it, in %s"
          % ("FAIL" if failed else "PASS", failed, len(gates) - failed, round(100 * WATCH), report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
