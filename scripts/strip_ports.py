#!/usr/bin/env python3
# =============================================================================
# strip_ports.py
# Copy of a netlist with top-level output ports removed
# =============================================================================
"""Usage: strip_ports.py TOP IN.v OUT.v PORT [PORT ..]

Each named output of module TOP becomes an internal wire, so that an
equivalence check can leave out outputs that only the netlist drives, such as
stitched scan outputs.
"""

import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports.py: module {top} not found")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports.py: {port} is not declared as an output of {top}")
    return text[:header.start(2)] + kept + text[header.end(2):body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
