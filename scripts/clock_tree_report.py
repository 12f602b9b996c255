#!/usr/bin/env python3
# Clock tree report

import argparse
import csv
import json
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
ARRIVAL_FIELDS = ["pin", "arrival_ns", "cell", "clock_gate", "level", "spare"]
REFERENCE_KEYS = ["release", "run", "corner", "limits", "register_skew", "latest_register", "synchronisers",
                  "first_stages", "memory_leads"]
LIMIT_KEYS = ["register_skew", "first_stage_delay", "memory_lead"]
SCRIPT = Path(__file__).with_name("clock_tree_report.tcl")


# Synchronisers that the reset repairs of release 7.0 renamed
# The flush answer of the host FIFO crossed in answer_sync and seen_sync, one
# bit each, and now crosses as a two-bit phase in answer_sync, with the host
# side's request in wants_sync. The new first stages take the figures of the
# stages they replace, which hang on the same leaf of the clk tree.
RENAMED_FIRST_STAGES = {
    "core.receiver.answer_sync.first_stage": ["core.receiver.answer_sync.first_stage[0]",
                                              "core.receiver.answer_sync.first_stage[1]"],
    "core.receiver.seen_sync.first_stage": ["core.receiver.wants_sync.first_stage"],
}
RENAMED_SYNCHRONISERS = {"core.receiver.seen_sync": "core.receiver.wants_sync"}


# Items of the pending list that name each target
PENDING_ITEMS = {
    "clk register skew": "clock_register_skew",
    "latest clk register": "clock_latest_register",
    "synchroniser first stage": "clock_first_stages",
    "memory lead": "clock_memory_leads",
}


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


def picoseconds(value):
    return round(value * 1000)


def register_name(pin):
    return re.sub(r"\$_\w+_$", "", pin.rsplit("/", 1)[0])


def read_arrivals(args, corner, figures):
    path = args.output / f"register_arrivals_{corner}.csv"
    if not path.is_file():
        fail(f"{corner} wrote no {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ARRIVAL_FIELDS:
        fail(f"{path} does not begin with {','.join(ARRIVAL_FIELDS)}")
    registers = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(ARRIVAL_FIELDS):
            fail(f"cannot read line {number} of {path}")
        try:
            registers[row[0]] = dict(arrival=float(row[1]), cell=row[2], clock_gate=row[3],
                                     level=int(row[4]), spare=int(row[5]))
        except ValueError:
            fail(f"line {number} of {path} holds a value that is no number")
    if not registers:
        fail(f"{path} lists no register")

    # Tie the list to the figures line
    least = min(register["arrival"] for register in registers.values())
    most = max(register["arrival"] for register in registers.values())
    if picoseconds(least) != picoseconds(figures["insertion_min"]) \
            or picoseconds(most) != picoseconds(figures["insertion_max"]):
        fail(f"{path} spans {least:.3f} to {most:.3f} ns, and the figures of {corner} "
             f"{figures['insertion_min']:.3f} to {figures['insertion_max']:.3f} ns")
    return registers


def read_reference(path, level):
    try:
        document = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the reference {path} ({error})")
    entry = document.get("levels", {}).get(level) if isinstance(document, dict) else None
    if not isinstance(entry, dict):
        fail(f"the reference {path} has no entry for {level}")
    missing = [key for key in REFERENCE_KEYS if key not in entry]
    missing += [f"limits.{key}" for key in LIMIT_KEYS
                if not isinstance(entry.get("limits"), dict) or key not in entry["limits"]]
    if missing:
        fail(f"the reference of {level} in {path} lacks {', '.join(missing)}")
    if isinstance(entry["synchronisers"], list):
        entry["synchronisers"] = [RENAMED_SYNCHRONISERS.get(name, name) for name in entry["synchronisers"]]
    if isinstance(entry["first_stages"], dict):
        for old, new in RENAMED_FIRST_STAGES.items():
            if old in entry["first_stages"]:
                figures = entry["first_stages"].pop(old)
                for register in new:
                    entry["first_stages"][register] = figures
    return entry


def hold_targets(args, results, arrivals):
    reference = read_reference(args.reference, args.level)
    release = f"release {reference['release']} (run {reference['run']})"
    held = reference["corner"]
    if held not in args.corners:
        fail(f"the targets are held at {held}, which was not run")

    # Look up a release figure
    def figure(table, key, corner=None):
        value = reference[table].get(key) if isinstance(reference[table], dict) else None
        if corner is not None:
            value = value.get(corner) if isinstance(value, dict) else None
        if isinstance(value, dict):
            value = value.get("arrival")
        if not isinstance(value, (int, float)):
            where = f" at {corner}" if corner else ""
            fail(f"the reference of {args.level} has no release figure for {key}{where} in {table}")
        return value

    limits = {key: figure("limits", key) for key in LIMIT_KEYS}
    rows = []

    # Compare one figure at every corner, holding it at one
    # The rule gives the limit text and the verdict at the held corner.
    def compare(target, name, values, rule):
        for corner in args.corners:
            release_value, value = values(corner)
            limit, passed = rule(release_value, value) if corner == held else ("", None)
            verdict = "listed" if passed is None else ("PASS" if passed else "MISS")
            rows.append(dict(target=target, name=name, corner=corner, release=release_value, value=value,
                             limit=limit, verdict=verdict))

    # Register skew and the latest register
    compare("clk register skew", "every rising clk register",
            lambda corner: (figure("register_skew", corner), results[corner][1]["skew"]),
            lambda old, new: (f"<= {limits['register_skew']:.3f}",
                              picoseconds(new) <= picoseconds(limits["register_skew"])))
    latest = re.search(r"^  clk .*\n    earliest \S+\n    latest   (\S+)$", results[held][2], re.MULTILINE)
    if not latest:
        fail(f"the report of {held} names no latest clk register")
    compare("latest clk register", latest.group(1),
            lambda corner: (figure("latest_register", corner), results[corner][1]["insertion_max"]),
            lambda old, new: (f"<= {old:.3f}", picoseconds(new) <= picoseconds(old)))

    # Synchroniser first stages
    # The registers are matched by name without the cell type that synthesis
    # appends, and both lists must hold the same registers.
    synchronisers = reference["synchronisers"]
    if not isinstance(synchronisers, list) or not synchronisers:
        fail(f"the reference of {args.level} names no synchroniser")
    patterns = [re.compile(re.escape(name) + r"\.first_stage(\[\d+\])?") for name in synchronisers]
    first_stages = {}
    for pin in arrivals[held]:
        if any(pattern.fullmatch(register_name(pin)) for pattern in patterns):
            first_stages[register_name(pin)] = pin
    for name in synchronisers:
        if not any(register.startswith(f"{name}.first_stage") for register in first_stages):
            fail(f"synchroniser {name} has no first stage among the clk registers of this layout")
    for register in sorted(set(reference["first_stages"]) - set(first_stages)):
        fail(f"{register} of the reference is no clk register of this layout")
    for register in sorted(first_stages):
        pin = first_stages[register]
        if any(pin not in arrivals[corner] for corner in args.corners):
            fail(f"{pin} has no arrival at every corner")
        compare("synchroniser first stage", pin,
                lambda corner: (figure("first_stages", register, corner), arrivals[corner][pin]["arrival"]),
                lambda old, new: (f"<= {old + limits['first_stage_delay']:.3f}",
                                  picoseconds(new) - picoseconds(old) <= picoseconds(limits["first_stage_delay"])))

    # Memory leads against the median register
    memories = results[held][3]
    for pin in sorted(set(reference["memory_leads"]) - set(memories)):
        fail(f"{pin} of the reference is no memory clock pin on the clk tree of this layout")
    for pin in sorted(memories):
        compare("memory lead", pin,
                lambda corner: (figure("memory_leads", pin, corner), results[corner][3][pin]["lead"]),
                lambda old, new: (f"{old - limits['memory_lead']:.3f} to {old + limits['memory_lead']:.3f}",
                                  abs(picoseconds(new) - picoseconds(old)) <= picoseconds(limits["memory_lead"])))

    # Lay the rows out by target
    lines = [f"Clock targets against {release}, held at {held}", ""]
    header = f"{'Target and register':<62} {'Corner':<16} {'release':>7} {'layout':>7}  {'limit':<16} verdict"
    lines.append(header)
    lines.append("-" * len(header))
    shown = None
    for row in rows:
        if row["target"] != shown:
            shown = row["target"]
            lines.append(row["target"])
        name = f"  {row['name']}" if row["corner"] == args.corners[0] else ""
        lines.append(f"{name:<62} {row['corner']:<16} {row['release']:7.3f} {row['value']:7.3f}  "
                     f"{row['limit']:<16} {row['verdict']}")
    missed = [row for row in rows if row["verdict"] == "MISS"]
    held_rows = [row for row in rows if row["verdict"] != "listed"]
    lines.append("")
    lines.append(f"{len(held_rows) - len(missed)} of {len(held_rows)} targets met at {held}, the other corners listed")

    # Let a miss stand where the pending list gives it a reason
    pending = read_pending(args.pending) if args.pending else {}
    messages = []
    open_rows = []
    for row in missed:
        text = (f"clock_tree_report: MISS {row['target']} at {row['corner']}, {row['name']} {row['value']:.3f} ns "
                f"against {row['release']:.3f} ns in release {reference['release']}, limit {row['limit']}")
        reason = pending.get(PENDING_ITEMS[row["target"]])
        if reason:
            lines.append(f"pending {PENDING_ITEMS[row['target']]}: {row['name']}, {reason}")
            messages.append(f"{text}, pending in {args.pending}")
        else:
            messages.append(text)
            open_rows.append(row)
    if open_rows:
        messages.append(f"{len(open_rows)} of {len(held_rows)} clock targets missed against {release}")
    return lines, messages, open_rows


# Read the pending list, an item and its reason on each line
def read_pending(path):
    if not path.is_file():
        fail(f"no pending list at {path}")
    pending = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        item, _, reason = line.strip().partition(" ")
        pending[item] = reason.strip()
    return pending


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
    parser.add_argument("--level", default="pipsissewa")
    parser.add_argument("--pending", type=Path, help="pending list, whose items let a missed target stand")
    release = parser.add_mutually_exclusive_group(required=True)
    release.add_argument("--reference", type=Path, help="release figures of each level, which the targets hold")
    release.add_argument("--no-reference", action="store_true",
                         help="report the tree alone, as for the release figures themselves")
    args = parser.parse_args()

    # Stop early on a missing input
    if not args.database.is_file():
        fail(f"no database at {args.database}")
    if args.reference is not None:
        read_reference(args.reference, args.level)
    for corner in args.corners:
        spef = args.spef_dir / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            fail(f"no parasitics at {spef}")
    args.output.mkdir(parents=True, exist_ok=True)

    # Run each corner in its own session
    results = {corner: run_corner(args, corner) for corner in args.corners}
    arrivals = {corner: read_arrivals(args, corner, results[corner][1]) for corner in args.corners}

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

    # Gather the register arrivals of every corner
    with open(args.output / "register_arrivals.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["pin", "corner"] + ARRIVAL_FIELDS[1:])
        for corner in args.corners:
            for pin, register in arrivals[corner].items():
                writer.writerow([pin, corner, f"{register['arrival']:.3f}", register["cell"],
                                 register["clock_gate"], register["level"], register["spare"]])

    # Hold the release targets
    if args.reference is not None:
        target_lines, misses, open_rows = hold_targets(args, results, arrivals)
        with open(args.output / "report.txt", "a") as stream:
            stream.write("\n" + "\n".join(target_lines) + "\n")

    for corner in args.corners:
        print(results[corner][0])
    for corner in args.corners:
        figures = results[corner][1]
        print(f"clock_tree_report: {corner} skew {figures['skew']:.3f} ns over every clk register, "
              f"{figures['register_skew']:.3f} ns without the spare flops")
    print("\n".join(memory_lines))
    print(f"clock_tree_report: register arrivals in {args.output / 'register_arrivals.csv'}")
    print(f"clock_tree_report: report in {args.output / 'report.txt'}")
    if args.reference is None:
        print("clock_tree_report: PASS, without release targets (--no-reference)")
        return
    print("\n".join(target_lines))
    if open_rows:
        print("\n".join(misses[:-1]))
        fail(misses[-1])
    print("\n".join(misses))
    print("clock_tree_report: PASS" + (", with pending misses" if misses else ""))


if __name__ == "__main__":
    main()
