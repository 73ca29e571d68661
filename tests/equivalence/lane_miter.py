#!/usr/bin/env python3
# =============================================================================
# lane_miter.py
# Sequential miter of two lanes, one output per check
# =============================================================================
"""Both lanes share their inputs and their power-up state, and the reset
synchronizer starts asserted. A gate register that must stay equal is
replaced by its gold partner, and its check compares the two next states,
so a proof of every check leaves no first cycle in which a pair could
differ. A register of the expected file keeps its own state, and the gate
reads the gold value where the condition holds. Its check takes the next
state of a gate copy that reads gold values throughout, which keeps both
sides' multipliers identical, and fails where a condition that copy relies
on is missing. The exact form compares with the gate as it runs.

Every check but a "differs" one counts only while the gold net ASSUMED has
been high in every cycle so far. That net must be an invariant of release
1.1 proved from reset on its own, since the gold half of the miter runs
exactly as release 1.1 does. The history keeps an induction from starting
in a state that no run of release 1.1 reaches. The nets of the invariant's
monitor pair nothing.

The table gives for each output check_N its kind and the names it pairs.
"""

import json
import re
import sys

GATE_NET = re.compile(r"(^|\.)(g_\w+\[\d+\]\.)?u_cg_\w+\.")
SLICE = re.compile(r"^(.+)\[(\d+):(\d+)\]$")
LITERAL = re.compile(r"^(!?)(.+?)(\[(\d+)\])?$")

REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def parameter(cell, name, width=1):
    value = cell["parameters"].get(name, 0)
    if isinstance(value, int):
        value = format(value, "b")
    value = value.rjust(width, "0")
    return [value[-1 - index] for index in range(width)]


class Register:
    def __init__(self, name, cell):
        connections = cell["connections"]
        self.name = name
        self.kind = cell["type"]
        self.q = connections["Q"]
        self.d = connections["D"]
        self.enable = connections.get("EN", [None])[0]
        self.enable_high = parameter(cell, "EN_POLARITY")[0] == "1"
        self.reset = connections.get("SRST", [None])[0]
        self.reset_high = parameter(cell, "SRST_POLARITY")[0] == "1"
        self.value = parameter(cell, "SRST_VALUE", len(self.q))


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        self.register = {}
        self.registers = []
        for name, cell in self.cells.items():
            if cell["type"] in REGISTERS:
                register = Register(name, cell)
                self.registers.append(register)
                for index, q in enumerate(register.q):
                    self.register[q] = (register, index)
            elif cell["type"].startswith("$") and any(kind in cell["type"] for kind in ("ff", "latch", "mem")):
                sys.exit(f"lane_miter: {name} is a {cell['type']}")
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = name
        self.inputs = set()
        for port in module["ports"].values():
            if port["direction"] == "input":
                self.inputs.update(port["bits"])

    def driven(self, bit):
        return not isinstance(bit, int) or bit in self.driver or bit in self.inputs

    def cone(self, bits, stop):
        seen = set()
        found = set()
        work = [bit for bit in bits if isinstance(bit, int)]
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in stop:
                found.add(bit)
            elif bit not in self.register and bit in self.driver:
                cell = self.cells[self.driver[bit]]
                for port, inputs in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        work.extend(b for b in inputs if isinstance(b, int))
        return found


class Builder:
    def __init__(self, first_bit):
        self.next_bit = first_bit
        self.cells = {}
        self.netnames = {}
        self.ports = {}

    def fresh(self, width=1):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, connections, parameters):
        outputs = {"Y", "Q"}
        name = f"$miter${len(self.cells)}"
        self.cells[name] = {"type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": {p: "output" if p in outputs else "input" for p in connections},
                            "connections": connections}

    def unary(self, kind, a, width_y=1):
        y = self.fresh(width_y)
        self.add(kind, {"A": list(a), "Y": y}, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width_y})
        return y

    def binary(self, kind, a, b):
        y = self.fresh()[0]
        self.add(kind, {"A": [a], "B": [b], "Y": [y]},
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})
        return y

    def mux(self, select, low, high):
        y = self.fresh(len(low))
        self.add("$mux", {"A": list(low), "B": list(high), "S": [select], "Y": y}, {"WIDTH": len(low)})
        return y

    def invert(self, a):
        if a in ("0", "1"):
            return "1" if a == "0" else "0"
        return self.unary("$not", [a])[0]

    def all_of(self, bits):
        bits = list(bits)
        return self.unary("$reduce_and", bits)[0] if bits else "1"

    def any_of(self, bits):
        bits = list(bits)
        return self.unary("$reduce_or", bits)[0] if bits else "0"

    def both(self, a, b):
        return self.binary("$and", a, b)

    def differ(self, a, b):
        return self.binary("$xor", a, b)


def read_expected(path):
    entries = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            entries.append((words[0], words[1:]))
    return entries


def main():
    source, expected_file, asserted_names, assumed_name, output, table = sys.argv[1:7]
    design = json.load(open(source))["modules"]
    gold, gate = Netlist(design["gold"]), Netlist(design["gate"])

    top = 2
    for side in (gold, gate):
        for cell in side.cells.values():
            for bits in cell["connections"].values():
                top = max([top] + [b for b in bits if isinstance(b, int)])
        for entry in side.netnames.values():
            top = max([top] + [b for b in entry["bits"] if isinstance(b, int)])
    build = Builder(top + 1)

    # Shared inputs
    shared = {}
    for name, port in gold.module["ports"].items():
        if port["direction"] != "input":
            continue
        other = gate.module["ports"].get(name)
        if not other or len(other["bits"]) != len(port["bits"]):
            sys.exit(f"lane_miter: input {name} differs")
        shared.update(zip(other["bits"], port["bits"]))
        build.ports[name] = {"direction": "input", "bits": port["bits"]}

    # Pairs by name, each set of bit pairs once, inside its largest superset
    expected = read_expected(expected_file)
    expected_names = {name for name, _ in expected}
    monitor = assumed_name.rsplit(".", 1)[0] + "."
    groups = {}
    for name, entry in gold.netnames.items():
        if name.startswith("$") or GATE_NET.search(name) or name.startswith(monitor) or name not in gate.netnames:
            continue
        other = gate.netnames[name]["bits"]
        if len(other) != len(entry["bits"]):
            continue
        is_port = gold.module["ports"].get(name, {}).get("direction") == "output"
        pairs = set()
        for a, b in zip(entry["bits"], other):
            if not isinstance(a, int) or not isinstance(b, int) or not gold.driven(a) or not gate.driven(b):
                continue
            if a in gold.register or b in gate.register or is_port or name in expected_names:
                pairs.add((a, b))
        if pairs:
            groups.setdefault(frozenset(pairs), []).append(name)
    for name, _ in expected:
        match = SLICE.match(name)
        if not match or match.group(1) not in gold.netnames or match.group(1) not in gate.netnames:
            continue
        high, low = int(match.group(2)), int(match.group(3))
        a_bits = gold.netnames[match.group(1)]["bits"][low:high + 1]
        b_bits = gate.netnames[match.group(1)]["bits"][low:high + 1]
        groups.setdefault(frozenset(zip(a_bits, b_bits)), []).append(name)
    merged = {}
    for key in sorted(groups, key=len, reverse=True):
        home = None
        if not expected_names & set(groups[key]):
            home = next((k for k in merged if key < k), None)
        merged.setdefault(home or key, []).extend(groups[key])

    where = {name: key for key, names in merged.items() for name in names}
    listed = {}
    for name, words in expected:
        if name not in where:
            sys.exit(f"lane_miter: {name} pairs nothing")
        literals = []
        for word in words:
            match = LITERAL.match(word)
            entry = gold.netnames.get(match.group(2))
            if not entry:
                sys.exit(f"lane_miter: condition {word} of {name} not found")
            bit = entry["bits"][int(match.group(4) or 0)]
            if bit not in gold.register:
                sys.exit(f"lane_miter: condition {word} of {name} is no register bit")
            literals.append((bit, match.group(1) == "!"))
        key = where[name]
        if listed.get(key, literals) != literals:
            sys.exit(f"lane_miter: {name} has two conditions")
        listed[key] = literals

    claimed = {b for key in listed for a, b in key}
    for key in list(merged):
        if key not in listed and any(b in claimed for a, b in key):
            rest = frozenset((a, b) for a, b in key if b not in claimed)
            names = merged.pop(key)
            if rest:
                merged.setdefault(rest, []).extend(names)

    # Gate bits merged with gold, or replaced by gold where the condition holds
    merge = {}
    condition_of = {}
    for key, names in merged.items():
        for a, b in key:
            if key in listed:
                if listed[key]:
                    condition_of[b] = (a, listed[key])
            elif a in gold.register and b in gate.register:
                merge[b] = a
    for b in condition_of:
        merge.pop(b, None)

    # Power-up values, shared within a pair, and the reset synchronizer asserted
    first = build.fresh()[0]
    build.add("$dff", {"CLK": build.ports["clk"]["bits"], "D": ["0"], "Q": [first]},
              {"WIDTH": 1, "CLK_POLARITY": 1})
    build.netnames["first_cycle"] = {"bits": [first], "attributes": {"init": "1"}}
    asserted = set()
    for name in asserted_names.split(","):
        asserted.update(gold.netnames[name]["bits"])
        asserted.update(gate.netnames[name]["bits"])
    partner = {b: a for key in merged for a, b in key if a in gold.register and b in gate.register}
    power_up = {}

    def power_value(bit, side):
        if bit in asserted:
            return "0"
        if side == "gate" and bit in partner:
            return power_up[("gold", partner[bit])]
        value = build.fresh()[0]
        build.ports[f"power_up_{len(power_up)}"] = {"direction": "input", "bits": [value]}
        return value

    def emit_state(register, tag, side, q_bits):
        # Register bits with raw state and power-up value, driving q_bits
        raw = build.fresh(len(q_bits))
        build.add("$dff", {"CLK": build.ports["clk"]["bits"],
                           "D": [next_bits[(tag, register.q[i])] for i in range(len(q_bits))], "Q": raw},
                  {"WIDTH": len(raw), "CLK_POLARITY": 1})
        build.netnames[f"{tag}.{register.name}.raw"] = {"bits": raw, "attributes": {"init": "0" * len(raw)}}
        for index, (bit, original) in enumerate(zip(q_bits, register.q)):
            value = power_value(original, side)
            power_up[(side, original)] = value
            build.add("$mux", {"A": [raw[index]], "B": [value], "S": [first], "Y": [bit]}, {"WIDTH": 1})

    next_bits = {}
    load_bits = {}
    hold_bits = {}

    def next_state(register, mapping, hold_values, tag):
        d = [mapping(b) for b in register.d]
        enable = "1"
        if register.enable is not None:
            enable = mapping(register.enable)
            if not register.enable_high:
                enable = build.invert(enable)
        reset = "0"
        if register.reset is not None:
            reset = mapping(register.reset)
            if not register.reset_high:
                reset = build.invert(reset)
        value = register.value
        if register.kind == "$sdffce":
            loaded = build.mux(reset, d, value) if register.reset is not None else d
            result = build.mux(enable, hold_values, loaded) if enable != "1" else loaded
            load = build.both(enable, build.invert(reset))
            hold = build.invert(enable)
        else:
            result = build.mux(enable, hold_values, d) if enable != "1" else d
            if register.reset is not None:
                result = build.mux(reset, result, value)
            load = build.both(enable, build.invert(reset))
            hold = build.both(build.invert(enable), build.invert(reset))
        for index, q in enumerate(register.q):
            next_bits[(tag, q)] = result[index]
            load_bits[(tag, q)] = load
            hold_bits[(tag, q)] = hold

    # Gold side
    for name, cell in gold.cells.items():
        if cell["type"] not in REGISTERS:
            build.cells[f"gold.{name}"] = cell
    for name, entry in gold.netnames.items():
        build.netnames[f"gold.{name}"] = {"bits": entry["bits"], "hide_name": entry.get("hide_name", 0),
                                          "attributes": {}}
    for register in gold.registers:
        next_state(register, lambda b: b, register.q, "gold")
        emit_state(register, "gold", "gold", register.q)

    present = {}
    for b, (a, literals) in condition_of.items():
        present[b] = build.all_of(build.invert(bit) if negate else bit for bit, negate in literals)

    def upcoming(literals):
        terms = []
        for bit, negate in literals:
            value = next_bits[("gold", bit)]
            terms.append(build.invert(value) if negate else value)
        return build.all_of(terms)

    # Gate side, once as it runs and once with every conditioned value taken from gold
    copies = {}
    raw = {}

    def build_gate(tag):
        mapping = {}
        for b in merge:
            mapping[b] = merge[b]
        for b, (a, literals) in condition_of.items():
            if tag == "forced":
                mapping[b] = a
            else:
                raw[b] = build.fresh()[0]
                mapping[b] = build.mux(present[b], [raw[b]], [a])[0]
        if tag == "forced":
            for b in gate.register:
                mapping.setdefault(b, copies["eff"][b])

        def bit_of(b):
            if not isinstance(b, int):
                return b
            if b in shared:
                return shared[b]
            if b not in mapping:
                mapping[b] = build.fresh()[0]
            return mapping[b]

        for name, cell in gate.cells.items():
            if cell["type"] in REGISTERS:
                continue
            connections = {}
            for port, bits in cell["connections"].items():
                new = []
                for b in bits:
                    if cell["port_directions"].get(port) == "output" and b in condition_of:
                        new.append(raw[b] if tag == "eff" else build.fresh()[0])
                    elif cell["port_directions"].get(port) == "output" and b in merge:
                        new.append(build.fresh()[0])
                    else:
                        new.append(bit_of(b))
                connections[port] = new
            build.cells[f"{tag}.{name}"] = dict(cell, connections=connections)
        copies[tag] = mapping
        for register in gate.registers:
            own = []
            for b in register.q:
                if tag == "eff" and b in raw:
                    own.append(raw[b])
                else:
                    own.append(bit_of(b))
            next_state(register, bit_of, own, tag)
            if tag == "eff":
                kept = [i for i, b in enumerate(register.q) if b not in merge]
                if kept:
                    part = Register(register.name, {"type": "$dff", "parameters": {},
                                                    "connections": {"Q": [register.q[i] for i in kept],
                                                                    "D": [register.d[i] for i in kept],
                                                                    "CLK": []}})
                    emit_state(part, "eff", "gate", [own[i] for i in kept])

    build_gate("eff")
    build_gate("forced")

    def gate_value(b):
        if b in raw:
            return raw[b]
        if b in shared:
            return shared[b]
        return copies["eff"][b]

    # Checks
    stop = set(condition_of)
    outputs = []
    for key, names in merged.items():
        names = sorted(set(names))
        if key in listed:
            outputs.append(("differs", names, build.any_of(build.differ(a, gate_value(b)) for a, b in sorted(key))))
            literals = listed[key]
            if not literals:
                continue
            terms = []
            exact = []
            nets = []
            for a, b in sorted(key):
                if a in gold.register and b in gate.register:
                    register, index = gate.register[b]
                    controls = [x for x in (register.enable, register.reset) if x is not None]
                    needed_control = {lit for q in gate.cone(controls, stop) for lit in condition_of[q][1]}
                    needed_data = {lit for q in gate.cone([register.d[index]], stop) for lit in condition_of[q][1]}

                    def holds(literals):
                        return build.all_of(build.invert(bit) if negate else bit for bit, negate in literals)

                    bad = build.any_of([
                        build.differ(next_bits[("gold", a)], next_bits[("forced", b)]),
                        build.invert(holds(sorted(needed_control))),
                        build.both(load_bits[("forced", b)], build.invert(holds(sorted(needed_data)))),
                        build.both(hold_bits[("forced", b)], build.invert(present[b])),
                    ])
                    terms.append(build.both(upcoming(literals), bad))
                    exact.append(build.both(upcoming(literals),
                                            build.differ(next_bits[("gold", a)], next_bits[("eff", b)])))
                else:
                    nets.append(build.both(present[b], build.differ(a, gate_value(b))))
            outputs.append(("equal where used", names, build.any_of(terms + nets)))
            if exact:
                outputs.append(("equal where used exact", names, build.any_of(exact + nets)))
        else:
            terms = []
            for a, b in sorted(key):
                if a in gold.register and b in gate.register:
                    terms.append(build.differ(next_bits[("gold", a)], next_bits[("eff", b)]))
                else:
                    terms.append(build.differ(a, gate_value(b)))
            outputs.append(("equal", names, build.any_of(terms)))

    # Invariant of release 1.1, held in every cycle so far
    if assumed_name not in gold.netnames or len(gold.netnames[assumed_name]["bits"]) != 1:
        sys.exit(f"lane_miter: invariant {assumed_name} not found")
    assumed = gold.netnames[assumed_name]["bits"][0]
    broken = build.fresh()[0]
    build.add("$dff", {"CLK": build.ports["clk"]["bits"], "D": [build.any_of([broken, build.invert(assumed)])],
                       "Q": [broken]}, {"WIDTH": 1, "CLK_POLARITY": 1})
    build.netnames["invariant_broken"] = {"bits": [broken], "attributes": {"init": "0"}}
    kept = build.both(assumed, build.invert(broken))
    outputs = [(kind, names, bit if kind == "differs" else build.both(bit, kept)) for kind, names, bit in outputs]

    lines = []
    for index, (kind, names, bit) in enumerate(outputs):
        build.ports[f"check_{index}"] = {"direction": "output", "bits": [bit]}
        lines.append(f"check_{index}\t{kind}\t{' '.join(names)}")
    for name, port in build.ports.items():
        build.netnames[name] = {"bits": port["bits"], "attributes": {}}
    json.dump({"modules": {"miter": {"attributes": {"top": "1"}, "ports": build.ports, "cells": build.cells,
                                     "netnames": build.netnames}}}, open(output, "w"))
    open(table, "w").write("\n".join(lines) + "\n")
    print(f"lane_miter: {len(outputs)} checks, {len(merge)} register bits merged, "
          f"{len(condition_of)} bits compared where used, under {assumed_name}")


if __name__ == "__main__":
    main()
