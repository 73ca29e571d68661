#!/usr/bin/env python3
# =============================================================================
# check_ir_sum.py
# Top and lane static drop added per lane instance
# =============================================================================
"""check_ir_sum.py --top-run DIR --lane-run DIR [options]

Adds the top's worst static drop at each lane instance's feed points to the
lane's own worst drop, per rail, and fails where the sum exceeds the limit.

The top's drop at a lane's feed point is the smallest sum of |I| R along
TopMetal2 and TopVia2 from a feed point of the top, over the segment currents
of its sign-off run (ir/NET.current.csv). The currents are magnitudes, so
this is an upper bound, exact where the current along the path runs one way.
The solver's own row for the lane instance (ir/NET.voltage.csv) counts where
it is larger. The lane's worst drop is the largest of its run's
ir/NET.voltage.csv. Any missing or unread input fails.
"""

import argparse
import csv
import heapq
import math
import os
import re
import sys
import tomllib

import check_current_density as layout
import feed_points

SUPPLY_V = 1.2
LIMIT_PCT = 3.0
NOMINAL = {"VDD": SUPPLY_V, "VSS": 0.0}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STRAP = feed_points.STRAP_LAYER
PIN = feed_points.PIN_LAYER
CUT = feed_points.JOIN_CUT
NODE_UM = 1e-4
BUCKET_UM = 10.0


def csv_rows(path, header):
    if not os.path.isfile(path):
        raise layout.CheckError("%s not found" % path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise layout.CheckError("%s: unexpected header" % path)
        rows = list(enumerate(reader, 2))
    if not rows:
        raise layout.CheckError("%s holds no row" % path)
    return rows


def instance_drops(run, net):
    """Drop of each instance in a run's ir/NET.voltage.csv, in volts."""
    path = os.path.join(run, "ir", "%s.voltage.csv" % net)
    drops = {}
    for number, row in csv_rows(path, VOLTAGE_HEADER):
        try:
            if len(row) != 6:
                raise ValueError
            volts = float(row[5])
            if not math.isfinite(volts):
                raise ValueError
        except ValueError:
            raise layout.CheckError("%s:%d: unread line %s" % (path, number, ",".join(row)))
        name = row[0].replace("\\", "")
        drops[name] = max(drops.get(name, 0.0), abs(volts - NOMINAL[net]))
    return drops


def feed_file_points(path, net):
    if not os.path.isfile(path):
        raise layout.CheckError("%s not found" % path)
    with open(path, "rb") as handle:
        try:
            points = tomllib.load(handle)["power"]["sources"][net]
        except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
            raise layout.CheckError("%s: no power.sources.%s (%s)" % (path, net, error))
    try:
        return sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points)
    except (TypeError, ValueError):
        raise layout.CheckError("%s: power.sources.%s is not a list of [layer, x, y]" % (path, net))


class Grid:
    """The top's TopMetal2 straps and TopVia2 vias of one net, as resistors."""

    def __init__(self, run, net, top, shapes):
        path = os.path.join(run, "ir", "%s.current.csv" % net)
        strap_ohms = top.resistance.get(STRAP)
        cut_ohms = top.resistance.get(CUT)
        if strap_ohms is None or cut_ohms is None:
            raise layout.CheckError("the technology LEF gives no resistance of %s or %s" % (STRAP, CUT))
        straps = shapes["wires"].get(STRAP, layout.RectIndex())
        vias = shapes["vias"].get(CUT, layout.RectIndex())
        self.edges = {}
        self.nodes = {STRAP: {}, PIN: {}}
        self.unmatched = 0
        for number, row in csv_rows(path, layout.CSV_HEADER):
            try:
                if len(row) != 7:
                    raise ValueError
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amps = abs(float(row[6]))
                if not math.isfinite(amps):
                    raise ValueError
            except ValueError:
                raise layout.CheckError("%s:%d: unread line %s" % (path, number, ",".join(row)))
            layers = {first[0], second[0]}
            if layers == {STRAP}:
                width = layout.segment_width(straps, first[1], first[2], second[1], second[2])
                if width is None:
                    self.unmatched += 1
                    continue
                ohms = strap_ohms * math.dist(first[1:], second[1:]) / width
            elif layers == {STRAP, PIN}:
                placed = vias.containing(first[1], first[2]) or vias.containing(second[1], second[2])
                if not placed:
                    self.unmatched += 1
                    continue
                ohms = cut_ohms / placed[0][5]
            else:
                continue
            for node in (first, second):
                key = (math.floor(node[1] / BUCKET_UM), math.floor(node[2] / BUCKET_UM))
                self.nodes[node[0]].setdefault(key, set()).add(node)
            self.add(first, second, amps * ohms)
            self.add(second, first, amps * ohms)
        if not self.edges:
            raise layout.CheckError("%s has no %s segment" % (path, STRAP))

    def add(self, node, other, volts):
        self.edges.setdefault(node, []).append((other, volts))

    def near(self, layer, x1, y1, x2, y2):
        found = []
        for column in range(math.floor((x1 - NODE_UM) / BUCKET_UM), math.floor((x2 + NODE_UM) / BUCKET_UM) + 1):
            for row in range(math.floor((y1 - NODE_UM) / BUCKET_UM), math.floor((y2 + NODE_UM) / BUCKET_UM) + 1):
                found += [node for node in self.nodes[layer].get((column, row), ())
                          if x1 - NODE_UM <= node[1] <= x2 + NODE_UM and y1 - NODE_UM <= node[2] <= y2 + NODE_UM]
        return found

    def drops(self, sources):
        distance = {node: 0.0 for node in sources}
        queue = [(0.0, node) for node in sources]
        heapq.heapify(queue)
        while queue:
            volts, node = heapq.heappop(queue)
            if volts > distance.get(node, math.inf):
                continue
            for other, step in self.edges.get(node, ()):
                if volts + step < distance.get(other, math.inf):
                    distance[other] = volts + step
                    heapq.heappush(queue, (volts + step, other))
        return distance


def source_nodes(grid, straps, points):
    """Nodes under each feed point's square, or the nearest on its strap."""
    nodes = set()
    for layer, x, y in points:
        holding = straps.containing(x, y)
        if layer != STRAP or not holding:
            raise layout.CheckError("feed point %s (%g, %g) lies on no %s strap" % (layer, x, y, STRAP))
        strap = holding[0]
        half = min(strap[2] - strap[0], strap[3] - strap[1]) / 2.0
        under = grid.near(STRAP, x - half, y - half, x + half, y + half)
        if not under:
            on_strap = grid.near(STRAP, *strap[:4])
            if not on_strap:
                raise layout.CheckError("no %s node on the strap under (%g, %g)" % (STRAP, x, y))
            under = [min(on_strap, key=lambda node: math.dist(node[1:], (x, y)))]
        nodes.update(under)
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--lane-run", required=True, help="sign-off output folder of the lane")
    parser.add_argument("--def", dest="def_file", help="top DEF (default: TOP_RUN/layout/final.def)")
    parser.add_argument("--lane-lef", default=feed_points.LANE_LEF)
    parser.add_argument("--top-feed", default="signoff/picabo_acq.feed.toml")
    parser.add_argument("--lane-feed", default="signoff/search_lane.feed.toml")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply")
    arguments = parser.parse_args()
    def_file = arguments.def_file or os.path.join(arguments.top_run, "layout", "final.def")

    results = []
    try:
        top = feed_points.Layout(def_file, arguments.lane_lef)
        text = open(def_file).read()
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        tech_layers = layout.read_tech(layout.TECH_LEF)[0]

        for net in feed_points.NETS:
            # Feed files must match the layout that was judged
            edges = sorted((STRAP, x, y) for x, y in top.edge_points(net))
            if feed_file_points(arguments.top_feed, net) != edges:
                raise layout.CheckError("%s differs from the %s strap ends of %s; rerun scripts/feed_points.py"
                                        % (arguments.top_feed, STRAP, def_file))
            lane_points = feed_file_points(arguments.lane_feed, net)
            fed_as = [lane for lane in sorted(top.lanes)
                      if sorted((PIN, round(u, 3), round(v, 3)) for u, v in
                                (top.to_lane(lane, x, y) for x, y in top.join_points(lane, net))) == lane_points]
            if not fed_as:
                raise layout.CheckError("%s matches no lane instance of %s; rerun scripts/feed_points.py"
                                        % (arguments.lane_feed, def_file))

            shapes = layout.net_shapes(text, scale, top.nets, net, {}, top.via_shapes, tech_layers)
            grid = Grid(arguments.top_run, net, top, shapes)
            drops = grid.drops(source_nodes(grid, shapes["wires"][STRAP], edges))
            lane_drops = instance_drops(arguments.lane_run, net)
            own, where = max((volts, name) for name, volts in lane_drops.items())
            top_drops = instance_drops(arguments.top_run, net)

            for lane in sorted(top.lanes):
                worst = (-1.0, None)
                points = top.join_points(lane, net)
                if not points:
                    raise layout.CheckError("%s %s: the top joins no pin of the lane" % (lane, net))
                for x, y in points:
                    half = 2.0
                    for placed in shapes["vias"][CUT].containing(x, y):
                        half = max(placed[2] - placed[0], placed[3] - placed[1]) / 2.0
                    nodes = grid.near(PIN, x - half, y - half, x + half, y + half)
                    reached = [drops[node] for node in nodes if node in drops]
                    if not reached:
                        raise layout.CheckError("%s %s: no node of the top's grid at the feed point (%g, %g)"
                                                % (lane, net, x, y))
                    if max(reached) > worst[0]:
                        worst = (max(reached), (x, y))
                if lane not in top_drops:
                    raise layout.CheckError("the top's %s.voltage.csv has no row of %s" % (net, lane))
                results.append((net, lane, len(points), worst, top_drops[lane], own, where, fed_as[0]))
    except (layout.CheckError, OSError, ValueError, AttributeError) as error:
        print("check_ir_sum: FAIL, %s" % error)
        return 1

    failed = 0
    print("%-4s %-8s %6s %10s %10s %10s %10s %7s  %s"
          % ("rail", "instance", "points", "path %", "row %", "lane %", "sum %", "limit", "worst path at"))
    for net, lane, count, (path_volts, place), row_volts, lane_volts, where, fed_as in results:
        # The solver's own row for the lane instance counts where it is worse
        top_pct = 100.0 * max(path_volts, row_volts) / SUPPLY_V
        lane_pct = 100.0 * lane_volts / SUPPLY_V
        total = top_pct + lane_pct
        verdict = total <= arguments.limit
        failed += not verdict
        print("%-4s %-8s %6d %10.4f %10.4f %10.4f %10.4f %7.4g  (%.2f, %.2f)%s"
              % (net, lane, count, 100.0 * path_volts / SUPPLY_V, 100.0 * row_volts / SUPPLY_V,
                 lane_pct, total, arguments.limit, place[0], place[1],
                 "" if verdict else "  OVER"))
    for net in feed_points.NETS:
        entry = [result for result in results if result[0] == net][0]
        print("lane %s worst %.4f mV at %s, fed as %s" % (net, 1e3 * entry[5], entry[6], entry[7]))
    print("check_ir_sum: %s, %d sums over %.4g %%" % ("FAIL" if failed else "PASS", failed, arguments.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
