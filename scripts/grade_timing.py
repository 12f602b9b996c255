#!/usr/bin/env python3
# Timing of a slower speed grade

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_fill_timing.tcl")
CORNER_KINDS = ("slow", "typ", "fast")


class GradeError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time one mode of the sign-off database with the sign-off's "
                                     "parasitics, at the grade's period and optionally at the release's own.")
    parser.add_argument("--odb", required=True, help="sign-off database")
    parser.add_argument("--spef-dir", required=True, help="the sign-off's parasitics, CORNER.spef each")
    parser.add_argument("--sdc", required=True, help="constraints with the clock at the grade's period")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's period of --clock")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE ...",
                        help="a corner and its Liberty files, separated by blanks; the corners timed")
    parser.add_argument("--reference-sdc", help="the release's own constraints, timed beside the grade's")
    parser.add_argument("--signoff-report", help="report.json of the sign-off, whose slacks the release's own "
                        "constraints must give again (with --reference-sdc)")
    parser.add_argument("--work", required=True, help="folder for the logs and path reports")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        parser.error("--threads must be 1 to 4")
    if arguments.period_ns <= 0:
        parser.error("--period-ns must be above zero")
    return arguments


def corner_files(arguments):
    corners = {}
    for entry in arguments.liberty:
        corner, _, files = entry.partition("=")
        libraries = files.split()
        if not corner or not libraries:
            raise GradeError(f"--liberty {entry!r} gives no corner or no files")
        if corner in corners:
            raise GradeError(f"corner {corner} is given twice")
        if corner.split("_")[0] not in CORNER_KINDS:
            raise GradeError(f"corner {corner} is none of {', '.join(CORNER_KINDS)}")
        for path in libraries:
            if not os.path.isfile(path):
                raise GradeError(f"no Liberty at {path}")
        spef = os.path.join(arguments.spef_dir, f"{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            raise GradeError(f"no parasitics at {spef}")
        corners[corner] = (libraries, spef)
    slow = [corner for corner in corners if corner.startswith("slow")]
    if len(slow) != 1:
        raise GradeError(f"{len(slow)} slow corners among {' '.join(corners)}, one expected")
    return corners, slow[0]


def run_session(arguments, name, variables):
    log = os.path.join(arguments.work, f"{name}.log")
    environment = dict(os.environ, CHECK_DESIGN=arguments.odb, **variables)
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise GradeError(f"session {name} took longer than {arguments.timeout} s, log in {log}")
    with open(log, errors="replace") as stream:
        text = stream.read().splitlines()
    if status != 0:
        said = [line for line in text if line.startswith("check_fill_timing: ")] or text[-3:]
        raise GradeError(f"session {name} ended with status {status}: {said[-1] if said else 'no output'}")

    # Take a warning as a failure, since it can mean an SDC line that matched nothing
    warnings = [line for line in text if re.match(r"\[(WARNING|ERROR) ", line)]
    if warnings:
        raise GradeError(f"session {name} gave {len(warnings)} warnings, the first: {warnings[0]}")
    return log, text


# Slacks and the clock's period as the timer held them
def read_result(arguments, name, log, text, corner, label, period):
    clocks = [re.match(rf"^check_fill_timing: clock {re.escape(arguments.clock)} period (\S+)$", line)
              for line in text]
    clocks = [match for match in clocks if match]
    if len(clocks) != 1:
        raise GradeError(f"{log} gives the period of {arguments.clock} {len(clocks)} times, not once")
    held = float(clocks[0].group(1))
    if abs(held - period) > 0.0005:
        raise GradeError(f"session {name} timed {arguments.clock} at {held:g} ns, not {period:g} ns")
    pattern = rf"^check_fill_timing: result {re.escape(arguments.mode)} {re.escape(corner)} {label} " \
              r"setup (\S+) hold (\S+)$"
    found = [match for match in (re.match(pattern, line) for line in text) if match]
    if len(found) != 1:
        raise GradeError(f"{log} holds {len(found)} result lines, not one")
    try:
        setup, hold = (float(value) for value in found[0].groups())
    except ValueError:
        raise GradeError(f"unparsed result in {log}: {found[0].group(0)}")
    if abs(setup) > 1e6 or abs(hold) > 1e6:
        raise GradeError(f"no constrained path in session {name}")
    return setup, hold


def sdc_period(path, clock):
    with open(path) as stream:
        text = stream.read()
    found = re.findall(rf"^create_clock -name {re.escape(clock)} -period (\S+) ", text, re.M)
    if len(found) != 1:
        raise GradeError(f"{path} has {len(found)} create_clock lines for {clock}, not one")
    period = found[0]

    # Read a period that the constraints set in a variable, as func.sdc does
    # with its default and CLK_PERIOD_NS, which make exports for the level
    if period.startswith("$"):
        name = period[1:]
        defaults = re.findall(rf"^set {re.escape(name)} (\S+)$", text, re.M)
        if len(defaults) != 1:
            raise GradeError(f"{path} sets {name} {len(defaults)} times at its top level, not once")
        period = defaults[0]
        if re.search(rf"set {re.escape(name)} \$::env\(CLK_PERIOD_NS\)", text) and "CLK_PERIOD_NS" in os.environ:
            period = os.environ["CLK_PERIOD_NS"]
    try:
        return float(period)
    except ValueError:
        raise GradeError(f"{path}: cannot read the period of {clock} from {period!r}")


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# The sign-off's own slacks, for the constraints that it read
def signoff_slacks(path, sdc, mode, corners):
    if not os.path.isfile(path):
        raise GradeError(f"no sign-off report at {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = report["checks"]["slack"]["figures"]
        slacks = {corner: tuple(float(figures[f"{kind}_slack_{mode}_{corner}_ns"]["value"])
                                for kind in ("setup", "hold"))
                  for corner in corners}
        inputs = report["inputs"]
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise GradeError(f"{path} gives no {mode} slacks ({error.__class__.__name__}: {error})")
    relative = os.path.relpath(os.path.abspath(sdc), os.getcwd())
    if inputs.get(relative) != digest(sdc):
        raise GradeError(f"the sign-off in {path} did not read this {relative}")
    return slacks


# Worst setup path of each path group in a report, worst group first
def worst_paths(report):
    worst = {}
    found = {}
    with open(report) as stream:
        for line in stream:
            for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
                if line.startswith(f"{key}: "):
                    found[key] = line.split(": ", 1)[1].split(" (")[0].strip()
            slack = re.match(r"^\s*(-?[\d.]+)\s+slack \(", line)
            if slack and found.get("Path Type") == "max" and len(found) == 4:
                group = found["Path Group"]
                if group not in worst or float(slack.group(1)) < worst[group][0]:
                    worst[group] = (float(slack.group(1)), found["Startpoint"], found["Endpoint"])
                found = {}
    if not worst:
        raise GradeError(f"no setup path in {report}")
    return sorted((value, group, start, end) for group, (value, start, end) in worst.items())


def main():
    arguments = parse_arguments()
    try:
        return judge(arguments)
    except (GradeError, OSError) as error:
        print(f"grade-timing: {error}")
        print(f"grade-timing: {arguments.mode} at {arguments.period_ns:g} ns setup none, hold none, FAIL")
        return 1


def judge(arguments):
    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.isfile(arguments.odb):
        raise GradeError(f"no database at {arguments.odb}")
    corners, slow = corner_files(arguments)
    grades = {"grade": (arguments.sdc, arguments.period_ns)}
    if arguments.reference_sdc:
        grades["release"] = (arguments.reference_sdc, sdc_period(arguments.reference_sdc, arguments.clock))
    for label, (sdc, period) in grades.items():
        if not os.path.isfile(sdc):
            raise GradeError(f"no SDC at {sdc}")
        print(f"grade-timing: {arguments.mode} with {sdc}, {arguments.clock} at {period:g} ns", flush=True)
    print(f"grade-timing: {arguments.odb} with parasitics from {arguments.spef_dir}, corners {' '.join(corners)}",
          flush=True)

    # Time each corner in a session of its own, for the grade and the release
    results = {}
    failures = []
    notes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = {}
        for label, (sdc, period) in grades.items():
            for corner, (libraries, spef) in corners.items():
                name = f"{arguments.mode}_{corner}_{label}"
                variables = {"STEP": "time", "MODE": arguments.mode, "CORNER": corner, "LABEL": label,
                             "SPEF": spef, "SDC": sdc, "LIBERTY": " ".join(libraries),
                             "REPORT": os.path.join(arguments.work, f"{name}.rpt")}
                jobs[(label, corner)] = (name, period, pool.submit(run_session, arguments, name, variables))
        for (label, corner), (name, period, job) in jobs.items():
            try:
                log, text = job.result()
                results[(label, corner)] = read_result(arguments, name, log, text, corner, label, period)
            except GradeError as error:
                (failures if label == "grade" else notes).append(str(error))
                continue
            setup, hold = results[(label, corner)]
            print(f"grade-timing: {corner} at {period:g} ns: setup {setup:.3f} ns, hold {hold:.3f} ns, log in {log}",
                  flush=True)
    print(f"grade-timing: timed in {time.time() - start:.0f} s")

    # Worst slack at each corner, and the sign-off's own beside it
    reference = None
    if arguments.signoff_report and arguments.reference_sdc:
        try:
            reference = signoff_slacks(arguments.signoff_report, arguments.reference_sdc, arguments.mode, corners)
        except GradeError as error:
            failures.append(str(error))
    columns = [(label, period) for label, (_, period) in grades.items()]
    print(f"grade-timing: worst slack of {arguments.mode} in ns")
    heading = "".join(f" {f'setup {period:g}':>10} {f'hold {period:g}':>10}" for _, period in columns)
    if reference:
        heading += f" {'sign-off setup':>14} {'hold':>8}"
    print(f"  {'corner':<16}{heading}")
    for corner in corners:
        cells = ""
        for label, _ in columns:
            value = results.get((label, corner))
            cells += "".join(f" {value[side]:10.3f}" if value else f" {'none':>10}" for side in (0, 1))
        if reference:
            cells += f" {reference[corner][0]:14.3f} {reference[corner][1]:8.3f}"
        print(f"  {corner:<16}{cells}")

    # The release's period must give the sign-off's own slacks, or the sessions do not time as it does
    if reference:
        differ = [f"{corner} {kind} {results[('release', corner)][side]:.3f} against {reference[corner][side]:.3f}"
                  for corner in corners if ('release', corner) in results
                  for side, kind in enumerate(("setup", "hold"))
                  if abs(results[("release", corner)][side] - reference[corner][side]) > 0.0015]
        missing = [corner for corner in corners if ("release", corner) not in results]
        if differ or missing:
            failures.append("the release's constraints do not give the sign-off's slacks: "
                            + "; ".join(differ + [f"{corner} not timed" for corner in missing]))
        else:
            print(f"grade-timing: at {dict(columns)['release']:g} ns every slack equals the sign-off's in "
                  f"{arguments.signoff_report} within 1.5 ps")
    if ("grade", slow) in results:
        report = os.path.join(arguments.work, f"{arguments.mode}_{slow}_grade.rpt")
        print(f"grade-timing: worst setup path of each group at {slow}, {arguments.period_ns:g} ns")
        for value, group, start, end in worst_paths(report):
            print(f"  {group:<12} {value:7.3f} ns  {start} to {end}")

    # Judge setup at the slow corner and hold at every corner, at the grade's period
    # The release's own period is shown for comparison only, since the sign-off judges it.
    for (label, corner), (setup, hold) in sorted(results.items()):
        if label != "grade":
            continue
        if corner == slow and setup < 0:
            failures.append(f"setup {setup:.3f} ns at {corner}")
        if hold < 0:
            failures.append(f"hold {hold:.3f} ns at {corner}")
    for failure in failures:
        print(f"  FAIL: {failure}")
    for note in notes:
        print(f"  note: {note}")

    summary = []
    for label, period in columns:
        setup = results.get((label, slow))
        holds = [results[(label, corner)][1] for corner in corners if (label, corner) in results]
        complete = setup is not None and len(holds) == len(corners)
        figures = (f"setup {setup[0]:.3f} ns ({slow.split('_')[0]}), hold {min(holds):.3f} ns (worst corner)"
                   if complete else "setup none, hold none")
        summary.append((label, period, figures, complete))
    if arguments.reference_sdc:
        label, period, figures, _ = summary[1]
        print(f"grade-timing: {arguments.mode} at {period:g} ns {figures}, for comparison")
    _, period, figures, complete = summary[0]
    verdict = "PASS" if complete and not failures else "FAIL"
    print(f"grade-timing: {arguments.mode} at {period:g} ns {figures}, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
