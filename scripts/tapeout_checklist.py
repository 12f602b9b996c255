#!/usr/bin/env python3
# Tapeout checklist

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHEET = "doc/tapeout_checklist.rst"
PIN_LIST = "doc/pin_list.rst"
LAYOUT_DIR = "build/layout"
SIGNOFF_DIR = "build/signoff/pipsissewa"
SIGNOFF_CONFIG = "signoff/pipsissewa.toml"
BASE_DIR = "build/base"
MASK_CHECK_DIR = "build/mask_checks"

# Files of the patch stage, which writes the chip's DEF and netlist from the
# routed database of the base release
PATCH_OUTPUTS = ("patch.odb", "final.def", "final.v")

# Targets and exit criteria of the specification
CLOCK_PERIOD_NS = 8.5
SETUP_UNCERTAINTY_NS = 0.25
HOLD_UNCERTAINTY_NS = 0.05
HOST_PERIOD_NS = 10.0
HOST_INPUT_MAX_NS = 4.5
HOST_INPUT_MIN_NS = 0.8
DAC_PERIOD_NS = 17.0
DAC_SETUP_NS = 7.5
DAC_HOLD_NS = 0.0
BOARD_LOAD_PF = 10.0
SPI_PERIOD_NS = 50.0
SPI_BUDGET_NS = 20.0
TEST_PERIOD_NS = 40.0
UTILIZATION_PCT = 52.0
IR_DROP_PCT = 2.0
IR_SCALE = 1.25
CURRENT_SHARE_PCT = 70.0
DECAP_PCT = 4.0
SPARE_PCT = 1.5
SPARE_REACH_UM = 150.0
SIZE_CELLS = 31000
# The specification gives the size only as "about", so the sheet states the
# band it judges by.
SIZE_BAND_PCT = 10.0
SHOT_RATE_MSPS = 58.8
MODES = ("func", "shift", "capture")
TEST_MODES = ("shift", "capture")
FILL_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# Kit cells and instance names of the scan and gating check
FLOP_CELL = re.compile(r"^sg13g2_s?df")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf")
LOCKUP_CELL = re.compile(r"^sg13g2_dll")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp")
SPARE_PREFIX = "spare_"


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def progress(text):
    print(f"tapeout_checklist: {text}", flush=True)


def local(path):
    path = os.path.normpath(path)
    if os.path.isabs(path):
        path = os.path.relpath(path, ROOT)
    return path


def moved(path, recorded_dir, given_dir):
    """A path that a run recorded in one of its folders, as found in the folder given"""
    path = local(path)
    if path == recorded_dir or path.startswith(recorded_dir + os.sep):
        return local(os.path.join(given_dir, os.path.relpath(path, recorded_dir)))
    return path


def ns(value):
    return f"{value:+.3f} ns"


class Report:
    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        need(os.path.isfile(self.path), f"no sign-off report at {self.path}")
        try:
            with open(self.path) as stream:
                self.data = json.load(stream)
        except json.JSONDecodeError as error:
            raise Missing(f"{self.path} is not JSON ({error})")
        for key in ("verdict", "checks", "inputs"):
            need(key in self.data, f"{self.path} has no '{key}'")

    def check(self, name):
        need(name in self.data["checks"], f"{self.path} has no check '{name}'")
        return self.data["checks"][name]

    def status(self, name):
        status = self.check(name).get("status")
        need(status is not None, f"check '{name}' of {self.path} has no status")
        return status

    def figure(self, check, name):
        figures = self.check(check).get("figures", {})
        need(name in figures and figures[name].get("value") is not None,
             f"check '{check}' of {self.path} has no figure '{name}'")
        return figures[name]["value"]

    def figures(self, check):
        return self.check(check).get("figures", {})

    def items(self, check):
        return self.check(check).get("items", [])

    def item(self, check, name):
        for entry in self.items(check):
            if entry.get("name") == name:
                return entry
        raise Missing(f"check '{check}' of {self.path} has no item '{name}'")

    def item_match(self, check, name, pattern):
        text = self.item(check, name).get("text", "")
        match = re.search(pattern, text)
        need(match, f"unparsed item '{name}' of check '{check}' in {self.path}: {text}")
        return match

    def notes(self, check):
        return self.check(check).get("notes", [])

    def input_path(self, ending):
        paths = [path for path in self.data["inputs"] if path.endswith(ending)]
        need(paths, f"{self.path} names no input ending in {ending}")
        return paths


class Log:
    def __init__(self, path):
        need(os.path.isfile(path), f"no log at {path}")
        self.path = path
        self.time = os.path.getmtime(path)
        with open(path, errors="replace") as stream:
            self.lines = stream.read().splitlines()

    def matches(self, key, pattern):
        lines = [line for line in self.lines if key in line]
        need(lines, f"no line with '{key}' in {self.path}")
        found = []
        for line in lines:
            match = re.search(pattern, line)
            need(match, f"unparsed line in {self.path}: {line.strip()}")
            found.append(match)
        return found

    def match(self, key, pattern):
        return self.matches(key, pattern)[0]

    def passed(self, name):
        verdicts = [match for line in self.lines
                    for match in [re.match(rf"^{name}: (PASS|FAIL|pass|fail)([:,].*)?\s*$", line)] if match]
        need(verdicts, f"{self.path} has no PASS or FAIL line of {name}")
        return verdicts[-1].group(1).upper() == "PASS"


class Timing:
    """Constraints and port slacks as the sign-off's timer read them"""

    def __init__(self, folder, mode, corner):
        self.path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        need(os.path.isfile(self.path), f"no timing table at {self.path}")
        self.rows = []
        with open(self.path) as stream:
            for line in stream:
                if line.startswith("sdc\t") or line.startswith("slack\t"):
                    self.rows.append(line.rstrip("\n").split("\t"))

    def constraint(self, command):
        return [row[2:] for row in self.rows if row[0] == "sdc" and row[1] == command]

    def period(self, clock):
        for fields in self.constraint("create_clock"):
            if fields[:2] == ["-name", clock] and "-period" in fields:
                return float(fields[fields.index("-period") + 1])
        raise Missing(f"{self.path} creates no clock {clock}")

    def uncertainty(self, kind):
        values = {float(fields[1]) for fields in self.constraint("set_clock_uncertainty") if fields[0] == f"-{kind}"}
        need(values, f"{self.path} sets no {kind} uncertainty")
        return values

    def late_derate(self):
        values = [float(fields[1]) for fields in self.constraint("set_timing_derate") if fields[0] == "-late"]
        need(values, f"{self.path} sets no late derate")
        return min(values)

    def port_delay(self, command, port, bound):
        for fields in self.constraint(command):
            if f"ports:{port}" in fields and f"-{bound}" in fields:
                return float(fields[0]), fields[fields.index("-clock") + 1].replace("clocks:", "")
        raise Missing(f"{self.path} has no {command} -{bound} on {port}")

    def load_pf(self, port):
        for fields in self.constraint("set_load"):
            if fields[-1] == f"ports:{port}":
                return float(fields[-2]) / 1000.0
        raise Missing(f"{self.path} has no set_load on {port}")

    def port_slack(self, kind, port):
        values = [float(row[4]) for row in self.rows if row[0] == "slack" and row[2] == kind and row[5] == port]
        need(values, f"{self.path} has no {kind} slack at {port}")
        return min(values)


# Sheet rows
rows = []


def add(item, required, measured, met):
    rows.append((item, required, measured, met))


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_commit(report, commit):
    """Hold the run's source inputs to the named commit"""
    try:
        full = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", f"{commit}^{{commit}}"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Missing(f"commit {commit} is not in the repository")
    differ = []
    compared = 0
    for path, digest in sorted(report.data["inputs"].items()):
        shown = subprocess.run(["git", "-C", ROOT, "show", f"{full}:{path}"], capture_output=True)
        if shown.returncode != 0:
            if not path.startswith("build/"):
                differ.append(f"{path} (not in the commit)")
            continue
        compared += 1
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            differ.append(path)
    need(not differ, f"the run's inputs differ from commit {commit}: {', '.join(differ)}")
    need(compared > 0, f"no input of {report.path} is a file of commit {commit}")
    progress(f"{compared} source inputs of the run equal those of commit {full[:12]}")
    return full


def committed_config(full_commit):
    """The sign-off configuration at the run's commit, with its frozen section"""
    shown = subprocess.run(["git", "-C", ROOT, "show", f"{full_commit}:{SIGNOFF_CONFIG}"], capture_output=True)
    need(shown.returncode == 0, f"{SIGNOFF_CONFIG} is not in commit {full_commit[:12]}")
    try:
        config = tomllib.loads(shown.stdout.decode())
    except (UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{SIGNOFF_CONFIG} of commit {full_commit[:12]} is not TOML ({error})")
    frozen = config.get("frozen", {})
    for key in ("start", "keep", "layers"):
        need(frozen.get(key), f"{SIGNOFF_CONFIG} of commit {full_commit[:12]} has no frozen {key}")
    return config


def sign_off_databases(report, layout_dir, frozen_start):
    """The sign-off's layout inputs and the files they were made from"""
    # The frozen check's start is the base release, not the chip signed off
    databases = {local(path) for path in report.data["inputs"]
                 if path.endswith((".gds", ".odb", ".def")) and local(path) != local(frozen_start)}
    sources = set()
    export = Log(os.path.join(layout_dir, "export.log"))
    written = export.match("export: wrote", r"export: wrote (\S+)").group(1)
    if local(written) in databases:
        sources.add(local(export.match("[INFO ODB-0127]", r"Reading DEF file: (\S+)").group(1)))
    finish = Log(os.path.join(layout_dir, "finish.log"))
    written = finish.match("finish: wrote", r"finish: wrote (\S+)").group(1)
    if local(written) in databases:
        source = finish.match("finish: read", r"finish: read ([^\s,]+)").group(1)
        if os.sep not in source:
            source = os.path.join(os.path.dirname(written), source)
        sources.add(local(source))
    need(sources, f"neither {export.path} nor {finish.path} wrote a database that {report.path} names")

    # Take the DEF that export and finish read as the patch stage's
    patch = Log(os.path.join(layout_dir, "patch.log"))
    patch.match("patch: done", r"^patch: done$")
    patch_def = local(os.path.join(LAYOUT_DIR, "final.def"))
    others = sorted(source for source in sources if source != patch_def)
    need(not others,
         f"the signed-off layout was made from {', '.join(others)}, not from {patch_def} of the patch stage")
    databases |= sources
    databases |= {local(os.path.join(LAYOUT_DIR, name)) for name in PATCH_OUTPUTS}
    return databases, [patch, export, finish]


def database_note(path, databases):
    if local(path) in databases:
        return f"read from {local(path)}", True
    return f"read from {local(path)}, which is not the signed-off database", False


def rtl_points(report, signoff_dir):
    """How the RTL check settled its compare points: proved, and compared in random runs"""
    proved = total = 0
    for entry in report.items("rtl"):
        if "proved equal" in entry.get("text", ""):
            match = report.item_match("rtl", entry.get("name"), r"^(\d+) of (\d+) .* proved equal to the RTL$")
            proved += int(match.group(1))
            total += int(match.group(2))
    need(total > 0, f"check 'rtl' of {report.path} gives no proved compare points")
    partial = [re.search(r"not a full proof: (\d+) of (\d+) compare points rest on (\d+) random cycles", text)
               for text in report.notes("rtl")]
    partial = [match for match in partial if match]
    if not partial:
        need(proved == total, f"check 'rtl' of {report.path} proves {proved} of {total} compare points, and no note"
             " says how the others were compared")
        return f"rtl proved all {total:,} compare points"
    undecided, noted_total, noted_cycles = (int(value) for value in partial[0].groups())
    need(noted_total == total and undecided == total - proved,
         f"check 'rtl' of {report.path} proves {proved} of {total} compare points, but its note leaves {undecided}"
         f" of {noted_total} to random cycles")
    random_runs = report.item_match("rtl", "random", r"^(\d+) differences from the RTL in (\d+) random runs"
                                    r" of (\d+) cycles$")
    differences, runs, cycles = (int(value) for value in random_runs.groups())
    need(cycles == noted_cycles, f"check 'rtl' of {report.path} notes {noted_cycles} random cycles but ran {cycles}")

    # Name the undecided registers from the check's own list
    points = os.path.join(signoff_dir, "rtl", "points.txt")
    need(os.path.isfile(points), f"no list of undecided compare points at {points}")
    registers = {}
    with open(points) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.match(r"^undecided registers (\S+)\.([^.\s\[]+)(\[\d+\])?$", line.strip())
            need(match, f"unparsed line in {points}: {line.strip()}")
            registers.setdefault(match.group(1), {}).setdefault(match.group(2), 0)
            registers[match.group(1)][match.group(2)] += 1
    bits = sum(sum(names.values()) for names in registers.values())
    need(bits == undecided, f"{points} lists {bits} register bits, the report {undecided} undecided compare points")
    where = "; ".join(f"{module} registers {', '.join(sorted(names)[:-1])} and {sorted(names)[-1]}"
                      if len(names) > 1 else f"{module} register {next(iter(names))}"
                      for module, names in sorted(registers.items()))
    return (f"rtl proved {proved:,} of {total:,} compare points and compared the other {undecided:,} ({where})"
            f" in {runs} random runs of {cycles:,} cycles, {differences} differences")


def main():
    parser = argparse.ArgumentParser(description="Write the tapeout checklist from a sign-off run and the own checks.")
    parser.add_argument("--run", required=True, help="run name, as in the table of runs")
    parser.add_argument("--commit", required=True, help="commit the run was made from")
    parser.add_argument("--release", required=True, help="release the run signs off, such as 1.1")
    parser.add_argument("--signoff-dir", default=SIGNOFF_DIR)
    parser.add_argument("--layout-dir", default=LAYOUT_DIR)
    parser.add_argument("--checks-dir", default=None, help="own checks' logs (default LAYOUT_DIR/own_checks)")
    parser.add_argument("--base-dir", default=BASE_DIR, help="folder of the log of check-base")
    parser.add_argument("--mask-checks-dir", default=MASK_CHECK_DIR, help="logs of base-layers and antenna-deck")
    parser.add_argument("--pin-list", default=PIN_LIST, help="pin list delivered with the GDS")
    parser.add_argument("--out", default=SHEET)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    checks_dir = arguments.checks_dir or os.path.join(arguments.layout_dir, "own_checks")

    try:
        write_sheet(arguments, checks_dir)
    except Missing as error:
        progress(str(error))
        progress("FAIL")
        return 1
    return 0


def write_sheet(arguments, checks_dir):
    # Read the run and hold it to its commit
    progress(f"reading {arguments.signoff_dir}/report.json")
    report = Report(arguments.signoff_dir)
    full_commit = check_commit(report, arguments.commit)
    frozen = committed_config(full_commit)["frozen"]
    databases, flow_logs = sign_off_databases(report, arguments.layout_dir, frozen["start"])
    progress(f"signed-off databases: {', '.join(sorted(databases))}")

    # Hold the logs to the run: the flow's come before its report, the checks' after it
    report_time = os.path.getmtime(report.path)
    for log in flow_logs:
        need(log.time <= report_time, f"{log.path} is newer than {report.path}, so the layout has changed since the run")

    # Compare the run's layout inputs with the files in the layout folder now
    changed = []
    not_kept = []
    for path, digest in sorted(report.data["inputs"].items()):
        if not local(path).startswith(LAYOUT_DIR + os.sep):
            continue
        found = moved(path, LAYOUT_DIR, arguments.layout_dir)
        if not os.path.isfile(found):
            not_kept.append(local(path))
        elif file_digest(found) != digest:
            changed.append((local(path), os.path.getmtime(found)))
    for path, _ in changed:
        progress(f"{path} has changed since the run")
    for path in not_kept:
        progress(f"{path} of the run was not kept, so it is not compared")

    def after_run(log):
        need(log.time >= report_time, f"{log.path} is older than {report.path}, so it belongs to an earlier run")
        for path, time in changed:
            need(log.time < time, f"{log.path} was written after {path} changed, so it may not measure the run's layout")
        return log

    corners = sorted({match.group(1) for name in report.figures("slack")
                      for match in [re.match(r"^setup_slack_func_(.+)_ns$", name)] if match},
                     key=lambda corner: (not corner.startswith("slow"), corner.startswith("fast"), corner))
    slow = [corner for corner in corners if corner.startswith("slow")]
    fast = [corner for corner in corners if corner.startswith("fast")]
    need(slow and fast, f"{report.path} has no slow and fast corner among {corners}")
    slow, fast = slow[0], fast[0]
    timing = {mode: Timing(arguments.signoff_dir, mode, slow) for mode in MODES}

    def slack(kind, mode, corner):
        return report.figure("slack", f"{kind}_slack_{mode}_{corner}_ns")

    # Sign-off verdict on the merged chip GDS
    progress("sign-off verdict and GDS")
    statuses = {name: report.status(name) for name in report.data["checks"]}
    passed = sum(1 for status in statuses.values() if status == "pass")
    failed = sorted(name for name, status in statuses.items() if status not in ("pass", "n/a"))
    verdict = report.data["verdict"]
    gds = report.input_path(".gds")[0]
    need(local(gds).startswith(LAYOUT_DIR + os.sep), f"the run's GDS {gds} is outside {LAYOUT_DIR}")
    patch, _, finish = flow_logs
    written = [match.group(1) for match in finish.matches("finish: wrote", r"finish: wrote ([^\s,]+)")]
    streams = [name for name in written if name.endswith(".gds")]
    need(streams, f"no GDS written in {finish.path}")
    wrote = streams[0]
    merged = [match.group(1) for match in finish.matches("finish: merged", r"finish: merged (\S+)\.gds")]
    filled = {match.group(1) for line in finish.lines for match in re.finditer(r"(\w+): \d+ fill squares", line)}
    parts = []
    lacking = []
    pads = [name for name in merged if "_io" in name]
    memories = [name for name in merged if name.startswith("RM_")]
    (parts if pads else lacking).append("pads")
    (parts if memories else lacking).append(f"{len(memories)} SRAM types" if memories else "SRAMs")
    seal = any("seal ring added" in line for line in finish.lines)
    (parts if seal else lacking).append("seal ring")
    unfilled = [layer for layer in FILL_LAYERS if layer not in filled]
    (lacking if unfilled else parts).append(f"fill on {len(FILL_LAYERS) - len(unfilled)} layers")
    same_gds = local(wrote) == local(gds)
    measured = f"SIGNOFF {verdict}, {passed} checks pass"
    if failed:
        measured += f" and {', '.join(failed)} {'fails' if len(failed) == 1 else 'fail'}"
    measured += f"; {local(gds)} with {', '.join(parts)} merged"
    if lacking:
        measured += f", without {', '.join(lacking)}"
    if not same_gds:
        measured += f", but the merge wrote {local(wrote)}"
    add("Sign-off", "SIGNOFF PASS on the chip GDS with pads, seal ring, SRAMs and fill merged", measured,
        verdict == "PASS" and not failed and not lacking and same_gds)

    # Frozen parts of the base
    progress("metal-only change")
    start = local(frozen["start"])
    frozen_items = list(frozen["keep"]) + [f"layer/{layer}" for layer in frozen["layers"]]
    changes = {}
    for name in frozen_items:
        count = int(report.item_match("frozen", name, r"^(\d+) changes?$").group(1))
        changes[name] = (count, report.item("frozen", name).get("status"))
    cells = {kind: report.figure("frozen", f"cells_{kind}") for kind in ("added", "removed", "resized", "moved")}
    rerouted = report.figure("frozen", "nets_rerouted")
    frozen_status = report.status("frozen")
    changed_parts = [f"{name} ({count} changes, {status})" for name, (count, status) in changes.items()
                     if count or status != "pass"]
    kept = ", ".join(frozen["keep"])
    layers = ", ".join(frozen["layers"])
    measured = f"frozen {frozen_status} against {start}: "
    if changed_parts:
        measured += f"changed {', '.join(changed_parts)}"
    else:
        measured += f"0 changes to {kept} and the layers {layers}"
    measured += (f"; cells {cells['added']} added, {cells['removed']} removed, {cells['resized']} resized,"
                 f" {cells['moved']} moved; {rerouted} nets rerouted")
    add("Metal-only change", f"no change to {kept} or {layers}; no cell added, removed, resized or moved",
        measured, frozen_status == "pass" and not changed_parts and not any(cells.values()))

    # Base release, rebuilt from its commit
    base_layout = os.path.dirname(start)
    base_check = after_run(Log(os.path.join(arguments.base_dir, "check.log")))
    verdicts = base_check.matches("check-base: ", r"^check-base: the (final|rebuilt) DEF (equals|differs from)"
                                  r" release ([\d.]+)'s$")
    hashes = base_check.matches("final.def: ", r"^final\.def: (OK|FAILED)$")
    base_release = verdicts[-1].group(3)
    equal = verdicts[-1].group(2) == "equals" and all(match.group(1) == "OK" for match in hashes)
    measured = (f"the final DEF rebuilt in {base_layout} {'equals' if equal else 'differs from'} release"
                f" {base_release}'s, by its SHA-256")
    add("Base", f"release {base_release} rebuilt from its commit, with the final DEF it signed off", measured, equal)

    # Layers below Metal1, against the base's GDS
    base_layers = after_run(Log(os.path.join(arguments.mask_checks_dir, "base_layers.log")))
    reads = base_layers.matches("compare_base_layers: reading", r"^compare_base_layers: reading (\S+)$")
    need(len(reads) == 2, f"{base_layers.path} reads {len(reads)} GDS files, not 2")
    base_gds, new_gds = (local(match.group(1)) for match in reads)
    tops = base_layers.match("compare_base_layers: top cell", r"top cell (\S+) / (\S+)$")
    boxes = base_layers.match("compare_base_layers: die box", r"die box (\S+) / (\S+)$")
    named = base_layers.match("compare_base_layers: layers compared:", r"layers compared: (.+)$").group(1).split(", ")
    xor_count = int(base_layers.match("compare_base_layers: XOR of", r"XOR of (\d+) layers").group(1))
    table = []
    for line in base_layers.lines:
        if not re.match(r"^  \S", line) or line.split()[:2] == ["layer", "GDS"]:
            continue
        match = re.match(r"^  (\S+)\s+\d+/\d+\s+\d+\s+\d+\s+(\d+)\s+[\d.]+\s+(\d+)\s+(same|DIFFERENT)$", line)
        need(match, f"unparsed line in {base_layers.path}: {line.strip()}")
        table.append((match.group(1), int(match.group(2)) + int(match.group(3)), match.group(4)))
    need(len(table) == xor_count == len(named),
         f"{base_layers.path} names {len(named)} layers, XORs {xor_count} and lists {len(table)}")
    differences = sum(count for _, count, _ in table)
    different = [name for name, count, result in table if count or result != "same"]
    same_frame = tops.group(1) == tops.group(2) and boxes.group(1) == boxes.group(2)
    layers_passed = base_layers.passed("compare_base_layers")
    measured = (f"{'PASS' if layers_passed else 'FAIL'}, {xor_count} layers compared, {differences} differences"
                + (f" on {', '.join(different)}" if different else "")
                + ("" if same_frame else ", top cell or die box differ")
                + f"; {new_gds} against {base_gds}")
    expected_base = local(os.path.join(base_layout, "final.gds"))
    if new_gds != local(gds):
        measured += f", not the signed-off {local(gds)}"
    if base_gds != expected_base:
        measured += f", not the base's {expected_base}"
    add("Layers below Metal1", f"every layer below Metal1 equal to release {base_release}'s", measured,
        layers_passed and differences == 0 and not different and same_frame and new_gds == local(gds)
        and base_gds == expected_base)

    # Decap share
    progress("own checks")
    decap = after_run(Log(os.path.join(checks_dir, "decap.log")))
    read = decap.match("check_decap: reading", r"check_decap: reading (\S+)").group(1)
    share = float(decap.match("decap share", r"decap share\s+([\d.]+)%").group(1))
    cells = float(decap.match("standard cells", r"standard cells\s+([\d.]+) um2").group(1))
    decap_area = float(decap.match("decap (", r"\s([\d.]+) um2 in (\d+) cells").group(1))
    note, on_database = database_note(read, databases)
    add("Decap", f"at least {DECAP_PCT:g}% of the standard-cell area, on the signed-off database",
        f"{share:.2f}% ({decap_area:,.0f} of {cells:,.0f} um2), {note}",
        share >= DECAP_PCT and on_database and decap.passed("check_decap"))

    # Spare cells
    spares = after_run(Log(os.path.join(checks_dir, "spares.log")))
    read = spares.match("check_spares: reading", r"check_spares: reading (\S+)").group(1)
    spare_match = spares.match("spares (", r"\)\s+(\d+), ([\d.]+)% of instances")
    spare_share = float(spare_match.group(2))
    in_use = int(spares.match("spares in use", r"spares in use\s+(\d+)").group(1))
    groups = int(spares.match("cells each", r"groups\s+(\d+)").group(1))
    farthest = float(spares.match("farthest point", r"farthest point\s+([\d.]+) um").group(1))
    note, on_database = database_note(read, databases)
    add("Spare cells",
        f"{SPARE_PCT:g}% of instances, every point within {SPARE_REACH_UM:g} um of a group, on the signed-off database",
        f"{spare_share:.2f}% ({int(spare_match.group(1)):,} free cells, {in_use} in use left out), {groups} groups,"
        f" farthest point {farthest:g} um, {note}",
        spare_share >= SPARE_PCT and farthest <= SPARE_REACH_UM and on_database and spares.passed("check_spares"))

    # Fill density, rule by rule
    fill = after_run(Log(os.path.join(checks_dir, "fill.log")))
    read = fill.match("check_fill: reading", r"check_fill: reading (\S+)").group(1)
    boundary = fill.match("check_fill: chip area", r"chip area ([\d.]+) mm2 from the (.+?) boundary")
    margins = []
    layers = set()
    for line in fill.lines:
        if line.startswith("    "):
            match = re.match(r"^\s+(\S+)\s+(min|max) ([\d.]+)%, ([\d.]+)% (over the die|in window)", line)
            need(match, f"unparsed line in {fill.path}: {line.strip()}")
            rule, bound, limit, value = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            margins.append((value - limit if bound == "min" else limit - value, rule, bound, limit, value))
        elif line.startswith("  "):
            match = re.match(r"^\s+(\w+)\s+die ([\d.]+)%", line)
            need(match, f"unparsed line in {fill.path}: {line.strip()}")
            layers.add(match.group(1))
    need(margins, f"no density rule in {fill.path}")
    unmeasured = [layer for layer in FILL_LAYERS if layer not in layers]
    broken = [entry for entry in margins if entry[0] < 0]
    margins.sort()
    tightest = " and ".join(f"{rule} at {value:g}% ({bound} {limit:g}%)" for _, rule, bound, limit, value in margins[:2])
    note, on_database = database_note(read, databases)
    measured = f"{len(margins) - len(broken)} of {len(margins)} rules met, closest {tightest}; {note}"
    if unmeasured:
        measured += f"; not measured: {', '.join(unmeasured)}"
    if "seal ring" not in boundary.group(2):
        measured += f"; chip area taken from the {boundary.group(2)} boundary"
    add("Fill density", "the kit's density rules, on the chip GDS", measured,
        not broken and not unmeasured and on_database and fill.passed("check_fill"))

    # IR drop and current density at 1.25 times the workload's power
    grid = after_run(Log(os.path.join(checks_dir, "power_grid.log")))
    read = grid.match("check_power_grid: reading", r"check_power_grid: reading (\S+)").group(1)
    ir_dir = grid.match("check_power_grid: files for", r"files for .* in (\S+)").group(1)
    drops = {}
    currents = {}
    rail = None
    section = None
    for line in grid.lines:
        heading = re.match(r"^check_power_grid: (\w+) (at [\d.]+ V, drop|current density)", line)
        if heading:
            rail, section = heading.group(1), heading.group(2)
            continue
        if line.strip().startswith("worst drop"):
            match = re.search(r"worst drop\s+[\d.]+ mV, ([\d.]+) mV at ([\d.]+)x \(([\d.]+)%\)", line)
            need(match and rail, f"unparsed line in {grid.path}: {line.strip()}")
            need(float(match.group(2)) == IR_SCALE, f"{grid.path} scales the drop by {match.group(2)}, not {IR_SCALE}")
            drops[rail] = (float(match.group(3)), float(match.group(1)))
        elif section == "current density" and re.match(r"^\s+\w+ worst", line):
            match = re.search(r"^\s+(\w+) worst .*\(([\d.]+)% of the LEF limit\)", line)
            need(match, f"unparsed line in {grid.path}: {line.strip()}")
            currents.setdefault(rail, []).append((float(match.group(2)), match.group(1)))
    need(drops and currents, f"no drop or current figures in {grid.path}")
    need(set(drops) == set(currents), f"{grid.path} gives drops for {sorted(drops)} and currents for {sorted(currents)}")
    power = report.figure("power", "power_mw")
    workload = report.item_match("power", "total", r"on the run (\S+)").group(1).rstrip(",")
    note, on_database = database_note(read, databases)
    same_run = moved(ir_dir, SIGNOFF_DIR, arguments.signoff_dir) == local(os.path.join(arguments.signoff_dir, "ir"))
    if not same_run:
        note += f", with currents from {local(ir_dir)}, not from this run"
    basis = f"at {IR_SCALE:g} times the {power:.2f} mW of bench run {workload}"
    worst_drop = max(value for value, _ in drops.values())
    add("Static IR drop", f"at most {IR_DROP_PCT:g}% per rail at {IR_SCALE:g} times peak power",
        ", ".join(f"{name} {value:.2f}% ({millivolts:.2f} mV)" for name, (value, millivolts) in sorted(drops.items()))
        + f" {basis}; {note}",
        worst_drop <= IR_DROP_PCT and on_database and same_run and grid.passed("check_power_grid"))
    worst = {name: max(values) for name, values in currents.items()}
    add("Supply current density", f"under {CURRENT_SHARE_PCT:g}% of the LEF's DC limit at {IR_SCALE:g} times peak power",
        ", ".join(f"{name} {share:.1f}% on {layer}" for name, (share, layer) in sorted(worst.items()))
        + f" {basis}; {note}",
        max(share for share, _ in worst.values()) < CURRENT_SHARE_PCT and on_database and same_run
        and grid.passed("check_power_grid"))

    # Deliverables
    progress("deliverables")
    same = local(gds) not in not_kept and local(gds) not in [path for path, _ in changed]
    add("GDS", "the signed-off chip GDS",
        f"{local(gds)}, " + ("the file the run signed off" if same else "not the file the run signed off"), same)
    netlist = os.path.join(arguments.signoff_dir, "layout", "final.v")
    need(os.path.isfile(netlist), f"no netlist of the signed-off database at {netlist}")
    proofs = [name for name in ("equiv", "rtl") if report.status(name) == "pass"]
    measured = (f"{local(netlist)}, passing {' and '.join(proofs) or 'no'} equivalence checks; "
                f"{rtl_points(report, arguments.signoff_dir)}")
    add("Netlist", "the routed netlist, proved equal to the RTL", measured, proofs == ["equiv", "rtl"])
    constraints = sorted(report.input_path(".sdc"))
    edited = [path for path in constraints if not os.path.isfile(path)
              or file_digest(path) != report.data["inputs"][path]]
    add("Constraints", "the SDC of every mode, as signed off",
        f"{', '.join(constraints)} at the commit"
        + (f"; the work tree's {', '.join(edited)} has changed since" if edited else ""), True)

    def committed(path):
        return subprocess.run(["git", "-C", ROOT, "cat-file", "-e", f"{full_commit}:{path}"],
                              capture_output=True).returncode == 0

    pin_list = local(arguments.pin_list)
    if committed(pin_list):
        add("Pin list", "pad names, pads and positions", pin_list, True)
    else:
        where = "in the work tree only" if os.path.isfile(pin_list) else "nowhere"
        add("Pin list", "pad names, pads and positions", f"{pin_list} is not in the commit ({where})", False)
    final_sheet = local(arguments.out) == SHEET
    add("This sheet", f"{SHEET}, from the run",
        "this page" if final_sheet else f"draft at {local(arguments.out)}; {SHEET} not written", final_sheet)

    # Core clock, hold and margins
    progress("timing")
    func = timing["func"]
    period = func.period("clk")
    derate = func.late_derate()
    setup = slack("setup", "func", slow)
    add("Core clock", f"{CLOCK_PERIOD_NS:g} ns, setup met at the slow corner with OCV",
        f"{period:g} ns, {ns(setup)} at {slow} with {100 * (derate - 1):.0f}% derates"
        f" (derate check {report.item('sdc', 'derate/func')['status']})",
        period <= CLOCK_PERIOD_NS and setup >= 0 and derate > 1)
    hold = slack("hold", "func", fast)
    add("Hold, func", "met at the fast corner", f"{ns(hold)} at {fast}", hold >= 0)
    setup_values = set()
    hold_values = set()
    for mode in MODES:
        setup_values |= timing[mode].uncertainty("setup")
        hold_values |= timing[mode].uncertainty("hold")
    add("Clock uncertainty", f"{1000 * SETUP_UNCERTAINTY_NS:.0f} ps setup, {1000 * HOLD_UNCERTAINTY_NS:.0f} ps hold",
        f"{', '.join(f'{1000 * value:.0f}' for value in sorted(setup_values))} ps setup, "
        f"{', '.join(f'{1000 * value:.0f}' for value in sorted(hold_values))} ps hold in {', '.join(MODES)}",
        min(setup_values) >= SETUP_UNCERTAINTY_NS and min(hold_values) >= HOLD_UNCERTAINTY_NS)

    # Ports
    host_period = func.period("host_clk")
    host_max, host_clock = func.port_delay("set_input_delay", "host_valid", "max")
    host_min, _ = func.port_delay("set_input_delay", "host_valid", "min")
    func_met = all(slack(kind, "func", corner) >= 0 for kind in ("setup", "hold") for corner in corners)
    add("Host port", f"{1000 / HOST_PERIOD_NS:g} MHz, inputs {HOST_INPUT_MAX_NS:g} ns max and {HOST_INPUT_MIN_NS:g} ns"
        " min after host_clk",
        f"{host_period:g} ns, {host_max:g} / {host_min:g} ns against {host_clock}; func setup and hold "
        + ("met at every corner" if func_met else "not met at every corner"),
        host_period <= HOST_PERIOD_NS and host_max >= HOST_INPUT_MAX_NS and host_min <= HOST_INPUT_MIN_NS and func_met)
    skew = after_run(Log(os.path.join(checks_dir, "port_skew.log")))
    dac_period = float(skew.match("data pins against dac_clk", r"against dac_clk, period ([\d.]+) ns").group(1))
    setup_margins = skew.matches("setup margin", r"setup margin\s+(-?[\d.]+) ns at (\S+), ([\d.]+) ns before")
    hold_margins = skew.matches("hold margin", r"hold margin\s+(-?[\d.]+) ns at (\S+), ([\d.]+) ns after")
    need(len(setup_margins) == len(corners) and len(hold_margins) == len(corners),
         f"{skew.path} gives margins at {len(setup_margins)} corners, the run has {len(corners)}")
    least_setup = min(float(match.group(1)) for match in setup_margins)
    least_hold = min(float(match.group(1)) for match in hold_margins)
    need(all(float(match.group(3)) == DAC_SETUP_NS for match in setup_margins)
         and all(float(match.group(3)) == DAC_HOLD_NS for match in hold_margins),
         f"{skew.path} holds the port to other budgets than {DAC_SETUP_NS:g} and {DAC_HOLD_NS:g} ns")
    load = func.load_pf("dac_valid")
    add("Output port", f"clk / 2, {DAC_SETUP_NS:g} ns setup and {DAC_HOLD_NS:g} ns hold at the pins into "
        f"{BOARD_LOAD_PF:g} pF",
        f"{dac_period:g} ns, least margins {least_setup:.3f} ns setup and {least_hold:.3f} ns hold over "
        f"{len(corners)} corners, {load:g} pF",
        dac_period == DAC_PERIOD_NS and least_setup >= 0 and least_hold >= 0 and load >= BOARD_LOAD_PF
        and skew.passed("check_port_skew"))
    spi_period = func.period("spi_sclk")
    miso_budget, miso_clock = func.port_delay("set_output_delay", "spi_miso", "max")
    miso_slack = min(Timing(arguments.signoff_dir, "func", corner).port_slack("output setup", "spi_miso")
                     for corner in corners)
    spi_run = report.item("bench", "run/test=spi")["status"]
    add("SPI port", f"{1000 / SPI_PERIOD_NS:g} MHz, {SPI_BUDGET_NS:g} ns for the host",
        f"{spi_period:g} ns; spi_miso {miso_budget:g} ns against {miso_clock}, {ns(miso_slack)} at worst; "
        f"bench run test=spi {spi_run}",
        spi_period >= SPI_PERIOD_NS and miso_budget >= SPI_BUDGET_NS and miso_slack >= 0 and spi_run == "pass")

    # Test modes
    periods = {mode: timing[mode].period("clk") for mode in TEST_MODES}
    setups = {mode: min(slack("setup", mode, corner) for corner in corners) for mode in TEST_MODES}
    holds = {corner: min(slack("hold", mode, corner) for mode in TEST_MODES) for corner in corners}
    measured = (", ".join(f"{mode} {periods[mode]:g} ns" for mode in TEST_MODES) + "; setup "
                + ", ".join(f"{ns(setups[mode])} ({mode})" for mode in TEST_MODES) + "; hold "
                + ", ".join(f"{ns(value)} ({corner})" for corner, value in holds.items()))
    add("Test modes", f"shift and capture at {1000 / TEST_PERIOD_NS:g} MHz beside func, setup and hold met at every"
        " corner", measured,
        all(period >= TEST_PERIOD_NS for period in periods.values())
        and min(setups.values()) >= 0 and min(holds.values()) >= 0)

    # Scan and clock gating
    progress("scan")
    registers = report.figure("size", "registers")
    instances = os.path.join(arguments.signoff_dir, "power", "instances.tsv")
    need(os.path.isfile(instances), f"no instance table at {instances}")

    # Count the spare cells that the patch wired in as logic
    used_spares = set()
    for line in patch.lines:
        if line.startswith("patch: used "):
            match = re.match(r"^patch: used (\S+) +(\S+) +at ", line)
            need(match, f"unparsed line in {patch.path}: {line.strip()}")
            used_spares.add(match.group(1))
    counts = {"scan": 0, "other": 0, "lockup": 0, "gate": 0}
    with open(instances) as stream:
        for line in stream:
            fields = line.split("\t")
            if len(fields) < 2 or (fields[0].startswith(SPARE_PREFIX) and fields[0] not in used_spares):
                continue
            if SCAN_FLOP_CELL.match(fields[1]):
                counts["scan"] += 1
            elif FLOP_CELL.match(fields[1]):
                counts["other"] += 1
            elif LOCKUP_CELL.match(fields[1]):
                counts["lockup"] += 1
            elif CLOCK_GATE_CELL.match(fields[1]):
                counts["gate"] += 1
    need(counts["scan"] + counts["other"] > 0, f"no flop in {instances}")
    simulation = after_run(Log(os.path.join(arguments.layout_dir, "scan_sim", "sim.log")))
    delay = int(simulation.match("scan_shift: expected delay", r"expected delay (\d+) cycles").group(1))
    compared = simulation.match("bits compared", r"(\d+) bits compared, (\d+) mismatches")
    file_list = Log(os.path.join(arguments.layout_dir, "scan_sim", "files.f"))
    models = set(Log(os.path.join(arguments.layout_dir, "scan_sim", "models.f")).lines)
    simulated = [line for line in file_list.lines if line not in models and not line.endswith("_tb.sv")]
    need(len(simulated) == 1, f"{file_list.path} names {len(simulated)} netlists")
    sim_netlist = local(simulated[0])
    final_netlist = local(os.path.join(LAYOUT_DIR, "final.v"))
    mismatches = int(compared.group(2))
    add("Scan and clock gating", "full scan, clock gating",
        f"{counts['scan']:,} scan flops and {counts['other']} other flops for {registers:,} registers,"
        f" {counts['lockup']} lock-up latches; shift simulation of {sim_netlist}: {int(compared.group(1)):,} bits"
        f" through {delay:,} cycles, {mismatches} mismatches; {counts['gate']} clock gates",
        counts["other"] == 0 and counts["scan"] == registers and simulation.passed("scan_shift")
        and mismatches == 0 and counts["gate"] > 0 and sim_netlist == final_netlist)

    # Floorplan
    floorplan = after_run(Log(os.path.join(arguments.layout_dir, "check_floorplan.log")))
    read = floorplan.match("check_floorplan: reading", r"check_floorplan: reading (\S+)").group(1)
    utilization = floorplan.match("final utilization", r"final utilization\s+([\d.]+)%, target ([\d.]+)%(\s+MISS)?")
    note, on_database = database_note(read, databases)
    add("Core utilization", f"{UTILIZATION_PCT:g}% of the L",
        f"{float(utilization.group(1)):g}%, {'outside' if utilization.group(3) else 'within'} the floorplan check's "
        f"band; {note}",
        float(utilization.group(2)) == UTILIZATION_PCT and not utilization.group(3) and on_database
        and floorplan.passed("check_floorplan"))

    # Physical checks
    progress("physical checks")
    markers = report.figure("drc", "drc_violations")
    deck = report.item_match("drc", "deck", r"ran (\d+) (\w+) rules(, density)?")
    drc_notes = report.notes("drc")
    uncounted = [re.search(r"not counted: (\d+) markers inside black boxes", text) for text in drc_notes]
    uncounted = [match for match in uncounted if match]
    lvs_items = report.items("lvs")
    lvs_passed = sum(1 for entry in lvs_items if entry.get("status") == "pass")
    top = [entry for entry in lvs_items if entry.get("name", "").startswith("top/")]
    need(top, f"check 'lvs' of {report.path} has no top item")
    compared_top = re.search(r"compared (\d+) instances", top[0].get("text", ""))
    need(compared_top, f"unparsed item '{top[0]['name']}' of check 'lvs' in {report.path}")
    antenna = int(report.item_match("antenna", "nets", r"(\d+) nets break an antenna rule").group(1))
    unchecked = []
    for text in report.notes("antenna"):
        if "not checked" in text:
            match = re.match(r"^not checked, for want of ANTENNAGATEAREA in the LEF: (.+)$", text)
            need(match, f"unparsed note of check 'antenna' in {report.path}: {text}")
            unchecked.append(match.group(1))

    # Strict antenna deck on the chip GDS
    antenna_deck = after_run(Log(os.path.join(arguments.mask_checks_dir, "antenna", "check.log")))
    deck_gds = antenna_deck.match(", top cell ", r"^check_antenna: (\S+), top cell \S+, \d+ thread").group(1)
    deck_gds = local(deck_gds)
    antenna_deck.match("check_antenna: deck ran", r"deck ran \d+ s$")
    total = antenna_deck.match("marker(s) over", r"^check_antenna: (\d+) marker\(s\) over (\d+) rules$")
    rule_rows = [re.match(r"^  (Ant\.\S+)\s+(\d+)", line)
                 for line in antenna_deck.lines if line.startswith("  Ant.")]
    need(all(rule_rows), f"unparsed rule line in {antenna_deck.path}")
    deck_markers, deck_rules = int(total.group(1)), int(total.group(2))
    need(len(rule_rows) == deck_rules and sum(int(match.group(2)) for match in rule_rows) == deck_markers,
         f"{antenna_deck.path} lists {len(rule_rows)} rules, not the {deck_rules} with {deck_markers} markers"
         " it counts")
    watched = antenna_deck.match("at a quarter of the", r"^check_antenna: (\d+) gate\(s\) at a quarter")
    watched = int(watched.group(1))
    deck_passed = antenna_deck.passed("check_antenna")
    deck_measured = (f"{'PASS' if deck_passed else 'FAIL'}, {deck_markers} markers over {deck_rules} rules"
                     f" on {deck_gds}")
    if watched:
        worst_metal = antenna_deck.match("worst cumulative metal ratio", r"worst cumulative metal ratio ([\d.]+)$")
        worst_metal = float(worst_metal.group(1))
        deck_measured += (f"; worst cumulative metal ratio {worst_metal:g}, {watched:,} gates at a quarter of the"
                          " Ant.b or Ant.d limit or more")
    else:
        deck_measured += "; no gate at a quarter of the Ant.b or Ant.d limit"
    if deck_gds != local(gds):
        deck_measured += f", not the signed-off {local(gds)}"
    deck_met = deck_passed and deck_markers == 0 and deck_gds == local(gds)
    measured = f"DRC {markers} markers ({deck.group(1)} rules{' with density' if deck.group(3) else ''}"
    if any("extra rules were not run" in text for text in drc_notes):
        measured += ", the kit's extra rules not run"
    if uncounted:
        measured += f", {int(uncounted[0].group(1)):,} markers inside black boxes not counted"
    measured += (f"); LVS {lvs_passed} of {len(lvs_items)} items, {int(compared_top.group(1)):,} instances compared;"
                 f" antenna {antenna} nets")
    if unchecked:
        measured += (f", with {' and '.join(unchecked)} not checked for want of ANTENNAGATEAREA in the LEF, for"
                     " which the antenna deck row stands in")
    add("DRC, LVS, antenna", "zero violations on the final GDS", measured,
        markers == 0 and antenna == 0 and lvs_passed == len(lvs_items)
        and all(report.status(name) == "pass" for name in ("drc", "lvs", "antenna"))
        and (deck_met or not unchecked))
    add("Antenna on the GDS", "the kit's antenna deck, made strict, without markers on the signed-off GDS",
        deck_measured, deck_met)

    # Size and throughput
    logic = report.figure("size", "logic_cells")
    synthesized = report.figure("size", "synth_cells")
    placed = report.figure("placement", "placed_cells")
    offset = 100.0 * (logic - SIZE_CELLS) / SIZE_CELLS
    add("Size", f"about {SIZE_CELLS:,} instances, taken as within {SIZE_BAND_PCT:g}%",
        f"{logic:,} logic cells, {abs(offset):.1f}% {'below' if offset < 0 else 'above'} ({synthesized:,} synthesized"
        f" with buffers and ties, {placed:,} placed)", abs(offset) <= SIZE_BAND_PCT)
    rate = report.figure("bench", "bench_shot_rate_msps")
    goal = report.item("goals", "bench_shot_rate_msps")["status"]
    add("Throughput", f"at least {SHOT_RATE_MSPS:g} Mshots/s on the peak workload",
        f"{rate:g} Mshots/s, bench run test=workload (goal check {goal})", rate >= SHOT_RATE_MSPS and goal == "pass")

    # Write the sheet
    unmet = [row for row in rows if not row[3]]
    short = full_commit[:10]
    summary = (f"The chip is {'ready for tapeout' if not unmet else 'not ready for tapeout'}: "
               f"{len(rows) - len(unmet)} of {len(rows)} rows are met")
    if unmet:
        summary += f", and {', '.join(row[0] for row in unmet)} {'is' if len(unmet) == 1 else 'are'} not."
    else:
        summary += "."
    provenance = "The run's source files equal those of the commit."
    if changed:
        provenance += (f" Of its layout files, {', '.join(path for path, _ in changed)} changed after the run,"
                       " and the logs read here were written before that.")
    if not_kept:
        provenance += (f" {', '.join(not_kept)} {'was' if len(not_kept) == 1 else 'were'} not kept, so"
                       f" {'it was' if len(not_kept) == 1 else 'they were'} not compared with the run.")
    if not changed and not not_kept:
        provenance += " Its layout files are those on disk."
    paragraphs = [
        f"Release {arguments.release} of the chip pipsissewa is held here to each exit criterion and target of its"
        f" specification, as run {arguments.run} at commit {full_commit} measured them. It is a metal-only change"
        f" of release {base_release}, whose rebuilt layout is in {base_layout}. The figures come from"
        f" the sign-off report in {local(arguments.signoff_dir)}, the own checks' logs in {local(checks_dir)}, the"
        f" flow's logs in {local(arguments.layout_dir)}, the mask checks' logs in"
        f" {local(arguments.mask_checks_dir)} and the log of the base check in {local(arguments.base_dir)}.",
        provenance,
        summary,
    ]
    lines = [
        f".. Generated by scripts/tapeout_checklist.py from run {arguments.run} of release {arguments.release};",
        ".. rerun it rather than edit this file.",
        "",
        "Tapeout checklist",
        "=================",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 14 24 40 8 8 8",
        "",
        "   * - Item",
        "     - Required",
        "     - Measured",
        "     - Result",
        "     - Run",
        "     - Commit",
    ]
    for item, required, measured, met in rows:
        lines += [
            f"   * - {item}",
            f"     - {required}",
            f"     - {measured}",
            f"     - {'met' if met else '**not met**'}",
            f"     - {arguments.run}",
            f"     - {short}",
        ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for item, _, measured, met in rows:
        if not met:
            progress(f"not met: {item}: {measured}")
    progress(f"wrote {local(arguments.out)}: {len(rows) - len(unmet)} of {len(rows)} rows met")


if __name__ == "__main__":
    sys.exit(main())
