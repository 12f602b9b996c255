#!/usr/bin/env python3
# Setup endpoints by path class
#
# Reads the JSON path report that scripts/path_classes.tcl writes (one worst
# path per endpoint under a slack, 0 ns for the failing ones) and sorts
# the endpoints into the classes of the plan's section "Speed grade of release 3.0". For each class
# it prints the count, WNS and TNS, and the worst path with its stages, its
# logic depth and its share of wire and cell delay.

import argparse
import json
import re
import sys
from pathlib import Path

# Classes in the order in which an endpoint is tested against them
CLASSES = (
    ("port", "port paths"),
    ("crossing", "clock-domain crossings"),
    ("gate_enable", "clock-gate enables"),
    ("sram_read", "SRAM read paths"),
    ("sram_input", "SRAM address, data and enable inputs"),
    ("position", "ordering loop: position broadcast and distance units"),
    ("minimum", "ordering loop: minimum tree, winner select and slot update"),
    ("ordering_other", "ordering engine, other"),
    ("corrector", "corrector multipliers and sums"),
    ("other", "other units"),
)
SETUP_TYPES = ("check", "path_delay", "output_delay")
MEMORY = re.compile(r"^RM_IHPSG13_")
GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")


class ReportError(Exception):
    pass


def register(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def classify(check):
    source = check.get("source_path")
    if not source:
        raise ReportError(f"path to {check.get('endpoint')} has no source path")
    start, end = source[0], source[-1]
    start_pin = check["startpoint"]
    end_pin = check["endpoint"]
    if "/" not in start_pin or "/" not in end_pin or "cell" not in start or "cell" not in end:
        return "port"
    if start["cell"].startswith("sg13g2_IOPad") or end["cell"].startswith("sg13g2_IOPad"):
        return "port"
    if check.get("type") == "path_delay" or check.get("source_clock") != check.get("target_clock"):
        return "crossing"
    if GATE.match(end["cell"]):
        return "gate_enable"
    if MEMORY.match(start["cell"]):
        return "sram_read"
    if MEMORY.match(end["cell"]):
        return "sram_input"
    start_reg, end_reg = register(start_pin), register(end_pin)
    if start_reg.startswith("core.ordering.") or end_reg.startswith("core.ordering."):
        if end_reg.startswith("core.ordering.slot_distance"):
            return "position"
        if start_reg.startswith("core.ordering.slot_distance"):
            return "minimum"
        return "ordering_other"
    if start_reg.startswith("core.corrector.") or end_reg.startswith("core.corrector."):
        return "corrector"
    return "other"


# Stages, logic depth and the split of the data path's delay
def anatomy(check):
    # The launching register's clock pin ends the clock path, so its
    # clock-to-output counts as the first cell arc
    points = check.get("source_clock_path", [])[-1:] + check["source_path"]
    cell = wire = 0.0
    stages = 0
    depth = 0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before.get("instance") == after.get("instance") and before.get("instance"):
            cell += step
            stages += 1
            name = before.get("cell", "")
            if not re.match(r"^sg13g2_(buf|inv|dly)", name):
                depth += 1
        else:
            wire += step
    return stages, depth, cell, wire


def ns(seconds):
    return seconds * 1e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="JSON report of the failing endpoints")
    parser.add_argument("--period", type=float, required=True, help="clk period of the report, in ns")
    parser.add_argument("--slack-max", type=float, default=0.0,
                        help="slack in ns under which the report lists endpoints (SLACK_MAX of the Tcl step)")
    arguments = parser.parse_args()
    try:
        text = arguments.report.read_text()
    except OSError as error:
        print(f"path_classes: FAIL, cannot read {arguments.report}: {error.strerror}")
        return 1
    try:
        report = json.loads(text)
        checks = report["checks"]
        if not isinstance(checks, list):
            raise ReportError("'checks' is not a list")
        classes = {key: [] for key, _ in CLASSES}
        for check in checks:
            if check.get("type") not in SETUP_TYPES or check.get("path_type") != "max":
                raise ReportError(f"entry to {check.get('endpoint')} is not a setup check")
            slack = float(check["slack"])
            if ns(slack) >= arguments.slack_max:
                raise ReportError(f"endpoint {check['endpoint']} has slack {ns(slack):+.3f} ns,"
                                  f" not under {arguments.slack_max:+.3f} ns")
            classes[classify(check)].append(check)
    except (ValueError, KeyError, TypeError, ReportError) as error:
        print(f"path_classes: FAIL, {arguments.report}: {error}")
        return 1

    total = sum(len(found) for found in classes.values())
    print(f"path_classes: {total} endpoints under {arguments.slack_max:+.3f} ns at clk {arguments.period} ns,"
          f" slow corner")
    print(f"{'class':<64} {'count':>5} {'WNS ns':>8} {'TNS ns':>9}")
    for key, title in CLASSES:
        found = classes[key]
        if not found:
            print(f"{title:<64} {0:>5} {'-':>8} {'-':>9}")
            continue
        wns = min(float(check["slack"]) for check in found)
        tns = sum(min(float(check["slack"]), 0.0) for check in found)
        print(f"{title:<64} {len(found):>5} {ns(wns):>+8.3f} {ns(tns):>+9.3f}")
    for key, title in CLASSES:
        found = classes[key]
        if not found:
            continue
        worst = min(found, key=lambda check: float(check["slack"]))
        stages, depth, cell, wire = anatomy(worst)
        share = cell + wire
        print()
        print(f"{title}: worst path")
        print(f"  from {worst['startpoint']}")
        print(f"  to   {worst['endpoint']}")
        print(f"  slack {ns(float(worst['slack'])):+.3f} ns, {stages} stages, logic depth {depth}")
        if share > 0:
            print(f"  data path {ns(share):.3f} ns: cells {ns(cell):.3f} ns ({100 * cell / share:.0f}%),"
                  f" wires {ns(wire):.3f} ns ({100 * wire / share:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
