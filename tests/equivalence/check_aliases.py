#!/usr/bin/env python3
# =============================================================================
# check_aliases.py
# Nets left out of the proof as copies of a register
# =============================================================================
"""Checks that every net named in the alias file carries only bits of its
register in both designs, and writes the names for the proof to leave out."""

import json
import sys


def main():
    gold_file, gate_file, alias_file, names_file = sys.argv[1:5]
    pairs = []
    for line in open(alias_file):
        line = line.split("#")[0].split()
        if line:
            pairs.append(line)
    for path, top in ((gold_file, "gold"), (gate_file, "gate")):
        nets = json.load(open(path))["modules"][top]["netnames"]
        for alias, register in pairs:
            if alias not in nets or register not in nets:
                sys.exit(f"check_aliases: {top} lacks {alias} or {register}")
            if not set(nets[alias]["bits"]) <= set(nets[register]["bits"]):
                sys.exit(f"check_aliases: {top} {alias} is not a copy of {register}")
    with open(names_file, "w") as out:
        for alias, _ in pairs:
            out.write(alias + "\n")
    print(f"check_aliases: {len(pairs)} nets are copies of their registers in both designs")


if __name__ == "__main__":
    main()
