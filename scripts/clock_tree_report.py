#!/usr/bin/env python3
# Clock tree report

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
COUNT_FIELDS = ["buffers", "inverters", "gates", "muxes", "branch_buffers", "sinks", "levels"]
DELAY_FIELDS = ["insertion_min", "insertion_max", "skew", "register_min", "register_max", "register_skew",
                "dac_min", "dac_max", "memory_min", "memory_max", "memory_slew"]
MEMORY_FIELDS = ["target", "arrival", "lead", "slew", "buffer_slew", "limit"]
SCRIPT = Path(__file__).with_name("clock_tree_report.tcl")


def fail(reason):
    print(f"clock_tree_report: FAIL, {reason}")
    sys.exit(1)


def parse_figures(line, corner):
    words = line.split()
    if len(words) % 2 != 0 or words[:2] != ["clock_tree:", corner]:
        fail(f"cannot read the figures line '{line}'")
    figures = dict(zip(words[2::2], words[3::2]))
    missing = [field for field in COUNT_FIELDS + DELAY_FIELDS if field not in figures]
    if missing:
        fail(f"the figures line of {corner} lacks {', '.join(missing)}")
    try:
        return {field: (int(figures[field]) if field in COUNT_FIELDS else float(figures[field]))
                for field in COUNT_FIELDS + DELAY_FIELDS}
    except ValueError:
        fail(f"the figures line of {corner} holds a value that is no number: '{line}'")


def parse_memory(line, corner):
    words = line.split()
    if len(words) != 4 + 2 * len(MEMORY_FIELDS) or words[1] != corner:
        fail(f"cannot read the memory line '{line}'")
    figures = dict(zip(words[4::2], words[5::2]))
    if sorted(figures) != sorted(MEMORY_FIELDS):
        fail(f"the memory line '{line}' does not hold {', '.join(MEMORY_FIELDS)}")
    try:
        values = {field: float(figures[field]) for field in MEMORY_FIELDS}
    except ValueError:
        fail(f"the memory line '{line}' holds a value that is no number")
    return words[2], dict(values, master=words[3])


def run_corner(args, corner):
    log = args.output / f"{corner}.log"
    environment = dict(os.environ, CORNER=corner, CHECK_DESIGN=str(args.database),
                       SPEF_DIR=str(args.spef_dir), REPORT_DIR=str(args.output),
                       SPARE_PATTERN=args.spare_pattern)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    print(f"clock_tree_report: {corner}, log in {log}", flush=True)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{corner} took longer than {args.timeout} s")
    except OSError as error:
        fail(f"cannot run {args.openroad}: {error}")
    text = log.read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("clock_tree: FAIL")]
    for line in text.splitlines():
        if line.startswith(("  lost: ", "  no arrival: ", "  without parasitics", "  no branch: ")):
            print(line)
    if status != 0 or verdicts:
        tail = verdicts or text.splitlines()[-5:]
        for line in tail:
            print(f"  {line}")
        fail(f"{corner} ended with exit status {status}")
    lines = [line for line in text.splitlines() if line.startswith(f"clock_tree: {corner} ")]
    if len(lines) != 1:
        fail(f"{log} holds {len(lines)} figures lines for {corner}, not one")
    memories = dict(parse_memory(line, corner) for line in text.splitlines()
                    if line.startswith("clock_tree_memory: "))
    if not memories:
        fail(f"{log} holds no memory branch for {corner}")
    report = args.output / f"{corner}.rpt"
    if not report.is_file():
        fail(f"{corner} wrote no {report}")
    return lines[0], parse_figures(lines[0], corner), report.read_text(), memories


def main():
    parser = argparse.ArgumentParser(description="Report the clk tree of the sign-off database at each corner")
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--spef-dir", type=Path, required=True)
    parser.add_argument("--output", type=Path, default=Path("build/clock_tree"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--spare-pattern", default="spare_*",
                        help="instance names of the spare flops, which the register skew leaves out")
    args = parser.parse_args()

    # Stop early on a missing input
    if not args.database.is_file():
        fail(f"no database at {args.database}")
    for corner in args.corners:
        spef = args.spef_dir / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            fail(f"no parasitics at {spef}")
    args.output.mkdir(parents=True, exist_ok=True)

    # Run each corner in its own session
    results = {corner: run_corner(args, corner) for corner in args.corners}

    # Hold the structure to one answer at every corner
    first = args.corners[0]
    for corner in args.corners[1:]:
        differ = [field for field in COUNT_FIELDS if results[corner][1][field] != results[first][1][field]]
        if differ:
            fail(f"{corner} counts differently from {first} in {', '.join(differ)}")
        if sorted(results[corner][3]) != sorted(results[first][3]):
            fail(f"{corner} gives branches for other memories than {first}")

    # Write the report
    # The structure comes from the first corner, and the delays from each.
    lines = ["Clock tree of clk", ""]
    lines.append(f"Database    {args.database}")
    lines.append(f"Parasitics  {args.spef_dir}")
    lines.append("")
    header = f"{'Corner':<18} {'min ns':>8} {'max ns':>8} {'skew ns':>8} {'reg min':>8} {'reg max':>8} " \
             f"{'reg skew':>8} {'dac min':>8} {'dac max':>8} {'mem min':>8} {'mem max':>8} {'mem slew':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    for corner in args.corners:
        figures = results[corner][1]
        lines.append(f"{corner:<18} " + " ".join(f"{figures[field]:8.3f}" for field in DELAY_FIELDS))
    lines.append("")
    lines.append("The skew is over every rising clk register, and the register skew over the same registers")
    lines.append(f"without the spare flops ({args.spare_pattern}).")
    lines.append("")

    # Give each memory branch at every corner
    header = f"{'Memory':<42} {'Corner':<16} {'target':>6} {'arrival':>7} {'lead':>6} {'slew':>6} " \
             f"{'buffer':>6} {'limit':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    memory_lines = []
    for pin in sorted(results[first][3]):
        lines.append(f"{pin}  {results[first][3][pin]['master']}")
        for corner in args.corners:
            branch = results[corner][3][pin]
            lines.append(f"{'':<42} {corner:<16} " + " ".join(
                f"{branch[field]:{7 if field == 'arrival' else 6}.3f}" for field in MEMORY_FIELDS))
            memory_lines.append(f"clock_tree_report: {corner} {pin} ({branch['master']}) target lead "
                                f"{branch['target']:.3f} arrival {branch['arrival']:.3f} lead {branch['lead']:.3f} "
                                f"slew {branch['slew']:.3f} at the pin, {branch['buffer_slew']:.3f} at the buffer, "
                                f"limit {branch['limit']:.3f} ns")
    lines.append("")
    first_report = results[first][2]
    structure, _, _ = first_report.partition("Insertion delay")
    lines.extend(structure.splitlines()[4:])
    for corner in args.corners:
        _, _, delays = results[corner][2].partition("Insertion delay")
        lines.append(f"Insertion delay at {corner}{delays.splitlines()[0]}")
        lines.extend(delays.splitlines()[1:])
        lines.append("")
    lines.extend(results[corner][0] for corner in args.corners)
    (args.output / "report.txt").write_text("\n".join(lines) + "\n")

    for corner in args.corners:
        print(results[corner][0])
    for corner in args.corners:
        figures = results[corner][1]
        print(f"clock_tree_report: {corner} skew {figures['skew']:.3f} ns over every clk register, "
              f"{figures['register_skew']:.3f} ns without the spare flops")
    print("\n".join(memory_lines))
    print(f"clock_tree_report: report in {args.output / 'report.txt'}")
    print("clock_tree_report: PASS")


if __name__ == "__main__":
    main()
