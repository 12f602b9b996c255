#!/usr/bin/env python3
# Worst timing paths of a sign-off run

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = ("setup", "hold")
STAGES = 3

NUMBER = r"-?\d+\.\d+"
DRIVER = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LOAD = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LABEL = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LABELS = re.compile(r"^(clock source latency|clock network delay \((propagated|ideal)\)|input external delay|"
                    r"output external delay|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|"
                    r"max_delay|min_delay|time borrowed from endpoint|time given to startpoint|"
                    r"clock gating (setup|hold) time|data check (setup|hold) time)$")
BORROW = re.compile(rf"^(\S.*?)\s+({NUMBER})$")


class ReportError(Exception):
    pass


def progress(message):
    print(f"worst_paths: {message}", file=sys.stderr)


# Cut a report into paths, each a list of (line number, text)
def split_paths(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    paths = []
    for number, text in enumerate(lines, start=1):
        if text.startswith("Startpoint: "):
            paths.append([])
        if paths:
            paths[-1].append((number, text))
        elif text.strip():
            raise ReportError(f"{path}:{number}: text before the first path: {text.strip()}")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def parse_path(path, lines):
    where = f"{path}:{lines[0][0]}"
    head = {}
    position = 0

    # Read the header up to the column titles
    while position < len(lines) and not lines[position][1].startswith("Fanout"):
        number, text = lines[position]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", text)
        if match:
            head[match.group(1)] = match.group(2)
        elif text.strip() and not text.startswith(" "):
            raise ReportError(f"{path}:{number}: cannot read the header line {text.strip()}")
        position += 1
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in head:
            raise ReportError(f"{where}: the path has no {key}")
    if position == len(lines):
        raise ReportError(f"{where}: the path has no table")

    # Read the launch and capture sections of the table
    sections = [[], []]
    section = 0
    totals = {}
    slack = None
    borrowing = False
    for number, text in lines[position + 1:]:
        if borrowing:
            if text.strip() and not text.startswith("-") and not BORROW.match(text):
                raise ReportError(f"{path}:{number}: cannot read the time borrowing line {text.strip()}")
            continue
        if not text.strip() or set(text.strip()) == {"-"}:
            continue
        if text.startswith("Time Borrowing Information"):
            borrowing = True
            continue
        if slack is not None:
            raise ReportError(f"{path}:{number}: text after the slack: {text.strip()}")
        match = DRIVER.match(text)
        if match:
            sections[section].append(("pin", float(match.group(4)), float(match.group(5)), match.group(7), match.group(8), True))
            continue
        match = LOAD.match(text)
        if match:
            sections[section].append(("pin", float(match.group(2)), float(match.group(3)), match.group(5), match.group(6), False))
            continue
        match = TOTAL.match(text)
        if match:
            if match.group(2) not in totals:
                totals[match.group(2)] = float(match.group(1))
            if match.group(2) == "data arrival time":
                section = 1
            continue
        match = SLACK.match(text)
        if match:
            slack = float(match.group(1))
            continue
        match = LABEL.match(text)
        if match and (EDGE.match(match.group(4)) or LABELS.match(match.group(4))):
            sections[section].append(("label", float(match.group(1)), float(match.group(2)), match.group(4), None, False))
            continue
        raise ReportError(f"{path}:{number}: cannot read the line {text.strip()}")
    if slack is None or len(totals) != 2:
        raise ReportError(f"{where}: the path ends before its slack")
    if abs(totals["data required time"] - totals["data arrival time"] - slack) > 2e-4 and head["Path Type"] == "max":
        raise ReportError(f"{where}: required less arrival is not the slack")
    if abs(totals["data arrival time"] - totals["data required time"] - slack) > 2e-4 and head["Path Type"] == "min":
        raise ReportError(f"{where}: arrival less required is not the slack")
    launch, capture = sections
    return {
        "startpoint": head["Startpoint"],
        "endpoint": head["Endpoint"],
        "group": head.get("Path Group", ""),
        "slack": slack,
        **launch_side(where, head["Startpoint"], launch),
        **capture_side(capture),
    }


def edge_time(entries):
    for kind, delay, time, text, _, _ in entries:
        if kind == "label" and EDGE.match(text):
            return time, EDGE.match(text).group(1)
    return None, None


# Launch clock insertion and the data path's stages
def launch_side(where, startpoint, entries):
    edge, clock = edge_time(entries)
    network = next((delay for kind, delay, _, text, _, _ in entries if kind == "label" and text.startswith("clock network delay")), None)
    external = next((delay for kind, delay, _, text, _, _ in entries if kind == "label" and text == "input external delay"), None)
    pins = [entry for entry in entries if entry[0] == "pin"]

    # The data path starts after the startpoint's own clock pin, or at its port
    clock_pin = next((index for index, entry in enumerate(pins) if "/" in entry[3] and entry[3].rsplit("/", 1)[0] == startpoint), None)
    if clock_pin is not None:
        insertion = pins[clock_pin][2] - (edge or 0.0)
        launch = f"{clock} {insertion:.3f}" if clock else f"{insertion:.3f}"
        data = pins[clock_pin + 1:]
        start_time = pins[clock_pin][2]
    else:
        port = next((index for index, entry in enumerate(pins) if entry[3] == startpoint), None)
        if port is None:
            raise ReportError(f"{where}: no pin of the startpoint {startpoint} in the launch section")
        parts = []
        if clock:
            parts.append(f"{clock} {network if network is not None else pins[port][2] - edge:.3f}")
        if external is not None:
            parts.append(f"input delay {external:.3f}")
        launch = ", ".join(parts) or "none"
        data = pins[port:]
        start_time = pins[port][2] - pins[port][1]
    if not data:
        raise ReportError(f"{where}: the launch section has no data path")
    stages = sorted(data, key=lambda entry: -entry[1])[:STAGES]
    return {
        "launch": launch,
        "data_ns": data[-1][2] - start_time,
        "data_stages": len([entry for entry in data if entry[5] and entry[4] not in ("in", "out")]),
        "stages": [stage_text(entry) for entry in stages],
    }


def stage_text(entry):
    _, delay, _, pin, cell, driver = entry
    if cell in ("in", "out"):
        return f"{delay:.3f} port {pin}"
    if driver:
        return f"{delay:.3f} {pin} ({cell})"
    return f"{delay:.3f} wire to {pin}"


# Capture clock insertion, at the endpoint's clock pin or the forwarded clock's port
def capture_side(entries):
    edge, clock = edge_time(entries)
    network = next((delay for kind, delay, _, text, _, _ in entries if kind == "label" and text.startswith("clock network delay")), None)
    bound = next((f"{text} {delay:.3f}" for kind, delay, _, text, _, _ in entries if kind == "label" and text in ("max_delay", "min_delay")), None)
    pins = [entry for entry in entries if entry[0] == "pin"]
    if clock is None:
        capture = bound or "none"
    elif pins:
        capture = f"{clock} {pins[-1][2] - edge:.3f}"
    else:
        capture = f"{clock} {network or 0.0:.3f}"
    return {"capture": capture}


def worst(path, side):
    paths = [parse_path(path, lines) for lines in split_paths(path)]
    chosen = min(paths, key=lambda entry: entry["slack"])
    progress(f"{path}: {len(paths)} paths, worst {side} slack {chosen['slack']:+.4f} ns")
    return chosen


def recorded_slacks(folder):
    path = folder / "report.json"
    if not path.is_file():
        progress(f"{path} not found, so the slacks are not compared with the run's figures")
        return None
    try:
        return json.loads(path.read_text()).get("figures", {})
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def render(results):
    lines = []
    for mode in MODES:
        lines += [f".. list-table:: Worst paths, {mode}", "   :header-rows: 1", ""]
        header = ["Corner", "Check", "Slack (ns)", "Startpoint", "Endpoint", "Launch clock (ns)", "Capture clock (ns)",
                  "Data path (ns)", "Largest stages (ns)"]
        rows = [header]
        for corner in CORNERS:
            for side in CHECKS:
                entry = results[mode, corner, side]
                rows.append([corner, side, f"{entry['slack']:+.3f}", entry["startpoint"], entry["endpoint"], entry["launch"],
                             entry["capture"], f"{entry['data_ns']:.3f} in {entry['data_stages']} cells",
                             "; ".join(entry["stages"])])
        for row in rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {value}" for value in row[1:]]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold path of every mode and corner of a sign-off run.")
    parser.add_argument("run", nargs="?", default="build/signoff/pipsissewa", help="the run folder")
    arguments = parser.parse_args()
    folder = Path(arguments.run)
    try:
        figures = recorded_slacks(folder)
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                for side in CHECKS:
                    report = folder / "timing" / mode / corner / f"{side}.rpt"
                    if not report.is_file():
                        raise ReportError(f"missing report {report}")
                    entry = worst(report, side)

                    # The report's worst path must be the run's recorded worst slack
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if figures is not None:
                        if key not in figures:
                            raise ReportError(f"report.json has no figure {key}")
                        if abs(figures[key] - entry["slack"]) > 6e-4:
                            raise ReportError(f"{report}: worst slack {entry['slack']:.4f} ns, report.json gives {figures[key]:.4f} ns")
                    results[mode, corner, side] = entry
    except ReportError as error:
        print(f"worst_paths: error: {error}", file=sys.stderr)
        return 1
    print(render(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
