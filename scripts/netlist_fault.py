#!/usr/bin/env python3
# =============================================================================
# netlist_fault.py
# Netlist copy with one injected fault
# =============================================================================
"""Writes a copy of a layout netlist with exactly one fault in the top module."""

import argparse
import re
import sys

from scan_chains import INVERT_CELLS, PASS_CELLS, SCAN_FLOPS, Tracer, bit_name, read_cell_outputs, read_netlist


def find_instance(module, name):
    for cell, instance, pins in module.instances:
        if instance == name:
            return cell, pins
    raise SystemExit(f"netlist_fault.py: no instance {name}")


def chain_flops(tracer, module, chain):
    """Flop instances of one chain of the module, from scan_out back."""
    drivers = tracer.driver_map(module)
    net = bit_name("scan_out", chain)
    flops = []
    while not re.fullmatch(r"scan_in\[\d+\]", net):
        if net not in drivers:
            raise SystemExit(f"netlist_fault.py: chain {chain} is already broken at {net}")
        cell, instance, pin, _, pins = drivers[net]
        if SCAN_FLOPS.match(cell) and pin == "Q":
            flops.append(instance)
            net = pins["SCD"][0]
        elif PASS_CELLS.match(cell) and pin == "X" or INVERT_CELLS.match(cell) and pin == "Y":
            net = pins["A"][0]
        else:
            raise SystemExit(f"netlist_fault.py: chain {chain} leaves the module at {instance}")
    return flops


def port_flop(tracer, module, port):
    drivers = tracer.driver_map(module)
    net = port
    while net in drivers:
        cell, instance, pin, _, pins = drivers[net]
        if "RESET_B" in pins and pin.startswith("Q"):
            return instance
        if PASS_CELLS.match(cell) and pin == "X":
            net = pins["A"][0]
        elif INVERT_CELLS.match(cell) and pin == "Y":
            # Repair may drive a port through a pair of inverters
            net = pins["A"][0]
        else:
            break
    raise SystemExit(f"netlist_fault.py: port {port} is not driven by a flop with a reset")


def reconnect(text, instance, pin, net):
    """Changes one pin connection of one instance in the netlist text."""
    name = re.escape(instance)
    statement = re.search(r"(?m)^\s*\S+\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if not statement:
        raise SystemExit(f"netlist_fault.py: instance {instance} not found in the text")
    body = statement.group(0)
    connection = r"\." + pin + r"\((.*?)\)(?=\s*[,)])"
    changed, count = re.subn(connection, lambda _: f".{pin}({net})", body, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"netlist_fault.py: {instance} has no pin {pin}")
    print(f"netlist_fault.py: {instance}.{pin} now on {net}")
    return text[:statement.start()] + changed + text[statement.end():]


def verilog_net(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[])
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--unstitch", type=int, metavar="CHAIN",
                       help="the middle flop of the chain takes its own Q at SCD, as before stitching")
    fault.add_argument("--hold", type=int, metavar="CHAIN",
                       help="the middle flop of the chain gets SCE tied low and stops shifting")
    fault.add_argument("--no-reset", metavar="PORT",
                       help="the flop behind the output port gets RESET_B tied high")
    args = parser.parse_args()

    modules = {}
    read_netlist(args.netlist, modules)
    cell_outputs = {}
    for path in args.cells:
        read_cell_outputs(path, cell_outputs)
    if not cell_outputs:
        raise SystemExit("netlist_fault.py: no cell models read")
    tracer = Tracer(modules, cell_outputs)
    module = modules[args.top]
    text = open(args.netlist).read()

    if args.unstitch is not None:
        flops = chain_flops(tracer, module, args.unstitch)
        victim = flops[len(flops) // 2]
        _, pins = find_instance(module, victim)
        text = reconnect(text, victim, "SCD", verilog_net(pins["Q"][0]))
    elif args.hold is not None:
        flops = chain_flops(tracer, module, args.hold)
        text = reconnect(text, flops[len(flops) // 2], "SCE", "1'b0")
    else:
        victim = port_flop(tracer, module, args.no_reset)
        text = reconnect(text, victim, "RESET_B", "1'b1")

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
