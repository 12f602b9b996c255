#!/usr/bin/env python3
# Power run records made bad

import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write copies of a sign-off run's report.json without the power_mw "
                                 "figure and with the workload's clk at another period.")
parser.add_argument("report", help="report.json of a run with the power check")
parser.add_argument("target", help="folder for the copies")
parser.add_argument("--clock", default="clk")
parser.add_argument("--wrong-period-ns", default="7.5")
arguments = parser.parse_args()

report = json.loads(Path(arguments.report).read_text())
power = report.get("checks", {}).get("power")
if not power or "power_mw" not in report.get("figures", {}):
    raise SystemExit(f"spoil_power: {arguments.report} has no power check or power_mw figure")
target = Path(arguments.target)
target.mkdir(parents=True, exist_ok=True)

# Take the figure out of the run and out of its check
no_figure = json.loads(json.dumps(report))
del no_figure["figures"]["power_mw"]
no_figure["checks"]["power"].get("figures", {}).pop("power_mw", None)
(target / "no_figure.json").write_text(json.dumps(no_figure, indent=1))
print(f"spoil_power: wrote {target / 'no_figure.json'} without power_mw")

# Say that the workload ran the clock at another period
wrong_period = json.loads(json.dumps(report))
items = [item for item in wrong_period["checks"]["power"]["items"] if item.get("name") == f"period/{arguments.clock}"]
if len(items) != 1:
    raise SystemExit(f"spoil_power: {arguments.report} has no item period/{arguments.clock}")
pattern = rf"(runs {re.escape(arguments.clock)} at )[-\d.eE]+( ns)"
items[0]["text"], count = re.subn(pattern, rf"\g<1>{arguments.wrong_period_ns}\g<2>", items[0]["text"])
if count != 1:
    raise SystemExit(f"spoil_power: cannot read the period in {items[0]['text']!r}")
(target / "wrong_period.json").write_text(json.dumps(wrong_period, indent=1))
print(f"spoil_power: wrote {target / 'wrong_period.json'} with {arguments.clock} at {arguments.wrong_period_ns} ns")
