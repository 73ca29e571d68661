#!/usr/bin/env python3
# =============================================================================
# congestion_map.py
# Heat map of global-route overflow over a layout
# =============================================================================
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

VIOLATION = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")

BACKGROUND = (20, 20, 28)
CORE = (48, 48, 60)
MACRO = (110, 110, 120)
OUTLINE = (200, 200, 210)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die box and the boxes of the listed masters' instances, in microns."""
    units = 1000.0
    die = None
    boxes = []
    in_components = False
    for line in open(path, errors="replace"):
        if line.startswith("UNITS"):
            units = float(UNITS.match(line).group(1))
        elif line.startswith("DIEAREA"):
            die = [int(value) / units for value in DIE.match(line).groups()]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                boxes.append((x, y, x + width, y + height))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, boxes


def read_overflow(path):
    text = open(path, errors="replace").read()
    cells = [(match.group(1), int(match.group(2)), *map(float, match.groups()[2:]))
             for match in VIOLATION.finditer(text)]
    if text.strip() and not cells:
        raise ValueError(f"{path}: no congestion entry could be read")
    return cells


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def fill(image, box, scale, height, color):
    x1, y1, x2, y2 = box
    columns = slice(max(int(x1 * scale), 0), max(int(round(x2 * scale)), int(x1 * scale) + 1))
    rows = slice(max(height - int(round(y2 * scale)), 0), max(height - int(y1 * scale), 1))
    image[rows, columns] = color


def outline(image, box, scale, height, color):
    x1, y1, x2, y2 = box
    left, right = int(x1 * scale), min(int(round(x2 * scale)), image.shape[1] - 1)
    top, bottom = max(height - int(round(y2 * scale)), 0), min(height - int(y1 * scale), height - 1)
    image[top:bottom + 1, left] = color
    image[top:bottom + 1, right] = color
    image[top, left:right + 1] = color
    image[bottom, left:right + 1] = color


def draw(die, macros, cells, width, saturation):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.float64)
    image[:, :] = BACKGROUND
    fill(image, die, scale, height, CORE)
    for box in macros:
        fill(image, box, scale, height, MACRO)
        outline(image, box, scale, height, OUTLINE)

    # Horizontal overflow in red, vertical in blue, both summed per gcell
    for direction, amount, x1, y1, x2, y2 in cells:
        strength = min(amount / saturation, 1.0)
        color = (255, 60 + 150 * (1 - strength), 0) if direction == "Horizontal" else (0, 150 + 90 * strength, 255)
        box = (x1, y1, max(x2, x1 + 1.5 / scale), max(y2, y1 + 1.5 / scale))
        fill(image, box, scale, height, color)
    outline(image, die, scale, height, OUTLINE)
    return image.astype(numpy.uint8)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws global-route overflow over a layout.")
    parser.add_argument("--report", required=True, help="global router congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same stage")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros to draw")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--saturation", type=float, default=4.0, help="overflow drawn at full colour")
    parser.add_argument("--note", default="", help="text put into the PNG")
    parser.add_argument("image")
    args = parser.parse_args()

    for path in [args.report, args.def_path, *args.lef]:
        if not os.path.exists(path):
            print(f"congestion_map: {path} is missing", file=sys.stderr)
            return 1
    try:
        die, macros = read_def(args.def_path, macro_sizes(args.lef))
        cells = read_overflow(args.report)
    except ValueError as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    write_png(args.image, draw(die, macros, cells, args.width, args.saturation), args.note)
    horizontal = sum(amount for direction, amount, *_ in cells if direction == "Horizontal")
    vertical = sum(amount for direction, amount, *_ in cells if direction == "Vertical")
    print(f"congestion_map: {args.image}: {len(cells)} gcells over capacity, "
          f"overflow {horizontal} horizontal, {vertical} vertical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
