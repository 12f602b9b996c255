#!/usr/bin/env python3
# Release figures of the clk tree

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
HELD_CORNER = "slow_1p08V_125C"
SYNCHRONISER_MODULES = ["spi_registers", "host_receiver"]
NOTE = "Written by scripts/clock_tree_release.py (make clock-tree-release), do not edit by hand"


def fail(reason):
    print(f"clock_tree_release: FAIL, {reason}")
    sys.exit(1)


def read_figures(text, source):
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "clock_tree:" and words[1] in CORNERS:
            try:
                figures[words[1]] = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
            except ValueError:
                fail(f"cannot read the figures line '{line}' of {source}")
    missing = [corner for corner in CORNERS if corner not in figures]
    if missing:
        fail(f"{source} holds no figures line for {', '.join(missing)}")
    return figures


def read_latest(text, corner, source):
    pattern = rf"^Insertion delay at {corner} .*\n  clk .*\n    earliest \S+\n    latest   (\S+)$"
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{source} names no latest clk register at {corner}")
    return match.group(1)


def read_register_count(text, source):
    match = re.search(r"^Sinks\n  clk +(\d+)$", text, re.MULTILINE)
    if not match:
        fail(f"{source} gives no count of clk sinks")
    return int(match.group(1))


def read_memory_leads(text, source):
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.split()[:2] == ["Memory", "Corner"]]
    if len(starts) != 1:
        fail(f"{source} holds {len(starts)} memory tables, not one")
    leads = {}
    pin = None
    for line in lines[starts[0] + 2:]:
        if not line.strip():
            break
        pin_match = re.fullmatch(r"(\S+/[AB]_CLK)\s+RM_\S+", line)
        corner_match = re.fullmatch(r"\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+[-0-9.]+){3}", line)
        if pin_match:
            pin = pin_match.group(1)
            leads[pin] = {}
        elif corner_match and pin is not None and corner_match.group(1) in CORNERS:
            leads[pin][corner_match.group(1)] = float(corner_match.group(4))
        else:
            fail(f"cannot read the line '{line}' of the memory table in {source}")
    if not leads:
        fail(f"the memory table of {source} lists no memory")
    for pin, corners in leads.items():
        if sorted(corners) != sorted(CORNERS):
            fail(f"the memory table of {source} gives {pin} at {', '.join(corners)} only")
    return leads


def read_arrivals(path):
    arrivals = {corner: {} for corner in CORNERS}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    if not rows or rows[0][:3] != ["pin", "corner", "arrival_ns"]:
        fail(f"{path} does not begin with pin,corner,arrival_ns")
    for number, row in enumerate(rows[1:], 2):
        try:
            arrivals[row[1]][row[0]] = float(row[2])
        except (IndexError, KeyError, ValueError):
            fail(f"cannot read line {number} of {path}")
    return arrivals


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def find_synchronisers(rtl):
    top = strip_comments((rtl / "pipsissewa.sv").read_text())
    core = re.search(r"^\s*pattern_core\s+(\w+)\s*\(", top, re.MULTILINE)
    if not core:
        fail(f"no pattern_core instance in {rtl / 'pipsissewa.sv'}")
    core_text = strip_comments((rtl / "pattern_core.sv").read_text())
    synchronisers = []
    for module in SYNCHRONISER_MODULES:
        instance = re.search(rf"^\s*{module}\s+(\w+)\s*\(", core_text, re.MULTILINE)
        if not instance:
            fail(f"no {module} instance in {rtl / 'pattern_core.sv'}")
        prefix = f"{core.group(1)}.{instance.group(1)}"
        found = []
        for name, ports in re.findall(r"\bsync_2ff\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);",
                                      strip_comments((rtl / f"{module}.sv").read_text()), re.DOTALL):
            if re.search(r"\.clk\s*\(\s*clk\s*\)", ports):
                found.append(f"{prefix}.{name}")
        if not found:
            fail(f"{module} holds no synchroniser clocked by clk")
        synchronisers.extend(found)
    return synchronisers


def main():
    parser = argparse.ArgumentParser(description="Write a level's clk tree release figures into the reference")
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True, help="the release's sign-off run")
    parser.add_argument("--report-run", help="the run whose clock tree report is read, if not the release run")
    parser.add_argument("--report", type=Path, required=True, help="the release's clock tree report")
    parser.add_argument("--arrivals", type=Path, required=True,
                        help="register_arrivals.csv of the report run again on the release's database")
    parser.add_argument("--reference", type=Path, default=ROOT / "scripts" / "clock_tree_release.json")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--skew-limit", type=float, default=0.20)
    parser.add_argument("--first-stage-limit", type=float, default=0.10)
    parser.add_argument("--lead-limit", type=float, default=0.10)
    args = parser.parse_args()

    # Read the released report
    if not args.report.is_file():
        fail(f"no report at {args.report}")
    text = args.report.read_text()
    figures = read_figures(text, args.report)
    leads = read_memory_leads(text, args.report)
    count = read_register_count(text, args.report)
    print(f"clock_tree_release: {args.report}, {count} clk registers, {len(leads)} memories")

    # Check that the arrivals come from the same database
    # The report run again must give the released figures line for line.
    rerun = args.arrivals.parent / "report.txt"
    if not rerun.is_file():
        fail(f"no report beside {args.arrivals}")
    if read_figures(rerun.read_text(), rerun) != figures:
        fail(f"{rerun} gives other figures than {args.report}, so its arrivals are of another layout")
    arrivals = read_arrivals(args.arrivals)
    for corner in CORNERS:
        values = arrivals[corner].values()
        if len(values) != count:
            fail(f"{args.arrivals} lists {len(values)} registers at {corner}, the report {count}")
        if round(max(values) * 1000) != round(figures[corner]["insertion_max"] * 1000):
            fail(f"the latest arrival at {corner} in {args.arrivals} is {max(values):.3f} ns, "
                 f"the report's {figures[corner]['insertion_max']:.3f} ns")

    # Find the first stages of the SPI and host synchronisers
    synchronisers = find_synchronisers(args.rtl)
    patterns = [re.compile(re.escape(name) + r"\.first_stage(\[\d+\])?") for name in synchronisers]
    first_stages = {}
    for corner in CORNERS:
        for pin, arrival in arrivals[corner].items():
            register = re.sub(r"\$_\w+_$", "", pin.rsplit("/", 1)[0])
            if any(pattern.fullmatch(register) for pattern in patterns):
                first_stages.setdefault(register, {})[corner] = arrival
    for register, corners in first_stages.items():
        if sorted(corners) != sorted(CORNERS):
            fail(f"{register} has arrivals at {', '.join(corners)} only in {args.arrivals}")
    for name in synchronisers:
        stages = [register for register in first_stages if register.startswith(f"{name}.first_stage")]
        if not stages:
            fail(f"synchroniser {name} has no first stage in {args.arrivals}")
        print(f"clock_tree_release: {name}, first stages {len(stages)}")

    # Write the level's entry, keeping the others
    entry = {
        "release": args.release,
        "run": args.run,
        "report_run": args.report_run or args.run,
        "corner": HELD_CORNER,
        "limits": {"register_skew": args.skew_limit, "first_stage_delay": args.first_stage_limit,
                   "memory_lead": args.lead_limit},
        "register_skew": {corner: figures[corner]["skew"] for corner in CORNERS},
        "latest_register": {corner: {"arrival": figures[corner]["insertion_max"],
                                     "pin": read_latest(text, corner, args.report)} for corner in CORNERS},
        "synchronisers": synchronisers,
        "first_stages": {register: first_stages[register] for register in sorted(first_stages)},
        "memory_leads": leads,
    }
    document = {"note": NOTE, "levels": {}}
    if args.reference.is_file():
        document["levels"] = json.loads(args.reference.read_text()).get("levels", {})
    document["levels"][args.level] = entry
    document["levels"] = dict(sorted(document["levels"].items()))
    args.reference.write_text(json.dumps(document, indent=2) + "\n")
    print(f"clock_tree_release: wrote {args.level} of release {args.release} into {args.reference}")


if __name__ == "__main__":
    main()
