#!/usr/bin/env python3
# Spoiled clock tree reference

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of the clock tree reference with one level spoiled")
parser.add_argument("--level", required=True)
parser.add_argument("--spoil", required=True, choices=["early_latest", "no_memory_lead", "tight_skew"])
parser.add_argument("reference", type=Path)
parser.add_argument("output", type=Path)
args = parser.parse_args()

document = json.loads(args.reference.read_text())
entry = document["levels"].get(args.level)
if entry is None:
    sys.exit(f"spoil_clock_reference: {args.reference} has no entry for {args.level}")

# Move the release's latest register 1 ns earlier
# No layout of the part has a clk register that early at the held corner, so
# every layout comes out later.
if args.spoil == "early_latest":
    latest = entry["latest_register"][entry["corner"]]
    print(f"spoil_clock_reference: latest clk register at {entry['corner']} from {latest['arrival']:.3f} "
          f"to {latest['arrival'] - 1.0:.3f} ns")
    latest["arrival"] = round(latest["arrival"] - 1.0, 3)

# Hold the register skew to 1 ps, which no layout meets
elif args.spoil == "tight_skew":
    print(f"spoil_clock_reference: register skew limit from {entry['limits']['register_skew']:.3f} to 0.001 ns")
    entry["limits"]["register_skew"] = 0.001

# Drop the lead of the first memory
else:
    pin = sorted(entry["memory_leads"])[0]
    del entry["memory_leads"][pin]
    print(f"spoil_clock_reference: dropped the lead of {pin}")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(json.dumps(document, indent=2) + "\n")
print(f"spoil_clock_reference: wrote {args.output}")
