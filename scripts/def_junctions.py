#!/usr/bin/env python3
# =============================================================================
# def_junctions.py
# Routed junctions of four wire ends and a via, written as straight wires
# =============================================================================
"""def_junctions.py DEF

Rewrites DEF in place. Where four wire ends of one net meet at a point of one
layer that a via of the net also lands on, each straight pair of those wires
(west and east, south and north, on the same layer and of the same taper) is
written as one wire through the point. The shapes stay the same: a routed
wire reaches half its width past each end, so the pair and the single wire
cover the same rectangle.

The sign-off's extraction orders each net's wires from their shapes, and it
read a net with such a point as two parts (net _14811_ of the top in run 20,
the only point of that kind among 38,251 nets). With the two straight wires
it reads the net whole.

Every line of the NETS section that starts a path must parse; any other
form fails the script and leaves DEF unchanged.
"""

import os
import re
import sys
import tempfile
from collections import defaultdict

PATH = re.compile(
    r"^(?P<indent>\s+)(?P<prefix>\+ ROUTED|NEW) (?P<layer>\S+)(?P<taper> TAPER)?"
    r" \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<rest>.*?)(?P<end>\s*;)?\s*$"
)
SECOND_POINT = re.compile(r"^\( (?P<x>-?\d+|\*) (?P<y>-?\d+|\*) \)$")
RECT = re.compile(r"^RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)$")
VIA = re.compile(r"^(?P<name>(?:Via\d|TopVia\d)\w*)$")


class Failure(Exception):
    pass


def via_layers(name, layer):
    """The two layers that a via of the kit joins, from its name."""
    match = re.match(r"^Via(\d)", name)
    if match:
        low = int(match.group(1))
        upper = "Metal%d" % (low + 1) if low < 5 else "TopMetal1"
        return ("Metal%d" % low, upper)
    if name.startswith("TopVia1"):
        return ("Metal5", "TopMetal1")
    if name.startswith("TopVia2"):
        return ("TopMetal1", "TopMetal2")
    raise Failure("via %s on %s: unknown layers" % (name, layer))


def parse_path(line, number):
    match = PATH.match(line)
    if not match:
        raise Failure("line %d: path not read: %s" % (number, line.strip()))
    path = match.groupdict()
    path["x"], path["y"] = int(path["x"]), int(path["y"])
    rest = path["rest"].strip()
    second = SECOND_POINT.match(rest)
    if second:
        x2 = path["x"] if second.group("x") == "*" else int(second.group("x"))
        y2 = path["y"] if second.group("y") == "*" else int(second.group("y"))
        if (x2 != path["x"]) == (y2 != path["y"]):
            raise Failure("line %d: wire neither straight nor of length: %s" % (number, line.strip()))
        path["kind"] = "wire"
        path["end2"] = (x2, y2)
    elif VIA.match(rest):
        path["kind"] = "via"
        path["via"] = rest
    elif RECT.match(rest):
        path["kind"] = "rect"
    else:
        raise Failure("line %d: path not read: %s" % (number, line.strip()))
    return path


def wire_text(path, start, end):
    """One straight wire from start to end in the style of the DEF's writer."""
    if start[1] == end[1]:
        second = "( %d * )" % end[0]
    else:
        second = "( * %d )" % end[1]
    return "%s%s %s%s ( %d %d ) %s" % (path["indent"], path["prefix"], path["layer"],
                                       path["taper"] or "", start[0], start[1], second)


def rewrite_net(lines, first, paths):
    """Joins the straight pairs at each junction of one net; returns the
    points rewritten and edits lines in place (None marks a removed line)."""
    ends = defaultdict(list)
    vias = set()
    for index, path in paths.items():
        start = (path["x"], path["y"])
        if path["kind"] == "wire":
            ends[(path["layer"], start)].append(index)
            ends[(path["layer"], path["end2"])].append(index)
        elif path["kind"] == "via":
            for layer in via_layers(path["via"], path["layer"]):
                vias.add((layer, start))

    points = []
    for (layer, point), indices in sorted(ends.items()):
        if len(indices) < 4 or (layer, point) not in vias:
            continue
        # Each wire that ends here, by the side that it comes from
        sides = defaultdict(list)
        for index in indices:
            path = paths[index]
            ends_of = [(path["x"], path["y"]), path["end2"]]
            far = ends_of[1] if ends_of[0] == point else ends_of[0]
            if far[1] == point[1]:
                side = "west" if far[0] < point[0] else "east"
            else:
                side = "south" if far[1] < point[1] else "north"
            sides[side].append((index, far))
        joined = 0
        for one, other in (("west", "east"), ("south", "north")):
            if len(sides[one]) != 1 or len(sides[other]) != 1:
                continue
            (a, far_a), (b, far_b) = sides[one][0], sides[other][0]
            if paths[a]["taper"] != paths[b]["taper"] or lines[a] is None or lines[b] is None:
                continue
            # The line that starts the routing stays, so that the net keeps
            # its '+ ROUTED'.
            keep, drop = (b, a) if paths[b]["prefix"] == "+ ROUTED" else (a, b)
            lines[keep] = wire_text(paths[keep], far_a, far_b)
            paths[keep] = dict(paths[keep], x=far_a[0], y=far_a[1], end2=far_b)
            lines[drop] = None
            joined += 1
        if joined:
            points.append((layer, point, joined))
    return points


def rewrite(text):
    lines = text.split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        stop = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        raise Failure("no NETS section")

    rewritten = []
    index = start + 1
    while index < stop:
        if not lines[index].startswith("    - "):
            raise Failure("line %d: net not read: %s" % (index + 1, lines[index].strip()))
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= stop:
                raise Failure("net %s: no end before END NETS" % name)
        last = index
        index += 1
        paths = {}
        for number in range(first, last + 1):
            if re.match(r"^\s+(\+ ROUTED|NEW) ", lines[number]):
                paths[number] = parse_path(lines[number], number + 1)
        if not paths:
            continue
        points = rewrite_net(lines, first, paths)
        if not points:
            continue
        # The net's last line ends it again, whichever line was removed
        kept = [n for n in range(first, last + 1) if lines[n] is not None]
        for n in kept:
            lines[n] = re.sub(r"\s*;\s*$", "", lines[n]) if n in paths else lines[n]
        if not lines[kept[-1]].rstrip().endswith(";"):
            lines[kept[-1]] = lines[kept[-1]].rstrip() + " ;"
        for layer, point, joined in points:
            rewritten.append("%s %s (%d %d): %d straight pair%s joined"
                             % (name, layer, point[0], point[1], joined, "" if joined == 1 else "s"))
    return "\n".join(line for line in lines if line is not None), rewritten


def main(argv):
    if len(argv) != 2:
        print(__doc__.splitlines()[0], file=sys.stderr)
        return 2
    path = argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
        result, rewritten = rewrite(text)
    except (Failure, OSError) as error:
        print("def_junctions: %s: %s" % (path, error), file=sys.stderr)
        return 1
    for line in rewritten:
        print("def_junctions: %s" % line)
    print("def_junctions: %s: %d junction%s rewritten" % (path, len(rewritten), "" if len(rewritten) == 1 else "s"))
    if rewritten:
        folder = os.path.dirname(os.path.abspath(path))
        with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as handle:
            handle.write(result)
        os.replace(handle.name, path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
