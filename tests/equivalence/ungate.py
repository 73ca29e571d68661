#!/usr/bin/env python3
# =============================================================================
# ungate.py
# Gated clocks and clears of a netlist as enables and resets
# =============================================================================
"""Rewrites a flattened Yosys JSON netlist so that every register behind a
clock gate runs on the gate's input clock with the gate's enable, and every
asynchronous clear acts at the clock edge.

A gate is read as a latch that is open while the clock is low and an AND of
the clock with the latch output, which is the clock gate cell's model. The
register then loads at exactly the edges at which the gated clock rises.
A clear taken at the edge keeps the register's own name on its state, so
that registers pair by name in the proof. Both sides share the clear, so
the two readings differ only inside the cycle in which it falls.
"""

import json
import sys


def main():
    source, output, top = sys.argv[1:4]
    design = json.load(open(source))
    cells = design["modules"][top]["cells"]

    # The reader gives the latch a data input that is open only while the
    # clock is low, so the enable is taken from behind that selection.
    low_select = {}
    for cell in cells.values():
        if cell["type"] == "$mux" and len(cell["connections"]["Y"]) == 1:
            low_select[cell["connections"]["Y"][0]] = (cell["connections"]["S"][0], cell["connections"]["A"][0])

    latches = {}
    for cell in cells.values():
        if cell["type"] == "$dlatch" and int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            clock, data = cell["connections"]["EN"][0], cell["connections"]["D"][0]
            if data in low_select and low_select[data][0] == clock:
                data = low_select[data][1]
            latches[cell["connections"]["Q"][0]] = (clock, data)

    gated = {}
    for cell in cells.values():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a, b = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for clock, latch in ((a, b), (b, a)):
            if latch in latches and latches[latch][0] == clock:
                gated[cell["connections"]["Y"][0]] = (clock, latches[latch][1])

    if len(gated) != len(latches):
        sys.exit(f"ungate: {len(latches)} gate latches but {len(gated)} gated clocks")

    moved = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in ("$dff", "$aldff", "$adff") or cell["connections"]["CLK"][0] not in gated:
            continue
        clock, enable = gated[cell["connections"]["CLK"][0]]
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["type"] = kind + "e"
        moved += 1

    # Clears at the edge
    for name, cell in cells.items():
        if cell["type"] not in ("$aldff", "$aldffe"):
            continue
        value = cell["connections"]["AD"]
        if any(bit not in ("0", "1") for bit in value):
            sys.exit(f"ungate: register {name} loads a signal at its clear")
        cell["connections"]["SRST"] = cell["connections"].pop("ALOAD")
        del cell["connections"]["AD"]
        cell["port_directions"]["SRST"] = "input"
        del cell["port_directions"]["ALOAD"]
        del cell["port_directions"]["AD"]
        cell["parameters"]["SRST_POLARITY"] = cell["parameters"].pop("ALOAD_POLARITY")
        cell["parameters"]["SRST_VALUE"] = "".join(reversed(value))
        cell["type"] = "$sdff" if cell["type"] == "$aldff" else "$sdffe"

    # A register still on a gate's output would stand outside the proof
    for name, cell in cells.items():
        clk = cell["connections"].get("CLK")
        if cell["type"].startswith("$") and "ff" in cell["type"] and clk and clk[0] in gated:
            sys.exit(f"ungate: register {name} left on a gated clock")

    json.dump(design, open(output, "w"))
    print(f"ungate: {len(gated)} gates, {moved} registers moved to enables")


if __name__ == "__main__":
    main()
