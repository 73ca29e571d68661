#!/usr/bin/env python3
# =============================================================================
# cut_lane.py
# Lane top level in functional mode
# =============================================================================
"""Writes a copy of search_lane.sv whose test_mode and scan_en are tied low,
so that the reset goes through the synchronizer and every clock gate follows
its enable."""

import re
import sys


def main():
    source, output = sys.argv[1:3]
    text = open(source).read()

    header = re.search(r"module search_lane #\(.*?\) \((.*?)\n\);\n", text, flags=re.S)
    if not header:
        sys.exit("cut_lane: module header not found")
    body = header.group(1)
    for name in ("test_mode", "scan_en"):
        body, count = re.subn(r"\n  input  logic        " + name + ",", "", body)
        if count != 1:
            sys.exit(f"cut_lane: {name} port not found")
    text = text[:header.start(1)] + body + text[header.end(1):]

    text, count = re.subn(r"\n  logic rst_n_sync;\n",
                          "\n  logic rst_n_sync;\n  logic test_mode;\n  logic scan_en;\n\n"
                          "  assign test_mode = 1'b0;\n  assign scan_en   = 1'b0;\n",
                          text)
    if count != 1:
        sys.exit("cut_lane: rst_n_sync declaration not found")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
