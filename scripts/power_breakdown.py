#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# Roles of the memories, by instance
ROLES = {
    "core.receiver.host_fifo_ram.memory": "Host FIFO, written on host_clk and read on clk",
    "core.queue.shot_ram_0.memory": "Shot queue half 0, shots 0 to 511",
    "core.queue.shot_ram_1.memory": "Shot queue half 0, shots 512 to 1023",
    "core.queue.shot_ram_2.memory": "Shot queue half 1, shots 0 to 511",
    "core.queue.shot_ram_3.memory": "Shot queue half 1, shots 512 to 1023",
    "core.corrector.coeff_ram_0.memory": "Coefficients c0 to c3, read for every shot",
    "core.corrector.coeff_ram_1.memory": "Coefficients c4, c5, d0 and d1, read for every shot",
    "core.corrector.coeff_ram_2.memory": "Coefficients d2 to d5, read for every shot",
}

PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts|memory_clock_branch)|clock_(mux|gate)\.")
CLOCK_CELLS = re.compile(r"^sg13g2_slgcp")
READ_WHEN = "{port}_MEN&!{port}_WEN&{port}_REN"
WRITE_WHEN = "{port}_MEN&{port}_WEN&!{port}_REN"


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


# Run record
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power")
    if "power_mw" not in figures or not power:
        raise BreakdownError(f"{path} holds no power check or power_mw figure")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        raise BreakdownError(f"{path}: the power check has no total item")
    return report, total, power.get("notes", [])


def check_log(folder):
    path = folder / "power" / "power.log"
    text = read_text(path)
    if "SCRIPT FINISHED" not in text or re.search(r"^Error", text, re.M):
        raise BreakdownError(f"{path} does not end cleanly")
    pins = re.search(r"^PINS (\d+)", text, re.M)
    if not pins:
        raise BreakdownError(f"{path} gives no pin count")
    return int(pins.group(1))


def open_file(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = []
    with open_file(path) as stream:
        table = csv.reader(stream, delimiter="\t")
        header = next(table, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, row in enumerate(table, start=2):
            try:
                name, cell, internal, switching, leakage, total = row
                rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read the row {row}")
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', read_text(path), re.M):
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path} sets no activity")
    return activity


# Liberty energy of a read and a write at the clock pin, in pJ
def read_energies(folder, masters):
    tcl = folder / "power" / "power.tcl"
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(tcl), re.M)
    if not listed:
        raise BreakdownError(f"{tcl} names no Liberty files")
    libraries = re.findall(r'"([^"]+)"', listed.group(1))
    energies = {}
    for library in libraries:
        text = read_text(Path(library))
        for master in masters:
            start = text.find(f"cell({master})")
            if start < 0:
                continue
            units = re.search(r"capacitive_load_unit\s*\(1,\s*pf\)", text) and re.search(r'voltage_unit\s*:\s*"1V"', text)
            if not units:
                raise BreakdownError(f"{library}: internal power is not in pF times V squared")
            energies[master] = clock_energies(text[start:], library)
    missing = sorted(set(masters) - set(energies))
    if missing:
        raise BreakdownError(f"no Liberty file of {tcl} holds {', '.join(missing)}")
    return energies


def clock_energies(text, library):
    found = {}
    for port in ("A", "B"):
        pin = re.search(rf"pin\({port}_CLK\)\s*\{{", text)
        if not pin:
            continue
        body = text[pin.end():]
        following = re.search(r"^\s*pin\(", body, re.M)
        if following:
            body = body[:following.start()]
        for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([-\d.eE]+)\);', body):
            found[(port, when.replace(" ", ""))] = float(value)
    energies = {}
    for port in ("A", "B"):
        read = found.get((port, READ_WHEN.format(port=port)))
        write = found.get((port, WRITE_WHEN.format(port=port)))
        if read is not None and write is not None:
            energies[port] = (read, write)
    if "A" not in energies:
        raise BreakdownError(f"{library}: no read and write energy on A_CLK")
    return energies


# Accesses of one memory port, from its enables
def port_accesses(activity, instance, port):
    names = {pin: f"{instance}.{port}_{pin}" for pin in ("CLK", "MEN", "WEN", "REN")}
    missing = [name for name in names.values() if name not in activity]
    if missing:
        raise BreakdownError(f"the activity has no {', '.join(missing)}")
    clock_hz = activity[names["CLK"]][0] / 2
    enable, write, read = (activity[names[pin]][1] for pin in ("MEN", "WEN", "REN"))

    # A read or write enable outside the memory enable would be counted as an access
    if abs(enable - write - read) > 1e-3:
        raise BreakdownError(f"{instance} port {port}: enable {enable:.4f} is not reads {read:.4f} plus writes {write:.4f}")
    return clock_hz, read, write


def added_power(config):
    """Return the power that the configuration adds to each instance of a macro, in W."""
    try:
        with open(config, "rb") as stream:
            settings = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read {config}: {error}")
    return {cell: milliwatts * 1e-3 for cell, milliwatts in settings.get("power", {}).get("macro_mw", {}).items()}


def breakdown(folder, config):
    report, total_text, notes = read_report(folder)
    progress(f"run {folder}: {total_text}")
    pins = check_log(folder)
    progress(f"power.log: {pins} pins annotated")
    rows = read_instances(folder)
    progress(f"instances.tsv: {len(rows)} instances")
    activity = read_activity(folder)
    progress(f"activity.tcl: {len(activity)} pins")

    # Count shots as words taken, one every two clk cycles while dac_valid is high
    for port in ("clk", "dac_valid", "dac_ready"):
        if port not in activity:
            raise BreakdownError(f"the activity has no {port}")
    if activity["dac_ready"] != (0.0, 1.0):
        raise BreakdownError("dac_ready is not held high in the workload, so dac_valid does not count the shots")
    shots_hz = activity["dac_valid"][1] * activity["clk"][0] / 4
    if shots_hz <= 0:
        raise BreakdownError("the workload sends no word")

    memories = [row for row in rows if row[1].startswith("RM_IHPSG13")]
    names = sorted(row[0] for row in memories)
    if names != sorted(ROLES):
        raise BreakdownError(f"memories {names} are not the eight of the design")
    energies = read_energies(folder, {row[1] for row in memories})

    # Add the access energy that the configuration gives each memory beside the analysis
    added = added_power(config)
    progress(f"{config}: {len(added)} memory types with added power")
    rows = [(name, cell, internal, switching, leakage, total + added.get(cell, 0.0))
            for name, cell, internal, switching, leakage, total in rows]
    memories = [row for row in rows if row[1].startswith("RM_IHPSG13")]

    # Memory rows
    memory_rows = []
    for name, cell, _, _, _, total in sorted(memories, key=lambda row: list(ROLES).index(row[0])):
        writes_hz = reads_hz = access_w = 0.0
        per_cycle = []
        for port, (read_pj, write_pj) in sorted(energies[cell].items()):
            clock_hz, read, write = port_accesses(activity, name, port)
            writes_hz += write * clock_hz
            reads_hz += read * clock_hz
            access_w += (read * read_pj + write * write_pj) * clock_hz * 1e-12
            if write:
                per_cycle.append(f"W {write:.4f}")
            if read:
                per_cycle.append(f"R {read:.4f}")
        per_shot = f"W {writes_hz / shots_hz:.3f}, R {reads_hz / shots_hz:.3f}"
        memory_rows.append((name.removesuffix(".memory"), ROLES[name], ", ".join(per_cycle) or "none", per_shot,
                            total * 1e3, access_w * 1e3))

    # Groups of instances
    groups = {"SRAM": [0, 0.0], "Core logic": [0, 0.0], "Clock tree": [0, 0.0], "Pads": [0, 0.0]}
    for name, cell, _, _, _, total in rows:
        if cell.startswith("RM_IHPSG13"):
            group = "SRAM"
        elif PAD_CELLS.match(cell):
            group = "Pads"
        elif CLOCK_NAMES.search(name) or CLOCK_CELLS.match(cell):
            group = "Clock tree"
        else:
            group = "Core logic"
        groups[group][0] += 1
        groups[group][1] += total * 1e3
    total_mw = sum(power for _, power in groups.values())
    recorded = report["figures"]["power_mw"]
    if abs(total_mw - recorded) > 1e-3 * recorded:
        raise BreakdownError(f"instances add up to {total_mw:.3f} mW, report.json gives {recorded:.3f} mW")
    return report, total_text, notes, shots_hz, memory_rows, groups, total_mw


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(folder, result):
    report, total_text, notes, shots_hz, memory_rows, groups, total_mw = result
    figures = report["figures"]
    lines = [f"Run {report.get('name', '?')} in {folder}: {total_text}.",
             f"Activity over {figures.get('workload_ns', 0) / 1e3:.1f} us, "
             f"{shots_hz / 1e6:.2f} Mshots/s on average."]
    lines += [f"Note: {note}." for note in notes]
    lines.append("")

    # SRAM table
    body = [(name, role, cycle, shot, f"{power:.3f}", f"{access:.3f}") for name, role, cycle, shot, power, access in memory_rows]
    body.append(("Total", "", "", "", f"{sum(row[4] for row in memory_rows):.3f}", f"{sum(row[5] for row in memory_rows):.3f}"))
    lines.append(table(["SRAM", "Role", "Accesses per cycle", "Accesses per shot", "Power (mW)", "From accesses (mW)"], body))
    lines.append("")

    # Group table
    rows = [(group, str(count), f"{power:.3f}", f"{100 * power / total_mw:.1f}%") for group, (count, power) in groups.items()]
    rows.append(("Total", str(sum(count for count, _ in groups.values())), f"{total_mw:.3f}", "100.0%"))
    lines.append(table(["Group", "Instances", "Power (mW)", "Share"], rows))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the SRAM accesses and the power by group of a sign-off run.")
    parser.add_argument("run", nargs="?", default="build/signoff/pipsissewa", help="the run folder")
    parser.add_argument("--config", default="signoff/pipsissewa.toml",
                        help="the sign-off configuration of the run, for the power it adds to each memory")
    arguments = parser.parse_args()
    folder = Path(arguments.run)
    try:
        result = breakdown(folder, arguments.config)
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    print(render(folder, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
