#!/usr/bin/env python3
# =============================================================================
# floorplan_picture.py
# Floorplan picture of a DEF, units coloured by module
# =============================================================================
import argparse
import collections
import html
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
PIN_PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
STRAP_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Nets with more pins than this (clock, reset, scan enable) say nothing of a
# cell's unit, so they do not carry a unit to the cells on them.
FANOUT_LIMIT = 40

PALETTE = ["#4e79a7", "#f28e2b", "#e15759", "#59a14f", "#b07aa1", "#edc948", "#76b7b2", "#ff9da7",
           "#9c755f", "#bcbd22"]
UNLABELLED = "#c8c8c8"
BACKGROUND = "#ffffff"
DIE_FILL = "#f7f7f4"
BLOCK_FILL = "#e3e7ee"
SRAM_FILL = "#6b6f7a"
STRAP = "#9aa7c7"
PIN_EDGE = "#d62728"
INK = "#1a1a1a"


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.block = False
        self.pins = []


def read_lefs(paths):
    """Sizes of every macro, and the signal pin boxes of block macros."""
    macros = {}
    for path in paths:
        macro = pin = None
        signal = True
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "CLASS":
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, signal = words[1], True
            elif words[0] == "USE" and pin:
                signal = words[1] not in ("POWER", "GROUND")
            elif words[0] == "RECT" and pin and signal and macro.block:
                macro.pins.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.nets = []
        self.straps = []
        self.pins = []


def read_def(path):
    layout = Layout()
    section = None
    pins = []
    for line in open(path, errors="replace"):
        if line.startswith("END "):
            if section == "NETS" and pins:
                layout.nets.append(pins)
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if orient not in ORIENTATION:
                    raise ValueError(f"{path}: {name} is rotated ({orient}), which is not drawn")
                layout.components[name] = (master, int(x) / layout.units, int(y) / layout.units, orient)
        elif section == "NETS":
            if line.startswith("    - "):
                if pins:
                    layout.nets.append(pins)
                pins = []
                reading = True
            if reading:
                head = line.split("+", 1)[0]
                pins += [component for component, _ in CONNECTION.findall(head) if component != "PIN"]
                if "+" in line or ";" in line:
                    reading = False
        elif section == "PINS":
            if line.startswith("    - "):
                signal = "USE POWER" not in line and "USE GROUND" not in line
            match = PIN_PLACED.search(line)
            if match and signal:
                x, y = (int(value) / layout.units for value in match.groups())
                layout.pins.append((x, y, x, y))
        elif section == "SPECIALNETS":
            for layer, width, x1, y1, x2, y2 in STRIPE.findall(line):
                if layer in STRAP_LAYERS and int(width) > 0:
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = int(width) / 2
                    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    layout.straps.append(tuple(value / layout.units for value in box))
        elif line.startswith("DESIGN "):
            layout.design = line.split()[1]
        elif line.startswith("UNITS"):
            layout.units = float(UNITS.match(line).group(1))
        elif line.startswith("DIEAREA"):
            layout.die = tuple(int(value) / layout.units for value in DIE.match(line).groups())
        elif line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
            section = line.split()[0]
            pins, reading, signal = [], False, True
    if layout.die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return layout


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

def named_unit(name, design):
    """The unit that an instance name gives, or None for a name that synthesis
    or the layout made up. Numbered instances of one module (u_bank0 to
    u_bank3) share a unit."""
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) == 2 and parts[0].startswith("u_"):
        return re.sub(r"\d+$", "", parts[0])
    if "$" in name:
        return design
    return None


def assign_units(layout, macros):
    """The flat netlist keeps hierarchical names on registers only. Every other
    cell takes the unit that most of its neighbours have, one step of the
    netlist at a time."""
    cells = {name for name, (master, *_) in layout.components.items()
             if not macros[master].block and not PHYSICAL.match(master)}
    units = {name: named_unit(name, layout.design) for name in cells}
    units = {name: unit for name, unit in units.items() if unit}

    neighbours = collections.defaultdict(list)
    for pins in layout.nets:
        if len(pins) > FANOUT_LIMIT:
            continue
        members = [pin for pin in pins if pin in cells]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    while True:
        found = {}
        for name in cells:
            if name in units:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        units.update(found)
    return cells, units


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def placed_box(x, y, size):
    return (x, y, x + size[0], y + size[1])


def placed_rect(rect, x, y, orient, size):
    """A box in macro coordinates moved to its placed orientation."""
    width, height = size
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def inward_direction(box, edge):
    """Unit step from a block edge into the block."""
    if edge[0] == edge[2]:
        return (1 if (box[0] + box[2]) / 2 > edge[0] else -1, 0)
    return (0, 1 if (box[1] + box[3]) / 2 > edge[1] else -1)


def pin_window(size, pins):
    """The edge that holds a block's signal pins, and the span of the pins."""
    if not pins:
        return None
    width, height = size
    left = min(rect[0] for rect in pins)
    bottom = min(rect[1] for rect in pins)
    right = max(rect[2] for rect in pins)
    top = max(rect[3] for rect in pins)
    distances = {"bottom": bottom, "top": height - top, "left": left, "right": width - right}
    edge = min(distances, key=distances.get)
    if edge in ("bottom", "top"):
        y = 0.0 if edge == "bottom" else height
        return (0.0, y, width, y), (left, y, right, y)
    x = 0.0 if edge == "left" else width
    return (x, 0.0, x, height), (x, bottom, x, top)


def merged_cells(boxes, gap):
    """Cell boxes merged into areas, so that the rows of a unit read as one
    shape at picture scale."""
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000)))
    step = int(gap * 1000)
    region = region.sized(step).merged().sized(-step)
    region = region.smoothed(step // 2)
    return list(region.each())


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

class Canvas:
    def __init__(self, die, width, legend_rows, font):
        self.die = die
        self.margin = 12
        self.scale = (width - 2 * self.margin) / (die[2] - die[0])
        self.legend_top = self.margin + (die[3] - die[1]) * self.scale + 14
        self.width = width
        self.height = int(round(self.legend_top + legend_rows * font * 1.5 + self.margin))
        self.items = []

    def point(self, x, y):
        return (self.margin + (x - self.die[0]) * self.scale,
                self.margin + (self.die[3] - y) * self.scale)

    def rect(self, box, fill, stroke="none", width=0.0, opacity=1.0):
        x1, y1 = self.point(box[0], box[3])
        x2, y2 = self.point(box[2], box[1])
        self.items.append(f'<rect x="{x1:.2f}" y="{y1:.2f}" width="{max(x2 - x1, 0.5):.2f}" '
                          f'height="{max(y2 - y1, 0.5):.2f}" fill="{fill}" fill-opacity="{opacity}" '
                          f'stroke="{stroke}" stroke-width="{width}"/>')

    def bar(self, start, end, inward, fill, width):
        """A bar of the given width in pixels along a block edge, on its
        inner side."""
        x1, y1 = self.point(*start)
        x2, y2 = self.point(*end)
        dx, dy = inward[0] * width, -inward[1] * width
        xs = (x1, x2, x1 + dx, x2 + dx)
        ys = (y1, y2, y1 + dy, y2 + dy)
        left, right, top, bottom = min(xs), max(xs), min(ys), max(ys)
        self.items.append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{right - left:.2f}" '
                          f'height="{bottom - top:.2f}" fill="{fill}"/>')

    def polygons(self, polygons, fill):
        path = []
        for polygon in polygons:
            for contour in [polygon.each_point_hull()] + [polygon.each_point_hole(hole)
                                                          for hole in range(polygon.holes())]:
                points = [self.point(point.x / 1000.0, point.y / 1000.0) for point in contour]
                path.append("M" + " L".join(f"{x:.1f},{y:.1f}" for x, y in points) + " Z")
        if path:
            self.items.append(f'<path d="{" ".join(path)}" fill="{fill}" fill-rule="evenodd"/>')

    def text(self, x, y, text, size, fill=INK, anchor="middle", weight="normal", halo=False):
        text = html.escape(text)
        style = f'font-family="DejaVu Sans" font-size="{size}" font-weight="{weight}" text-anchor="{anchor}"'
        if halo:
            self.items.append(f'<text x="{x:.1f}" y="{y:.1f}" {style} fill="white" stroke="white" '
                              f'stroke-width="{size / 4:.1f}">{text}</text>')
        self.items.append(f'<text x="{x:.1f}" y="{y:.1f}" {style} fill="{fill}">{text}</text>')

    def label(self, box, lines, size, fill=INK):
        """Lines of text centred on a box in layout coordinates."""
        x, y = self.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        top = y - (len(lines) - 1) * size * 0.6 + size * 0.35
        for number, (text, weight) in enumerate(lines):
            self.text(x, top + number * size * 1.2, text, size, fill, weight=weight, halo=fill == INK)

    def svg(self):
        return "\n".join([f'<svg xmlns="http://www.w3.org/2000/svg" width="{self.width}" '
                          f'height="{self.height}" viewBox="0 0 {self.width} {self.height}">',
                          f'<rect x="0" y="0" width="{self.width}" height="{self.height}" fill="{BACKGROUND}"/>',
                          *self.items, "</svg>", ""])


def macro_label(name):
    """u_bank0.u_sram reads as u_bank0, u_fft_engine.u_wm0.u_sram as u_wm0."""
    parts = [part for part in re.split(r"[./]", name) if part != "u_sram"]
    return parts[-1]


def unit_label(unit, layout):
    if unit == layout.design:
        return f"{unit} registers"
    numbers = sorted({int(name[len(unit):].split(".")[0]) for name in layout.components
                      if re.match(re.escape(unit) + r"\d+\.", name)})
    if len(numbers) > 1:
        return f"{unit}{numbers[0]} to {unit}{numbers[-1]}"
    return unit


def draw_pin_window(canvas, box, window, thickness, whole_edge=True):
    edge, span = window
    inward = inward_direction(box, edge)
    if whole_edge:
        canvas.bar(edge[:2], edge[2:], inward, PIN_EDGE, 2.0)
    canvas.bar(span[:2], span[2:], inward, PIN_EDGE, thickness)


def draw(layout, macros, width, title):
    cells, units = assign_units(layout, macros)
    counts = collections.Counter(units.values())
    order = sorted(counts, key=lambda unit: (unit == layout.design, -counts[unit]))
    colours = {unit: PALETTE[number % len(PALETTE)] for number, unit in enumerate(order)}
    entries = [("box", colours[unit], unit_label(unit, layout)) for unit in order]
    if len(cells) > len(units):
        entries.append(("box", UNLABELLED, "no unit found"))
    entries += [("box", SRAM_FILL, "SRAM"), ("bar", PIN_EDGE, "pin edge and ports"),
                ("box", STRAP, "power straps")]

    columns = 3
    font = width / 36
    canvas = Canvas(layout.die, width, (len(entries) + columns - 1) // columns + 1, font)
    canvas.rect(layout.die, DIE_FILL, INK, 1.5)

    # Cells by unit
    boxes = collections.defaultdict(list)
    for name in cells:
        master, x, y, _ = layout.components[name]
        boxes[units.get(name)].append(placed_box(x, y, macros[master].size))
    gap = 2.0 / canvas.scale
    for unit in [None] + order:
        canvas.polygons(merged_cells(boxes[unit], gap), colours.get(unit, UNLABELLED))

    # Blocks and SRAMs
    blocks = []
    for name, (master, x, y, orient) in sorted(layout.components.items()):
        macro = macros[master]
        if macro.block:
            box = placed_box(x, y, macro.size)
            window = pin_window(macro.size, macro.pins)
            if window:
                window = [placed_rect(part, x, y, orient, macro.size) for part in window]
            blocks.append((name, master, orient, box, window))
    for name, master, orient, box, window in blocks:
        canvas.rect(box, SRAM_FILL if master.startswith("RM_") else BLOCK_FILL, INK, 1.0)

    # Straps faint, above the cells and blocks
    for box in layout.straps:
        canvas.rect(box, STRAP, opacity=0.18)

    # Pin edges and names
    die = layout.die
    origin_pins = [(x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for x1, y1, x2, y2 in layout.pins]
    window = pin_window((die[2] - die[0], die[3] - die[1]), origin_pins)
    if window:
        draw_pin_window(canvas, die, [placed_rect(part, die[0], die[1], "N", (0, 0)) for part in window], 6.0,
                        whole_edge=False)
    for name, master, orient, box, window in blocks:
        sram = master.startswith("RM_")
        if window:
            draw_pin_window(canvas, box, window, 3.0 if sram else 10.0)
        if sram:
            canvas.label(box, [(macro_label(name), "bold")], font * 0.9, "#ffffff")
        else:
            canvas.label(box, [(name, "bold"), (f"{master} {ORIENTATION[orient]}", "normal")], font * 1.2)

    # Legend
    column_width = (width - 2 * canvas.margin) / columns
    canvas.text(canvas.margin, canvas.legend_top + font, title, font, anchor="start", weight="bold")
    for number, (kind, colour, text) in enumerate(entries):
        row, column = divmod(number, columns)
        x = canvas.margin + column * column_width
        y = canvas.legend_top + (row + 1) * font * 1.5 + font
        if kind == "bar":
            canvas.items.append(f'<rect x="{x:.1f}" y="{y - font * 0.5:.1f}" width="{font * 1.1:.1f}" '
                                f'height="{font * 0.3:.1f}" fill="{colour}"/>')
        else:
            canvas.items.append(f'<rect x="{x:.1f}" y="{y - font * 0.8:.1f}" width="{font * 1.1:.1f}" '
                                f'height="{font * 0.9:.1f}" fill="{colour}" stroke="{INK}" stroke-width="0.5"/>')
        canvas.text(x + font * 1.5, y, text, font * 0.9, anchor="start")
    return canvas.svg()


def write_png(svg, path):
    """ImageMagick draws the SVG. Its own date chunks are left out, so that the
    same DEF gives the same file."""
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "picture.svg")
        with open(source, "w") as file:
            file.write(svg)
        subprocess.run(["magick", "-density", "96", "MSVG:" + source, "-strip", "-define", "png:exclude-chunks=date,time", path], check=True)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws the floorplan of a DEF with its units by module.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell, SRAM and block in the DEF")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    parser.add_argument("--svg", help="keeps the drawing as SVG too")
    parser.add_argument("image")
    args = parser.parse_args()

    for path in [args.def_path, *args.lef]:
        if not os.path.exists(path):
            print(f"floorplan_picture: {path} is missing", file=sys.stderr)
            return 1
    try:
        layout = read_def(args.def_path)
    except ValueError as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        return 1
    macros = read_lefs(args.lef)
    missing = sorted({master for master, *_ in layout.components.values() if master not in macros})
    if missing:
        print(f"floorplan_picture: no LEF gives {', '.join(missing[:5])}", file=sys.stderr)
        return 1

    svg = draw(layout, macros, args.width, args.title or layout.design)
    if args.svg:
        with open(args.svg, "w") as file:
            file.write(svg)
    write_png(svg, args.image)
    print(f"floorplan_picture: {args.image} from {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
