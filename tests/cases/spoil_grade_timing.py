#!/usr/bin/env python3
# Grade timing inputs made bad

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of the grade's constraints with the clock far too fast, "
                                 "and a parasitics folder without its fast corner.")
parser.add_argument("sdc", help="constraints of the grade")
parser.add_argument("spef_dir", help="the sign-off's parasitics")
parser.add_argument("target", help="folder for the copies")
parser.add_argument("--clock", default="clk")
parser.add_argument("--period-ns", default="4.0", help="a period that no layout of the chip meets")
arguments = parser.parse_args()
target = Path(arguments.target)
target.mkdir(parents=True, exist_ok=True)

# Put the clock at the short period
text = Path(arguments.sdc).read_text()
pattern = rf"^(create_clock -name {re.escape(arguments.clock)} -period )\S+( .*)$"
text, count = re.subn(pattern, rf"\g<1>{arguments.period_ns}\g<2>", text, flags=re.M)
if count != 1:
    raise SystemExit(f"spoil_grade_timing: {arguments.sdc} has {count} create_clock lines for {arguments.clock}")
(target / "short_clock.sdc").write_text(text)
print(f"spoil_grade_timing: wrote {target / 'short_clock.sdc'} with {arguments.clock} at {arguments.period_ns} ns")

# Link every corner's parasitics but the fast one
folder = target / "no_fast_parasitics"
folder.mkdir(exist_ok=True)
for old in folder.iterdir():
    old.unlink()
kept = []
for spef in sorted(Path(arguments.spef_dir).glob("*.spef")):
    if not spef.name.startswith("fast"):
        os.symlink(spef.resolve(), folder / spef.name)
        kept.append(spef.name)
if not kept or len(kept) == len(list(Path(arguments.spef_dir).glob("*.spef"))):
    raise SystemExit(f"spoil_grade_timing: {arguments.spef_dir} has no fast and other corners")
print(f"spoil_grade_timing: linked {', '.join(kept)} into {folder}, without the fast corner")
