#!/usr/bin/env python3
# Sign-off report with a check removed

import argparse
import json
import os

parser = argparse.ArgumentParser(description="Copy a sign-off run folder with one check taken out of its report.")
parser.add_argument("source", help="sign-off run folder, holding report.json")
parser.add_argument("target")
parser.add_argument("--check", default="slack")
arguments = parser.parse_args()

with open(os.path.join(arguments.source, "report.json")) as stream:
    report = json.load(stream)
if arguments.check not in report["checks"]:
    raise SystemExit(f"drop_check: {arguments.source}/report.json has no check {arguments.check}")
del report["checks"][arguments.check]

# Link every other entry, so that only the report differs
os.makedirs(arguments.target, exist_ok=True)
for name in sorted(os.listdir(arguments.source)):
    link = os.path.join(arguments.target, name)
    if name == "report.json" or os.path.lexists(link):
        continue
    os.symlink(os.path.abspath(os.path.join(arguments.source, name)), link)
# Keep the report's time, since the checklist orders the logs by it
written = os.path.join(arguments.target, "report.json")
with open(written, "w") as stream:
    json.dump(report, stream, indent=1)
source_time = os.stat(os.path.join(arguments.source, "report.json"))
os.utime(written, ns=(source_time.st_atime_ns, source_time.st_mtime_ns))
print(f"drop_check: wrote {arguments.target}/report.json without the check {arguments.check}")
