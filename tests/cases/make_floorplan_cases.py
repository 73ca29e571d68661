#!/usr/bin/env python3
# =============================================================================
# make_floorplan_cases.py
# Altered copies of the placed DEFs for the floorplan check
# =============================================================================
"""make_floorplan_cases.py BUILD CASES_DIR

Writes one build folder per case under CASES_DIR, with the inputs that
scripts/check_floorplan.py reads. Unchanged inputs are links to BUILD. A
folder named bad_* must fail the check, with the line that its file
'expected' names among the failures, and one named good_* must pass it, if
the layouts under check pass.
"""

import os
import re
import shutil
import sys
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_LEFS = [KIT_REF / "sg13g2_sram" / "lef" / f"RM_IHPSG13_{sram}_c2_bm_bist.lef" for sram in ("1P_512x64", "2P_512x32")]

INPUTS = [
    "search_lane/pnr/1_floorplan.def",
    "search_lane/pnr/3_place.def",
    "search_lane/pnr/search_lane.lef",
    "search_lane/pnr/reports/3_1_global.density.rpt",
    "picabo_acq/pnr/3_place.def",
    "picabo_acq/pnr/reports/3_1_global.density.rpt",
]
LANE_DEF = "search_lane/pnr/3_place.def"
TOP_DEF = "picabo_acq/pnr/3_place.def"


class CaseError(Exception):
    pass


def sram_sizes():
    sizes = {}
    for path in SRAM_LEFS:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_case(build, cases, name, changed, expected=None):
    folder = cases / name
    shutil.rmtree(folder, ignore_errors=True)
    for path in INPUTS:
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if path in changed:
            target.write_text(changed[path])
        else:
            target.symlink_to((build / path).resolve())
    if expected:
        (folder / "expected").write_text(expected + "\n")


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def macro_box(text, wrapper, sizes):
    """Box in DEF units of the SRAM under a wrapper, unrotated"""
    pattern = r"^\s*- (\S*%s\S*) (RM_IHPSG13_\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)" % re.escape(wrapper)
    found = re.search(pattern, text, re.M)
    if not found:
        raise CaseError("no macro under %s" % wrapper)
    scale = units(text)
    width, height = sizes[found.group(2)]
    x, y = int(found.group(3)), int(found.group(4))
    return x, y, x + round(width * scale), y + round(height * scale)


def move(text, instance, x, y):
    pattern = r"(^\s*- %s \S+ .*?\+ PLACED \( )-?\d+ -?\d+( \))" % re.escape(instance)
    changed, count = re.subn(pattern, r"\g<1>%d %d\g<2>" % (x, y), text, count=1, flags=re.M)
    if count != 1:
        raise CaseError("no placed instance %s" % instance)
    return changed


def take_pin(text, instance, pin):
    changed, count = re.subn(r" \( %s %s \)" % (re.escape(instance), re.escape(pin)), "", text, count=1)
    if count != 1:
        raise CaseError("no pin %s/%s in the nets" % (instance, pin))
    return changed


def add_pin(text, net_pin, instance, pin):
    """Adds a pin to the net that holds net_pin, a (instance, pin) pair"""
    needle = "( %s %s )" % net_pin
    index = text.find(needle, text.find("\nNETS "))
    if index < 0:
        raise CaseError("no net with %s" % needle)
    end = index + len(needle)
    return text[:end] + " ( %s %s )" % (instance, pin) + text[end:]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    build, cases = Path(sys.argv[1]), Path(sys.argv[2])
    for path in INPUTS:
        if not (build / path).is_file():
            print(f"make_floorplan_cases: {build / path} is missing")
            return 1
    lane = (build / LANE_DEF).read_text()
    top = (build / TOP_DEF).read_text()
    sizes = sram_sizes()

    try:
        write_case(build, cases, "good_copy", {})

        # A spare NAND2 in the middle of the channel between u_wm0 and u_wm1
        wm0 = macro_box(lane, "u_wm0", sizes)
        wm1 = macro_box(lane, "u_wm1", sizes)
        x = (wm0[2] + wm1[0]) // 2
        y = (wm0[1] + wm0[3]) // 2
        write_case(build, cases, "bad_spare_in_keepout", {LANE_DEF: move(lane, "spare_00_nand2_1", x, y)},
                   "FAIL lane spare regions")

        # A spare flop clocked by the lane's clock
        changed = take_pin(lane, "spare_00_dfrbp_1", "CLK")
        changed = add_pin(changed, ("PIN", "clk"), "spare_00_dfrbp_1", "CLK")
        write_case(build, cases, "bad_spare_clock_sink", {LANE_DEF: changed}, "FAIL lane spare flops off the clock")

        # A spare XOR2 in the left corridor's mouth into the hub
        bank0 = macro_box(top, "u_bank0", sizes)
        bank2 = macro_box(top, "u_bank2", sizes)
        x = bank0[2] - 10 * units(top)
        y = (bank2[3] + bank0[1]) // 2
        write_case(build, cases, "bad_spare_in_mouth", {TOP_DEF: move(top, "spare_00_xor2_1", x, y)},
                   "FAIL top spare regions")

        # A spare inverter's output joined to the net of the top's first scan input
        changed = add_pin(top, ("PIN", "scan_in[0]"), "spare_01_inv_1", "Y")
        write_case(build, cases, "bad_spare_output_used", {TOP_DEF: changed}, "FAIL top spare outputs open")
    except CaseError as error:
        print(f"make_floorplan_cases: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
