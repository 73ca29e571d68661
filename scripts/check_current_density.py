#!/usr/bin/env python3
# =============================================================================
# check_current_density.py
# Supply grid currents against the technology LEF's DC limits
# =============================================================================
"""check_current_density.py OUT [--def DEF] [--tech-lef LEF] [--lef LEF..]

Reads every ir/NET.current.csv of a sign-off output folder OUT, finds the
width of each wire segment and the cut count of each via in the routed DEF
(by default OUT/layout/final.def), and compares each current with the
DCCURRENTDENSITY AVERAGE limit of its layer. Exits 1 on any violation, on a
missing, empty or unreadable file, and on a layer without a limit.
"""

import argparse
import bisect
import csv
import glob
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOUCH_UM = 0.0015
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def lef_lines(path):
    if not os.path.isfile(path):
        raise CheckError("LEF %s not found" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split("#", 1)[0].split()
            if tokens:
                yield number, tokens


def lef_statements(lines):
    """Groups LEF tokens into statements that end at ';' or an END line."""
    statement = []
    for number, tokens in lines:
        if tokens[0] == "END":
            if statement:
                yield number, statement
            yield number, tokens
            statement = []
            continue
        for token in tokens:
            if token == ";":
                yield number, statement
                statement = []
            elif token.endswith(";"):
                statement.append(token[:-1])
                yield number, statement
                statement = []
            else:
                statement.append(token)
    if statement:
        yield None, statement


class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.min_width = None
        self.keys = None          # widths (um) or cut areas (um2) of a table
        self.values = None        # mA per um of width, or mA per cut


def read_density(layer, statement, pending, path, number):
    """One DCCURRENTDENSITY or TABLEENTRIES statement of a layer."""
    where = "%s:%s" % (path, number)
    if statement[0] == "TABLEENTRIES":
        if pending is None:
            raise CheckError("%s: TABLEENTRIES without a DCCURRENTDENSITY table" % where)
        values = [float(token) for token in statement[1:]]
        if len(values) != len(pending):
            raise CheckError("%s: %d table entries for %d keys" % (where, len(values), len(pending)))
        layer.keys, layer.values = pending, values
        return None
    if len(statement) < 3 or statement[1] != "AVERAGE":
        raise CheckError("%s: unread statement %s" % (where, " ".join(statement)))
    if layer.values is not None:
        raise CheckError("%s: second DC limit for %s" % (where, layer.name))
    if statement[2] in ("WIDTH", "CUTAREA"):
        if (statement[2] == "WIDTH") != (layer.kind == "ROUTING"):
            raise CheckError("%s: %s table on a %s layer" % (where, statement[2], layer.kind))
        keys = [float(token) for token in statement[3:]]
        if not keys or keys != sorted(keys):
            raise CheckError("%s: table keys not ascending" % where)
        return keys
    if len(statement) != 3:
        raise CheckError("%s: unread statement %s" % (where, " ".join(statement)))
    layer.keys, layer.values = [0.0], [float(statement[2])]
    return None


def read_tech(path):
    """Layers in stack order, with their DC limits and minimum widths."""
    layers = []
    vias = {}
    block = None
    layer = None
    via = None
    pending = None
    for number, statement in lef_statements(lef_lines(path)):
        # The kit writes some keywords in mixed case (Via, ViaRULE)
        keyword = statement[0].upper()
        if layer is not None:
            if keyword == "END":
                if pending is not None:
                    raise CheckError("%s:%s: DC table of %s has no entries" % (path, number, layer.name))
                layer = None
                continue
            # A layer header has no ';', so its first statement holds it
            if len(statement) > 2 and statement[2] == "TYPE":
                statement = statement[2:]
                keyword = "TYPE"
            if keyword == "TYPE":
                layer.kind = statement[1]
            elif keyword == "WIDTH" and len(statement) == 2:
                layer.min_width = float(statement[1])
            elif keyword in ("DCCURRENTDENSITY", "TABLEENTRIES"):
                pending = read_density(layer, statement, pending, path, number)
            continue
        if via is not None:
            if keyword == "END":
                vias[via.name] = via.finish()
                via = None
            else:
                via.statement(statement)
            continue
        if block is not None:
            if keyword == "END" and statement[1:] == [block]:
                block = None
            continue
        if keyword == "LAYER" and len(statement) >= 2:
            layer = Layer(statement[1])
            layers.append(layer)
            if len(statement) > 2:
                if statement[2] != "TYPE":
                    raise CheckError("%s:%s: unread layer header" % (path, number))
                layer.kind = statement[3]
        elif keyword == "VIA" and len(statement) >= 2:
            via = LefVia(statement[1])
            if len(statement) > 2:
                via.statement(statement[2:])
        elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            block = keyword
        elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            block = statement[1] if len(statement) > 1 else keyword
    return layers, vias


class LefVia:
    """A fixed via of a LEF: its cuts and metal rectangles."""

    def __init__(self, name):
        self.name = name
        self.layer = None
        self.rects = []

    def statement(self, statement):
        if statement[0] in ("DEFAULT", "GENERATED"):
            statement = statement[1:]
        if not statement:
            return
        if statement[0] == "LAYER":
            self.layer = statement[1]
            if len(statement) > 2:
                self.statement(statement[2:])
        elif statement[0] == "RECT":
            values = [float(token) for token in statement[1:] if token not in ("MASK",)]
            self.rects.append((self.layer,) + tuple(values[-4:]))
        elif statement[0] in ("VIARULE", "POLYGON"):
            raise CheckError("LEF via %s: %s form not read" % (self.name, statement[0]))

    def finish(self):
        return [(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                for layer, x1, y1, x2, y2 in self.rects]


def read_macros(paths):
    """Supply pin rectangles of every macro: name -> (size, {pin: rects})."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        layer = None
        rects = []
        size = None
        pins = {}
        for number, statement in lef_statements(lef_lines(path)):
            if statement[0] == "PORT" and len(statement) > 1:
                statement = statement[1:]
            keyword = statement[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = statement[1]
                    size = None
                    pins = {}
                    if len(statement) > 2:
                        keyword = statement[2]
                        statement = statement[2:]
                    else:
                        continue
                else:
                    continue
            if pin is not None:
                if keyword == "END" and statement[1:] == [pin]:
                    if use in ("POWER", "GROUND"):
                        pins[pin] = rects
                    pin = None
                elif keyword == "USE":
                    use = statement[1]
                elif keyword == "LAYER":
                    layer = statement[1]
                elif keyword == "RECT":
                    values = [float(token) for token in statement[1:] if token != "MASK"][-4:]
                    rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
                elif keyword in ("POLYGON", "VIA"):
                    if use in ("POWER", "GROUND") or use is None:
                        raise CheckError("%s:%s: %s in pin %s of %s not read"
                                         % (path, number, keyword, pin, macro))
                continue
            if keyword == "SIZE":
                size = (float(statement[1]), float(statement[3]))
            elif keyword == "PIN":
                pin = statement[1]
                use = None
                layer = None
                rects = []
            elif keyword == "END" and statement[1:] == [macro]:
                macros[macro] = (size, pins)
                macro = None
    return macros


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def def_vias(text, scale, lef_vias):
    """Cut counts and metal rectangles (um, about the origin) of every via."""
    vias = {}
    for name, rects in lef_vias.items():
        vias[name] = rects
    for body in def_section(text, "VIAS").split(";"):
        tokens = body.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError("DEF VIAS: unread entry %s" % " ".join(tokens[:6]))
        name = tokens[1]
        fields = {}
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError("DEF via %s: unread token %s" % (name, tokens[index]))
            key = tokens[index + 1]
            index += 2
            start = index
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            values = tokens[start:index]
            if key == "RECT":
                numbers = [float(token) / scale for token in values[1:] if token not in ("(", ")")]
                if values[1].startswith("MASK") or len(numbers) != 4:
                    raise CheckError("DEF via %s: unread RECT" % name)
                rects.append((values[0], min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
                         "ROWCOL", "ORIGIN", "OFFSET"):
                fields[key] = values
            else:
                raise CheckError("DEF via %s: + %s not read" % (name, key))
        if "VIARULE" in fields:
            rects = generated_via(name, fields, scale)
        vias[name] = rects
    return vias


def generated_via(name, fields, scale):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise CheckError("DEF via %s: no %s" % (name, key))
    cut_x, cut_y = [float(token) / scale for token in fields["CUTSIZE"]]
    space_x, space_y = [float(token) / scale for token in fields["CUTSPACING"]]
    bottom_x, bottom_y, top_x, top_y = [float(token) / scale for token in fields["ENCLOSURE"]]
    rows, columns = [int(token) for token in fields.get("ROWCOL", ["1", "1"])]
    origin_x, origin_y = [float(token) / scale for token in fields.get("ORIGIN", ["0", "0"])]
    offsets = [float(token) / scale for token in fields.get("OFFSET", ["0", "0", "0", "0"])]
    bottom, cut, top = fields["LAYERS"]

    half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
    rects = []
    for row in range(rows):
        for column in range(columns):
            left = origin_x - half_x + column * (cut_x + space_x)
            low = origin_y - half_y + row * (cut_y + space_y)
            rects.append((cut, left, low, left + cut_x, low + cut_y))
    for layer, extra_x, extra_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
            (top, top_x, top_y, offsets[2], offsets[3])):
        centre_x = origin_x + shift_x
        centre_y = origin_y + shift_y
        rects.append((layer, centre_x - half_x - extra_x, centre_y - half_y - extra_y,
                      centre_x + half_x + extra_x, centre_y + half_y + extra_y))
    return rects


def special_nets(text, scale, vias):
    """Wire rectangles and placed vias of each special net, in um."""
    nets = {}
    for body in def_section(text, "SPECIALNETS").split(";"):
        tokens = body.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError("DEF SPECIALNETS: unread entry %s" % " ".join(tokens[:6]))
        net = {"rects": [], "vias": [], "pins": set(), "instance_pins": set()}
        nets[tokens[1]] = net
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance == "*":
                net["pins"].add(pin)
            elif instance != "PIN":
                net["instance_pins"].add((instance, pin))
            index += 4
        path = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        index += 1
                    path = [tokens[index], float(tokens[index + 1]) / scale, None]
                    index += 2
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT",
                             "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                    index += 1
                elif key == "RECT":
                    numbers = [float(value) / scale for value in tokens[index + 1:index + 9]
                               if value not in ("(", ")")]
                    net["rects"].append((tokens[index], min(numbers[0], numbers[2]),
                                         min(numbers[1], numbers[3]), max(numbers[0], numbers[2]),
                                         max(numbers[1], numbers[3])))
                    index += 9
                else:
                    raise CheckError("DEF special net %s: + %s not read" % (tokens[1], key))
            elif token == "NEW":
                path = [tokens[index + 1], float(tokens[index + 2]) / scale, None]
                index += 3
            elif token == "(":
                end = tokens.index(")", index)
                point = tokens[index + 1:end]
                previous = path[2]
                x = previous[0] if point[0] == "*" else float(point[0]) / scale
                y = previous[1] if point[1] == "*" else float(point[1]) / scale
                if previous is not None and path[1] > 0:
                    half = path[1] / 2.0
                    net["rects"].append((path[0], min(previous[0], x) - half, min(previous[1], y) - half,
                                         max(previous[0], x) + half, max(previous[1], y) + half))
                path[2] = (x, y)
                index = end + 1
            elif token in vias:
                x, y = path[2]
                net["vias"].append((token, x, y))
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if tokens[index] != "N":
                        raise CheckError("DEF special net %s: turned via %s not read" % (tokens[1], token))
                    index += 1
            else:
                raise CheckError("DEF special net %s: unread token %s" % (tokens[1], token))
    return nets


def placed_pins(text, scale, macros, net):
    """Supply pin rectangles of the placed instances on one net, in um."""
    rects = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in pattern.finditer(def_section(text, "COMPONENTS")):
        instance, master = match.group(1), match.group(2)
        if master not in macros:
            continue
        size, pins = macros[master]
        x0 = float(match.group(3)) / scale
        y0 = float(match.group(4)) / scale
        orient = match.group(5)
        for pin, shapes in pins.items():
            if pin not in net["pins"] and (instance, pin) not in net["instance_pins"]:
                continue
            for layer, x1, y1, x2, y2 in shapes:
                (a, b), (c, d) = orient_point(x1, y1, size, orient), orient_point(x2, y2, size, orient)
                rects.append((layer, x0 + min(a, c), y0 + min(b, d), x0 + max(a, c), y0 + max(b, d)))
    return rects


def orient_point(x, y, size, orient):
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


# -----------------------------------------------------------------------------
# Geometry lookup
# -----------------------------------------------------------------------------

class RectIndex:
    """Rectangles of one layer in square buckets."""

    def __init__(self):
        self.buckets = {}

    def add(self, rect):
        for bx in range(int(math.floor(rect[0] / BUCKET_UM)), int(math.floor(rect[2] / BUCKET_UM)) + 1):
            for by in range(int(math.floor(rect[1] / BUCKET_UM)), int(math.floor(rect[3] / BUCKET_UM)) + 1):
                self.buckets.setdefault((bx, by), []).append(rect)

    def containing(self, x, y):
        key = (int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM)))
        return [rect for rect in self.buckets.get(key, ())
                if rect[0] - TOUCH_UM <= x <= rect[2] + TOUCH_UM
                and rect[1] - TOUCH_UM <= y <= rect[3] + TOUCH_UM]


    def nearest(self, x0, y0, x1, y1, reach):
        """The rectangle nearest to either point, within reach."""
        best = None
        for x, y in ((x0, y0), (x1, y1)):
            for bx in range(int(math.floor((x - reach) / BUCKET_UM)), int(math.floor((x + reach) / BUCKET_UM)) + 1):
                for by in range(int(math.floor((y - reach) / BUCKET_UM)), int(math.floor((y + reach) / BUCKET_UM)) + 1):
                    for rect in self.buckets.get((bx, by), ()):
                        dx = max(rect[0] - x, 0.0, x - rect[2])
                        dy = max(rect[1] - y, 0.0, y - rect[3])
                        distance = math.hypot(dx, dy)
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, rect)
        return best[1] if best else None


def segment_width(index, x0, y0, x1, y1):
    """Width across the current of the widest shape that holds the segment.

    A segment with its ends in different shapes takes the narrower end; an
    end in no shape returns None.
    """
    first = index.containing(x0, y0)
    second = index.containing(x1, y1)
    common = [rect for rect in first if rect in second]
    if common:
        widths = []
        for left, low, right, high, *_ in common:
            if abs(y1 - y0) < TOUCH_UM:
                widths.append(high - low)
            elif abs(x1 - x0) < TOUCH_UM:
                widths.append(right - left)
            else:
                widths.append(min(high - low, right - left))
        return max(widths)
    if first and second:
        best = [max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in end) for end in (first, second)]
        return min(best)
    return None


# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

def limit_at(layer, key):
    """Table value at a width or cut area, never above either neighbour."""
    position = bisect.bisect_right(layer.keys, key)
    if position == 0:
        return layer.values[0]
    if position == len(layer.keys) or layer.keys[position - 1] == key:
        return layer.values[position - 1]
    return min(layer.values[position - 1], layer.values[position])


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]),
                             row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                raise CheckError("%s:%d: unread line %s" % (path, number, ",".join(row)))
    if not rows:
        raise CheckError("%s holds no segment" % path)
    return rows


class Worst:
    def __init__(self):
        self.ratio = -1.0
        self.text = ""
        self.count = 0
        self.over = 0
        self.assumed = 0


def check_net(net_name, rows, layers, shapes, report):
    by_name = {layer.name: layer for layer in layers}
    routing = [layer.name for layer in layers if layer.kind == "ROUTING"]
    names = [layer.name for layer in layers]
    violations = []

    # Via rows: psm splits an array into several resistors, so the currents
    # of the rows inside one placed via are summed before the via's cuts
    # share them.
    via_totals = {}
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        if layer0 == layer1:
            continue
        if layer0 not in routing or layer1 not in routing \
                or abs(routing.index(layer0) - routing.index(layer1)) != 1:
            raise CheckError("%s: via between %s and %s" % (net_name, layer0, layer1))
        lower, upper = sorted([names.index(layer0), names.index(layer1)])
        cut = [name for name in names[lower + 1:upper] if by_name[name].kind == "CUT"]
        if len(cut) != 1:
            raise CheckError("%s: no single cut layer between %s and %s" % (net_name, layer0, layer1))
        cut = cut[0]
        # psm puts one end of a via resistor inside the via and may take the
        # other from a nearby node of the lower layer, so either end counts.
        index = shapes["vias"].get(cut, RectIndex())
        found = index.containing(x1, y1) or index.containing(x0, y0)
        placed = found[0] if found else index.nearest(x0, y0, x1, y1, VIA_REACH_UM)
        key = placed[4] if placed else ("alone", cut, x0, y0, x1, y1)
        total = via_totals.setdefault(key, [cut, 0.0, placed, x0, y0])
        total[1] += abs(amps)

    for cut, amps, placed, x, y in via_totals.values():
        layer = by_name[cut]
        if layer.values is None:
            raise CheckError("%s: layer %s has no DC limit" % (net_name, cut))
        worst = report.setdefault(cut, Worst())
        worst.count += 1
        if placed:
            cuts, area = placed[5], placed[6]
        else:
            cuts, area = 1, None
            worst.assumed += 1
        # The kit states a cut layer's value per cut, as in its layout
        # rules, and the current is taken as shared evenly by the cuts.
        per_cut = limit_at(layer, area if area is not None else 0.0)
        ratio = amps * 1000.0 / (per_cut * cuts)
        text = "%s %.4f mA in %d cuts at (%.3f, %.3f), limit %.3f mA" % (
            net_name, amps * 1000.0, cuts, x, y, per_cut * cuts)
        record(worst, ratio, text, violations, cut)

    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        if layer0 != layer1:
            continue
        layer = by_name.get(layer0)
        if layer is None or layer.values is None:
            raise CheckError("%s: layer %s has no DC limit" % (net_name, layer0))
        worst = report.setdefault(layer0, Worst())
        worst.count += 1
        width = segment_width(shapes["wires"].get(layer0, RectIndex()), x0, y0, x1, y1)
        if width is None:
            # Nothing of the DEF holds this segment: take the layer's
            # minimum width, which can only raise the ratio.
            width = layer.min_width
            worst.assumed += 1
        ratio = amps * 1000.0 / (limit_at(layer, width) * width)
        text = "%s %.4f mA over %.3f um from (%.3f, %.3f) to (%.3f, %.3f), limit %.3f mA" % (
            net_name, amps * 1000.0, width, x0, y0, x1, y1, limit_at(layer, width) * width)
        record(worst, ratio, text, violations, layer0)
    return violations


def record(worst, ratio, text, violations, layer):
    if ratio > worst.ratio:
        worst.ratio = ratio
        worst.text = text
    if ratio > 1.0:
        worst.over += 1
        violations.append("%-10s ratio %.3f  %s" % (layer, ratio, text))


def net_shapes(text, scale, nets, name, macros, vias, layers):
    if name not in nets:
        raise CheckError("no special net %s in the DEF" % name)
    net = nets[name]
    kinds = {layer.name: layer.kind for layer in layers}
    wires = {}
    placed_vias = {}
    for layer, x1, y1, x2, y2 in net["rects"] + placed_pins(text, scale, macros, net):
        wires.setdefault(layer, RectIndex()).add((x1, y1, x2, y2))
    for number, (via, x, y) in enumerate(net["vias"]):
        rects = vias[via]
        cuts = [rect for rect in rects if kinds.get(rect[0]) == "CUT"]
        if not cuts:
            raise CheckError("via %s has no cut" % via)
        cut_layer = cuts[0][0]
        area = (cuts[0][3] - cuts[0][1]) * (cuts[0][4] - cuts[0][2])
        for layer, x1, y1, x2, y2 in rects:
            if kinds.get(layer) == "ROUTING":
                wires.setdefault(layer, RectIndex()).add((x + x1, y + y1, x + x2, y + y2))
        left = min(rect[1] for rect in rects) + x
        low = min(rect[2] for rect in rects) + y
        right = max(rect[3] for rect in rects) + x
        high = max(rect[4] for rect in rects) + y
        placed_vias.setdefault(cut_layer, RectIndex()).add(
            (left, low, right, high, number, len(cuts), area))
    return {"wires": wires, "vias": placed_vias}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="sign-off output folder")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--lef", nargs="*", default=CELL_LEFS, help="cell and macro LEFs")
    arguments = parser.parse_args()
    def_file = arguments.def_file or os.path.join(arguments.out, "layout", "final.def")

    try:
        files = sorted(glob.glob(os.path.join(arguments.out, "ir", "*.current.csv")))
        if not files:
            raise CheckError("no ir/*.current.csv under %s" % arguments.out)
        layers, lef_vias = read_tech(arguments.tech_lef)
        for path in arguments.lef:
            lef_vias.update(read_tech(path)[1])
        macros = read_macros(arguments.lef)
        if not os.path.isfile(def_file):
            raise CheckError("DEF %s not found" % def_file)
        text = open(def_file).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise CheckError("%s has no UNITS" % def_file)
        scale = float(units.group(1))
        vias = def_vias(text, scale, lef_vias)
        nets = special_nets(text, scale, vias)

        report = {}
        violations = []
        for path in files:
            name = os.path.basename(path)[:-len(".current.csv")]
            rows = read_currents(path)
            shapes = net_shapes(text, scale, nets, name, macros, vias, layers)
            violations += check_net(name, rows, layers, shapes, report)
    except CheckError as error:
        print("check_current_density: FAIL, %s" % error)
        return 1

    for line in violations:
        print(line)
    order = [layer.name for layer in layers]
    print("%-10s %8s %8s %10s %6s  %s" % ("layer", "items", "assumed", "worst", "over", "worst item"))
    for name in sorted(report, key=order.index):
        worst = report[name]
        print("%-10s %8d %8d %10.4f %6d  %s" % (name, worst.count, worst.assumed, worst.ratio,
                                                  worst.over, worst.text))
    print("check_current_density: %s, %d nets, %d violations"
          % ("FAIL" if violations else "PASS", len(files), len(violations)))
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
