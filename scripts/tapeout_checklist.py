#!/usr/bin/env python3
# Tapeout checklist of a part, a new mask set laid out afresh

import argparse
import difflib
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVEL = "pipsissewa"
PART = "the chip pipsissewa"
SUBJECT = "The chip"
TITLE = "Tapeout checklist"
SHEET = "doc/tapeout_checklist.rst"
PIN_LIST = "doc/pin_list.rst"
LAYOUT_DIR = "build/layout"
SIGNOFF_DIR = "build/signoff/pipsissewa"
SIGNOFF_CONFIG = "signoff/pipsissewa.toml"
MASK_CHECK_DIR = "build/mask_checks"
GRID_DIR = "build/grid"
GRID_SIGNOFF_DIR = "build/signoff/grid"
MACRO_POWER_LOG = "build/macro_power/check.log"
DROPPED_TIMING_LOG = "build/dropped_timing/sim.log"
GRADE_TIMING_LOG = "build/grade_timing/check.log"
GRADE_POWER_LOG = "build/grade_power/check.log"
BENCH_117_LOG = "build/bench_117/bench.log"
CLOCK_TREE_REPORT = "build/clock_tree/report.txt"
HANDOFF_LOG_DIR = "build/handoff_logs"
RELEASE_CHECK_LOG = "build/release-2.0/build/check.log"
TEST_MODE_MUTANT_LOG = "build/test_mode_proof/check.log"

# Files of the flow's last stages: the ECO stage writes the chip's DEF and
# netlist, finish the GDS and the metal fill, export the sign-off database
ECO_OUTPUTS = ("final.def", "final.v")

# Release 2.0, which release 3.0 replaces with the same die, pads and pins
# (the plan, section Speed grade of release 3.0)
OLD_RELEASE = "2.0"
OLD_COMMIT = "6fb8523"
OLD_RUN = "signoff-12"
OLD_POWER_MW = 56.28
OLD_POWER_PERIOD_NS = 8.5

# Targets and exit criteria of the specification
CLOCK_PERIOD_NS = 7.5
SETUP_UNCERTAINTY_NS = 0.25
HOLD_UNCERTAINTY_NS = 0.05
HOST_PERIOD_NS = 10.0
HOST_INPUT_MAX_NS = 4.5
HOST_INPUT_MIN_NS = 0.8
DAC_PERIOD_NS = 15.0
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
# The specification gives the size only as "about", an estimate. Its sizing
# parameter, WINDOW_ENTRIES, is held at 16 from release 2.0 on (the top of its
# range, on which beam travel depends), so the sheet reports the gap and
# judges the parameter.
SIZE_PARAMETER = ("rtl/pattern_pkg.sv", "WINDOW_ENTRIES", 16)
SHOT_RATE_MSPS = 66.6
LATENCY_CYCLES = 50
POWER_LIMIT_MW = 69.7
POWER_KEPT_RELEASE = "2.0"
PEAK_WORKLOAD = "test=workload,period_ns=7.5"
# The sign-off names each bench run by all its plusargs, the period included
RUN_SUFFIX = ",period_ns=7.5"
ANTENNA_SHARE_PCT = 90.0
DIE_UM = (3180.0, 2920.0)
DIE_AREA_UM2 = None
PADS = 90
COVERAGE_PCT = 90.0
MUTANTS_CAUGHT = {"all": (26, 30), "control": (14, 20)}
EXTRA_BENCH_TOP = "coefficient_tb"
DROPPED_OFFSET_CYCLES = 1
MODES = ("func", "shift", "capture")
TEST_MODES = ("shift", "capture")
FILL_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# The 117.6 MHz grade of the same masks
GRADE_PERIOD_NS = 8.5
GRADE_SHOT_RATE_MSPS = 58.8
GRADE_POWER_LIMIT_MW = 61.5

# Read-back tolerance of the hand-off timing models
HANDOFF_TOLERANCE_NS = 0.005

# Grid basis of the queue banks
# Each half of the standard part's queue holds two banks, and the queue
# never accesses both banks of a half in one clk cycle, so one bank of each
# half is taken at one access a cycle with its partner idle, pairing by
# pairing. The large-field part takes every bank at its own rate.
QUEUE_BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
GRID_BANK_RATE = 1
GRID_BANK_PAIRS = ((0, 2), (0, 3), (1, 2), (1, 3))

# Clock targets of release 6.0, held at the slow corner against the part's
# release and run
CLOCK_RELEASE = ("3.0", "signoff-15")
CLOCK_SKEW_NS = 0.20
FIRST_STAGE_NS = 0.10
MEMORY_LEAD_NS = 0.10

# Released pin list that a part's own check compares its list with
RELEASE_PIN_LIST = None

# The large-field part, level pipsissewa_lf
# It has the standard part's targets at 7.5 ns and at the 117.6 MHz grade.
# Release 3.0, whose pins it keeps, stands where release 2.0 stands for the
# standard part. The own check pin_list_release holds its pins to release
# 3.0's list, and the release-2.0 rebuild has no counterpart.
LARGE_FIELD = {
    "LEVEL": "pipsissewa_lf",
    "PART": "the large-field part of the chip pipsissewa, level pipsissewa_lf,",
    "SUBJECT": "The large-field part",
    "TITLE": "Tapeout checklist of the large-field part",
    "SHEET": "doc/tapeout_checklist_lf.rst",
    "PIN_LIST": "doc/pin_list_lf.rst",
    "LAYOUT_DIR": "build/pipsissewa_lf/layout",
    "SIGNOFF_DIR": "build/signoff/pipsissewa_lf",
    "SIGNOFF_CONFIG": "signoff/pipsissewa_lf.toml",
    "MASK_CHECK_DIR": "build/pipsissewa_lf/mask_checks",
    "GRID_DIR": "build/pipsissewa_lf/grid",
    "GRID_SIGNOFF_DIR": "build/pipsissewa_lf/signoff/grid",
    "MACRO_POWER_LOG": "build/pipsissewa_lf/macro_power/check.log",
    "DROPPED_TIMING_LOG": "build/pipsissewa_lf/dropped_timing/sim.log",
    "GRADE_TIMING_LOG": "build/pipsissewa_lf/grade_timing/check.log",
    "GRADE_POWER_LOG": "build/pipsissewa_lf/grade_power/check.log",
    "BENCH_117_LOG": "build/pipsissewa_lf/bench_117/bench.log",
    "CLOCK_TREE_REPORT": "build/pipsissewa_lf/clock_tree/report.txt",
    "HANDOFF_LOG_DIR": "build/pipsissewa_lf/handoff_logs",
    "RELEASE_CHECK_LOG": None,
    "TEST_MODE_MUTANT_LOG": "build/pipsissewa_lf/test_mode_proof/check.log",
    "OLD_RELEASE": "3.0",
    "OLD_COMMIT": "f5dc81c",
    "OLD_RUN": "signoff-15",
    "OLD_POWER_MW": 54.76,
    "DIE_AREA_UM2": 9290000,
    "RELEASE_PIN_LIST": "doc/pin_list.rst",
    "QUEUE_BANK_MASTER": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "GRID_BANK_RATE": 0.5,
    "GRID_BANK_PAIRS": None,
    "CLOCK_RELEASE": ("5.0", "signoff-lf-6"),
}

# Kit cells and instance names of the scan and gating check
FLOP_CELL = re.compile(r"^sg13g2_s?df")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf")
LOCKUP_CELL = re.compile(r"^sg13g2_dll")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp")
SPARE_PREFIX = "spare_"

# Every report and log that the sheet reads, in the order read
READ = []


class Missing(Exception):
    pass


class Absent(Missing):
    """A report or log that was never written"""


def need(condition, message):
    if not condition:
        raise Missing(message)


def progress(text):
    print(f"tapeout_checklist: {text}", flush=True)


def local(path):
    path = os.path.normpath(path)
    if os.path.isabs(path):
        relative = os.path.relpath(path, ROOT)
        if not relative.startswith(os.pardir + os.sep):
            path = relative
    return path


def moved(path, recorded_dir, given_dir):
    """A path that a run recorded in one of its folders, as found in the folder given"""
    path = local(path)
    if path == recorded_dir or path.startswith(recorded_dir + os.sep):
        return local(os.path.join(given_dir, os.path.relpath(path, recorded_dir)))
    return path


def ns(value):
    return f"{value:+.3f} ns"


def read_once(path):
    path = local(path)
    if path not in READ:
        READ.append(path)


class Report:
    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        if not os.path.isfile(self.path):
            raise Absent(f"no sign-off report at {self.path}")
        try:
            with open(self.path) as stream:
                self.data = json.load(stream)
        except json.JSONDecodeError as error:
            raise Missing(f"{self.path} is not JSON ({error})")
        for key in ("verdict", "checks", "inputs"):
            need(key in self.data, f"{self.path} has no '{key}'")
        self.time = os.path.getmtime(self.path)
        read_once(self.path)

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

    def note_match(self, check, key, pattern):
        notes = [text for text in self.notes(check) if key in text]
        need(notes, f"check '{check}' of {self.path} has no note with '{key}'")
        match = re.search(pattern, notes[0])
        need(match, f"unparsed note of check '{check}' in {self.path}: {notes[0]}")
        return match

    def input_path(self, ending):
        paths = [path for path in self.data["inputs"] if path.endswith(ending)]
        need(paths, f"{self.path} names no input ending in {ending}")
        return paths


class Log:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Absent(f"no log at {path}")
        self.path = path
        self.time = os.path.getmtime(path)
        with open(path, errors="replace") as stream:
            self.lines = stream.read().splitlines()
        read_once(path)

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

    def starting(self, prefix, pattern):
        """Every line that starts with the prefix, each of which must match"""
        found = []
        for line in self.lines:
            if line.startswith(prefix):
                match = re.match(pattern, line)
                need(match, f"unparsed line in {self.path}: {line.strip()}")
                found.append(match)
        need(found, f"no line starting with '{prefix.strip()}' in {self.path}")
        return found

    def passed(self, name):
        verdicts = [match for line in self.lines
                    for match in [re.match(rf"^{name}: (PASS|FAIL|pass|fail)([:,].*)?\s*$", line)] if match]
        need(verdicts, f"{self.path} has no PASS or FAIL line of {name}")
        return verdicts[-1].group(1).upper() == "PASS"



def pads_and_budgets(source):
    """A pin list's lines with the board rules after each pad's budget and the table borders set aside"""
    if isinstance(source, bytes):
        text = source.decode()
    else:
        with open(source) as stream:
            text = stream.read()
    kept = []
    for line in text.splitlines():
        if re.fullmatch(r"[= ]+", line):
            line = "table border"
        elif re.match(r"^\d+ +(South|East|North|West) ", line) and ". " in line:
            line = line[:line.index(". ")].rstrip()
        kept.append(line)
    return kept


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


# Sheet rows: item, required, measured, met (True, False or NOT_RUN) and the
# run that made the figure
rows = []
NOT_RUN = "not run"
PENDING = "pending"


def add(item, required, measured, met, run=None):
    rows.append((item, required, measured, met, run))


# Rows judged from the same reports and logs
# Where one of them is missing or cannot be read, each row not yet added goes
# on the sheet as not run or not judged, and the other rows are still judged.
class Section:

    def __init__(self, *items):
        self.required = dict(items)

    def add(self, item, measured, met, run=None):
        add(item, self.required[item], measured, met, run)

    def __enter__(self):
        return self

    def __exit__(self, kind, error, trace):
        if kind is None or not issubclass(kind, Missing):
            return False
        added = {row[0] for row in rows}
        for item, required in self.required.items():
            if item in added:
                continue
            if isinstance(error, Absent):
                add(item, required, f"not run: {error}", NOT_RUN)
            else:
                add(item, required, f"not judged: {error}", False)
        return True


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git_show(commit, path):
    """A file as the commit holds it, or None"""
    shown = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True)
    return shown.stdout if shown.returncode == 0 else None


def resolve_commit(commit):
    try:
        return subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", f"{commit}^{{commit}}"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Missing(f"commit {commit} is not in the repository")


def check_commit(report, commit):
    """Hold the run's source inputs to the named commit"""
    full = resolve_commit(commit)
    differ = []
    compared = 0
    for path, digest in sorted(report.data["inputs"].items()):
        shown = git_show(full, path)
        if shown is None:
            if not path.startswith("build/"):
                differ.append(f"{path} (not in the commit)")
            continue
        compared += 1
        if hashlib.sha256(shown).hexdigest() != digest:
            differ.append(path)
    need(not differ, f"the run's inputs differ from commit {commit}: {', '.join(differ)}")
    need(compared > 0, f"no input of {report.path} is a file of commit {commit}")
    progress(f"{compared} source inputs of the run equal those of commit {full[:12]}")
    return full


def committed_config(full_commit):
    """The sign-off configuration at the run's commit"""
    shown = git_show(full_commit, SIGNOFF_CONFIG)
    need(shown is not None, f"{SIGNOFF_CONFIG} is not in commit {full_commit[:12]}")
    try:
        return tomllib.loads(shown.decode())
    except (UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"{SIGNOFF_CONFIG} of commit {full_commit[:12]} is not TOML ({error})")


def sign_off_databases(report, layout_dir):
    """The layout that the ECO stage, finish and export wrote, held to the sign-off's inputs"""
    # The ECO stage writes the final DEF and netlist and logs their digests
    eco = Log(os.path.join(layout_dir, "eco.log"))
    eco.match("eco: done", r"^eco: done$")
    written = {local(match.group(1)): match.group(2)
               for match in eco.starting("wrote ", r"^wrote (\S+) sha256=([0-9a-f]{64})(\s|$)")}
    eco_files = []
    for name in ECO_OUTPUTS:
        path = local(os.path.join(LAYOUT_DIR, name))
        need(path in written, f"{eco.path} does not say that it wrote {path}")
        found = moved(path, LAYOUT_DIR, layout_dir)
        need(os.path.isfile(found), f"no {found}, which the ECO stage wrote")
        need(file_digest(found) == written[path],
             f"{found} is not the file that the ECO stage wrote: its SHA-256 differs from the one in {eco.path}")
        eco_files.append(path)
    eco_def, eco_netlist = eco_files

    # finish reads that DEF and writes the metal fill and the chip GDS
    finish = Log(os.path.join(layout_dir, "finish.log"))
    outputs = [local(match.group(1)) for match in finish.starting("finish: wrote ", r"^finish: wrote ([^\s,]+)")]
    streams = [path for path in outputs if path.endswith(".gds")]
    fills = [path for path in outputs if path.endswith(".txt")]
    need(len(streams) == 1 and len(fills) == 1,
         f"{finish.path} writes {len(streams)} GDS files and {len(fills)} fill lists, not one of each")
    gds, fill_list = streams[0], fills[0]
    fill_squares = int(finish.match(" metal fill squares", r"^finish: wrote \S+, (\d+) metal fill squares$").group(1))
    source = finish.match("finish: read ", r"^finish: read ([^\s,]+)").group(1)
    if os.sep not in source:
        source = os.path.join(os.path.dirname(gds), source)
    need(local(source) == eco_def, f"{finish.path} read {local(source)}, not {eco_def} of the ECO stage")

    # export reads the same DEF and the fill list and writes the sign-off database
    export = Log(os.path.join(layout_dir, "export.log"))
    source = export.match("[INFO ODB-0127]", r"Reading DEF file: (\S+)").group(1)
    need(local(source) == eco_def, f"{export.path} read {local(source)}, not {eco_def} of the ECO stage")
    wrote = export.match("export: wrote", r"^export: wrote (\S+) with (\d+) fill squares$")
    odb = local(wrote.group(1))
    need(int(wrote.group(2)) == fill_squares,
         f"{export.path} puts {wrote.group(2)} fill squares in {odb}, {finish.path} wrote {fill_squares}")

    # Each stage read what the one before had written
    need(eco.time <= finish.time and finish.time <= export.time,
         f"{eco.path}, {finish.path} and {export.path} were not written in the flow's order")

    # The sign-off's layout inputs must be the files that finish and export wrote
    layout_inputs = sorted(local(path) for path in report.data["inputs"]
                           if path.endswith((".gds", ".odb", ".def")))
    strange = [path for path in layout_inputs if path not in (gds, odb)]
    need(not strange, f"{report.path} reads {', '.join(strange)}, which neither finish nor export wrote")
    need(gds in layout_inputs and odb in layout_inputs, f"{report.path} does not read both {gds} and {odb}")
    return {
        "databases": {eco_def, eco_netlist, gds, fill_list, odb},
        "logs": [eco, finish, export],
        "def": eco_def, "netlist": eco_netlist, "gds": gds, "fill": fill_list, "odb": odb,
        "fill_squares": fill_squares,
    }


def same_layout(report, other):
    """Hold another run to the main run's layout and sources"""
    shared = set(report.data["inputs"]) & set(other.data["inputs"])
    differ = sorted(path for path in shared if report.data["inputs"][path] != other.data["inputs"][path])
    need(not differ, f"{other.path} and {report.path} read different {', '.join(differ)}")
    databases = [path for path in other.data["inputs"] if path.endswith((".odb", ".gds", ".def"))]
    need(databases and all(path in shared for path in databases),
         f"{other.path} reads a layout that {report.path} does not")


def database_note(path, databases):
    if local(path) in databases:
        return f"read from {local(path)}", True
    return f"read from {local(path)}, which is not the signed-off database", False


def bench_run_name(plusargs):
    """The sign-off's name of a bench run: its plusargs without the plus signs, joined by commas"""
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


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
    read_once(points)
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


def judged_row(item, required, target, judge, run=None):
    """A row whose evidence another make target writes: open while a file is missing, not met while unreadable"""
    try:
        measured, met = judge()
    except Absent as error:
        measured, met = f"not run: {error}" + (f" (make {target})" if target else ""), NOT_RUN
    except Missing as error:
        measured, met = f"not judged: {error}", False
    add(item, required, measured, met, run)


class Context:
    """What the rows beside the run need of it: its report, layout, corners and the checks of a log's age"""

    def __init__(self, arguments, report, layout, corners, full_commit, after, after_run):
        self.arguments = arguments
        self.report = report
        self.layout = layout
        self.corners = corners
        self.full_commit = full_commit
        self.after = after
        self.after_run = after_run
        self.export = layout["logs"][2]
        self.parasitics = os.path.join(arguments.signoff_dir, "parasitics")

    def on_layout(self, path):
        """Whether a database that a log names is the signed-off one, also where the layout folder was moved"""
        return database_note(moved(path, local(self.arguments.layout_dir), LAYOUT_DIR), self.layout["databases"])

    def stale(self, log, files=()):
        """The run's RTL and the given committed files that differ from what the log was made from"""
        stale = [path for path in sorted(self.report.data["inputs"]) if path.startswith("rtl/")
                 and (not os.path.isfile(path) or file_digest(path) != self.report.data["inputs"][path]
                      or os.path.getmtime(path) > log.time)]
        for path in files:
            committed = git_show(self.full_commit, path)
            if (committed is None or not os.path.isfile(path)
                    or hashlib.sha256(committed).hexdigest() != file_digest(path) or os.path.getmtime(path) > log.time):
                stale.append(path)
        return stale


def same_path(one, other):
    return os.path.realpath(one) == os.path.realpath(other)


def same_database(report, other, config_path):
    """Hold another run to the main run's layout by content, from the configuration it ran with"""
    layouts = {digest for path, digest in report.data["inputs"].items() if path.endswith((".odb", ".gds", ".def"))}
    theirs = {digest for path, digest in other.data["inputs"].items() if path.endswith((".odb", ".gds", ".def"))}
    need(theirs <= layouts, f"{other.path} reads a layout that {report.path} does not")

    # The run records no file outside the project, so its configuration names the layout
    if not os.path.isfile(config_path):
        raise Absent(f"no configuration at {config_path}")
    read_once(config_path)
    try:
        with open(config_path, "rb") as stream:
            files = tomllib.load(stream).get("files", {})
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{config_path} is not TOML ({error})")
    need(os.path.getmtime(config_path) <= other.time, f"{config_path} is newer than {other.path}")
    for key in ("odb", "gds"):
        need(key in files, f"{config_path} names no files.{key}")
        found = files[key]
        need(os.path.isfile(found), f"no {found}, which {config_path} names")
        need(file_digest(found) in layouts, f"{found}, which {config_path} names, is not a layout of {report.path}")


def same_layout_content(report, other, database=None):
    """Hold another run to the main run's sources, and its layout to the run's by content

    With database, the digest of a copy of the signed-off database, the other
    run must read that copy as its database.
    """
    shared = set(report.data["inputs"]) & set(other.data["inputs"])
    differ = sorted(path for path in shared if report.data["inputs"][path] != other.data["inputs"][path])
    need(not differ, f"{other.path} and {report.path} read different {', '.join(differ)}")
    layouts = {digest for path, digest in report.data["inputs"].items() if path.endswith((".odb", ".gds", ".def"))}
    theirs = {path: digest for path, digest in other.data["inputs"].items() if path.endswith((".odb", ".gds", ".def"))}
    databases = {path: digest for path, digest in theirs.items() if path.endswith(".odb")}
    need(databases, f"{other.path} reads no database")
    if database:
        need(set(databases.values()) == {database},
             f"{other.path} reads {', '.join(sorted(databases))}, not the copy with the banks' masters")
    strange = sorted(path for path, digest in theirs.items()
                     if digest not in layouts and not (database and digest == database))
    need(not strange, f"{other.path} reads {', '.join(strange)}, which is not a layout of {report.path}")


# Copy of the signed-off database with a master for each queue bank, from grid-basis
def grid_banks(context, grid_dir):
    log = context.after(Log(os.path.join(grid_dir, "banks.log")), context.export)
    failures = [line for line in log.lines if line.startswith("grid_banks: FAIL")]
    if failures:
        raise Missing(f"{log.path} says {failures[0]}")
    source = log.match("grid_banks: read ", r"^grid_banks: read (\S+)$").group(1)
    written = log.match("grid_banks: wrote ", r"^grid_banks: wrote (\S+) and (\S+)$").group(1)
    masters = sorted(match.group(2) for match in
                     log.matches(" is now a ", r"^grid_banks: (\S+) is now a (\S+), supplies "))
    expected = [f"{QUEUE_BANK_MASTER}_bank{number}" for number in sorted({n for pair in GRID_BANK_PAIRS for n in pair})]
    need(masters == expected, f"{log.path} gives the banks {', '.join(masters)}, not {', '.join(expected)}")

    # The copy must come from the signed-off database and be the file that was written
    signed = [digest for path, digest in context.report.data["inputs"].items() if local(path) == context.layout["odb"]]
    need(os.path.isfile(source) and file_digest(source) in signed,
         f"{source}, which {log.path} read, is not the signed-off {context.layout['odb']}")
    need(os.path.isfile(written), f"no {written}, which {log.path} wrote")
    need(os.path.getmtime(written) <= log.time, f"{written} has changed since {log.path}")
    read_once(written)
    return dict(log=log, odb=local(written), digest=file_digest(written), source=local(source))


# One run of the grid basis: its configuration, the sign-off's IR drop
# analysis on it and the own grid check on that analysis's currents
# Faults that leave the figures readable are returned for the row; the
# others stop the section.
def grid_run(context, power_report, power_dir, configured, folder, signoff_dir, check_path, pair=None, banks=None):
    label = f"banks {pair[0]} and {pair[1]}: " if pair else ""
    faults = []
    config_path = os.path.join(folder, "grid.toml")
    need(os.path.isfile(config_path), f"no grid configuration at {config_path}")
    read_once(config_path)
    with open(config_path) as stream:
        text = stream.read()
    generated = re.match(r"^# Generated by scripts/power_breakdown\.py from (\S+) and run (\S+):\n", text)
    need(generated, f"{config_path} does not name the run it was generated from")
    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{config_path} is not TOML ({error})")
    entries = config.get("power", {}).get("macro_mw", {})
    need(entries, f"{config_path} adds no power to any memory")
    config_time = os.path.getmtime(config_path)
    need(config_time >= power_report.time, f"{config_path} is older than {power_report.path}")
    if not same_path(generated.group(2), power_dir):
        faults.append(f"{label}{local(config_path)} is from run {local(generated.group(2))}, not the power run in"
                      f" {local(power_dir)}")

    # Check the queue banks' basis in the generator's own comment and entries
    comment = " ".join(line[2:] for line in text.splitlines() if line.startswith("# "))
    if pair:
        need(config_time >= banks["log"].time, f"{config_path} is older than {banks['log'].path}")
        basis = re.search(r"Banks (\d+) and (\d+) of (\S+), one in each queue half, are taken at ([\d.]+)"
                          r" access(?:es)? a clk cycle, .*their partners are idle\.", comment)
        need(basis, f"{config_path} does not take one queue bank of each half with its partner idle")
        taken, master, rate = (int(basis.group(1)), int(basis.group(2))), basis.group(3), float(basis.group(4))
        loaded = sorted(name for name in entries if name.startswith(QUEUE_BANK_MASTER))
        if taken != pair or master != QUEUE_BANK_MASTER:
            faults.append(f"{label}{local(config_path)} takes banks {taken[0]} and {taken[1]} of {master}")
        if loaded != [f"{QUEUE_BANK_MASTER}_bank{number}" for number in sorted(pair)]:
            faults.append(f"{label}{local(config_path)} adds power to {', '.join(loaded) or 'no bank'}")
        own = re.search(r"Each bank has a master of its own in (\S+)\.", comment)
        database = config.get("files", {}).get("odb", "")
        if not (own and same_path(own.group(1), banks["odb"]) and same_path(database, banks["odb"])):
            faults.append(f"{label}{local(config_path)} does not read the banks' masters in {banks['odb']}")
    else:
        basis = re.search(r"Every (\S+) is taken at ([\d.]+) access(?:es)? a clk cycle", comment)
        need(basis, f"{config_path} does not say at what rate it takes the queue banks")
        master, rate = basis.group(1), float(basis.group(2))
        if master != QUEUE_BANK_MASTER:
            faults.append(f"{local(config_path)} takes {master} as the queue banks, not {QUEUE_BANK_MASTER}")
    if rate != GRID_BANK_RATE:
        faults.append(f"{label}{local(config_path)} takes the banks at {rate:g} accesses a clk cycle, not"
                      f" {GRID_BANK_RATE:g}")
    missing = sorted(set(configured) - set(entries) - ({QUEUE_BANK_MASTER} if pair else set()))
    if missing:
        faults.append(f"{label}{local(config_path)} adds nothing to {', '.join(missing)}")

    # The sign-off's IR drop analysis on that configuration
    ir_log = Log(os.path.join(folder, "ir.log"))
    need(ir_log.time >= config_time, f"{ir_log.path} is older than {config_path}")
    ir_lines = [match for line in ir_log.lines for match in [re.match(r"^(\S+)\s+ir\s+(.+)$", line)] if match]
    need(len(ir_lines) == 1, f"{ir_log.path} has {len(ir_lines)} lines of the ir check, not one")
    logs_in = ir_log.match("logs in", r"logs in (\S+)$").group(1)
    need(same_path(logs_in, signoff_dir), f"{ir_log.path} ran into {logs_in}, not {signoff_dir}")
    ir_log.match("SIGNOFF ", r"^SIGNOFF (PARTIAL|PASS|FAIL|OPEN|ERROR) ")
    grid_report = Report(signoff_dir)
    same_layout_content(context.report, grid_report, banks["digest"] if banks else None)
    need(grid_report.time >= config_time, f"{grid_report.path} is older than {config_path}")
    status = grid_report.status("ir")
    static = {}
    for entry in grid_report.items("ir"):
        if entry.get("name", "").startswith("drop/"):
            match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\)", entry.get("text", ""))
            need(match, f"unparsed item '{entry['name']}' of check 'ir' in {grid_report.path}")
            static[entry["name"][5:]] = float(match.group(1))
    need(static, f"check 'ir' of {grid_report.path} gives no drop")
    if status != "pass" or ir_lines[0].group(1) != "PASS":
        faults.append(f"{label}the sign-off's ir {status} in {local(signoff_dir)}, {ir_log.path} says"
                      f" {ir_lines[0].group(1)}")

    # The own grid check on the analysis's currents
    grid = context.after_run(Log(check_path))
    context.after(grid, grid_report)
    read = grid.match("check_power_grid: reading", r"check_power_grid: reading (\S+)").group(1)
    ir_dir = grid.match("check_power_grid: files for", r"files for .* in (\S+)").group(1)
    limit_layers = int(grid.match("check_power_grid: DC limits of", r"DC limits of (\d+) layers").group(1))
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
    need(set(drops) == set(currents),
         f"{grid.path} gives drops for {sorted(drops)} and currents for {sorted(currents)}")
    need(all(len(values) == limit_layers for values in currents.values()),
         f"{grid.path} does not give the current density of each of its {limit_layers} layers on every rail")
    passed = grid.passed("check_power_grid")
    expected_dir = os.path.join(signoff_dir, "ir")
    same_grid = local(ir_dir) == local(expected_dir)
    note, on_database = database_note(read, context.layout["databases"])
    if not passed:
        faults.append(f"{label}own power_grid check FAIL ({grid.path})")
    if not same_grid:
        faults.append(f"{label}the own check read {local(ir_dir)}, not {local(expected_dir)}")
    return dict(pair=pair, config=local(config_path), source=generated.group(1), power_run=local(generated.group(2)),
                entries=entries, signoff_dir=local(signoff_dir), status=status, static=static, drops=drops,
                currents={name: max(values) for name, values in currents.items()}, passed=passed,
                same_grid=same_grid, note=note, on_database=on_database, faults=faults)


# Core clock at the grade's period, timed by grade-timing on the sign-off's database and parasitics
def grade_clock(context):
    log = context.after_run(Log(context.arguments.grade_timing_log))
    head = log.match(" with parasitics from ", r"^grade-timing: (\S+) with parasitics from (\S+), corners (.+)$")
    # Keep the grade's constraints, which the log names first, where the release runs at the same period
    constraints = {}
    for match in log.matches(", clk at ", r"^grade-timing: func with (\S+), clk at ([\d.]+) ns$"):
        constraints.setdefault(float(match.group(2)), match.group(1))
    verdicts = log.matches("(worst corner)", r"^grade-timing: func at ([\d.]+) ns setup (-?[\d.]+) ns \((\w+)\),"
                                            r" hold (-?[\d.]+) ns \(worst corner\), (PASS|FAIL|for comparison)$")
    grade = [match for match in verdicts if match.group(5) != "for comparison"]
    release = [match for match in verdicts if match.group(5) == "for comparison"]
    need(len(grade) == 1 and len(release) == 1,
         f"{log.path} gives {len(grade)} verdicts and {len(release)} figures for comparison, not one of each")
    grade, release = grade[0], release[0]
    failures = [line.strip()[6:] for line in log.lines if line.startswith("  FAIL: ")]
    equal = [re.match(r"^grade-timing: at ([\d.]+) ns every slack equals the sign-off's in (\S+) within", line)
             for line in log.lines if "every slack equals the sign-off's" in line]
    need(all(equal), f"unparsed line in {log.path} on the sign-off's slacks")
    groups = []
    heading = next((index for index, line in enumerate(log.lines)
                    if line.startswith("grade-timing: worst setup path of each group")), None)
    need(heading is not None, f"{log.path} gives no worst path of each group")
    for line in log.lines[heading + 1:]:
        if not line.startswith("  ") or line.startswith("  FAIL") or line.startswith("  note"):
            break
        match = re.match(r"^  (.+?)\s+(-?[\d.]+) ns  (\S+) to (\S+)$", line)
        need(match, f"unparsed line in {log.path}: {line.strip()}")
        groups.append((match.group(1), float(match.group(2)), match.group(3), match.group(4)))
    need(groups, f"{log.path} gives no worst path of each group")
    period = float(grade.group(1))
    setup, hold = float(grade.group(2)), float(grade.group(4))
    timed = head.group(3).split()
    note, on_database = context.on_layout(head.group(1))
    same_parasitics = same_path(head.group(2), context.parasitics)
    run_period = Timing(context.arguments.signoff_dir, "func", context.corners[0]).period("clk")
    same_report = (len(equal) == 1 and same_path(equal[0].group(2), context.report.path)
                   and float(equal[0].group(1)) == run_period)
    worst = groups[0]
    clk = [group for group in groups if group[0] == "clk"]
    measured = (f"grade-timing {grade.group(5)}: setup {ns(setup)} at {grade.group(3)}, hold {ns(hold)} at the worst"
                f" of {len(timed)} corners; worst setup path {worst[2]} to {worst[3]} in group {worst[0]}")
    if clk:
        measured += f", worst clk path {ns(clk[0][1])}"
    measured += (f"; at {float(release.group(1)):g} ns the same sessions give {ns(float(release.group(2)))} and"
                 f" {ns(float(release.group(4)))}" + (", the sign-off's slacks" if same_report else
                                                       ", not held to this run's slacks")
                 + f"; constraints {constraints.get(period, 'not named')}; {note}")
    if not same_parasitics:
        measured += f"; parasitics from {head.group(2)}, not {context.parasitics}"
    if failures:
        measured += f"; {'; '.join(failures)}"
    met = (grade.group(5) == "PASS" and period == GRADE_PERIOD_NS and setup >= 0 and hold >= 0
           and on_database and same_parasitics and same_report and set(timed) == set(context.corners))
    return measured, met


# Throughput at the grade's period, from bench-117's runs
def grade_throughput(context):
    log = Log(context.arguments.bench_117_log)
    runs = {}
    for line in log.lines:
        if line.startswith(("PASS ", "FAIL ")):
            match = re.match(r"^(PASS|FAIL)\s+\+test=(\w+)", line)
            need(match, f"unparsed line in {log.path}: {line.strip()}")
            runs[match.group(2)] = (match.group(1), line)
    closing = log.match(" passed, ", r"^(\d+) passed, (\d+) failed$")
    need("workload" in runs, f"{log.path} has no workload run")
    status, line = runs["workload"]
    rate = re.search(r"FIGURE shot_rate_msps ([\d.]+)", line)
    need(rate, f"{log.path} gives no shot rate of the workload run")
    rate = float(rate.group(1))
    run_log = Log(os.path.join(os.path.dirname(log.path), "test=workload.log"))
    period = float(run_log.match("BENCH run workload", r"clk period ([\d.]+) ns").group(1))
    ended = [line for line in run_log.lines if not line.startswith("- ")][-1]
    stale = context.stale(log, ("tb/pipsissewa_tb.sv", "tb/run_bench.sh"))
    measured = (f"{rate:g} Mshots/s, bench run test=workload {status} at clk {period:g} ns, ending in {ended};"
                f" {closing.group(1)} passed and {closing.group(2)} failed of {', '.join(sorted(runs))}")
    if stale:
        measured += f"; older than or not made from the run's {', '.join(stale)}"
    met = (status == "PASS" and ended == "BENCH PASS" and rate >= GRADE_SHOT_RATE_MSPS and period == GRADE_PERIOD_NS
           and int(closing.group(2)) == 0 and not stale)
    return measured, met


# Power at the grade's period, from grade-power's run of the sign-off's power check
def grade_power(context):
    log = Log(context.arguments.grade_power_log)
    record = log.match("grade-power: reading ", r"^grade-power: reading (\S+)$").group(1)
    verdict = log.match("grade-power: power_mw ", r"^grade-power: power_mw (\S+) at ([\d.]+) ns, bound ([\d.]+),"
                                                  r" (PASS|FAIL)$")
    failures = [line.split("grade-power: ", 1)[1] for line in log.lines
                if line.startswith("grade-power: ") and not line.startswith(("grade-power: reading",
                                                                              "grade-power: power_mw"))]
    grade_report = Report(os.path.dirname(record))
    same_database(context.report, grade_report, os.path.join(os.path.dirname(log.path), "grade_power.toml"))
    need(grade_report.time >= context.export.time, f"{grade_report.path} is older than {context.export.path}")
    context.after(log, grade_report)
    measured = f"grade-power {verdict.group(4)}, bound {verdict.group(3)} mW at {verdict.group(2)} ns"
    if verdict.group(1) == "none":
        return f"{measured}: {'; '.join(failures) or 'no figure'}", False
    power = float(verdict.group(1))
    total = grade_report.item_match("power", "total", r"^([\d.]+) mW on the run (\S+?), mode ([^,\s]+), corner (\S+)$")
    measured = (f"{power:.2f} mW on bench run {total.group(2)} ({total.group(3)}, {total.group(4)}), power check"
                f" {grade_report.status('power')} in {local(grade_report.path)} on the signed-off layout; {measured}")
    entries = [line for line in log.lines if line.startswith("check_macro_power: ")]
    need(entries, f"{log.path} has no verdict of the memories' added power")
    measured += f"; memories' added power at the grade's rates: {entries[-1].split(': ', 1)[1]}"
    met = (verdict.group(4) == "PASS" and power <= GRADE_POWER_LIMIT_MW and float(verdict.group(3)) <= GRADE_POWER_LIMIT_MW
           and float(verdict.group(2)) == GRADE_PERIOD_NS and grade_report.status("power") == "pass"
           and entries[-1] == "check_macro_power: PASS")
    return measured, met


def clock_report_inputs(context, log, corners):
    """The database and parasitics that the clock tree report read, held to the sign-off's"""
    database = log.starting("Database ", r"^Database\s+(\S+)$")[0].group(1)
    parasitics = log.starting("Parasitics ", r"^Parasitics\s+(\S+)$")[0].group(1)
    note, on_database = context.on_layout(database)
    faults = []
    if not same_path(parasitics, context.parasitics):
        faults.append(f"parasitics from {parasitics}, not {context.parasitics}")
    newer = [corner for corner in corners if not os.path.isfile(os.path.join(parasitics, f"{corner}.spef"))
             or os.path.getmtime(os.path.join(parasitics, f"{corner}.spef")) > log.time]
    if newer:
        faults.append(f"the parasitics of {', '.join(newer)} are missing or newer than the report")
    return note, on_database, faults


# Clock tree of clk at every corner, from clock-tree-report
def clock_tree(context):
    log = context.after(Log(context.arguments.clock_tree_report), context.export)
    trees = {}
    for match in log.starting("clock_tree: ", r"^clock_tree: (\S+)((?: \w+ -?[\d.]+)+)$"):
        words = match.group(2).split()
        trees[match.group(1)] = dict(zip(words[::2], words[1::2]))
    fields = ("buffers", "gates", "levels", "insertion_min", "insertion_max", "skew")
    for corner, figures in trees.items():
        need(all(field in figures for field in fields), f"{log.path} gives no {', '.join(fields)} at {corner}")
    missing = [corner for corner in context.corners if corner not in trees]
    note, on_database, faults = clock_report_inputs(context, log, list(trees))
    first = trees[next(iter(trees))]
    measured = (f"{first['buffers']} buffers, {first['gates']} clock gates, {first['levels']} levels; "
                + "; ".join(f"{corner} insertion {float(figures['insertion_min']):.3f} to"
                            f" {float(figures['insertion_max']):.3f} ns, skew {float(figures['skew']):.3f} ns"
                            for corner, figures in trees.items())
                + f"; {note}")
    if missing:
        measured += f"; no figures at {', '.join(missing)}"
    measured += "".join(f"; {fault}" for fault in faults)
    return measured, on_database and not missing and not faults


def picoseconds(value):
    return round(value * 1000)


# Release 6.0's clock targets, from the table that clock-tree-report adds to
# its report
# Each target gives the noun for its rows, the bounds that the report's limit
# must state from the release's figure, and the rule on the layout's figure.
# The rules compare picoseconds, as the report does.
CLOCK_TARGETS = {
    "clk register skew": ("registers", lambda release: (None, CLOCK_SKEW_NS),
                          lambda release, value: picoseconds(value) <= picoseconds(CLOCK_SKEW_NS)),
    "latest clk register": ("registers", lambda release: (None, release),
                            lambda release, value: picoseconds(value) <= picoseconds(release)),
    "synchroniser first stage": ("first stages", lambda release: (None, release + FIRST_STAGE_NS),
                                 lambda release, value: picoseconds(value) - picoseconds(release)
                                 <= picoseconds(FIRST_STAGE_NS)),
    "memory lead": ("memory clock pins", lambda release: (release - MEMORY_LEAD_NS, release + MEMORY_LEAD_NS),
                    lambda release, value: abs(picoseconds(value) - picoseconds(release))
                    <= picoseconds(MEMORY_LEAD_NS)),
}


def clock_targets(context):
    """The targets table of the clock tree report, with its rows at the held corner"""
    log = context.after(Log(context.arguments.clock_tree_report), context.export)
    note, on_database, faults = clock_report_inputs(context, log, context.corners)
    heading = next((index for index, line in enumerate(log.lines) if line.startswith("Clock targets against")), None)
    need(heading is not None, f"{log.path} holds no clock targets")
    head = re.match(r"^Clock targets against release (\S+) \(run (\S+)\), held at (\S+)$", log.lines[heading])
    need(head, f"unparsed line in {log.path}: {log.lines[heading]}")
    release, run, held = head.groups()
    rows = []
    target = name = summary = None
    for line in log.lines[heading + 1:]:
        if not line.strip() or line.startswith(("Target and register", "---")):
            continue
        summary = re.match(r"^(\d+) of (\d+) targets met at (\S+), the other corners listed$", line)
        if summary:
            break
        if not line.startswith(" "):
            target = line.strip()
            need(target in CLOCK_TARGETS, f"{log.path} holds an unknown clock target '{target}'")
            name = None
            continue
        match = re.match(r"^(?:  (\S.*?))?\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*?)\s*(PASS|MISS|listed)$", line)
        need(match and target, f"unparsed line in {log.path}: {line.strip()}")
        name = match.group(1) or name
        need(name, f"{log.path} gives a figure of no register: {line.strip()}")
        rows.append(dict(target=target, name=name, corner=match.group(2), release=float(match.group(3)),
                         value=float(match.group(4)), limit=match.group(5), verdict=match.group(6)))
    need(summary, f"{log.path} does not close its clock targets with the count of targets met")
    held_rows = [row for row in rows if row["corner"] == held]
    need(all(row["verdict"] != "listed" for row in held_rows)
         and all(row["verdict"] == "listed" for row in rows if row["corner"] != held),
         f"{log.path} judges clock targets at other corners than {held}")
    passed = sum(1 for row in held_rows if row["verdict"] == "PASS")
    need((int(summary.group(1)), int(summary.group(2)), summary.group(3)) == (passed, len(held_rows), held),
         f"{log.path} counts {summary.group(1)} of {summary.group(2)} targets met at {summary.group(3)}, its table"
         f" {passed} of {len(held_rows)} at {held}")
    if (release, run) != CLOCK_RELEASE:
        faults.append(f"held against release {release} (run {run}), not release {CLOCK_RELEASE[0]}"
                      f" (run {CLOCK_RELEASE[1]})")
    if held != context.corners[0]:
        faults.append(f"held at {held}, not at {context.corners[0]}")
    pending = {}
    for line in log.lines:
        match = re.match(r"^pending (\S+): (.+?), (.+)$", line)
        if match:
            pending.setdefault(match.group(1), []).append((match.group(2), match.group(3)))
    return dict(path=log.path, release=release, run=run, held=held, rows=held_rows, note=note,
                on_database=on_database, faults=faults, pending=pending)


def clock_target(context, target):
    """One of release 6.0's clock targets, each of its registers or pins judged at the held corner"""
    targets = clock_targets(context)
    noun, bound, rule = CLOCK_TARGETS[target]
    rows = [row for row in targets["rows"] if row["target"] == target]
    need(rows, f"{targets['path']} gives no {target} at {targets['held']}")

    # Hold each row's limit to the target's and its figure to the rule
    broken = []
    for row in rows:
        limit = re.match(r"^(?:<= |(-?\d+\.\d+) to )(-?\d+\.\d+)$", row["limit"])
        need(limit, f"unparsed limit '{row['limit']}' of {row['name']} in {targets['path']}")
        stated = [None if value is None else picoseconds(float(value)) for value in limit.groups()]
        expected = [None if value is None else picoseconds(value) for value in bound(row["release"])]
        if any((one is None) != (other is None) or (one is not None and abs(one - other) > 1)
               for one, other in zip(stated, expected)):
            broken.append(f"{row['name']} is held to {row['limit']}, not to the target")
        row["met"] = row["verdict"] == "PASS" and rule(row["release"], row["value"])
        if row["verdict"] == "PASS" and not row["met"]:
            broken.append(f"{row['name']} at {row['value']:.3f} ns breaks the target, which the report passes")
    missed = [row for row in rows if not row["met"]]
    widest = max(rows, key=lambda row: (abs(row["value"] - row["release"]) if target == "memory lead"
                                        else row["value"] - row["release"]))
    if len(rows) == 1:
        measured = (f"{rows[0]['value']:.3f} ns, {rows[0]['name']}, at {targets['held']}: {rows[0]['verdict']} against"
                    f" {rows[0]['limit']} (release {targets['release']}: {rows[0]['release']:.3f} ns)")
    else:
        measured = (f"{len(rows) - len(missed)} of {len(rows)} {noun} met at {targets['held']}; the largest change"
                    f" {widest['value'] - widest['release']:+.3f} ns at {widest['name']} ({widest['release']:.3f} to"
                    f" {widest['value']:.3f} ns, limit {widest['limit']})")
        if missed:
            measured += f"; not met: {', '.join(row['name'] for row in missed)}"
    measured += (f"; {local(targets['path'])} against release {targets['release']} (run {targets['run']}),"
                 f" {targets['note']}")
    measured += "".join(f"; {fault}" for fault in broken + targets["faults"])
    met = not missed and not broken and not targets["faults"] and targets["on_database"]

    # A miss that the report lets stand on the pending list stays pending
    listed = {name for entries in targets["pending"].values() for name, _ in entries}
    if missed and not broken and not targets["faults"] and targets["on_database"] \
            and all(row["name"] in listed for row in missed):
        items = sorted(item for item, entries in targets["pending"].items()
                       if any(name in {row["name"] for row in missed} for name, _ in entries))
        measured += f"; pending in tb/pending as {', '.join(items)}"
        return measured, PENDING
    return measured, met


# Early and late arcs of the hand-off timing models, read back against the flat design
def handoff_arcs(context):
    figures = []
    met = True
    notes = set()
    for corner in context.corners:
        model = context.after(Log(os.path.join(context.arguments.handoff_log_dir, f"lib_{corner}.log")),
                              context.export)
        databases = [match.group(1) for line in model.lines
                     for match in [re.match(r"^handoff: liberty \S+: reading (\S+\.odb)$", line)] if match]
        need(len(databases) == 1, f"{model.path} names {len(databases)} databases, not one")
        database = databases[0]
        note, on_database = context.on_layout(database)
        notes.add(note)
        log = context.after(Log(os.path.join(context.arguments.handoff_log_dir, f"readback_{corner}.log")), model)
        within = log.match("model read back within", r"within ([\d.]+) ns of func without derates, early and late,"
                                                     r" at (\d+) pins$")
        clock = log.match(": dac_clk early", r"dac_clk early ([\d.]+) late ([\d.]+) ns in func without derates,"
                                             r" model ([\d.]+) and ([\d.]+) ns$")
        ended = log.lines[-1] if log.lines else ""
        figures.append(f"{corner} within {float(within.group(1)):.4f} ns at {within.group(2)} pins, dac_clk early"
                       f" {float(clock.group(3)):.3f} and late {float(clock.group(4)):.3f} ns")
        met = (met and ended == "openroad exit 0" and float(within.group(1)) <= HANDOFF_TOLERANCE_NS
               and int(within.group(2)) > 0 and on_database)
        if ended != "openroad exit 0":
            figures[-1] += f" ({ended})"
    return ("each model read back against func without derates: " + "; ".join(figures)
            + f"; {'; '.join(sorted(notes))}"), met


# Release 2.0's layout rebuilt from its commit
def release_rebuild(context):
    log = Log(context.arguments.release_check_log)
    sums = log.starting("final.def: ", r"^final\.def: (OK|FAILED.*)$")
    last = log.lines[-1] if log.lines else ""
    equal = f"check-release-{OLD_RELEASE}: the final DEF equals release {OLD_RELEASE}'s"
    measured = f"{log.path}: final.def {sums[-1].group(1)}; {last}"
    return measured, last == equal and all(match.group(1) == "OK" for match in sums)


# The test or proof for test_mode stuck at 1 in the output registers' clock select
# Its log ends in a verdict line of the project's own form or in the formal tool's DONE line.
def test_mode_mutant(context):
    log = Log(context.arguments.test_mode_mutant_log)
    verdicts = [match for line in log.lines
                for match in [re.match(r"^[\w-]+: (PASS|FAIL)\b", line) or re.search(r"DONE \((PASS|FAIL)\b", line)]
                if match]
    need(verdicts, f"{log.path} has no PASS or FAIL line")
    stale = context.stale(log)
    measured = f"{verdicts[-1].string.strip()} ({log.path})"
    if stale:
        measured += f"; older than or not made from the run's {', '.join(stale)}"
    return measured, verdicts[-1].group(1) == "PASS" and not stale


def main():
    levels = argparse.ArgumentParser(add_help=False)
    levels.add_argument("--level", choices=(LEVEL, LARGE_FIELD["LEVEL"]), default=LEVEL,
                        help="part of the chip; every default below is that part's")
    if levels.parse_known_args()[0].level == LARGE_FIELD["LEVEL"]:
        globals().update(LARGE_FIELD)

    parser = argparse.ArgumentParser(
        parents=[levels], formatter_class=argparse.RawDescriptionHelpFormatter,
        description="Write the tapeout checklist from a sign-off run and the own checks.\n\n"
                    "The large-field part's sheet, doc/tapeout_checklist_lf.rst, is written from its final run in\n"
                    "build/signoff/pipsissewa_lf, once make signoff-lf and make handoff-lf have run, with\n"
                    "  scripts/tapeout_checklist.py --level pipsissewa_lf --run RUN --commit COMMIT --release 5.0")
    parser.add_argument("--run", required=True, help="run name, as in the table of runs")
    parser.add_argument("--commit", required=True, help="commit the run was made from")
    parser.add_argument("--release", required=True, help="release the run signs off, such as 2.0")
    parser.add_argument("--signoff-dir", default=SIGNOFF_DIR)
    parser.add_argument("--power-dir", default=None,
                        help="run whose power and ir checks are read, on the same layout (default SIGNOFF_DIR)")
    parser.add_argument("--power-run", default=None, help="name of the run in POWER_DIR (default RUN)")
    parser.add_argument("--layout-dir", default=LAYOUT_DIR)
    parser.add_argument("--checks-dir", default=None, help="own checks' logs (default LAYOUT_DIR/own_checks)")
    parser.add_argument("--mask-checks-dir", default=MASK_CHECK_DIR, help="logs of antenna-deck and pad-ring-deck")
    parser.add_argument("--grid-dir", default=GRID_DIR,
                        help="grid.toml and ir.log of grid-basis, in a folder banks_A_B for each pairing of banks")
    parser.add_argument("--grid-signoff-dir", default=GRID_SIGNOFF_DIR,
                        help="the sign-off's IR drop runs of grid-basis, one banks_A_B for each pairing of banks")
    parser.add_argument("--macro-power-log", default=MACRO_POWER_LOG, help="log of check-macro-power")
    parser.add_argument("--dropped-timing-log", default=DROPPED_TIMING_LOG, help="log of dropped-timing")
    if GRADE_TIMING_LOG:
        parser.add_argument("--grade-timing-log", default=GRADE_TIMING_LOG, help="log of grade-timing")
    if GRADE_POWER_LOG:
        parser.add_argument("--grade-power-log", default=GRADE_POWER_LOG, help="log of grade-power")
    if BENCH_117_LOG:
        parser.add_argument("--bench-117-log", default=BENCH_117_LOG, help="log of bench-117")
    parser.add_argument("--clock-tree-report", default=CLOCK_TREE_REPORT, help="report.txt of clock-tree-report")
    parser.add_argument("--handoff-log-dir", default=HANDOFF_LOG_DIR, help="logs of handoff")
    if RELEASE_CHECK_LOG:
        parser.add_argument("--release-check-log", default=RELEASE_CHECK_LOG,
                            help=f"log of check-release-{OLD_RELEASE}")
    parser.add_argument("--test-mode-mutant-log", default=TEST_MODE_MUTANT_LOG,
                        help="log of make test-mode-proof, for test_mode stuck at 1 in the output registers' clock select")
    parser.add_argument("--pin-list", default=PIN_LIST, help="pin list delivered with the GDS")
    parser.add_argument("--out", "--output", dest="out", default=SHEET, help="the sheet to write")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    checks_dir = arguments.checks_dir or os.path.join(arguments.layout_dir, "own_checks")

    try:
        ready = write_sheet(arguments, checks_dir)
    except Missing as error:
        progress(str(error))
        progress("FAIL")
        return 1
    if not ready:
        progress("FAIL, the sheet does not show the part ready for tapeout")
        return 1
    return 0


def write_sheet(arguments, checks_dir):
    # Read the run and hold it to its commit
    progress(f"reading {arguments.signoff_dir}/report.json")
    report = Report(arguments.signoff_dir)
    full_commit = check_commit(report, arguments.commit)
    short = full_commit[:10]
    config = committed_config(full_commit)
    layout = sign_off_databases(report, arguments.layout_dir)
    databases = layout["databases"]
    gds, odb = layout["gds"], layout["odb"]
    progress(f"signed-off databases: {', '.join(sorted(databases))}")

    # Hold the logs to the run: the flow's come before its report, the checks' after it
    for log in layout["logs"]:
        need(log.time <= report.time, f"{log.path} is newer than {report.path}, so the layout has changed since the run")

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

    def after(log, earlier):
        need(log.time >= earlier.time, f"{log.path} is older than {earlier.path}, so it belongs to an earlier run")
        for path, time in changed:
            need(log.time < time, f"{log.path} was written after {path} changed, so it may not measure the run's layout")
        return log

    def after_run(log):
        return after(log, report)

    # The run whose power and IR drop are read: the sign-off run, or another
    # run on the same layout
    power_dir = arguments.power_dir or arguments.signoff_dir
    power_run = arguments.power_run or arguments.run
    if local(power_dir) == local(arguments.signoff_dir):
        power_report = report
    else:
        progress(f"reading {power_dir}/report.json for power and IR drop")
        power_report = Report(power_dir)
        same_layout(report, power_report)
        for log in layout["logs"]:
            need(log.time <= power_report.time, f"{log.path} is newer than {power_report.path}")
    power_source = ("" if power_report is report else
                    f"; from the power check of run {power_run} in {local(power_dir)}, on the same {odb}")

    corners = sorted({match.group(1) for name in report.figures("slack")
                      for match in [re.match(r"^setup_slack_func_(.+)_ns$", name)] if match},
                     key=lambda corner: (not corner.startswith("slow"), corner.startswith("fast"), corner))
    slow = [corner for corner in corners if corner.startswith("slow")]
    fast = [corner for corner in corners if corner.startswith("fast")]
    need(slow and fast, f"{report.path} has no slow and fast corner among {corners}")
    slow, fast = slow[0], fast[0]
    timing = {mode: Timing(arguments.signoff_dir, mode, slow) for mode in MODES}
    context = Context(arguments, report, layout, corners, full_commit, after, after_run)

    def slack(kind, mode, corner):
        return report.figure("slack", f"{kind}_slack_{mode}_{corner}_ns")

    # Sign-off verdict on the merged chip GDS
    progress("sign-off verdict and GDS")
    with Section(("Sign-off", "SIGNOFF PASS on the chip GDS with pads, seal ring, SRAMs and fill merged")) as block:
        statuses = {name: report.status(name) for name in report.data["checks"]}
        passed = sum(1 for status in statuses.values() if status == "pass")
        failed = sorted(name for name, status in statuses.items() if status not in ("pass", "n/a"))
        verdict = report.data["verdict"]
        eco, finish, export = layout["logs"]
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
        measured = f"SIGNOFF {verdict}, {passed} checks pass"
        if failed:
            measured += f" and {', '.join(failed)} {'fails' if len(failed) == 1 else 'fail'}"
        measured += f"; {gds} with {', '.join(parts)} merged"
        if lacking:
            measured += f", without {', '.join(lacking)}"
        block.add("Sign-off", measured, verdict == "PASS" and not failed and not lacking)

    # A new mask set, laid out afresh
    with Section(("New mask set", "laid out afresh by the flow, through the ECO stage, finish and export; nothing"
                  " frozen to an earlier release")) as block:
        frozen_status = report.status("frozen")
        frozen_notes = report.notes("frozen")
        config_frozen = "frozen" in config
        measured = (f"{layout['def']} and {layout['netlist']} from the ECO stage, {layout['fill']} and {gds} from"
                    f" finish, {odb} from export, each made from the one before and read by the run; the run's frozen"
                    f" check {frozen_status}" + (f" ({frozen_notes[0]})" if frozen_notes else ""))
        if config_frozen:
            measured += f"; but {SIGNOFF_CONFIG} at commit {short} has a [frozen] table"
        block.add("New mask set", measured, frozen_status == "n/a" and not config_frozen)
    if RELEASE_CHECK_LOG:
        judged_row(f"Release {OLD_RELEASE} rebuilt", f"release {OLD_RELEASE}'s final DEF rebuilt from commit"
                   f" {OLD_COMMIT} equal to the one that run {OLD_RUN} signed off", f"check-release-{OLD_RELEASE}",
                   lambda: release_rebuild(context), OLD_RUN)

    # Power at the peak workload
    progress("power")
    with Section(("Power", f"at most {POWER_LIMIT_MW:g} mW on the peak workload at {CLOCK_PERIOD_NS:g} ns"
                  + (f", release {POWER_KEPT_RELEASE}'s {GRADE_POWER_LIMIT_MW:g} mW kept per shot"
                     if POWER_KEPT_RELEASE else ""))) as block:
        power_status = power_report.status("power")
        if power_status == "pass":
            power = power_report.figure("power", "power_mw")
            total = power_report.item_match("power", "total",
                                            r"^([\d.]+) mW on the run (\S+?), mode ([^,\s]+), corner (\S+)$")
            workload, power_mode, power_corner = total.group(2), total.group(3), total.group(4)
            window = power_report.note_match("power", "activity is counted from",
                                             r"from (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns")
            start_ns, end_ns = float(window.group(1)), float(window.group(2))
            bench_from = report.figure("bench", "bench_power_from_ns")
            bench_to = report.figure("bench", "bench_power_to_ns")
            same_window = abs(start_ns - bench_from) < 1.0 and abs(end_ns - bench_to) < 1.0
            measured = (f"{power:.2f} mW on bench run {workload} from {start_ns / 1000:.1f} to {end_ns / 1000:.1f} us"
                        f" ({power_mode}, {power_corner}), {100 * (power / OLD_POWER_MW - 1):+.1f}% on the"
                        f" {OLD_POWER_MW:.2f} mW that release {OLD_RELEASE} drew at {OLD_POWER_PERIOD_NS:g} ns"
                        f" (run {OLD_RUN})")
            if not same_window:
                measured += f", but the bench's window is {bench_from / 1000:.1f} to {bench_to / 1000:.1f} us"
            power_met = power <= POWER_LIMIT_MW and workload == PEAK_WORKLOAD and same_window
        else:
            texts = "; ".join(entry.get("text", "") for entry in power_report.items("power")
                              if entry.get("status") != "pass") or "no item says why"
            measured = (f"power check {power_status}: {texts}; release {OLD_RELEASE} drew {OLD_POWER_MW:.2f} mW"
                        f" at {OLD_POWER_PERIOD_NS:g} ns (run {OLD_RUN})")
            power_met = False
        block.add("Power", measured + power_source, power_met, power_run)
    if GRADE_POWER_LOG:
        judged_row("Power, 117.6 MHz grade", f"at most {GRADE_POWER_LIMIT_MW:g} mW on the peak workload at"
                   f" {GRADE_PERIOD_NS:g} ns, from the same masks", "grade-power", lambda: grade_power(context))

    # The memories' added access power, held to the power run
    progress("memory access power")
    configured = None
    with Section(("Memory access power", "the access power that the configuration adds to each SRAM equal to what"
                  " the power run's activity and the Liberty energies give")) as block:
        macro_log = Log(arguments.macro_power_log)
        after(macro_log, power_report)
        header = macro_log.match("Added SRAM access power of",
                                 r"^Added SRAM access power of (\S+) against run \S+ in (\S+?): ")
        checked_config, checked_run = local(header.group(1)), local(header.group(2))
        table = macro_log.starting("RM_", r"^(RM_\S+)\s+(\d+)\s+(?:[\d.]+\s+[\d.]+\s+[\d.]+ to [\d.]+\s+([\d.]+)\s+)?"
                                          r"(none|[\d.]+)\s+(pass|FAIL|MISSING)$")
        macro_passed = macro_log.passed("check_macro_power")
        failures = [line.split("FAIL: ", 1)[-1] for line in macro_log.lines if line.startswith("check_macro_power: FAIL")]
        configured = {match.group(1): None if match.group(4) == "none" else float(match.group(4)) for match in table}
        committed_entries = config.get("power", {}).get("macro_mw", {})
        differ = sorted(master for master in set(configured) | set(committed_entries)
                        if (configured.get(master) is None) != (committed_entries.get(master) is None)
                        or (configured.get(master) is not None
                            and abs(configured[master] - committed_entries[master]) > 0.005))
        described = []
        for match in table:
            entry = "no entry" if match.group(4) == "none" else f"{match.group(4)} mW each"
            described.append(f"{match.group(1)} x{match.group(2)} {entry}"
                             + ("" if match.group(5) == "pass" else f" ({match.group(5)})"))
        measured = (f"check_macro_power {'PASS' if macro_passed else 'FAIL'}, {checked_config} against the run in"
                    f" {checked_run}: {'; '.join(described)}")
        if failures:
            measured += f"; {'; '.join(failures)}"
        if checked_run != local(power_dir):
            measured += f"; not the power run in {local(power_dir)}"
        if checked_config != SIGNOFF_CONFIG:
            measured += f"; not {SIGNOFF_CONFIG}"
        if differ:
            measured += f"; {SIGNOFF_CONFIG} at commit {short} differs for {', '.join(differ)}"
        block.add("Memory access power", measured,
            macro_passed and not failures and checked_run == local(power_dir) and checked_config == SIGNOFF_CONFIG
            and not differ and all(match.group(5) == "pass" for match in table), power_run)

    # Grid basis, through the sign-off's IR drop analysis and the own grid check
    progress("grid basis")
    if GRID_BANK_PAIRS:
        pairings = ", ".join(f"{first} and {second}" for first, second in GRID_BANK_PAIRS)
        basis = (f"one queue bank of each half at {GRID_BANK_RATE:g} access a clk cycle with its partner idle, in all"
                 f" {len(GRID_BANK_PAIRS)} pairings (banks {pairings}), and every other memory at its highest access"
                 " rate: the sign-off's IR drop check and the own grid check pass in each pairing")
    else:
        basis = (f"the queue banks at {GRID_BANK_RATE:g} accesses a clk cycle and every other memory at its highest"
                 " access rate: the sign-off's IR drop check and the own grid check pass on that basis")
    with Section(("Grid basis", f"the grid judged with {basis}"),
                 ("Static IR drop", f"at most {IR_DROP_PCT:g}% per rail at {IR_SCALE:g} times peak power"),
                 ("Supply current density", f"under {CURRENT_SHARE_PCT:g}% of the LEF's DC limit at {IR_SCALE:g} times"
                  " peak power")) as block:
        need(configured is not None, "the memory access power was not read, which the grid basis is held to")
        banks = None
        if GRID_BANK_PAIRS:
            banks = grid_banks(context, arguments.grid_dir)
            grid_runs = []
            for pair in GRID_BANK_PAIRS:
                folder = f"banks_{pair[0]}_{pair[1]}"
                progress(f"grid basis, banks {pair[0]} and {pair[1]}")
                grid_runs.append(grid_run(context, power_report, power_dir, configured,
                                          os.path.join(arguments.grid_dir, folder),
                                          os.path.join(arguments.grid_signoff_dir, folder),
                                          os.path.join(checks_dir, f"power_grid_{folder}.log"), pair, banks))
        else:
            grid_runs = [grid_run(context, power_report, power_dir, configured, arguments.grid_dir,
                                  arguments.grid_signoff_dir, os.path.join(checks_dir, "power_grid.log"))]

        def where(run, lead=", ", close=""):
            return f"{lead}banks {run['pair'][0]} and {run['pair'][1]}{close}" if run["pair"] else ""

        def worst(figures, rail):
            return max((run for run in grid_runs if rail in run[figures]), key=lambda run: run[figures][rail])

        rails = sorted({rail for run in grid_runs for rail in run["drops"]})
        first = grid_runs[0]
        faults = [fault for run in grid_runs for fault in run["faults"]]

        # Name what each configuration adds, the active banks together
        added = []
        bank_values = sorted({value for run in grid_runs for name, value in run["entries"].items()
                              if name.startswith(QUEUE_BANK_MASTER + "_bank")})
        if bank_values:
            added.append(f"{' and '.join(f'{value:.2f}' for value in bank_values)} mW to each of its two banks")
        added += [f"{value:.2f} mW to each {name}" for name, value in sorted(first["entries"].items())
                  if not (GRID_BANK_PAIRS and name.startswith(QUEUE_BANK_MASTER + "_bank"))]
        sources = sorted({run["source"] for run in grid_runs})
        if GRID_BANK_PAIRS:
            ir_passed = sum(1 for run in grid_runs if run["status"] == "pass")
            measured = (f"{len(grid_runs)} configurations {local(arguments.grid_dir)}/banks_*/grid.toml from"
                        f" {' and '.join(sources)} and run {first['power_run']}, each adding {', '.join(added)};"
                        f" the banks' masters in {banks['odb']}, a copy of {banks['source']}; the sign-off's ir pass"
                        f" in {ir_passed} of {len(grid_runs)} pairings in {local(arguments.grid_signoff_dir)}/banks_*")
        else:
            measured = (f"{first['config']} from {' and '.join(sources)} and run {first['power_run']}, adding"
                        f" {', '.join(added)}; the sign-off's ir on it {first['status']} in {first['signoff_dir']}")
        static_rails = sorted({rail for run in grid_runs for rail in run["static"]})
        measured += (", " + ", ".join(f"{rail} {worst('static', rail)['static'][rail]:.2f}%"
                                      f"{where(worst('static', rail), ' (', ')')}" for rail in static_rails)
                     + " at 1 times")
        drop_run = max(grid_runs, key=lambda run: max(value for value, _ in run["drops"].values()))
        drop_rail = max(drop_run["drops"], key=lambda rail: drop_run["drops"][rail][0])
        current_run = max(grid_runs, key=lambda run: max(run["currents"].values()))
        current_rail = max(current_run["currents"], key=lambda rail: current_run["currents"][rail])
        if GRID_BANK_PAIRS:
            checks_passed = sum(1 for run in grid_runs if run["passed"])
            measured += f"; own power_grid check PASS in {checks_passed} of {len(grid_runs)} pairings"
        else:
            measured += f"; own power_grid check {'PASS' if first['passed'] else 'FAIL'} on {first['signoff_dir']}/ir"
        measured += (f", worst drop {drop_run['drops'][drop_rail][0]:.2f}% ({drop_rail}{where(drop_run)}) and worst"
                     f" current density {current_run['currents'][current_rail][0]:.1f}% of the LEF limit"
                     f" ({current_run['currents'][current_rail][1]}, {current_rail}{where(current_run)}) at"
                     f" {IR_SCALE:g} times")
        measured += "".join(f"; {fault}" for fault in faults)
        block.add("Grid basis", measured, not faults)

        # IR drop and current density at 1.25 times the grid basis, the worst pairing's
        power_ir = power_report.status("ir")
        if power_ir == "pass":
            run_ir = (f"the sign-off's ir of run {power_run} pass,"
                      f" {power_report.figure('ir', 'ir_drop_pct'):.2f}% at 1 times")
        else:
            run_ir = f"the sign-off's ir of run {power_run} {power_ir}"
        scaled = f"at {IR_SCALE:g} times the grid basis"
        if GRID_BANK_PAIRS:
            scaled += f", the worst of {len(grid_runs)} pairings"
        notes = "; ".join(sorted({run["note"] for run in grid_runs}))
        judged = all(run["on_database"] and run["same_grid"] and run["passed"] for run in grid_runs)
        worst_drop = max(value for run in grid_runs for value, _ in run["drops"].values())
        block.add("Static IR drop",
            ", ".join(f"{rail} {worst('drops', rail)['drops'][rail][0]:.2f}%"
                      f" ({worst('drops', rail)['drops'][rail][1]:.2f} mV{where(worst('drops', rail))})"
                      for rail in rails)
            + f" {scaled}; {notes}; {run_ir}",
            worst_drop <= IR_DROP_PCT and judged and power_ir == "pass")
        worst_share = max(share for run in grid_runs for share, _ in run["currents"].values())
        block.add("Supply current density",
            ", ".join(f"{rail} {worst('currents', rail)['currents'][rail][0]:.1f}% on"
                      f" {worst('currents', rail)['currents'][rail][1]}{where(worst('currents', rail), ' (', ')')}"
                      for rail in rails)
            + f" {scaled}; {notes}",
            worst_share < CURRENT_SHARE_PCT and judged)

    # Decap share
    progress("own checks")
    with Section(("Decap", f"at least {DECAP_PCT:g}% of the standard-cell area, on the signed-off database")) \
            as block:
        decap = after_run(Log(os.path.join(checks_dir, "decap.log")))
        read = decap.match("check_decap: reading", r"check_decap: reading (\S+)").group(1)
        share = float(decap.match("decap share", r"decap share\s+([\d.]+)%").group(1))
        cells = float(decap.match("standard cells", r"standard cells\s+([\d.]+) um2").group(1))
        decap_area = float(decap.match("decap (", r"\s([\d.]+) um2 in (\d+) cells").group(1))
        note, on_database = database_note(read, databases)
        block.add("Decap",
            f"{share:.2f}% ({decap_area:,.0f} of {cells:,.0f} um2), {note}",
            share >= DECAP_PCT and on_database and decap.passed("check_decap"))

    # Spare cells
    with Section(("Spare cells", f"{SPARE_PCT:g}% of instances, every point within {SPARE_REACH_UM:g} um of a"
                  " group, on the signed-off database")) as block:
        spares = after_run(Log(os.path.join(checks_dir, "spares.log")))
        read = spares.match("check_spares: reading", r"check_spares: reading (\S+)").group(1)
        spare_match = spares.match("spares (", r"\)\s+(\d+), ([\d.]+)% of instances")
        spare_share = float(spare_match.group(2))
        in_use = int(spares.match("spares in use", r"spares in use\s+(\d+)").group(1))
        groups = int(spares.match("cells each", r"groups\s+(\d+)").group(1))
        farthest = float(spares.match("farthest point", r"farthest point\s+([\d.]+) um").group(1))
        note, on_database = database_note(read, databases)
        block.add("Spare cells",
            f"{spare_share:.2f}% ({int(spare_match.group(1)):,} free cells, {in_use} in use left out), {groups} groups,"
            f" farthest point {farthest:g} um, {note}",
            spare_share >= SPARE_PCT and farthest <= SPARE_REACH_UM and on_database and spares.passed("check_spares"))

    # Fill density, rule by rule
    with Section(("Fill density", "the kit's density rules, on the chip GDS")) as block:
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
        tightest = " and ".join(f"{rule} at {value:g}% ({bound} {limit:g}%)"
                                for _, rule, bound, limit, value in margins[:2])
        note, on_database = database_note(read, databases)
        measured = f"{len(margins) - len(broken)} of {len(margins)} rules met, closest {tightest}; {note}"
        if unmeasured:
            measured += f"; not measured: {', '.join(unmeasured)}"
        if "seal ring" not in boundary.group(2):
            measured += f"; chip area taken from the {boundary.group(2)} boundary"
        block.add("Fill density", measured,
            not broken and not unmeasured and on_database and fill.passed("check_fill"))

    # Physical checks
    progress("physical checks")
    with Section(("DRC, LVS, antenna", "zero violations on the final GDS"),
                 ("Antenna on the GDS", f"the kit's antenna deck, made strict, with every ratio within"
                  f" {ANTENNA_SHARE_PCT:g}% of its limit on the signed-off GDS")) as block:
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

        # The kit's antenna deck, made strict, with each limit cut to 90%, on the chip GDS
        antenna_deck = after_run(Log(os.path.join(arguments.mask_checks_dir, "antenna", "check.log")))
        deck_head = antenna_deck.match(", top cell ", r"^check_antenna: (\S+), top cell \S+, \d+ thread\(s\),"
                                                      r" ratios marked above (\d+)% of each limit$")
        deck_gds = local(deck_head.group(1))
        deck_share = float(deck_head.group(2))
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
        deck_measured = (f"{'PASS' if deck_passed else 'FAIL'}, {deck_markers} markers over {deck_rules} rules with"
                         f" ratios marked above {deck_share:g}% of each limit, on {deck_gds}")
        shares = []
        if watched:
            for match in antenna_deck.matches("worst cumulative", r"^check_antenna: worst cumulative (metal|via) ratio"
                                              r" ([\d.]+), ([\d.]+)% of the limit of ([\d.]+) without a diode$"):
                shares.append(float(match.group(3)))
                deck_measured += (f"; worst cumulative {match.group(1)} ratio {float(match.group(2)):g},"
                                  f" {float(match.group(3)):g}% of its limit of {float(match.group(4)):g}")
            need(len(shares) == 2, f"{antenna_deck.path} gives {len(shares)} worst cumulative ratios, not 2")
            deck_measured += f"; {watched:,} gates at a quarter of the Ant.b or Ant.d limit or more"
        else:
            deck_measured += "; no gate at a quarter of the Ant.b or Ant.d limit"
        if deck_gds != gds:
            deck_measured += f", not the signed-off {gds}"
        deck_met = (deck_passed and deck_markers == 0 and deck_gds == gds and deck_share == ANTENNA_SHARE_PCT
                    and all(value <= ANTENNA_SHARE_PCT for value in shares))
        # The kit's main deck and extra rules on windows around the core supply
        # pads, which the sign-off's deck run sees only as black boxes
        ring = after_run(Log(os.path.join(arguments.mask_checks_dir, "pad_ring", "check.log")))
        ring_gds = local(ring.match(", top cell ", r"^check_pad_ring: (\S+), top cell \S+, \d+ thread\(s\)$").group(1))
        ring_pads = ring.starting("check_pad_ring: pad ", r"^check_pad_ring: pad (sg13g2_IOPadV(dd|ss)) \(\S+\)$")
        ring_windows = ring.match("windows; ", r"^check_pad_ring: (\d+) windows; (\d+) markers at a window's edge"
                                               r" and (\d+) the kit's own, not counted$")
        need(int(ring_windows.group(1)) == len(ring.starting("check_pad_ring: window ",
                                                             r"^check_pad_ring: window \(\S+\)$")),
             f"{ring.path} counts {ring_windows.group(1)} windows but lists another number")
        ring_rules = ring.matches("check_pad_ring: marker ", r"^check_pad_ring: marker (\S+): (\d+), at ") \
            if any(line.startswith("check_pad_ring: marker ") for line in ring.lines) else []
        ring_passed = ring.passed("check_pad_ring")
        need(not (ring_passed and ring_rules), f"{ring.path} passes with marker lines")
        ring_markers = sum(int(match.group(2)) for match in ring_rules)
        ring_measured = (f"pad ring {'PASS' if ring_passed else 'FAIL'}, {ring_markers} markers of the kit's main deck"
                         f" and extra rules in {ring_windows.group(1)} windows around {len(ring_pads)} core supply"
                         f" pads ({int(ring_windows.group(2)):,} at a window's edge and"
                         f" {int(ring_windows.group(3)):,} the kit's own not counted)")
        if ring_rules:
            ring_measured += ", " + ", ".join(f"{match.group(1)} {int(match.group(2)):,}" for match in ring_rules)
        if not ring_passed and not ring_rules:
            ring_measured += ", " + [line for line in ring.lines if line.startswith("check_pad_ring: FAIL")][-1][16:]
        if ring_gds != gds:
            ring_measured += f", on {ring_gds}, not the signed-off {gds}"
        ring_met = ring_passed and ring_markers == 0 and ring_gds == gds and len(ring_pads) > 0
        measured = f"DRC {markers} markers ({deck.group(1)} rules{' with density' if deck.group(3) else ''}"
        if any("extra rules were not run" in text for text in drc_notes):
            measured += ", the kit's extra rules not run"
        if uncounted:
            measured += f", {int(uncounted[0].group(1)):,} markers inside black boxes not counted"
        measured += (f"); {ring_measured}; LVS {lvs_passed} of {len(lvs_items)} items,"
                     f" {int(compared_top.group(1)):,} instances compared; antenna {antenna} nets")
        if unchecked:
            measured += (f", with {' and '.join(unchecked)} not checked for want of ANTENNAGATEAREA in the LEF, for"
                         " which the antenna deck row stands in")
        block.add("DRC, LVS, antenna", measured,
            markers == 0 and ring_met and antenna == 0 and lvs_passed == len(lvs_items)
            and all(report.status(name) == "pass" for name in ("drc", "lvs", "antenna"))
            and (deck_met or not unchecked))
        block.add("Antenna on the GDS", deck_measured, deck_met)

    # Deliverables
    progress("deliverables")
    same = gds not in not_kept and gds not in [path for path, _ in changed]
    add("GDS", "the signed-off chip GDS",
        f"{gds}, " + ("the file the run signed off" if same else "not the file the run signed off"), same)

    with Section(("Netlist", "the routed netlist, proved equal to the RTL")) as block:
        netlist = os.path.join(arguments.signoff_dir, "layout", "final.v")
        need(os.path.isfile(netlist), f"no netlist of the signed-off database at {netlist}")
        proofs = [name for name in ("equiv", "rtl") if report.status(name) == "pass"]
        measured = (f"{local(netlist)}, passing {' and '.join(proofs) or 'no'} equivalence checks; "
                    f"{rtl_points(report, arguments.signoff_dir)}")
        block.add("Netlist", measured, proofs == ["equiv", "rtl"])

    with Section(("Constraints", "the SDC of every mode, as signed off")) as block:
        constraints = sorted(report.input_path(".sdc"))
        edited = [path for path in constraints if not os.path.isfile(path)
                  or file_digest(path) != report.data["inputs"][path]]
        block.add("Constraints", f"{', '.join(constraints)} at the commit"
            + (f"; the work tree's {', '.join(edited)} has changed since" if edited else ""), True)

    judged_row("Hand-off timing models", f"each corner's Liberty model gives the flat design's early and late"
               f" arrivals at its pins within {1000 * HANDOFF_TOLERANCE_NS:g} ps", "handoff",
               lambda: handoff_arcs(context))

    # Pin list: generated from the signed-off database, equal to the old release's
    pad_count = None
    pin_written = None
    if RELEASE_PIN_LIST:
        pin_required = "pads, names and positions generated from the signed-off database, as committed"
    else:
        pin_required = f"pads, names and positions as in release {OLD_RELEASE}, generated from the signed-off database"
    with Section(("Pin list", pin_required)) as block:
        pin_log = after_run(Log(os.path.join(checks_dir, "pin_list.log")))
        pin_read = pin_log.match("pin_list: reading", r"^pin_list: reading (\S+) and (\S+)$").group(1)
        pad_count = int(pin_log.match("pads, notch holds", r"^pin_list: (\d+) pads, notch holds").group(1))
        pin_written = pin_log.match("pin_list: wrote", r"^pin_list: wrote (\S+)$").group(1)
        verdicts = pin_log.starting("check_pin_list: ", r"^check_pin_list: (?:(\d+) pads, (\S+) matches the database"
                                                        r"|PASS|FAIL (?:(\S+) differs from the database in (\d+) lines"
                                                        r"|(.+)))$")
        pin_passed = verdicts[-1].group(0) == "check_pin_list: PASS"
        compared = [match.group(2) or match.group(3) for match in verdicts if match.group(2) or match.group(3)]
        pin_list = local(arguments.pin_list)
        need(os.path.isfile(pin_written), f"no pin list at {pin_written}, which {pin_log.path} wrote")
        with open(pin_written, "rb") as stream:
            generated_list = stream.read()
        committed_list = git_show(full_commit, pin_list)
        committed_changed = None if committed_list is None else sum(
            1 for line in difflib.unified_diff(committed_list.decode().splitlines(),
                                               generated_list.decode().splitlines(), lineterm="")
            if line[:1] in "+-" and not line.startswith(("+++", "---")))
        note, on_database = database_note(pin_read, databases)
        measured = (f"check_pin_list {'PASS' if pin_passed else 'FAIL'}, {pad_count} pads; the list generated from"
                    f" {local(pin_read)}" + ("" if on_database else ", which is not the signed-off database,")
                    + f" ({local(pin_written)})")
        if committed_list is None:
            measured += f"; {pin_list} is not in commit {short}"
        else:
            measured += ((" equals" if committed_changed == 0 else f" differs in {committed_changed} lines from")
                         + f" {pin_list} at commit {short}")

        # The lines on the notch's metal fill describe the layout's fill, not the pins, and are left out;
        # every pad line and every other line of the notch's table must equal the old release's. The
        # clock pins' budgets give the clock periods, which release 3.0 changes, so the periods are
        # left out of those two budgets. The board rules that release 7.0 adds after a pad's budget,
        # and the table borders that their width moves, are left out too, as the own pin list
        # comparison does. A part whose own check compares the lists is judged there.
        old_changed = 0
        if not RELEASE_PIN_LIST:
            old_list = git_show(OLD_COMMIT, pin_list)
            need(old_list is not None, f"{pin_list} is not in commit {OLD_COMMIT} of release {OLD_RELEASE}")

            def pad_budget(line):
                if re.fullmatch(r"[= ]+", line):
                    return "table border"
                if re.match(r"^\d+ +(South|East|North|West) ", line) and ". " in line:
                    return line[:line.index(". ")].rstrip()
                return line

            def kept_lines(text):
                return [re.sub(r"\bClock( out)?, [\d.]+ ns", r"Clock\1, N ns", pad_budget(line))
                        for line in text.decode().splitlines()
                        if not line.startswith(("Metal fill", "covers it, for the density rules", "notch in the database",
                                                "in the database.", "The notch is the core's"))]

            old_changed = sum(1 for line in difflib.unified_diff(kept_lines(old_list), kept_lines(generated_list),
                                                                 lineterm="")
                              if line[:1] in "+-" and not line.startswith(("+++", "---")))
            measured += (", and" + (" equals" if not old_changed else f" differs in {old_changed} lines from")
                         + f" release {OLD_RELEASE}'s (commit {OLD_COMMIT}) in every pad and in the notch's outline,"
                           " cells, rows, grid and wires, the clock periods aside")
        if compared and local(compared[-1]) != pin_list:
            measured += f"; the check compared {compared[-1]}, not {pin_list}"
        block.add("Pin list", measured,
            pin_passed and on_database and not old_changed and committed_changed == 0 and pad_count == PADS
            and bool(compared) and local(compared[-1]) == pin_list)

    # Pin list against the released one, from the own check pin_list_release
    if RELEASE_PIN_LIST:
        with Section((f"Pin list, release {OLD_RELEASE}", f"every pad, name, position, state and budget as in"
                      f" release {OLD_RELEASE}'s list, the clock periods and the core outline aside")) as block:
            release_log = after_run(Log(os.path.join(checks_dir, "pin_list_release.log")))
            lists = release_log.match("check_pin_lists: reading", r"^check_pin_lists: reading (\S+) and (\S+)$")
            reference, candidate = local(lists.group(1)), local(lists.group(2))
            verdict = release_log.starting("check_pin_lists: ", r"^check_pin_lists: (.+)$")[-1].group(1)
            release_passed = release_log.passed("check_pin_lists")
            need(pin_written is not None, "the pin list log was not read, which names the generated list")
            released = git_show(OLD_COMMIT, RELEASE_PIN_LIST)
            need(released is not None, f"{RELEASE_PIN_LIST} is not in commit {OLD_COMMIT} of release {OLD_RELEASE}")
            same_reference = (reference == RELEASE_PIN_LIST and os.path.isfile(reference)
                              and os.path.getmtime(reference) <= release_log.time
                              and (file_digest(reference) == hashlib.sha256(released).hexdigest()
                                   or pads_and_budgets(reference) == pads_and_budgets(released)))
            same_candidate = (candidate == local(pin_written) and os.path.isfile(candidate)
                              and os.path.getmtime(candidate) <= release_log.time)
            measured = f"check_pin_lists {verdict}; {reference} against {candidate}"
            if not same_reference:
                measured += (f"; the reference is not {RELEASE_PIN_LIST} as release {OLD_RELEASE} has it"
                             f" (commit {OLD_COMMIT}) in its pads and budgets, or changed after the check")
            elif file_digest(reference) != hashlib.sha256(released).hexdigest():
                measured += (f"; the reference equals release {OLD_RELEASE}'s {RELEASE_PIN_LIST} in its pads and"
                             " budgets, the board rules after them aside")
            if not same_candidate:
                measured += f"; the list compared is not {local(pin_written)} as the pin list check wrote it"
            block.add(f"Pin list, release {OLD_RELEASE}", measured,
                release_passed and same_reference and same_candidate)

    final_sheet = local(arguments.out) == SHEET
    add("This sheet", f"{SHEET}, from the run",
        "this page" if final_sheet else f"draft at {local(arguments.out)}; {SHEET} not written", final_sheet)

    # Core clock, hold and margins
    progress("timing")
    func = timing["func"]
    with Section(("Core clock", f"{CLOCK_PERIOD_NS:g} ns ({1000 / CLOCK_PERIOD_NS:.1f} MHz), setup met at the slow"
                  " corner with OCV"), ("Hold, func", "met at the fast corner")) as block:
        period = func.period("clk")
        derate = func.late_derate()
        setup = slack("setup", "func", slow)
        block.add("Core clock",
            f"{period:g} ns, {ns(setup)} at {slow} with {100 * (derate - 1):.0f}% derates"
            f" (derate check {report.item('sdc', 'derate/func')['status']})",
            period <= CLOCK_PERIOD_NS and setup >= 0 and derate > 1)
        hold = slack("hold", "func", fast)
        block.add("Hold, func", f"{ns(hold)} at {fast}", hold >= 0)
    if GRADE_TIMING_LOG:
        judged_row("Core clock, 117.6 MHz grade", f"{GRADE_PERIOD_NS:g} ns on the same masks, setup met at the slow"
                   " corner and hold at every corner with OCV, on the sign-off's database and parasitics",
                   "grade-timing", lambda: grade_clock(context))
    with Section(("Clock uncertainty", f"{1000 * SETUP_UNCERTAINTY_NS:.0f} ps setup, {1000 * HOLD_UNCERTAINTY_NS:.0f}"
                  " ps hold")) as block:
        setup_values = set()
        hold_values = set()
        for mode in MODES:
            setup_values |= timing[mode].uncertainty("setup")
            hold_values |= timing[mode].uncertainty("hold")
        block.add("Clock uncertainty",
            f"{', '.join(f'{1000 * value:.0f}' for value in sorted(setup_values))} ps setup, "
            f"{', '.join(f'{1000 * value:.0f}' for value in sorted(hold_values))} ps hold in {', '.join(MODES)}",
            min(setup_values) >= SETUP_UNCERTAINTY_NS and min(hold_values) >= HOLD_UNCERTAINTY_NS)
    judged_row("Clock tree", "the clk tree of the signed-off database at every corner: buffers, gates, levels,"
               " insertion delay and skew", "clock-tree-report", lambda: clock_tree(context))

    # Release 6.0's clock targets, from the same report
    clock_release = f"release {CLOCK_RELEASE[0]} (run {CLOCK_RELEASE[1]})"
    for item, target, required in (
            ("Clock skew", "clk register skew", f"clk register skew at most {CLOCK_SKEW_NS:.2f} ns"),
            ("Latest clk register", "latest clk register", f"no clk register later than the latest of {clock_release}"),
            ("Synchroniser first stages", "synchroniser first stage",
             f"each synchroniser's first stage at most {FIRST_STAGE_NS:.2f} ns later than in {clock_release}"),
            ("Memory clock leads", "memory lead",
             f"each memory clock pin's lead within {MEMORY_LEAD_NS:.1f} ns of its lead in {clock_release}")):
        judged_row(item, f"{required}, at the slow corner with the sign-off's parasitics", "clock-tree-report",
                   lambda target=target: clock_target(context, target))

    # Timing with the metal fill extracted, which the sign-off's extraction leaves out
    with Section(("Timing with the metal fill", "setup and hold met in every mode at every corner with the fill"
                  " extracted")) as block:
        fill_timing = after_run(Log(os.path.join(checks_dir, "fill_timing.log")))
        fill_head = fill_timing.match(", modes ", r"^check_fill_timing: (\S+), modes (.+), corners (.+)$")
        fill_modes, fill_corners = fill_head.group(2).split(), fill_head.group(3).split()
        squares = int(fill_timing.match("squares on net", r"^\s+(\d+) squares on net").group(1))
        capacitance = fill_timing.match("net capacitance", r"\(([+-][\d.]+)%\)")
        fill_rows = []
        for line in fill_timing.lines:
            if re.match(rf"^\s+({'|'.join(map(re.escape, fill_modes))})\s", line):
                match = re.match(r"^\s+(\S+)\s+(\S+)" + r"\s+(-?[\d.]+)" * 4 + r"\s*$", line)
                need(match, f"unparsed line in {fill_timing.path}: {line.strip()}")
                fill_rows.append((match.group(1), match.group(2), *(float(match.group(index)) for index in range(3, 7))))
        need(len(fill_rows) == len(fill_modes) * len(fill_corners),
             f"{fill_timing.path} gives {len(fill_rows)} mode and corner rows, not {len(fill_modes) * len(fill_corners)}")
        worst_setup = min(fill_rows, key=lambda row: row[3])
        worst_hold = min(fill_rows, key=lambda row: row[5])
        note, on_database = database_note(fill_head.group(1), databases)
        block.add("Timing with the metal fill",
            f"worst setup {ns(worst_setup[3])} ({worst_setup[0]}, {worst_setup[1]}; {ns(worst_setup[2])} without the"
            f" fill), worst hold {ns(worst_hold[5])} ({worst_hold[0]}, {worst_hold[1]}) over {len(fill_modes)} modes and"
            f" {len(fill_corners)} corners; {squares:,} fill squares, net capacitance {capacitance.group(1)}%; {note}",
            fill_timing.passed("check_fill_timing") and worst_setup[3] >= 0 and worst_hold[5] >= 0 and on_database
            and squares == layout["fill_squares"] and set(fill_modes) == set(MODES) and set(fill_corners) == set(corners))

    # Ports
    with Section(("Host port", f"{1000 / HOST_PERIOD_NS:g} MHz, inputs {HOST_INPUT_MAX_NS:g} ns max and"
                  f" {HOST_INPUT_MIN_NS:g} ns min after host_clk")) as block:
        host_period = func.period("host_clk")
        host_max, host_clock = func.port_delay("set_input_delay", "host_valid", "max")
        host_min, _ = func.port_delay("set_input_delay", "host_valid", "min")
        func_met = all(slack(kind, "func", corner) >= 0 for kind in ("setup", "hold") for corner in corners)
        block.add("Host port",
            f"{host_period:g} ns, {host_max:g} / {host_min:g} ns against {host_clock}; func setup and hold "
            + ("met at every corner" if func_met else "not met at every corner"),
            host_period <= HOST_PERIOD_NS and host_max >= HOST_INPUT_MAX_NS and host_min <= HOST_INPUT_MIN_NS and func_met)

    # host_ready's port gate, a false path in func, held to one clk period by its own check
    with Section(("Host port gate", "host_ready falls within one clk period of port_gate's clock pin at every"
                  " corner, as the interface specification's 8 clk cycles from rst_n count on")) as block:
        gate = after_run(Log(os.path.join(checks_dir, "port_gate.log")))
        gate_paths = gate.matches("from port_gate's clock pin",
                                  r"(\S+)\s+(-?[\d.]+) ns from port_gate's clock pin to host_ready, bound ([\d.]+) ns")
        need(len(gate_paths) == len(corners), f"{gate.path} gives {len(gate_paths)} corners, the run has {len(corners)}")
        worst_gate = max(gate_paths, key=lambda match: float(match.group(2)) - float(match.group(3)))
        gate_passed = gate.passed("check_port_gate")
        block.add("Host port gate",
            f"{float(worst_gate.group(2)):.3f} ns at {worst_gate.group(1)} from port_gate's clock pin to host_ready,"
            f" bound {float(worst_gate.group(3)):.3f} ns; check_port_gate {'PASS' if gate_passed else 'FAIL'}",
            gate_passed and all(float(match.group(2)) <= float(match.group(3)) for match in gate_paths))

    with Section(("Output port", f"clk / 2, {DAC_SETUP_NS:g} ns setup and {DAC_HOLD_NS:g} ns hold at the pins into"
                  f" {BOARD_LOAD_PF:g} pF")) as block:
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
        block.add("Output port",
            f"{dac_period:g} ns, least margins {least_setup:.3f} ns setup and {least_hold:.3f} ns hold over "
            f"{len(corners)} corners, {load:g} pF",
            dac_period == DAC_PERIOD_NS and least_setup >= 0 and least_hold >= 0 and load >= BOARD_LOAD_PF
            and skew.passed("check_port_skew"))

    with Section(("SPI port", f"{1000 / SPI_PERIOD_NS:g} MHz, {SPI_BUDGET_NS:g} ns for the host")) as block:
        spi_period = func.period("spi_sclk")
        miso_budget, miso_clock = func.port_delay("set_output_delay", "spi_miso", "max")
        miso_slack = min(Timing(arguments.signoff_dir, "func", corner).port_slack("output setup", "spi_miso")
                         for corner in corners)
        spi_run = report.item("bench", "run/test=spi" + RUN_SUFFIX)["status"]
        block.add("SPI port",
            f"{spi_period:g} ns; spi_miso {miso_budget:g} ns against {miso_clock}, {ns(miso_slack)} at worst; "
            f"bench run test=spi {spi_run}",
            spi_period >= SPI_PERIOD_NS and miso_budget >= SPI_BUDGET_NS and miso_slack >= 0 and spi_run == "pass")

    # Test modes
    with Section(("Test modes", f"shift and capture at {1000 / TEST_PERIOD_NS:g} MHz beside func, setup and hold met"
                  " at every corner")) as block:
        periods = {mode: timing[mode].period("clk") for mode in TEST_MODES}
        setups = {mode: min(slack("setup", mode, corner) for corner in corners) for mode in TEST_MODES}
        holds = {corner: min(slack("hold", mode, corner) for mode in TEST_MODES) for corner in corners}
        measured = (", ".join(f"{mode} {periods[mode]:g} ns" for mode in TEST_MODES) + "; setup "
                    + ", ".join(f"{ns(setups[mode])} ({mode})" for mode in TEST_MODES) + "; hold "
                    + ", ".join(f"{ns(value)} ({corner})" for corner, value in holds.items()))
        block.add("Test modes", measured,
            all(period >= TEST_PERIOD_NS for period in periods.values())
            and min(setups.values()) >= 0 and min(holds.values()) >= 0)

    # Scan and clock gating
    progress("scan")

    def simulated_netlist(folder):
        file_list = Log(os.path.join(folder, "files.f"))
        models = set(Log(os.path.join(folder, "models.f")).lines)
        simulated = [line for line in file_list.lines if line not in models and not line.endswith("_tb.sv")]
        need(len(simulated) == 1, f"{file_list.path} names {len(simulated)} netlists")
        return local(simulated[0])

    with Section(("Scan and clock gating", "full scan, clock gating")) as block:
        registers = report.figure("size", "registers")
        instances = os.path.join(power_dir, "power", "instances.tsv")
        need(os.path.isfile(instances), f"no instance table at {instances}")
        read_once(instances)
        counts = {"scan": 0, "other": 0, "lockup": 0, "gate": 0}
        with open(instances) as stream:
            for line in stream:
                fields = line.split("\t")
                # Spare cells are no registers of the design
                if len(fields) < 2 or fields[0].startswith(SPARE_PREFIX):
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
        compared_bits = simulation.match("bits compared", r"(\d+) bits compared, (\d+) mismatches")
        sim_netlist = simulated_netlist(os.path.join(arguments.layout_dir, "scan_sim"))
        mismatches = int(compared_bits.group(2))
        block.add("Scan and clock gating",
            f"{counts['scan']:,} scan flops and {counts['other']} other flops for {registers:,} registers,"
            f" {counts['lockup']} lock-up latches; shift simulation of {sim_netlist}: {int(compared_bits.group(1)):,} bits"
            f" through {delay:,} cycles, {mismatches} mismatches; {counts['gate']} clock gates",
            counts["other"] == 0 and counts["scan"] == registers and simulation.passed("scan_shift")
            and mismatches == 0 and counts["gate"] > 0 and sim_netlist == layout["netlist"])

    # Reset from an unknown state, in the four-state simulation of the netlist
    with Section(("Reset", "the control outputs known and at rest after rst_n from an unknown state")) as block:
        xcheck = after_run(Log(os.path.join(arguments.layout_dir, "xcheck", "sim.log")))
        checked = xcheck.match("checks of the control outputs", r"(\d+) checks of the control outputs, (\d+) faults")
        reset_low = xcheck.match("rst_n low from an unknown state", r"for (\d+) clk and (\d+) host_clk cycles")
        x_netlist = simulated_netlist(os.path.join(arguments.layout_dir, "xcheck"))
        block.add("Reset",
            f"four-state simulation of {x_netlist}, rst_n low for {reset_low.group(1)} clk and {reset_low.group(2)}"
            f" host_clk cycles: {int(checked.group(1)):,} checks of the control outputs, {checked.group(2)} faults",
            xcheck.passed("reset_xcheck") and int(checked.group(2)) == 0 and int(checked.group(1)) > 0
            and x_netlist == layout["netlist"])

    # Floorplan
    with Section(("Core utilization", f"{UTILIZATION_PCT:g}% of the L")) as block:
        floorplan = after_run(Log(os.path.join(arguments.layout_dir, "check_floorplan.log")))
        read = floorplan.match("check_floorplan: reading", r"check_floorplan: reading (\S+)").group(1)
        utilization = floorplan.match("final utilization", r"final utilization\s+([\d.]+)%, target ([\d.]+)%(\s+MISS)?")
        misses = [line.split()[0:3] for line in floorplan.lines if line.rstrip().endswith("MISS")]
        note, on_database = database_note(read, databases)
        measured = (f"{float(utilization.group(1)):g}%, {'outside' if utilization.group(3) else 'within'} the floorplan"
                    f" check's band; {note}")
        if not floorplan.passed("check_floorplan"):
            measured += f"; the floorplan check fails with {len(misses)} misses"
        block.add("Core utilization", measured,
            float(utilization.group(2)) == UTILIZATION_PCT and not utilization.group(3) and on_database
            and floorplan.passed("check_floorplan"))

    # Die
    with Section(("Die", f"pad-limited, {PADS} pads, {DIE_UM[0]:g} x {DIE_UM[1]:g} um as in release {OLD_RELEASE}"
                  + (f", at most {DIE_AREA_UM2:,} um2" if DIE_AREA_UM2 else ""))) as block:
        width, height = report.figure("placement", "die_width_um"), report.figure("placement", "die_height_um")
        die_area = report.figure("placement", "die_area_um2")
        die_goal = report.item("goals", "die_area_um2")
        need(pad_count is not None, "the pin list was not read, which gives the pads")
        block.add("Die", f"{width:g} x {height:g} um ({die_area:,.0f} um2, goal {die_goal.get('text', '')}:"
            f" {die_goal.get('status')}); {pad_count} pads in the pin list",
            (width, height) == DIE_UM and die_goal.get("status") == "pass" and pad_count == PADS
            and (DIE_AREA_UM2 is None or die_area <= DIE_AREA_UM2))

    # Size and throughput
    package, parameter, setting = SIZE_PARAMETER
    with Section(("Size", f"about {SIZE_CELLS:,} instances, an estimate; the gap is reported with {parameter} at"
                  f" {setting}")) as block:
        logic = report.figure("size", "logic_cells")
        synthesized = report.figure("size", "synth_cells")
        placed = report.figure("placement", "placed_cells")
        offset = 100.0 * (synthesized - SIZE_CELLS) / SIZE_CELLS
        with open(os.path.join(ROOT, package)) as stream:
            found = re.search(rf"parameter\s+int\s+{parameter}\s*=\s*(\d+)\s*;", stream.read())
        need(found, f"{package} sets no {parameter}")
        block.add("Size",
            f"{synthesized:,} cells synthesized, {abs(offset):.1f}% {'below' if offset < 0 else 'above'} the estimate,"
            f" with {parameter} = {found.group(1)}; {logic:,} logic cells, {placed:,} placed",
            int(found.group(1)) == setting)

    with Section(("Throughput", f"at least {SHOT_RATE_MSPS:g} Mshots/s on the peak workload at {CLOCK_PERIOD_NS:g}"
                  " ns")) as block:
        rate = report.figure("bench", "bench_shot_rate_msps")
        goal = report.item("goals", "bench_shot_rate_msps")["status"]
        block.add("Throughput", f"{rate:g} Mshots/s, bench run {PEAK_WORKLOAD} (goal check {goal})",
            rate >= SHOT_RATE_MSPS and goal == "pass")
    if BENCH_117_LOG:
        judged_row("Throughput, 117.6 MHz grade", f"at least {GRADE_SHOT_RATE_MSPS:g} Mshots/s on the peak workload"
                   f" at {GRADE_PERIOD_NS:g} ns", "bench-117", lambda: grade_throughput(context))
    with Section(("Latency", f"at most {LATENCY_CYCLES} clk cycles from a field's close to its first word, window"
                  " empty")) as block:
        period = func.period("clk")
        startup = report.item("bench", "run/test=startup" + RUN_SUFFIX)["status"]
        first_word = [report.figure("bench", f"bench_close_to_word_{end}_ns") for end in ("min", "max")]
        block.add("Latency",
            f"{first_word[0] / period:.1f} to {first_word[1] / period:.1f} cycles ({first_word[0]:g} to"
            f" {first_word[1]:g} ns), bench run test=startup {startup}",
            first_word[1] / period <= LATENCY_CYCLES and startup == "pass")

    # Bench, coverage and mutants, with the extra bench of the configuration
    progress("verification")
    with Section(("Testbench, coverage, mutants", f"every run of the bench and of {EXTRA_BENCH_TOP} passes;"
                  f" {COVERAGE_PCT:g}% of lines and branches; "
                  + " and ".join(f"{low} of {count}" for low, count in MUTANTS_CAUGHT.values()) + " mutants caught")) \
            as block:
        bench_runs = [entry for entry in report.items("bench") if entry.get("name", "").startswith("run/")]
        need(bench_runs, f"check 'bench' of {report.path} has no run")
        failed_runs = [entry["name"][4:] for entry in bench_runs if entry.get("status") != "pass"]
        extra = [entry for entry in config.get("extra_bench", []) if entry.get("top") == EXTRA_BENCH_TOP]
        extra_names = [bench_run_name(plusargs) for entry in extra for plusargs in entry.get("plusargs", [])]
        # The sign-off runs an extra bench in its mutant and coverage checks, not in its bench check,
        # so each run's log without mutants is read there
        extra_found = {}
        for name in extra_names:
            logs = sorted(glob.glob(os.path.join(arguments.signoff_dir, "mutants", "bench*", f"{name}.log")))
            verdicts = []
            for path in logs:
                with open(path, errors="replace") as stream:
                    verdicts += [line.strip() for line in stream if line.startswith(("BENCH PASS", "BENCH FAIL"))]
            extra_found[name] = verdicts
        extra_missing = [name for name, found in extra_found.items() if not found]
        # A release run leaves the extra benches out of its mutant check, where
        # the main bench alone binds
        release_run = report.data.get("release") is True
        if release_run:
            extra_missing = []
        extra_failed = [name for name, found in extra_found.items()
                        if found and (found[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in found))]
        lines_pct = report.figure("coverage", "lines_percent")
        branches_pct = report.figure("coverage", "branches_percent")
        caught = {}
        for name in MUTANTS_CAUGHT:
            match = report.item_match("mutants", name, r"^[\d.]+ % \(at least [\d.]+\), (\d+) of (\d+) caught")
            caught[name] = (int(match.group(1)), int(match.group(2)))
        survivors = sum(1 for text in report.notes("mutants") if text.startswith("survivor "))
        measured = f"bench {report.status('bench')}, {len(bench_runs) - len(failed_runs)} of {len(bench_runs)} runs pass"
        if failed_runs:
            measured += f" ({', '.join(failed_runs)} not)"
        if not extra_names:
            measured += f"; {SIGNOFF_CONFIG} at commit {short} has no [[extra_bench]] {EXTRA_BENCH_TOP}"
        elif release_run:
            measured += (f"; a release run, so the mutant check ran the main bench alone and not"
                         f" {EXTRA_BENCH_TOP}")
        elif extra_missing:
            measured += f"; no log of {EXTRA_BENCH_TOP}'s {', '.join(extra_missing)} in the mutant check"
        elif extra_failed:
            measured += f"; {EXTRA_BENCH_TOP}'s {', '.join(extra_failed)} do not end in BENCH PASS"
        else:
            measured += (f"; {EXTRA_BENCH_TOP}'s {', '.join(extra_names)} end in BENCH PASS without mutants"
                         " (mutant check)")
        measured += (f"; gate-level runs {report.status('gatesim')}; lines {lines_pct:.1f}%, branches {branches_pct:.1f}%"
                     f" (coverage {report.status('coverage')}); mutants {caught['all'][0]} of {caught['all'][1]} and"
                     f" {caught['control'][0]} of {caught['control'][1]} in control logic caught, {survivors} survivors"
                     f" (mutants {report.status('mutants')})")
        block.add("Testbench, coverage, mutants", measured,
            all(report.status(name) == "pass" for name in ("bench", "gatesim", "coverage", "mutants"))
            and not failed_runs and bool(extra_names) and not extra_missing and not extra_failed
            and lines_pct >= COVERAGE_PCT and branches_pct >= COVERAGE_PCT
            and all(caught[name][0] >= low and caught[name][1] == count
                    for name, (low, count) in MUTANTS_CAUGHT.items()))

    judged_row("test_mode clock select", "test_mode stuck at 1 in the output registers' clock select, a survivor of"
               " release 1.1's benches, caught by a test or proved to leave every pin as the design does", None,
               lambda: test_mode_mutant(context))

    # STATUS bit dropped, cycle by cycle: a directed RTL test among the landing
    # checks, outside make signoff, read when its log is there and shown as
    # not run, which keeps the chip from being ready, when it is not
    dropped_log = local(arguments.dropped_timing_log)
    dropped_required = "set from the clk cycle after a dropped primitive, for each kind of drop and at the pins"
    with Section(("STATUS dropped", dropped_required)) as block:
        if not os.path.isfile(dropped_log):
            block.add("STATUS dropped",
                f"not run: no log at {dropped_log} (make dropped-timing, a landing check of make test that make signoff"
                " does not run)", NOT_RUN)
        else:
            dropped = Log(dropped_log)
            said = dropped.starting("dropped_timing: ", r"^dropped_timing: (.+)$")
            expecting = dropped.match("dropped_timing: start", r"expecting dropped from (\d+) cycles")
            cases = sum(1 for match in said if re.search(r": taken in cycle -?\d+, dropped read 1", match.group(1)))
            sweep = dropped.match("reads at the pins", r"read sweep: (\d+) reads at the pins")
            dropped_misses = sum(1 for match in said if match.group(1).startswith("MISS"))
            errors = [line for line in dropped.lines if re.match(r"^(%?Error|ERROR|FATAL|%Fatal)", line)]
            rtl_inputs = sorted(path for path in report.data["inputs"] if path.startswith("rtl/"))
            bench_file = "tests/dropped_timing_tb.sv"
            stale = [path for path in rtl_inputs if not os.path.isfile(path)
                     or file_digest(path) != report.data["inputs"][path] or os.path.getmtime(path) > dropped.time]
            committed_bench = git_show(full_commit, bench_file)
            if (committed_bench is None or not os.path.isfile(bench_file)
                    or hashlib.sha256(committed_bench).hexdigest() != file_digest(bench_file)
                    or os.path.getmtime(bench_file) > dropped.time):
                stale.append(bench_file)
            measured = (f"{'PASS' if said[-1].group(1) == 'PASS' else 'FAIL'}, {cases} kinds of drop, each set from"
                        f" {expecting.group(1)} cycles after the drop, {int(sweep.group(1)):,} reads at the pins,"
                        f" {dropped_misses} misses; {dropped_log}")
            if stale:
                measured += f", older than or not made from the run's {', '.join(stale)}"
            block.add("STATUS dropped", measured,
                said[-1].group(1) == "PASS" and not dropped_misses and not errors and cases > 0
                and int(expecting.group(1)) == DROPPED_OFFSET_CYCLES and not stale)

    # Write the sheet
    unmet = [row for row in rows if row[3] is not True and row[3] != PENDING]
    not_run = [row for row in rows if row[3] == NOT_RUN]
    pending = [row for row in rows if row[3] == PENDING]
    # A row on the pending list is a target not met, so it keeps the part
    # from being ready as an unmet row does
    summary = (f"{SUBJECT} is {'ready for tapeout' if not unmet and not pending else 'not ready for tapeout'}: "
               f"{len(rows) - len(unmet) - len(pending)} of {len(rows)} rows are met")
    if pending:
        summary += f", and {'; '.join(row[0] for row in pending)} stands open on the pending list"
    if unmet:
        summary += (f"; not met: {'; '.join(row[0] for row in unmet if row[3] != NOT_RUN) or 'none'}"
                    + (f"; not run: {'; '.join(row[0] for row in not_run)}" if not_run else "") + ".")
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
    work_config = os.path.join(ROOT, SIGNOFF_CONFIG)
    if not os.path.isfile(work_config) or file_digest(work_config) != hashlib.sha256(
            git_show(full_commit, SIGNOFF_CONFIG)).hexdigest():
        provenance += (f" The work tree's {SIGNOFF_CONFIG} differs from the commit's, and the report does not"
                       " record which one the run read; the sheet holds the run to the commit's.")
    reports = [path for path in READ if path.endswith("report.json")]
    logs = [path for path in READ if path not in reports]
    opening = (f"Release {arguments.release} of {PART} is a new mask set, laid out afresh: the flow's"
               f" ECO stage wrote {layout['def']} and {layout['netlist']}, finish the GDS {gds} with its metal fill,"
               f" and export the sign-off database {odb}, with no frozen base and no patch stage. It is held here to"
               f" each exit criterion and target of its specification, as run {arguments.run} at commit"
               f" {full_commit} measured them")
    if power_report is not report:
        opening += (f", with the power and IR drop checks of run {power_run} in {local(power_dir)} on the same"
                    " database")
    opening += "."
    reading = (f"The sheet read the sign-off reports {', '.join(reports[:-1])} and {reports[-1]}" if len(reports) > 1
               else f"The sheet read the sign-off report {reports[0]}")
    reading += f", and these logs and files: {', '.join(logs)}."
    if not os.path.isfile(dropped_log):
        reading += f" It found no log of the STATUS dropped test at {dropped_log}."
    paragraphs = [opening, reading, provenance, summary]
    lines = [
        f".. Generated by scripts/tapeout_checklist.py{'' if LEVEL == 'pipsissewa' else ' --level ' + LEVEL} from run"
        f" {arguments.run} of release {arguments.release};",
        ".. rerun it rather than edit this file.",
        "",
        TITLE,
        "=" * len(TITLE),
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False, break_long_words=False) + [""]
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
    for item, required, measured, met, run in rows:
        result = ("met" if met is True else "**not run**" if met == NOT_RUN else "**pending**" if met == PENDING
                  else "**not met**")
        lines += [
            f"   * - {item}",
            f"     - {required}",
            f"     - {measured}",
            f"     - {result}",
            f"     - {run or arguments.run}",
            f"     - {short}",
        ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for item, _, measured, met, _ in rows:
        if met is not True:
            progress(f"{met if met in (NOT_RUN, PENDING) else 'not met'}: {item}: {measured}")
    progress(f"wrote {local(arguments.out)}: {len(rows) - len(unmet) - len(pending)} of {len(rows)} rows met,"
             f" {len(pending)} pending")
    return not unmet and not pending


if __name__ == "__main__":
    sys.exit(main())
