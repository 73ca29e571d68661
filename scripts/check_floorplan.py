#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Floorplan targets of both levels on their placed DEFs
# =============================================================================
import argparse
import os
import re
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT_REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEFS = [
    os.path.join(KIT_REF, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT_REF, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]

# DEF orientation names against the ones the settings use
ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY",
          "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
EPSILON = 1e-3


class InputMissing(Exception):
    pass


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def read_settings(path):
    """Reads the top-level `set NAME VALUE` lines of a Tcl settings file."""
    if not os.path.exists(path):
        raise InputMissing(path)
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set[ \t]+(\w+)[ \t]+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            value = text[start + 1:index].split()
            position = index + 1
        else:
            end = text.find("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def as_pairs(words):
    return dict(zip(words[0::2], words[1::2]))


# -----------------------------------------------------------------------------
# LEF and DEF
# -----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputMissing(path)
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Signal pin directions of each macro"""
    pins = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputMissing(path)
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
    return pins


class Def:
    def __init__(self, path):
        if not os.path.exists(path):
            raise InputMissing(path)
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self._parse(open(path).read())

    def _sections(self, text, name):
        match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    def _parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            self.die = tuple(int(value) / self.units for value in match.groups())

        for statement in self._sections(text, "COMPONENTS"):
            words = statement.split()
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            location, orient = None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                    orient = ORIENT.get(words[index + 5], words[index + 5])
            self.components[name] = {"master": master, "location": location, "orient": orient}

        for statement in self._sections(text, "PINS"):
            words = statement.split()
            if words[0] != "-":
                continue
            pin = {"layers": [], "use": "SIGNAL", "location": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[words[1]] = pin

        for statement in self._sections(text, "BLOCKAGES"):
            words = statement.split()
            if "PLACEMENT" not in words or "SOFT" in words or "PARTIAL" in words:
                continue
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) >= 4:
                x1, y1, x2, y2 = (value / self.units for value in numbers[:4])
                self.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

        for statement in self._sections(text, "NETS"):
            words = statement.split()
            if words[0] != "-":
                continue
            name = words[1]
            # Connections come before the first option, wires and vias after it
            connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                self.nets[(match.group(1), match.group(2))] = name


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def find_macro(design, wrapper):
    pattern = re.compile(r"(^|[./])%s(\\?[./]|$)" % re.escape(wrapper))
    for name, component in design.components.items():
        if pattern.search(name) and not component["master"].startswith("sg13g2_"):
            return name, component
    return None, None


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-4


def pin_edge(orient):
    """Side of the placed instance on which the master's bottom edge lies."""
    return "bottom" if orient in ("R0", "MY") else "top"


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-4s %-34s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print("%-4s %-34s %s" % ("INFO", name, detail))


def check_halos(checker, level, design, sizes, orientations, halo_min, halo_max):
    cells = [(name, component) for name, component in design.components.items()
             if component["master"].startswith("sg13g2_") and component["location"]]
    for wrapper, planned in orientations.items():
        name, macro = find_macro(design, wrapper)
        if macro is None:
            checker.check("%s macro %s" % (level, wrapper), False, "not in the DEF")
            continue
        orient = macro["orient"]
        checker.check("%s orientation %s" % (level, wrapper),
                      orient == planned and orient not in ROTATED,
                      "%s, planned %s" % (orient, planned))

        x1, y1, x2, y2 = component_box(macro, sizes)
        if pin_edge(orient) == "bottom":
            wanted = (x1, y1 - halo_min, x2, y1)
        else:
            wanted = (x1, y2, x2, y2 + halo_min)
        depth = 0.0
        for blockage in design.blockages:
            covers_width = blockage[0] <= x1 + EPSILON and blockage[2] >= x2 - EPSILON
            if not covers_width:
                continue
            if pin_edge(orient) == "bottom" and abs(blockage[3] - y1) < EPSILON:
                depth = max(depth, blockage[3] - blockage[1])
            if pin_edge(orient) == "top" and abs(blockage[1] - y2) < EPSILON:
                depth = max(depth, blockage[3] - blockage[1])
        checker.check("%s keep-out %s" % (level, wrapper),
                      halo_min - EPSILON <= depth <= halo_max + EPSILON,
                      "pin edge %s, %.2f um deep (%.0f to %.0f um)" % (pin_edge(orient), depth, halo_min, halo_max))

        intruders = [cell for cell, component in cells
                     if overlap(component_box(component, sizes), (x1, y1, x2, y2))
                     or overlap(component_box(component, sizes), wanted)]
        checker.check("%s cells clear of %s" % (level, wrapper), not intruders,
                      "%d cells on the macro or its pin keep-out%s" % (
                          len(intruders), (", first " + intruders[0]) if intruders else ""))


def check_scan(checker, level, design, scan_enable, spare_prefix):
    # Spare flops stay plain, and the spare check judges them
    plain = [name for name, component in design.components.items()
             if re.match(r"sg13g2_df", component["master"]) and not is_spare(name, spare_prefix)]
    scan = [name for name, component in design.components.items()
            if re.match(r"sg13g2_sdf", component["master"])]
    checker.check("%s scan flops" % level, not plain and scan,
                  "%d scan flops, %d plain flops" % (len(scan), len(plain)))
    # Follow the enable through its buffer tree and the repairs' delay cells,
    # counting inversions
    loads = {}
    for (instance, pin), net in design.nets.items():
        loads.setdefault(net, []).append((instance, pin))
    reached = set()
    visited = set()
    pending = [(scan_enable, False)]
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in loads.get(net, []):
            master = design.components.get(instance, {}).get("master", "")
            if pin == "SCE" and not inverted:
                reached.add(instance)
            elif pin == "A" and master.startswith(SCAN_REPEATERS) and (instance, "X") in design.nets:
                pending.append((design.nets[(instance, "X")], inverted))
            elif pin == "A" and master.startswith(SCAN_INVERTERS) and (instance, "Y") in design.nets:
                pending.append((design.nets[(instance, "Y")], not inverted))
    loose = [name for name in scan if name not in reached]
    checker.check("%s scan enable" % level, not loose,
                  "%d scan flops whose SCE does not follow %s%s" % (
                      len(loose), scan_enable, (", first " + loose[0]) if loose else ""))


# Cells that pass a scan shift on unchanged, and those that invert it
SCAN_REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
SCAN_INVERTERS = ("sg13g2_inv_",)


def net_loads(design):
    loads = {}
    for (instance, pin), net in design.nets.items():
        loads.setdefault(net, []).append((instance, pin))
    return loads


def scan_successors(design, loads, net):
    """Scan data pins and ports that a net reaches through repeaters, with the inversion on the way."""
    found = []
    visited = set()
    pending = [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in loads.get(current, []):
            master = design.components.get(instance, {}).get("master", "")
            if instance == "PIN" or pin == "SCD" or not master.startswith("sg13g2_"):
                found.append((instance, pin, inverted))
            elif pin == "A" and master.startswith(SCAN_REPEATERS) and (instance, "X") in design.nets:
                pending.append((design.nets[(instance, "X")], inverted))
            elif pin == "A" and master.startswith(SCAN_INVERTERS) and (instance, "Y") in design.nets:
                pending.append((design.nets[(instance, "Y")], not inverted))
    return found


def is_synchronizer_first_stage(design, loads, instance):
    net = design.nets.get((instance, "D"))
    return net is not None and any(
        design.components.get(driver, {}).get("master", "").startswith("sg13g2_tie")
        for driver, _ in loads.get(net, []))


def trace_chain(design, loads, scan_in, scan_out):
    """Flops of the chain from port scan_in to port scan_out, or an error text."""
    net = design.nets.get(("PIN", scan_in))
    if net is None:
        return None, "%s is not connected" % scan_in
    flops = []
    members = set()
    inversions = 0
    while True:
        reached = [item for item in scan_successors(design, loads, net)
                   if item[1] == "SCD" or item[:2] == ("PIN", scan_out)]
        if len(reached) != 1:
            where = flops[-1] if flops else scan_in
            return flops, "%d scan successors after %s" % (len(reached), where)
        instance, pin, inverted = reached[0]
        inversions += inverted
        if instance == "PIN":
            return flops, None if inversions % 2 == 0 else "inverted %d times" % inversions
        if instance in members:
            return flops, "loop at %s" % instance
        members.add(instance)
        flops.append(instance)
        net = design.nets.get((instance, "Q"))
        if net is None:
            return flops, "%s has no Q net" % instance


def check_chains(checker, level, design, settings):
    """Own chains scan_in[k] -> scan_out[k]: every scan flop on exactly one, balanced, no synchronizer at the end."""
    count = int(settings["scan_chains"])
    scan_in, scan_out = settings["scan_input"], settings["scan_output"]
    loads = net_loads(design)
    scan = {name for name, component in design.components.items()
            if component["master"].startswith("sg13g2_sdf")}
    lengths = []
    covered = set()
    for chain in range(count):
        flops, error = trace_chain(design, loads, "%s[%d]" % (scan_in, chain), "%s[%d]" % (scan_out, chain))
        checker.check("%s scan chain %d" % (level, chain), error is None and flops,
                      "%d flops%s" % (len(flops or []), (", " + error) if error else ""))
        if error is None and flops:
            lengths.append(len(flops))
            covered.update(flops)
            checker.check("%s scan chain %d end" % (level, chain),
                          not is_synchronizer_first_stage(design, loads, flops[-1]),
                          "ends on %s" % flops[-1])
    checker.check("%s scan chain balance" % level,
                  len(lengths) == count and max(lengths) - min(lengths) <= 1,
                  "lengths %s" % (", ".join(str(length) for length in lengths) or "none"))
    missing = sorted(scan - covered)
    checker.check("%s scan flops on chains" % level, not missing,
                  "%d of %d scan flops on no chain%s" % (len(missing), len(scan),
                                                         (", first " + missing[0]) if missing else ""))
    return covered


def check_lane_chains(checker, design, settings, lane_settings):
    """Lane k's chains run from the top's scan ports 4k+4 to 4k+7 through its own scan ports."""
    count = int(lane_settings["scan_chains"])
    scan_in, scan_out = settings["scan_input"], settings["scan_output"]
    loads = net_loads(design)
    lanes = sorted(as_pairs(settings["lane_orientation"]))
    wrong = []
    for index, lane in enumerate(lanes):
        for chain in range(count):
            port = count * (index + 1) + chain
            # A net lists its driver too, which is left out of what it reaches
            source = ("PIN", "%s[%d]" % (scan_in, port))
            net = design.nets.get(source)
            reached = [item[:2] for item in scan_successors(design, loads, net) if item[:2] != source] if net else []
            if reached != [(lane, "%s[%d]" % (lane_settings["scan_input"], chain))]:
                wrong.append("%s[%d]" % (scan_in, port))
            source = (lane, "%s[%d]" % (lane_settings["scan_output"], chain))
            net = design.nets.get(source)
            reached = [item[:2] for item in scan_successors(design, loads, net) if item[:2] != source] if net else []
            if reached != [("PIN", "%s[%d]" % (scan_out, port))]:
                wrong.append("%s[%d]" % (scan_out, port))
    checker.check("top lane scan ports", not wrong,
                  "%d of %d top scan ports not wired straight to their lane%s" % (
                      len(wrong), 2 * count * len(lanes), (", first " + wrong[0]) if wrong else ""))


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def is_spare(name, prefix):
    return re.match(r"%s_\d+_" % re.escape(prefix), name) is not None


def inside(box, outer):
    return (box[0] >= outer[0] - EPSILON and box[1] >= outer[1] - EPSILON
            and box[2] <= outer[2] + EPSILON and box[3] <= outer[3] + EPSILON)


def first(items):
    return (", first " + items[0]) if items else ""


def check_spares(checker, level, design, settings, sizes, lef_pins, allowed, keep_outs, chain_members):
    """Spare clusters: count and mix, place, tied inputs, open outputs, off the chains and the clock.
    allowed and keep_outs are lists of (name, box)."""
    prefix = settings["spare_prefix"]
    mix = sorted(settings["spare_mix"])
    high_pins = set(settings["spare_high_pins"])
    fanout = int(settings["spare_tie_fanout"])
    span = float(settings["spare_cluster_span"])
    loads = net_loads(design)

    clusters = {}
    for name, component in design.components.items():
        found = re.match(r"(%s_\d+)_" % re.escape(prefix), name)
        if found:
            clusters.setdefault(found.group(1), []).append(name)
    cells = sum(len(members) for members in clusters.values())
    checker.check("%s spare clusters" % level, len(clusters) == int(settings["spare_clusters"]),
                  "%d clusters of %d cells, %s planned" % (len(clusters), cells, settings["spare_clusters"]))

    # Mix
    wrong_mix = []
    for cluster, members in sorted(clusters.items()):
        masters = [design.components[name]["master"] for name in members]
        gates = sorted(master for master in masters if master not in TIE_OUTPUTS)
        if gates != mix:
            wrong_mix.append(cluster)
    checker.check("%s spare mix" % level, clusters and not wrong_mix,
                  "%d clusters without exactly one each of %s%s" % (
                      len(wrong_mix), " ".join(mix), first(wrong_mix)))

    # Place: each cell inside an allowed region and clear of every keep-out,
    # each cluster within its span
    placed_wrong = []
    spread = []
    for cluster, members in sorted(clusters.items()):
        boxes = []
        for name in members:
            component = design.components[name]
            if component["location"] is None:
                placed_wrong.append("%s unplaced" % name)
                continue
            box = component_box(component, sizes)
            boxes.append(box)
            if not any(inside(box, region) for _, region in allowed):
                placed_wrong.append("%s outside the allowed regions" % name)
            for keep_out, area in keep_outs:
                if overlap(box, area):
                    placed_wrong.append("%s in %s" % (name, keep_out))
        if boxes:
            width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
            height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
            if max(width, height) > span + EPSILON:
                spread.append("%s %.1f x %.1f um" % (cluster, width, height))
    checker.check("%s spare regions" % level, clusters and not placed_wrong,
                  "%d spare cells outside %s or in %s%s" % (
                      len(placed_wrong), ", ".join(name for name, _ in allowed),
                      ", ".join(sorted({name for name, _ in keep_outs})), first(placed_wrong)))
    checker.check("%s spare cluster span" % level, clusters and not spread,
                  "%d clusters wider or taller than %.0f um%s" % (len(spread), span, first(spread)))

    # Inputs on tie cells of the own cluster, at the planned level
    loose = []
    overloaded = []
    open_wrong = []
    for cluster, members in sorted(clusters.items()):
        own = set(members)
        for name in members:
            master = design.components[name]["master"]
            pins = lef_pins.get(master, {})
            if master in TIE_OUTPUTS:
                net = design.nets.get((name, TIE_OUTPUTS[master]))
                others = [item for item in loads.get(net, []) if item != (name, TIE_OUTPUTS[master])]
                if len(others) > fanout:
                    overloaded.append("%s drives %d" % (name, len(others)))
                continue
            for pin, direction in sorted(pins.items()):
                net = design.nets.get((name, pin))
                if direction == "INPUT":
                    wanted = "sg13g2_tiehi" if pin in high_pins else "sg13g2_tielo"
                    members_on = loads.get(net, []) if net else []
                    drivers = [instance for instance, other in members_on
                               if design.components.get(instance, {}).get("master") in TIE_OUTPUTS
                               and other == TIE_OUTPUTS[design.components[instance]["master"]]]
                    strangers = [instance for instance, _ in members_on if instance not in own]
                    if (len(drivers) != 1 or design.components[drivers[0]]["master"] != wanted
                            or strangers):
                        loose.append("%s/%s" % (name, pin))
                elif direction == "OUTPUT" and net is not None:
                    if [item for item in loads.get(net, []) if item != (name, pin)]:
                        open_wrong.append("%s/%s" % (name, pin))
    checker.check("%s spare inputs tied" % level, clusters and not loose and not overloaded,
                  "%d inputs not on one tie cell of their cluster at the planned level, "
                  "%d ties over %d loads%s" % (len(loose), len(overloaded), fanout, first(loose + overloaded)))
    checker.check("%s spare outputs open" % level, clusters and not open_wrong,
                  "%d spare outputs that reach a load%s" % (len(open_wrong), first(open_wrong)))

    # No scan flop, no chain member, no clock sink
    flops = [name for members in clusters.values() for name in members
             if re.match(r"sg13g2_s?df", design.components[name]["master"])]
    scan = [name for name in flops if design.components[name]["master"].startswith("sg13g2_sdf")]
    on_chain = sorted(set(flops) & chain_members)
    checker.check("%s spare flops off the chains" % level, flops and not scan and not on_chain,
                  "%d spare flops, %d scan flops, %d on a chain%s" % (
                      len(flops), len(scan), len(on_chain), first(scan + on_chain)))
    clock_net = design.nets.get(("PIN", "clk"))
    clocked = []
    for name in flops:
        net = design.nets.get((name, "CLK"))
        drivers = [instance for instance, pin in loads.get(net, []) if pin in TIE_OUTPUTS.values()]
        if net is None or net == clock_net or len(drivers) != 1:
            clocked.append(name)
    checker.check("%s spare flops off the clock" % level, flops and not clocked,
                  "%d of %d spare flop clocks not held by a tie cell%s" % (len(clocked), len(flops), first(clocked)))


def check_density(checker, level, report, limit, bin_size):
    """Worst band density at global placement. A band with less free area than one bin is
    left out, because unlegalized cells that overhang a macro edge dominate it. Without a
    limit the figure is printed for information."""
    if not os.path.exists(report):
        raise InputMissing(report)
    bin_width, bin_height = (float(value) for value in bin_size)
    worst, worst_band, skipped = 0.0, None, []
    for line in open(report):
        match = re.match(r"^(\w+)\s+(?:[-\d.]+\s+){4}([\d.]+)\s+[\d.]+\s+([\d.]+)%", line)
        if not match:
            continue
        if float(match.group(2)) < bin_width * bin_height:
            skipped.append(match.group(1))
            continue
        density = float(match.group(3)) / 100.0
        if density > worst:
            worst, worst_band = density, match.group(1)
    skipped_note = (", smaller than a bin: " + ", ".join(skipped)) if skipped else ""
    if limit is None:
        if worst_band is None:
            raise InputMissing(report + " (no band)")
        checker.note("%s band density" % level, "worst %.1f%% (%s) at global placement%s" % (
            100 * worst, worst_band, skipped_note))
        return
    checker.check("%s band density" % level, worst_band is not None and worst <= limit + EPSILON,
                  "worst %.1f%% (%s) at global placement, limit %.0f%%%s" % (
                      100 * worst, worst_band, 100 * limit, skipped_note))


def check_supply_pins(checker, level, design, layer):
    supply = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    wrong = [name for name, pin in supply.items() if set(pin["layers"]) != {layer}]
    checker.check("%s supply pins" % level, supply and not wrong,
                  "%s on %s%s" % (", ".join(sorted(supply)) or "none", layer,
                                  (", not so: " + ", ".join(wrong)) if wrong else ""))


def macro_boxes(checker, level, design, sizes, wrappers):
    boxes = {}
    for wrapper in wrappers:
        name, component = find_macro(design, wrapper) if not wrapper.startswith("u_lane") else (
            wrapper, design.components.get(wrapper))
        if component is None or component["location"] is None:
            checker.check("%s spare regions" % level, False, "%s is not placed, so no region is known" % wrapper)
            return None
        boxes[wrapper] = component_box(component, sizes)
    return boxes


def check_lane(checker, build, flow, sizes, lef_pins, stage):
    settings = read_settings(os.path.join(flow, "search_lane", "setup.tcl"))
    floorplan = Def(os.path.join(build, "search_lane", "pnr", "1_floorplan.def"))
    placed = Def(os.path.join(build, "search_lane", "pnr", stage + ".def"))
    orientations = as_pairs(settings["macro_orientation"])

    # Outline and start utilization
    x1, y1, x2, y2 = placed.die
    width, height = x2 - x1, y2 - y1
    checker.check("lane outline grid", on_grid(width, 3.36) and on_grid(height, 3.78),
                  "%.2f x %.2f um on the 3.36 x 3.78 um grid" % (width, height))
    cell_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                    for component in floorplan.components.values()
                    if component["master"].startswith("sg13g2_"))
    macro_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                     for component in floorplan.components.values()
                     if component["master"].startswith("RM_IHPSG13"))
    utilization = cell_area / (width * height - macro_area)
    target = float(settings["start_utilization"])
    row_share = 3.78 * width * target / (width * height - macro_area)
    fixed = settings.get("lane_height")
    if fixed:
        # After RTL freeze the outline is held instead, and the utilization follows the cells
        checker.check("lane fixed outline",
                      abs(width - float(settings["lane_width"])) < EPSILON and abs(height - float(fixed)) < EPSILON,
                      "%.2f x %.2f um, fixed %.2f x %.2f um" % (width, height, float(settings["lane_width"]), float(fixed)))
        checker.note("lane utilization", "%.2f%% of the core less SRAMs, %.0f%% at the start" % (
            100 * utilization, 100 * target))
    else:
        checker.check("lane start utilization", target - row_share - EPSILON <= utilization <= target + EPSILON,
                      "%.2f%% of the core less SRAMs, target %.0f%% (one row %.2f%%)" % (
                          100 * utilization, 100 * target, 100 * row_share))

    # Memories
    check_halos(checker, "lane", placed, sizes, orientations, float(settings["sram_pin_halo"]), 40.0)

    # Ports in one window on one edge
    window_start, window_end = (float(value) for value in settings["port_window"])
    edge = settings["port_edge"]
    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    outside = []
    for name, pin in signal.items():
        x, y = pin["location"]
        on_edge = {"bottom": abs(y - y1), "top": abs(y - y2), "left": abs(x - x1), "right": abs(x - x2)}[edge] < 1.0
        along = x if edge in ("bottom", "top") else y
        if not on_edge or not window_start <= along <= window_end:
            outside.append(name)
    checker.check("lane signal pins", signal and not outside,
                  "%d pins, %d outside the %s window %.2f to %.2f um%s" % (
                      len(signal), len(outside), edge, window_start, window_end,
                      (", first " + outside[0]) if outside else ""))
    check_supply_pins(checker, "lane", placed, settings["max_routing_layer"])

    # Layers, scan and density
    checker.check("lane routing layers",
                  settings["min_routing_layer"] == "Metal2" and settings["max_routing_layer"] == "TopMetal1",
                  "%s to %s" % (settings["min_routing_layer"], settings["max_routing_layer"]))
    check_scan(checker, "lane", placed, settings["scan_enable"], settings["spare_prefix"])
    chain_members = check_chains(checker, "lane", placed, settings)

    # The channel between u_wm0 and u_wm1 holds no cells. Spares stand in the
    # datapath and power bands between the halos and in the channel between
    # u_wm2 and u_wm3.
    boxes = macro_boxes(checker, "lane", placed, sizes, ["u_acc", "u_wm0", "u_wm1", "u_wm2", "u_wm3"])
    if boxes:
        halo = float(settings["sram_pin_halo"])
        acc, wm0, wm1, wm2, wm3 = (boxes[name] for name in ("u_acc", "u_wm0", "u_wm1", "u_wm2", "u_wm3"))
        channel = (wm0[2], wm0[1], wm1[0], wm0[3])
        intruders = [name for name, component in placed.components.items()
                     if component["master"].startswith("sg13g2_") and component["location"]
                     and overlap(component_box(component, sizes), channel)]
        checker.check("lane cells clear of u_wm0-u_wm1", not intruders,
                      "%d cells in the %.2f x %.2f um channel%s" % (
                          len(intruders), channel[2] - channel[0], channel[3] - channel[1], first(intruders)))
        allowed = [("datapath band", (x1, wm0[3] + halo, x2, wm2[1] - halo)),
                   ("power band", (x1, acc[3] + halo, acc[2], wm0[1])),
                   ("u_wm2-u_wm3 channel", (wm2[2], wm2[1], wm3[0], y2))]
        check_spares(checker, "lane", placed, settings, sizes, lef_pins, allowed,
                     [("u_wm0-u_wm1 channel", channel)], chain_members)
    # Routability of the lane is judged by global-route overflow and router
    # violations, so its band densities are information only
    check_density(checker, "lane", os.path.join(build, "search_lane", "pnr", "reports", "3_1_global.density.rpt"),
                  None, settings["density_bin"])
    return settings


def check_top(checker, build, flow, sizes, lane_settings, lef_pins, stage):
    settings = read_settings(os.path.join(flow, "picabo_acq", "setup.tcl"))
    placed = Def(os.path.join(build, "picabo_acq", "pnr", stage + ".def"))
    lane_orientations = as_pairs(settings["lane_orientation"])
    bank_orientations = as_pairs(settings["bank_orientation"])
    grid_x, grid_y = float(settings["grid_x"]), float(settings["grid_y"])
    x1, y1, x2, y2 = placed.die
    center = (x1 + x2) / 2.0

    # Ports on the west edge
    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    outside = [name for name, pin in signal.items() if abs(pin["location"][0] - x1) >= 1.0]
    checker.check("top ports", signal and not outside,
                  "%d ports, %d off the west edge%s" % (len(signal), len(outside),
                                                        (", first " + outside[0]) if outside else ""))
    check_supply_pins(checker, "top", placed, settings["max_routing_layer"])

    # Lanes: orientation, grid, port edge toward the spine, window toward the middle
    window_start, window_end = (float(value) for value in lane_settings["port_window"])
    boxes = {}
    for lane, planned in lane_orientations.items():
        component = placed.components.get(lane)
        if component is None:
            checker.check("top lane %s" % lane, False, "not in the DEF")
            continue
        orient = component["orient"]
        lane_x, lane_y = component["location"]
        box = component_box(component, sizes)
        boxes[lane] = box
        checker.check("top orientation %s" % lane, orient == planned and orient not in ROTATED,
                      "%s, planned %s" % (orient, planned))
        checker.check("top grid %s" % lane, on_grid(lane_x - x1, grid_x) and on_grid(lane_y - y1, grid_y),
                      "origin (%.2f, %.2f) um" % (lane_x, lane_y))

        upper = box[1] > (y1 + y2) / 2.0
        ports_side = pin_edge(orient)
        checker.check("top port edge %s" % lane, ports_side == ("bottom" if upper else "top"),
                      "ports on the %s edge of a lane %s the spine" % (ports_side, "above" if upper else "below"))
        if orient in ("R0", "MX"):
            window = (box[0] + window_start, box[0] + window_end)
        else:
            window = (box[2] - window_end, box[2] - window_start)
        window_gap = abs((window[0] + window[1]) / 2.0 - center)
        lane_gap = abs((box[0] + box[2]) / 2.0 - center)
        checker.check("top port window %s" % lane, window_gap < lane_gap,
                      "window %.2f to %.2f um, die centre %.2f um" % (window[0], window[1], center))

    # Channels between neighbouring lanes
    channel_limit = 40.0
    for left, right in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        if left in boxes and right in boxes:
            gap = boxes[right][0] - boxes[left][2]
            checker.check("top channel %s-%s" % (left, right), 0 < gap <= channel_limit,
                          "%.2f um, at most %.0f um" % (gap, channel_limit))

    check_halos(checker, "top", placed, sizes, bank_orientations, float(settings["sram_pin_halo"]), 40.0)
    checker.check("top routing layers",
                  settings["min_routing_layer"] == "Metal2" and settings["max_routing_layer"] == "TopMetal2",
                  "%s to %s" % (settings["min_routing_layer"], settings["max_routing_layer"]))
    check_scan(checker, "top", placed, settings["scan_enable"], settings["spare_prefix"])
    chain_members = check_chains(checker, "top", placed, settings)
    check_lane_chains(checker, placed, settings, lane_settings)

    # Spares stand in the spine, clear of the banks and their pin halos, of
    # the corridors' mouths, of the strips beside the banks' hub-side edges
    # and of the hub between the corridors
    banks = macro_boxes(checker, "top", placed, sizes, sorted(bank_orientations))
    lanes = macro_boxes(checker, "top", placed, sizes, ["u_lane0", "u_lane2"])
    if banks and lanes:
        halo = float(settings["sram_pin_halo"])
        mouth = float(settings["spare_mouth_depth"])
        strip = float(settings["hub_stack_clearance"])
        spine = (x1, lanes["u_lane2"][3], x2, lanes["u_lane0"][1])
        bank0, bank1, bank2 = banks["u_bank0"], banks["u_bank1"], banks["u_bank2"]
        keep_outs = []
        for bank, box in sorted(banks.items()):
            keep_outs.append((bank, box))
            if pin_edge(placed.components[find_macro(placed, bank)[0]]["orient"]) == "bottom":
                keep_outs.append(("pin halos", (box[0], box[1] - halo, box[2], box[1])))
            else:
                keep_outs.append(("pin halos", (box[0], box[3], box[2], box[3] + halo)))
        for end in (bank0[0], bank0[2], bank1[0], bank1[2]):
            keep_outs.append(("corridor mouths", (end - mouth, bank2[3], end + mouth, bank0[1])))
        for edge in (bank0[2], bank1[0]):
            keep_outs.append(("hub-side strips", (edge - strip, spine[1], edge + strip, spine[3])))
        keep_outs.append(("hub between the corridors", (bank0[2], bank2[3], bank1[0], bank0[1])))
        check_spares(checker, "top", placed, settings, sizes, lef_pins, [("spine", spine)], keep_outs,
                     chain_members)
    check_density(checker, "top", os.path.join(build, "picabo_acq", "pnr", "reports", "3_1_global.density.rpt"),
                  float(settings["density_limit"]), settings["density_bin"])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan targets on the placed DEFs")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/pnr/ inside")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"),
                        help="flow folder with the settings")
    parser.add_argument("--stage", default="3_place", help="layout stage whose DEF is checked")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        lane_lef = os.path.join(arguments.build, "search_lane", "pnr", "search_lane.lef")
        sizes = read_lef_sizes([CELL_LEF] + SRAM_LEFS + [lane_lef])
        lef_pins = read_lef_pins([CELL_LEF])
        lane_settings = check_lane(checker, arguments.build, arguments.flow, sizes, lef_pins, arguments.stage)
        check_top(checker, arguments.build, arguments.flow, sizes, lane_settings, lef_pins, arguments.stage)
    except InputMissing as missing:
        # A check that cannot read its input fails
        print("FAIL missing input %s" % missing)
        return 2

    print("check_floorplan: %d failed" % checker.failures)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
