#!/usr/bin/env python3
# Parasitics with nets loaded

import argparse
import fnmatch
import os
import re

parser = argparse.ArgumentParser(description="Copy SPEF files with the capacitance of some nets scaled up.")
parser.add_argument("source", help="folder of CORNER.spef files")
parser.add_argument("target")
parser.add_argument("--net", action="append", required=True, help="net name pattern, as in the netlist")
parser.add_argument("--factor", type=float, default=1000.0)
arguments = parser.parse_args()
os.makedirs(arguments.target, exist_ok=True)

for file_name in sorted(os.listdir(arguments.source)):
    if not file_name.endswith(".spef"):
        continue
    with open(os.path.join(arguments.source, file_name)) as stream:
        lines = stream.read().split("\n")

    # Read the name map, so that nets match by their own names
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")

    # Scale the total and each capacitance of the matching nets
    loaded = set()
    inside = False
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            net = names.get(fields[1], fields[1].replace("\\", ""))
            inside = any(fnmatch.fnmatchcase(net, pattern) for pattern in arguments.net)
            if inside:
                loaded.add(net)
                fields[2] = f"{float(fields[2]) * arguments.factor:g}"
                lines[number] = " ".join(fields)
        elif line.startswith("*END"):
            inside = False
        elif inside and len(fields) >= 3 and fields[0].isdigit():
            try:
                fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
            except ValueError:
                continue
            lines[number] = " ".join(fields)
    with open(os.path.join(arguments.target, file_name), "w") as stream:
        stream.write("\n".join(lines))
    print(f"load_nets: {file_name}: {len(loaded)} nets loaded {arguments.factor:g} times: {' '.join(sorted(loaded)[:5])}")
