#!/usr/bin/env python3
# =============================================================================
# budget_view.py
# Lane timing view that holds the top to the port budget
# =============================================================================
"""Usage: budget_view.py LIB OUT --clock FILE --sdc TOP_SDC --doc DOC --corner slow|fast

Writes a copy of the lane's timing view in which every port of a budgeted
group checks and drives as the lane's budget allows, so that the top's
layout meets the budget wherever it meets its own timing. The lane's clock
tree, pin loads and output slews stay as the view gives them.

With the lane's mean clock arrival L behind its clock pin, the period T and
the top's setup and hold uncertainties Us and Uh, a group with the delays
Max and Min gets, at the slow corner,
  inputs:  setup T - Us - L - Max, hold L + Min - Uh
  outputs: clock to output (L + T - Us - Max) / late derate
and at the fast corner the same checks, and a clock to output of
(L + Uh - Min) / early derate. With --minimum the slow corner's outputs get
that clock to output too, for a view that times the slow corner's early
paths, since the top's capture clock trails the lane most at that corner. The top's cell delay derates apply to the
view's arcs too, and are divided out. A group that only the test modes
time (scan_en, rst_n) counts its maximum delay from the tester's input
delay under test, while the top's layout times those inputs from the clock
edge itself: with --test-delay D such an input gets the setup check
T - Us - L - (Max - D), which holds its path to Max - D; without it, its
hold check alone. Each figure is tightened by the margin.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_budget import Unreadable, budget_table  # noqa: E402
from port_budget import GROUPS, MODES  # noqa: E402


def fail(message):
    sys.exit(f"budget_view: {message}")


def read_clock(path):
    text = Path(path).read_text()
    found = re.fullmatch(r"period (\d+\.\d+) mean (\d+\.\d+)\s*", text)
    if not found:
        fail(f"can't read the clock file {path}")
    return float(found.group(1)), float(found.group(2))


def read_constraints(path):
    """Clock uncertainty and cell delay derates of the SDC that times the view"""
    text = Path(path).read_text()
    figures = {}
    for side in ("setup", "hold"):
        found = re.search(r"^set_clock_uncertainty -%s +(\d+(?:\.\d+)?) " % side, text, re.M)
        if not found:
            fail(f"{path} sets no {side} uncertainty")
        figures[side] = float(found.group(1))
    for side in ("late", "early"):
        found = re.search(r"^set_timing_derate -%s +-cell_delay +(\d+(?:\.\d+)?)\s*$" % side, text, re.M)
        if not found:
            fail(f"{path} sets no {side} cell delay derate")
        figures[side] = float(found.group(1))
    return figures


def port_budget(doc):
    """{port: (direction, max, min, test_only)} of every budgeted port, with
    the functional limits where the functional mode times the port, else
    those of the test modes."""
    try:
        table = budget_table(doc)
    except Unreadable as error:
        fail(str(error))
    ports = {}
    for name, direction, members, modes in GROUPS:
        mode_names, label = MODES[modes]
        limit_max, limit_min = table[(name, direction, label)]
        for port in members:
            if "func" in mode_names:
                ports[port] = (direction, limit_max, limit_min, False)
            elif port not in ports:
                ports[port] = (direction, limit_max, limit_min, True)
    return ports


def blocks(text, start):
    """End of the brace block that opens at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a block of the view is not closed")


def constant_values(block, names, value):
    """The block with every values() table of the named groups set to one figure"""
    count = 0

    def table(found):
        nonlocal count
        count += 1
        body = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", f"{value:.5f}", found.group(2))
        return found.group(1) + body + found.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)(\))" % "|".join(names)
    return re.sub(pattern, table, block), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--clock", required=True, help="the lane's period and mean clock arrival at this corner")
    parser.add_argument("--sdc", required=True, help="the top's constraints, for the clock uncertainty and derates")
    parser.add_argument("--doc", required=True, help="the port budget document")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--output-margin", type=float, default=None,
                        help="the margin of the outputs' maximum delay, if other than --margin")
    parser.add_argument("--minimum", action="store_true",
                        help="outputs drive at their earliest, for the early paths of the corner")
    parser.add_argument("--test-delay", type=float, default=None,
                        help="the input delay of the test-only inputs under test, which the layout times from 0")
    options = parser.parse_args()

    period, mean = read_clock(options.clock)
    output_margin = options.margin if options.output_margin is None else options.output_margin
    constraints = read_constraints(options.sdc)
    budget = port_budget(options.doc)
    text = Path(options.lib).read_text()

    changed = {}
    output = []
    position = 0
    for found in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        port = re.sub(r"\[\d+\]$", "", found.group(1))
        if port not in budget or found.start() < position:
            continue
        end = blocks(text, found.start())
        block = text[found.start():end]
        direction, limit_max, limit_min, test_only = budget[port]
        hold = mean + limit_min - constraints["hold"] + options.margin
        setup = delay = None
        if test_only:
            if options.test_delay is not None and direction == "input":
                setup = period - constraints["setup"] - mean - (limit_max - options.test_delay) + options.margin
        else:
            setup = period - constraints["setup"] - mean - limit_max + options.margin
            if options.corner == "slow":
                delay = (mean + period - constraints["setup"] - limit_max + output_margin) / constraints["late"]
        if options.corner == "fast" or options.minimum:
            delay = (mean + constraints["hold"] - limit_min - options.margin) / constraints["early"]

        tables = 0
        for timing in list(re.finditer(r"timing\(\)\s*\{", block))[::-1]:
            timing_end = blocks(block, timing.start())
            group = block[timing.start():timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            if not kind or not related or related.group(1) != "clk":
                continue
            if direction == "input" and kind.group(1) == "setup_rising" and setup is not None:
                group, count = constant_values(group, ["rise_constraint", "fall_constraint"], setup)
            elif direction == "input" and kind.group(1) == "hold_rising":
                group, count = constant_values(group, ["rise_constraint", "fall_constraint"], hold)
            elif direction == "output" and kind.group(1) == "rising_edge" and delay is not None:
                group, count = constant_values(group, ["cell_rise", "cell_fall"], delay)
            else:
                continue
            tables += count
            block = block[:timing.start()] + group + block[timing_end:]
        # An input whose view has no hold check (rst_n, whose hold the lane's
        # flow constraints leave out) gets one, so that its minimum delay holds
        if direction == "input" and not re.search(r"timing_type\s*:\s*hold_rising", block):
            arc = ('\n      timing() {\n        related_pin : "clk";\n        timing_type : hold_rising;\n'
                   f'        rise_constraint(scalar) {{\n          values("{hold:.5f}");\n        }}\n'
                   f'        fall_constraint(scalar) {{\n          values("{hold:.5f}");\n        }}\n      }}\n    ')
            block = block[:block.rindex("}")].rstrip() + arc + "}"
            tables += 2
        if tables == 0:
            fail(f"pin {found.group(1)} of group {port} has no clock arc to set")
        changed[found.group(1)] = tables
        output.append(text[position:found.start()])
        output.append(block)
        position = end
    output.append(text[position:])

    missing = [port for port in budget if not any(re.sub(r"\[\d+\]$", "", pin) == port for pin in changed)]
    if missing:
        fail(f"{options.lib} has no pin of {', '.join(missing)}")
    Path(options.out).write_text("".join(output))
    print(f"budget_view: {len(changed)} pins of {len(budget)} ports set from the budget "
          f"({sum(changed.values())} tables), period {period} ns, mean clock arrival {mean} ns, {options.corner}"
          f"{', earliest outputs' if options.minimum else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
