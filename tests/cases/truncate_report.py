#!/usr/bin/env python3
# Timing reports with one path cut short

import argparse
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a sign-off run's timing reports with one report cut inside its first path.")
parser.add_argument("source", help="the run folder")
parser.add_argument("target", help="the folder to write")
parser.add_argument("--report", default="func/slow_1p08V_125C/setup.rpt", help="the report to cut, below timing/")
arguments = parser.parse_args()
source = Path(arguments.source)
target = Path(arguments.target)

# Copy the reports and the run's figures
shutil.rmtree(target, ignore_errors=True)
for report in sorted((source / "timing").glob("*/*/*.rpt")):
    copy = target / report.relative_to(source)
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(report, copy)
shutil.copy(source / "report.json", target / "report.json")

# Cut the chosen report after the first path's arrival time
path = target / "timing" / arguments.report
lines = path.read_text().splitlines(keepends=True)
cut = next(index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time")) + 1
path.write_text("".join(lines[:cut]))
print(f"truncate_report: kept {cut} of {len(lines)} lines of {path}")
