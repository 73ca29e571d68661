#!/usr/bin/env python3
# =============================================================================
# equiv_verdict.py
# Verdict of a register-by-register proof
# =============================================================================
"""Reads the proof log and passes only when every unproved pair is named in
the expected file, one net name a line ('#' starts a comment), and every
expected name is unproved. A log without the proof's summary fails."""

import re
import sys


def main():
    log, expected_file = sys.argv[1:3]
    text = open(log).read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    if not summary:
        sys.exit("equiv_verdict: the proof log holds no summary")
    total = int(summary.group(1))
    unproved = {}
    for name in re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold", text):
        name = re.sub(r"_gold$", "", name)
        unproved[name] = unproved.get(name, 0) + 1

    expected = set()
    for line in open(expected_file):
        line = line.split("#")[0].strip()
        if line:
            expected.add(line)

    unexpected = sorted(set(unproved) - expected)
    missing = sorted(expected - set(unproved))
    proved = total - sum(unproved.values())
    print(f"equiv_verdict: {total} pairs, {proved} proved, {sum(unproved.values())} unproved")
    for name in sorted(unproved):
        mark = "expected" if name in expected else "FAIL"
        print(f"  {mark:8s} {name} ({unproved[name]} bits)")
    for name in missing:
        print(f"  FAIL     {name} is expected to differ and was proved")
    if unexpected or missing:
        print("equiv_verdict: FAIL")
        sys.exit(1)
    print("equiv_verdict: PASS")


if __name__ == "__main__":
    main()
