#!/usr/bin/env python3
# Pin list with two pads swapped

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a pin list with the pads of two signals swapped.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--first", default="clk")
parser.add_argument("--second", default="rst_n")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    lines = stream.read().split("\n")

# Find the pad table's columns from its first rule line
rule = next((index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)), None)
if rule is None:
    sys.exit(f"swap_pads: no table in {arguments.source}")
spans = [match.span() for match in re.finditer(r"=+", lines[rule])]


def cells(line):
    padded = line.ljust(spans[-1][1])
    return [padded[start:(spans[number + 1][0] if number + 1 < len(spans) else None)]
            for number, (start, _) in enumerate(spans)]


header = [cell.strip() for cell in cells(lines[rule + 1])]
if header[:3] != ["No.", "Side", "Signal"] or "Bond pad (um)" not in header:
    sys.exit(f"swap_pads: the first table of {arguments.source} is no pad table")
kept = {0, 1, header.index("Bond pad (um)")}

# Swap every column but the number, side and bond pad of the two rows
rows = {}
for index in range(rule + 3, len(lines)):
    if lines[index].startswith("="):
        break
    rows[cells(lines[index])[2].strip()] = index
for name in (arguments.first, arguments.second):
    if name not in rows:
        sys.exit(f"swap_pads: no pad of {name} in {arguments.source}")
first, second = cells(lines[rows[arguments.first]]), cells(lines[rows[arguments.second]])
for column in range(len(spans)):
    if column not in kept:
        first[column], second[column] = second[column], first[column]
lines[rows[arguments.first]] = "".join(first).rstrip()
lines[rows[arguments.second]] = "".join(second).rstrip()

with open(arguments.target, "w") as stream:
    stream.write("\n".join(lines))
print(f"swap_pads: {arguments.first} and {arguments.second} swapped in {arguments.target}")
