#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Scan chain lengths traced through a gate-level netlist
# =============================================================================
"""Traces each chain of a netlist from scan_out[k] back to scan_in[k]."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells a chain may pass through
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERT_CELLS = re.compile(r"^sg13g2_inv_")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_(df|dlh|dll)")


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width, lsb)
        self.port_order = []
        self.widths = {}       # every declared name -> (width, lsb)
        self.instances = []    # (cell, instance, {pin: [bit net, ..] msb first})


def parse_range(tokens, index):
    """Returns (width, lsb, next index) for an optional [msb:lsb]."""
    if index < len(tokens) and tokens[index] == "[":
        msb = int(tokens[index + 1])
        lsb = int(tokens[index + 3])
        return abs(msb - lsb) + 1, min(msb, lsb), index + 5
    return 1, 0, index


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def expand_expression(tokens, module):
    """Bit nets of a connection, msb first; constants become 'const'."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            bits.extend(["const"] * width)
            index += 1
            continue
        name = token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high = int(tokens[index + 2])
                low = int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend(bit_name(name, b) for b in range(high, low + step, step))
                index += 6
            else:
                bits.append(bit_name(name, int(tokens[index + 2])))
                index += 4
            continue
        width, lsb = module.widths.get(name, (1, 0))
        if width > 1:
            bits.extend(bit_name(name, b) for b in range(lsb + width - 1, lsb - 1, -1))
        else:
            bits.append(name)
        index += 1
    return bits


def parse_statement(tokens, module):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        width, lsb, index = parse_range(tokens, 1)
        names = [t for t in tokens[index:] if t != ","]
        for name in names:
            module.widths[name] = (width, lsb)
            if head != "wire":
                module.ports[name] = (head, width, lsb)
        return
    if head in ("assign", "supply0", "supply1", "tri", "reg", "parameter", "localparam"):
        raise ValueError(f"module {module.name}: '{head}' is not expected in a layout netlist")

    # cell instance
    cell = head
    instance = tokens[1]
    if tokens[2] != "(":
        raise ValueError(f"module {module.name}: cannot read instance {instance}")
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expand_expression(tokens[start:end], module)
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, instance, pins))


def read_netlist(path, modules):
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        module.port_order = [p.strip() for p in match.group(2).split(",") if p.strip()]
        statement = []
        for token in TOKEN.findall(match.group(3)):
            if token == ";":
                if statement:
                    parse_statement(statement, module)
                statement = []
            else:
                statement.append(token)
        modules[module.name] = module


def read_cell_outputs(path, outputs):
    """Output pins of each cell model: module name -> set of pins."""
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        pins = set()
        for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);",
                                       match.group(3)):
            pins.update(p.strip() for p in declaration.group(1).split(",") if p.strip())
        outputs[match.group(1)] = pins


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.memo = {}
        self.on_chain = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                block = self.modules[cell]
                outputs = {p for p, (d, _, _) in block.ports.items() if d == "output"}
            else:
                outputs = self.cell_outputs.get(cell, set())
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                width = len(bits)
                lsb = 0
                if cell in self.modules:
                    width, lsb = self.modules[cell].ports[pin][1], self.modules[cell].ports[pin][2]
                for position, net in enumerate(bits):
                    bit = None if width == 1 else lsb + width - 1 - position
                    if net != "const":
                        drivers[net] = (cell, instance, pin, bit, pins)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, port_bit):
        """Returns (length, inverted, scan_in bit) of the chain ending at scan_out[port_bit]."""
        key = (module_name, port_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        net = bit_name("scan_out", port_bit)
        length = 0
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"loop at net {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and "scan_in" in module.ports:
                result = (length, inverted, int(match.group(1)))
                self.memo[key] = result
                return result
            if net == "const":
                raise ValueError("reaches a constant")
            if net not in drivers:
                raise ValueError(f"net {net} has no driver")
            cell, instance, pin, bit, pins = drivers[net]
            # A hardened block is entered at its scan output
            if cell in self.modules:
                if pin != "scan_out":
                    raise ValueError(f"reaches {instance}.{pin}")
                block_length, block_inverted, block_in = self.trace(cell, bit)
                length += block_length
                inverted ^= block_inverted
                _, width, lsb = self.modules[cell].ports["scan_in"]
                net = pins["scan_in"][lsb + width - 1 - block_in]
            elif SCAN_FLOPS.match(cell) and pin in ("Q", "Q_N"):
                self.on_chain.setdefault(module_name, set()).add(instance)
                length += 1
                inverted ^= pin == "Q_N"
                net = pins["SCD"][0]
            elif PASS_CELLS.match(cell) and pin == "X":
                net = pins["A"][0]
            elif INVERT_CELLS.match(cell) and pin == "Y":
                inverted ^= 1
                net = pins["A"][0]
            else:
                raise ValueError(f"reaches {cell} {instance} at pin {pin}")


def scan_width(module):
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise SystemExit(f"scan_chains.py: module {module.name} has no scan_in and scan_out")
    return module.ports["scan_out"][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell models for pin directions")
    parser.add_argument("--memory", help="file of lengths and inversions for the testbench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    if args.top not in modules:
        raise SystemExit(f"scan_chains.py: no module {args.top} in the netlists")
    cell_outputs = {}
    for path in args.cells:
        read_cell_outputs(path, cell_outputs)
    if not cell_outputs:
        raise SystemExit("scan_chains.py: no cell models read")

    tracer = Tracer(modules, cell_outputs)
    top = modules[args.top]
    rows = []
    broken = 0
    for chain in range(scan_width(top)):
        try:
            length, inverted, in_bit = tracer.trace(args.top, chain)
            if in_bit != chain:
                raise ValueError(f"starts at scan_in[{in_bit}]")
            if length == 0:
                raise ValueError("holds no flop")
            print(f"chain {chain:2d} length {length:5d} inverted {inverted}")
            rows.append((length, inverted))
        except ValueError as error:
            print(f"chain {chain:2d} broken: {error}")
            rows.append((0, 0))
            broken += 1

    # Every scan flop of every level reached must sit on a chain
    for name in sorted(tracer.on_chain.keys() | {args.top}):
        module = modules[name]
        scan_flops = {instance for cell, instance, _ in module.instances if SCAN_FLOPS.match(cell)}
        plain_flops = [instance for cell, instance, _ in module.instances if PLAIN_FLOPS.match(cell)]
        outside = sorted(scan_flops - tracer.on_chain.get(name, set()))
        print(f"module {name}: {len(scan_flops)} scan flops, {len(outside)} outside the chains, "
              f"{len(plain_flops)} flops or latches without scan")
        for instance in outside[:10]:
            print(f"module {name}: {instance} is on no chain")
        if outside:
            broken += 1

    # Two words a chain for the testbench, length 0 when broken
    if args.memory:
        with open(args.memory, "w") as memory:
            for length, inverted in rows:
                memory.write(f"{length:x}\n{inverted:x}\n")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
