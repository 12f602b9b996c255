#!/usr/bin/env python3
"""Scan cells of a flat netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        yield master, name, {pin: net for pin, net in CONNECTION.findall(pins) if net}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = list(read_instances(args.netlist))
    if not instances:
        sys.exit(f"count_scan_cells: no cells in {args.netlist}")

    # Map each buffer and inverter output back to its input, and find the
    # nets that tie cells drive
    passes = {}
    constants = set()
    for master, _, pins in instances:
        if re.match(r"sg13g2_(buf|dlygate)", master) and "X" in pins and "A" in pins:
            passes[pins["X"]] = (pins["A"], False)
        elif re.match(r"sg13g2_inv_", master) and "Y" in pins and "A" in pins:
            passes[pins["Y"]] = (pins["A"], True)
        elif master.startswith("sg13g2_tie"):
            constants.update(pins.values())

    # Count flops by the edge that reaches their clock pin
    # Spare flops are named spare_* with their scan enable on a tie cell, or
    # have their clock tied to a constant, and stay off the chain. A spare
    # that a metal-only change has put to use is on the chain.
    rising = falling = spares = lockups = 0
    for master, name, pins in instances:
        if "SCD" in pins and "CLK" in pins and name.lstrip("\\").startswith("spare_") \
                and pins.get("SCE") in constants:
            spares += 1
        elif "SCD" in pins and "CLK" in pins:
            net, inverted, steps = pins["CLK"], False, 0
            while net in passes and steps < 1000:
                net, inverts = passes[net]
                inverted ^= inverts
                steps += 1
            if net in constants:
                spares += 1
            elif inverted:
                falling += 1
            else:
                rising += 1
        elif master.startswith("sg13g2_dll"):
            lockups += 1
    print(f"rising {rising} falling {falling} spares {spares} lockups {lockups}")


if __name__ == "__main__":
    main()
