#!/usr/bin/env python3
# =============================================================================
# strip_assertions.py
# RTL copies without concurrent assertions
# =============================================================================
"""Copies RTL files into a folder without their concurrent assertions, which
the equivalence reader does not take. Each assertion is a named
'assert property' statement, with the comment line above it if any."""

import os
import re
import sys

ASSERTION = re.compile(r"\n[ \t]*(//[^\n]*\n[ \t]*)?\w+ : assert property \(.*?\);\n", re.S)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for source in sys.argv[2:]:
        text = open(source).read()
        text = ASSERTION.sub("\n", text)
        if "assert" in text:
            sys.exit(f"strip_assertions: {source} keeps an assertion")
        open(os.path.join(folder, os.path.basename(source)), "w").write(text)


if __name__ == "__main__":
    main()
