#!/usr/bin/env python3
# Power grid files at three times the current

import argparse
import csv
import os

parser = argparse.ArgumentParser(description="Copy the power grid files with every current and drop scaled up.")
parser.add_argument("source", help="folder with NET.voltage.csv and NET.current.csv")
parser.add_argument("target")
parser.add_argument("--factor", type=float, default=3.0)
parser.add_argument("--net", action="append", metavar="NAME=VOLTS",
                    help="supply net and its nominal voltage (default VDD=1.2 and VSS=0)")
arguments = parser.parse_args()
os.makedirs(arguments.target, exist_ok=True)

for entry in arguments.net or ["VDD=1.2", "VSS=0"]:
    net, _, volts = entry.partition("=")
    nominal = float(volts)

    # Scale each pin's drop from the nominal supply
    with open(os.path.join(arguments.source, f"{net}.voltage.csv"), newline="") as stream:
        rows = list(csv.reader(stream))
    for row in rows[1:]:
        row[5] = f"{nominal + arguments.factor * (float(row[5]) - nominal):.6f}"
    with open(os.path.join(arguments.target, f"{net}.voltage.csv"), "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)

    # Scale each segment's and via's current
    with open(os.path.join(arguments.source, f"{net}.current.csv"), newline="") as stream:
        rows = list(csv.reader(stream))
    for row in rows[1:]:
        row[6] = f"{arguments.factor * float(row[6]):.4e}"
    with open(os.path.join(arguments.target, f"{net}.current.csv"), "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"overload_grid: {net} scaled {arguments.factor:g} times into {arguments.target}")
