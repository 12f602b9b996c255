#!/usr/bin/env python3
# Timing with metal fill

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time
import tomllib

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_fill_timing.tcl")
LABELS = ("no_fill", "fill")

# Capacitance scale of each corner
# The sign-off extracts once with the kit's rules and scales every
# capacitance for its corners through the SPEF's C_UNIT: max RC at slow, min
# RC at fast. Resistance is the same at every corner.
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time every mode and corner with the metal fill extracted.")
    parser.add_argument("--odb", default="build/layout/signoff.odb", help="database with its fill")
    parser.add_argument("--config", default="signoff/pipsissewa.toml", help="sign-off configuration")
    parser.add_argument("--work", default="build/layout/own_checks/fill_timing")
    parser.add_argument("--mode", action="append", metavar="NAME[=SDC,...]",
                        help="time only this mode, optionally with other SDC files")
    parser.add_argument("--corner", action="append", metavar="NAME", help="time only this corner")
    parser.add_argument("--threads", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        parser.error("--threads must be 1 to 4")
    return arguments


def expand(path):
    environment = {"PDK_ROOT": "/opt/pdk", "FLOW_HOME": "/opt/orfs/flow", **os.environ}
    return re.sub(r"\$(\w+)", lambda match: environment[match.group(1)], path)


def only_file(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise CheckError(f"{len(found)} files match {pattern}, one expected")
    return found[0]


# Read the corners, modes and memories of the sign-off configuration
def read_config(arguments):
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    corners = {entry["name"]: [expand(path) for path in entry.get("extra_lib", [])]
               for entry in config.get("corner", [])}
    modes = {entry["name"]: entry["sdc"] for entry in config.get("mode", [])}
    macros = [entry["name"] for entry in config.get("macro", [])]
    if not corners or not modes:
        raise CheckError(f"{arguments.config} names no corner or no mode")

    if arguments.corner:
        unknown = set(arguments.corner) - set(corners)
        if unknown:
            raise CheckError(f"no corner {' '.join(sorted(unknown))} in {arguments.config}")
        corners = {name: corners[name] for name in arguments.corner}
    if arguments.mode:
        chosen = {}
        for entry in arguments.mode:
            name, _, files = entry.partition("=")
            if name not in modes:
                raise CheckError(f"no mode {name} in {arguments.config}")
            chosen[name] = files.split(",") if files else modes[name]
        modes = chosen
    for files in modes.values():
        for path in files:
            if not os.path.isfile(path):
                raise CheckError(f"no SDC at {path}")
    return corners, modes, macros


# List each corner's Liberty as the sign-off reads it
# Cells and memories come from the flow's platform where it has them, and
# from the kit otherwise. The pads come from the configuration.
def corner_liberty(corner, pad_libraries, macros):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    process, voltage = corner.split("_")[:2]
    libraries = []
    cells = os.path.join(platform, f"sg13g2_stdcell_{corner}.lib")
    if not os.path.isfile(cells):
        cells = os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    libraries.append(cells)
    libraries += pad_libraries
    for macro in macros:
        pattern = f"{macro}_{process}_{voltage}_*.lib"
        if glob.glob(os.path.join(platform, pattern)):
            libraries.append(only_file(os.path.join(platform, pattern)))
        else:
            libraries.append(only_file(os.path.join(kit, "sg13g2_sram", "lib", pattern)))
    for path in libraries:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty at {path}")
    return libraries


def run_session(arguments, name, variables):
    log = os.path.join(arguments.work, f"{name}.log")
    environment = dict(os.environ, CHECK_DESIGN=arguments.odb, **variables)
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read().splitlines()
    lines = [line for line in text if line.startswith("check_fill_timing: ")]
    if status != 0:
        detail = lines[-1] if lines else f"see {log}"
        raise CheckError(f"session {name} ended with status {status}: {detail}")

    # Take a warning as a failure, since it can mean an SDC line that matched nothing
    warnings = [line for line in text if re.match(r"\[(WARNING|ERROR) ", line)]
    if warnings:
        raise CheckError(f"session {name} gave {len(warnings)} warnings, the first: {warnings[0]}")
    return lines


def total_capacitance(spef):
    total = 0.0
    nets = 0
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if nets == 0:
        raise CheckError(f"no nets in {spef}")
    return total, nets


# Write a copy of the parasitics with the corner's capacitance unit
def scale_spef(source, target, scale):
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale:g} PF", text, count=1, flags=re.M)
    if count != 1:
        raise CheckError(f"{source} has no C_UNIT of 1 PF")
    with open(target, "w") as stream:
        stream.write(text)


def main():
    arguments = parse_arguments()
    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    corners, modes, macros = read_config(arguments)
    if not os.path.isfile(arguments.odb):
        raise CheckError(f"no database at {arguments.odb}")
    libraries = {corner: corner_liberty(corner, pads, macros) for corner, pads in corners.items()}
    for corner in corners:
        if corner.split("_")[0] not in CAPACITANCE_SCALE:
            raise CheckError(f"corner {corner} is none of {', '.join(CAPACITANCE_SCALE)}")
    print(f"check_fill_timing: {arguments.odb}, modes {' '.join(modes)}, corners {' '.join(corners)}", flush=True)

    # Extract without and with the fill
    spefs = {label: os.path.join(arguments.work, f"{label}.spef") for label in LABELS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.threads)) as pool:
        jobs = {label: pool.submit(run_session, arguments, f"extract_{label}",
                                   {"STEP": "extract", "SPEF": spefs[label], "WITH_FILL": str(int(label == "fill"))})
                for label in LABELS}
        extract_lines = {label: job.result() for label, job in jobs.items()}
    for line in extract_lines["fill"]:
        if re.search(r" fill squares$| on net fill_ground$", line):
            print(line.replace("check_fill_timing: ", "  "))
    capacitance = {label: total_capacitance(spefs[label]) for label in LABELS}
    if capacitance["fill"][1] != capacitance["no_fill"][1]:
        raise CheckError(f"{capacitance['no_fill'][1]} nets without the fill and {capacitance['fill'][1]} with it")
    before, after = capacitance["no_fill"][0], capacitance["fill"][0]
    print(f"  net capacitance at 1 PF: {before:.2f} pF without the fill, {after:.2f} pF with it "
          f"({100 * (after / before - 1):+.2f}%), {capacitance['fill'][1]} nets")
    print(f"check_fill_timing: extracted at {time.time() - start:.0f} s", flush=True)

    # Write each corner's parasitics
    corner_spefs = {}
    for corner in corners:
        scale = CAPACITANCE_SCALE[corner.split("_")[0]]
        for label in LABELS:
            target = os.path.join(arguments.work, f"{label}_{corner}.spef")
            scale_spef(spefs[label], target, scale)
            corner_spefs[(corner, label)] = target

    # Time every mode at every corner, one corner and one set of parasitics a session
    sessions = [(mode, corner, label) for corner in corners for mode in modes for label in LABELS]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = {}
        for mode, corner, label in sessions:
            name = f"{mode}_{corner}_{label}"
            variables = {"STEP": "time", "MODE": mode, "CORNER": corner, "LABEL": label,
                         "SPEF": corner_spefs[(corner, label)], "SDC": " ".join(modes[mode]),
                         "LIBERTY": " ".join(libraries[corner]),
                         "REPORT": os.path.join(arguments.work, f"{name}.rpt")}
            jobs[(mode, corner, label)] = pool.submit(run_session, arguments, name, variables)
        for key, job in jobs.items():
            try:
                lines = job.result()
            except CheckError as error:
                failures.append(str(error))
                continue
            pattern = rf"^check_fill_timing: result {key[0]} {key[1]} {key[2]} setup (\S+) hold (\S+)$"
            found = [re.match(pattern, line) for line in lines]
            found = [match for match in found if match]
            if len(found) != 1:
                failures.append(f"no result line in {'_'.join(key)}.log")
                continue
            setup, hold = (float(value) for value in found[0].groups())
            if abs(setup) > 1e6 or abs(hold) > 1e6:
                failures.append(f"no constrained path in {' '.join(key)}")
                continue
            results[key] = (setup, hold)
    print(f"check_fill_timing: timed at {time.time() - start:.0f} s")

    # Report worst setup and hold with and without the fill
    print("check_fill_timing: worst slack in ns")
    print(f"  {'':<8} {'':<16} {'---- setup ----':>17} {'---- hold -----':>17}")
    print(f"  {'mode':<8} {'corner':<16} {'no fill':>8} {'fill':>8} {'no fill':>8} {'fill':>8}")
    for corner in corners:
        for mode in modes:
            figures = []
            for side in (0, 1):
                for label in LABELS:
                    value = results.get((mode, corner, label))
                    figures.append(f"{value[side]:8.3f}" if value else f"{'none':>8}")
            print(f"  {mode:<8} {corner:<16} {' '.join(figures)}")
    for (mode, corner, label), (setup, hold) in sorted(results.items()):
        for side, slack in (("setup", setup), ("hold", hold)):
            if slack < 0.0:
                failures.append(f"{side} {slack:.3f} ns in {mode} at {corner}, {label.replace('_', ' ')}")

    for failure in failures:
        print(f"  FAIL: {failure}")
    if failures:
        print(f"check_fill_timing: FAIL, {len(failures)} failures")
        return 1
    print("check_fill_timing: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_fill_timing: FAIL, {error}")
        sys.exit(1)
