#!/usr/bin/env python3
# =============================================================================
# feed_points.py
# Supply feed points of both levels from the top's DEF
# =============================================================================
"""feed_points.py [--def DEF] [--lane-lef LEF] [--write FOLDER] [--lane INSTANCE]

Prints the supply feed points of the top (its TopMetal2 straps at the die
edge) and of each lane instance (the top's TopVia2 vias onto the lane's
TopMetal1 pins, in the lane's own coordinates). With --write, it writes
picabo_acq.feed.toml and search_lane.feed.toml into FOLDER, the lane file for
the instance with the fewest points unless --lane names one.
"""

import argparse
import os
import re
import sys

import check_current_density as layout

TOP_DEF = "build/picabo_acq/pnr/6_final.def"
LANE_LEF = "build/search_lane/pnr/search_lane.lef"
LANE = "search_lane"
NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal2"
PIN_LAYER = "TopMetal1"
JOIN_CUT = "TopVia2"
EDGE_UM = 0.005


class Layout:
    """The top's supply wires, vias and lane instances."""

    def __init__(self, def_file, lane_lef):
        if not os.path.isfile(def_file):
            raise layout.CheckError("DEF %s not found" % def_file)
        text = open(def_file).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise layout.CheckError("%s has no UNITS or DIEAREA" % def_file)
        scale = float(units.group(1))
        self.die = [float(value) / scale for value in die.groups()]

        layers, lef_vias = layout.read_tech(layout.TECH_LEF)
        self.resistance = read_resistances(layout.TECH_LEF)
        macros = layout.read_macros([lane_lef])
        if LANE not in macros:
            raise layout.CheckError("%s holds no macro %s" % (lane_lef, LANE))
        self.lane_size, self.lane_pins = macros[LANE]
        self.via_shapes = layout.def_vias(text, scale, lef_vias)
        self.nets = layout.special_nets(text, scale, self.via_shapes)
        for net in NETS:
            if net not in self.nets:
                raise layout.CheckError("no special net %s in %s" % (net, def_file))

        self.lanes = {}
        pattern = re.compile(r"-\s+(\S+)\s+%s\s[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)" % LANE)
        for match in pattern.finditer(layout.def_section(text, "COMPONENTS")):
            orient = match.group(4)
            if orient not in ("N", "S", "FN", "FS"):
                raise layout.CheckError("lane %s is turned %s, which is not read" % (match.group(1), orient))
            self.lanes[match.group(1)] = (float(match.group(2)) / scale, float(match.group(3)) / scale, orient)
        if not self.lanes:
            raise layout.CheckError("%s places no %s" % (def_file, LANE))

    def to_top(self, lane, x, y):
        x0, y0, orient = self.lanes[lane]
        u, v = layout.orient_point(x, y, self.lane_size, orient)
        return x0 + u, y0 + v

    def to_lane(self, lane, x, y):
        # N, S, FN and FS are each their own inverse
        x0, y0, orient = self.lanes[lane]
        return layout.orient_point(x - x0, y - y0, self.lane_size, orient)

    def pin_rects(self, lane, net):
        rects = []
        for layer, x1, y1, x2, y2 in self.lane_pins.get(net, ()):
            if layer != PIN_LAYER:
                continue
            (a, b), (c, d) = self.to_top(lane, x1, y1), self.to_top(lane, x2, y2)
            rects.append((min(a, c), min(b, d), max(a, c), max(b, d)))
        if not rects:
            raise layout.CheckError("%s has no %s pin on %s" % (LANE, net, PIN_LAYER))
        return rects

    def edge_points(self, net):
        """Middle of each strap end that lies on the die edge, half a width in."""
        left, low, right, high = self.die
        points = []
        for layer, x1, y1, x2, y2 in self.nets[net]["rects"]:
            if layer != STRAP_LAYER:
                continue
            # The DEF reader extends wire ends by half a width, past the die
            x1, y1, x2, y2 = max(x1, left), max(y1, low), min(x2, right), min(y2, high)
            if x2 - x1 >= y2 - y1:
                half, middle = (y2 - y1) / 2.0, (y1 + y2) / 2.0
                if x1 <= left + EDGE_UM:
                    points.append((x1 + half, middle))
                if x2 >= right - EDGE_UM:
                    points.append((x2 - half, middle))
            else:
                half, middle = (x2 - x1) / 2.0, (x1 + x2) / 2.0
                if y1 <= low + EDGE_UM:
                    points.append((middle, y1 + half))
                if y2 >= high - EDGE_UM:
                    points.append((middle, y2 - half))
        if not points:
            raise layout.CheckError("no %s strap of %s reaches the die edge" % (STRAP_LAYER, net))
        return sorted({(round(x, 3), round(y, 3)) for x, y in points})

    def join_points(self, lane, net):
        """Centres of the top's TopVia2 vias that land on the lane's pins, in top coordinates."""
        rects = self.pin_rects(lane, net)
        points = []
        for name, x, y in self.nets[net]["vias"]:
            if not any(shape[0] == JOIN_CUT for shape in self.via_shapes[name]):
                continue
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects):
                points.append((x, y))
        return sorted({(round(x, 3), round(y, 3)) for x, y in points})

    def crossings(self, lane, net):
        """Straps that overlap the lane's pins, with or without a via."""
        rects = self.pin_rects(lane, net)
        count = 0
        for layer, x1, y1, x2, y2 in self.nets[net]["rects"]:
            if layer == STRAP_LAYER:
                count += sum(1 for a, b, c, d in rects if x1 < c and a < x2 and y1 < d and b < y2)
        return count


def read_resistances(path):
    """Sheet resistance of routing layers and cut resistance of cut layers."""
    values = {}
    layer = None
    for _, tokens in layout.lef_lines(path):
        if tokens[0] == "LAYER" and len(tokens) == 2:
            layer = tokens[1]
        elif tokens[0] == "END":
            layer = None
        elif layer and tokens[0] == "RESISTANCE":
            number = tokens[2] if tokens[1] == "RPERSQ" else tokens[1]
            values[layer] = float(number.rstrip(";"))
    return values


def fewest(top):
    """The lane instance with the fewest join points over both nets."""
    counts = {lane: sum(len(top.join_points(lane, net)) for net in NETS) for lane in top.lanes}
    return min(sorted(counts), key=lambda lane: counts[lane])


def toml_points(net, layer, points):
    lines = ["sources.%s = [" % net]
    lines += ['    ["%s", %.3f, %.3f],' % (layer, x, y) for x, y in points]
    return lines + ["]"]


def write_files(top, folder, lane=None):
    left, low, right, high = top.die
    text = [
        "# =============================================================================",
        "# picabo_acq.feed.toml",
        "# Top feed points, written by scripts/feed_points.py",
        "# =============================================================================",
        "# Each %s strap is fed at both ends on the die edge (%.2f x %.2f um)," % (STRAP_LAYER, right - left, high - low),
        "# where the core ring joins it. Write again with",
        "# 'python3 scripts/feed_points.py --write signoff' after a change of the grid.",
        "",
        "[power]",
    ]
    for net in NETS:
        text += toml_points(net, STRAP_LAYER, top.edge_points(net))
    with open(os.path.join(folder, "picabo_acq.feed.toml"), "w") as handle:
        handle.write("\n".join(text) + "\n")

    lane = lane or fewest(top)
    if lane not in top.lanes:
        raise layout.CheckError("no lane instance %s" % lane)
    counts = sorted({len(top.join_points(other, net)) for other in top.lanes for net in NETS})
    text = [
        "# =============================================================================",
        "# search_lane.feed.toml",
        "# Lane feed points, written by scripts/feed_points.py",
        "# =============================================================================",
        "# The top's %s vias onto the lane's %s pins in %s (%s)," % (JOIN_CUT, PIN_LAYER, lane, top.lanes[lane][2]),
        "# in the lane's coordinates. Every instance has %s per net. Write again with" % " to ".join(map(str, counts)),
        "# 'python3 scripts/feed_points.py --write signoff' after a change of either grid.",
        "",
        "[power]",
    ]
    for net in NETS:
        points = [top.to_lane(lane, x, y) for x, y in top.join_points(lane, net)]
        text += toml_points(net, PIN_LAYER, sorted((round(x, 3), round(y, 3)) for x, y in points))
    with open(os.path.join(folder, "search_lane.feed.toml"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return lane


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", default=TOP_DEF)
    parser.add_argument("--lane-lef", default=LANE_LEF)
    parser.add_argument("--write", metavar="FOLDER")
    parser.add_argument("--lane", metavar="INSTANCE", help="lane instance to feed the lane from")
    arguments = parser.parse_args()

    try:
        top = Layout(arguments.def_file, arguments.lane_lef)
        for net in NETS:
            print("top %s: %d points on %s strap ends" % (net, len(top.edge_points(net)), STRAP_LAYER))
        for lane in sorted(top.lanes):
            for net in NETS:
                joins, straps = len(top.join_points(lane, net)), top.crossings(lane, net)
                print("%s %-3s %s: %d join points, %d strap crossings"
                      % (lane, top.lanes[lane][2], net, joins, straps))
        if arguments.write:
            lane = write_files(top, arguments.write, arguments.lane)
            print("wrote %s/picabo_acq.feed.toml and %s/search_lane.feed.toml (%s)"
                  % (arguments.write, arguments.write, lane))
    except layout.CheckError as error:
        print("feed_points: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
