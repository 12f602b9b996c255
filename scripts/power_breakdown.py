#!/usr/bin/env python3
# Power breakdown of a sign-off run: SRAM accesses, groups, units, and the
# check of the memory access power that the sign-off configuration adds

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

import power_units

# Roles of the memories, by instance
ROLES = {
    "core.receiver.host_fifo_ram.memory": "Host FIFO, written on host_clk and read on clk",
    "core.queue.banks.shot_ram_0.memory": "Shot queue half 0, first half of its shots",
    "core.queue.banks.shot_ram_1.memory": "Shot queue half 0, second half of its shots",
    "core.queue.banks.shot_ram_2.memory": "Shot queue half 1, first half of its shots",
    "core.queue.banks.shot_ram_3.memory": "Shot queue half 1, second half of its shots",
    "core.corrector.coeff_ram_0.memory": "Coefficients c0 to c3, read for a new set",
    "core.corrector.coeff_ram_1.memory": "Coefficients c4, c5, d0 and d1, read for a new set",
    "core.corrector.coeff_ram_2.memory": "Coefficients d2 to d5, read for a new set",
}

PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts|memory_clock_branch)|clock_(mux|gate)\.")
CLOCK_CELLS = re.compile(r"^sg13g2_slgcp")
COEFFICIENT_MEMORY = re.compile(r"^core\.corrector\.coeff_ram_\d+\.memory$")
QUEUE_BANK = re.compile(r"^core\.queue\.banks\.shot_ram_(\d)\.memory$")
QUEUE_BANK_NAME = "core.queue.banks.shot_ram_{}.memory"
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
    libraries = run_libraries(folder)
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
        raise BreakdownError(f"no Liberty file of {folder / 'power' / 'power.tcl'} holds {', '.join(missing)}")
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


def read_config(config):
    try:
        with open(config, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read {config}: {error}")


def added_power(config):
    """Return the power that the configuration adds to each instance of a macro, in W."""
    entries = read_config(config).get("power", {}).get("macro_mw", {})
    added = {}
    for cell, milliwatts in entries.items():
        if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)):
            raise BreakdownError(f"{config}: power.macro_mw.{cell} is not a number")
        added[cell] = milliwatts * 1e-3
    return added


def analysis_basis(rows, recorded_mw):
    """Tell whether the power table already holds the power that the run's configuration added.

    The report's power_mw holds it, so the table sums either to power_mw or
    to power_mw less the addition. Return True for the first case, or False
    and the added power for the second.
    """
    table_mw = sum(row[5] for row in rows) * 1e3
    gap_mw = recorded_mw - table_mw
    if abs(gap_mw) <= 1e-3 * recorded_mw:
        progress(f"instances.tsv sums to report.json's {recorded_mw:.3f} mW, so it holds the added SRAM power")
        return True, 0.0
    if gap_mw < 0:
        raise BreakdownError(f"instances.tsv sums to {table_mw:.3f} mW, over report.json's {recorded_mw:.3f} mW")
    progress(f"instances.tsv sums to {table_mw:.3f} mW, report.json gives {recorded_mw:.3f} mW: "
             f"the run added {gap_mw:.3f} mW of SRAM power beside the table")
    return False, gap_mw


def load_run(folder, config):
    """Read a run folder; return the run with the table's rows at the configuration's access power."""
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
    clock_hz = activity["clk"][0] / 2

    memories = [row for row in rows if row[1].startswith("RM_IHPSG13")]
    names = sorted(row[0] for row in memories)
    if names != sorted(ROLES):
        raise BreakdownError(f"memories {names} are not the eight of the design")
    energies = read_energies(folder, {row[1] for row in memories})

    # The analysis's own power of each instance, and the power with the configuration's addition
    added = added_power(config)
    progress(f"{config}: {len(added)} memory types with added power")
    unknown = sorted(set(added) - {row[1] for row in memories})
    if unknown:
        raise BreakdownError(f"{config} adds power to {', '.join(unknown)}, which the design does not have")
    includes, gap_mw = analysis_basis(rows, report["figures"]["power_mw"])
    added_mw = sum(added.get(row[1], 0.0) for row in rows) * 1e3
    mismatch = None
    if not includes and abs(gap_mw - added_mw) > 1e-3 * report["figures"]["power_mw"]:
        mismatch = (f"{config} adds {added_mw:.3f} mW and the run added {gap_mw:.3f} mW, "
                    "so it is not the run's configuration (give that with --config)")
        progress(mismatch)

    # Without the addition in the table, the analysis's own power is the table's,
    # whatever the configuration; with it, the run's configuration is subtracted.
    analysis = {}
    full = []
    for name, cell, internal, switching, leakage, total in rows:
        extra = added.get(cell, 0.0)
        analysis[name] = total - extra if includes else total
        full.append((name, cell, internal, switching, leakage, total if includes else total + extra))
    return {"folder": folder, "report": report, "total_text": total_text, "notes": notes, "rows": full,
            "analysis": analysis, "activity": activity, "shots_hz": shots_hz, "clock_hz": clock_hz,
            "energies": energies, "added": added, "mismatch": mismatch}


def memory_accesses(run):
    """Return, per memory instance, its master, access rates and power at those rates."""
    accesses = {}
    for name, cell, _, _, _, _ in run["rows"]:
        if not cell.startswith("RM_IHPSG13"):
            continue
        writes_hz = reads_hz = access_w = 0.0
        per_cycle = []
        ports = sorted(run["energies"][cell].items())
        for port, (read_pj, write_pj) in ports:
            clock_hz, read, write = port_accesses(run["activity"], name, port)
            writes_hz += write * clock_hz
            reads_hz += read * clock_hz
            access_w += (read * read_pj + write * write_pj) * clock_hz * 1e-12
            if write:
                per_cycle.append(f"W {write:.4f}")
            if read:
                per_cycle.append(f"R {read:.4f}")
        accesses[name] = {"cell": cell, "reads_hz": reads_hz, "writes_hz": writes_hz, "access_w": access_w,
                          "per_cycle": per_cycle, "energies": ports}
    return accesses


def breakdown(run):
    if run["mismatch"]:
        raise BreakdownError(run["mismatch"])
    rows = run["rows"]
    accesses = memory_accesses(run)
    shots_hz = run["shots_hz"]

    # Memory rows
    memory_rows = []
    for name in ROLES:
        row = next(row for row in rows if row[0] == name)
        access = accesses[name]
        per_shot = f"W {access['writes_hz'] / shots_hz:.3f}, R {access['reads_hz'] / shots_hz:.3f}"
        memory_rows.append((name.removesuffix(".memory"), ROLES[name], ", ".join(access["per_cycle"]) or "none",
                            per_shot, row[5] * 1e3, access["access_w"] * 1e3))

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
    recorded = run["report"]["figures"]["power_mw"]
    if abs(total_mw - recorded) > 1e-3 * recorded:
        raise BreakdownError(f"instances add up to {total_mw:.3f} mW, report.json gives {recorded:.3f} mW")
    return run["report"], run["total_text"], run["notes"], shots_hz, memory_rows, groups, total_mw


# Added power per SRAM master, as the plan's section Peak workload derives it
def master_additions(run, grid=False, bank=None, split=None):
    """Return {master: (instances, access mW, analysis mW, addition mW, lowest and highest addition mW)}.

    The addition of an instance is its access energy at the counted rates,
    less the power that the analysis gave it. With grid, the coefficient
    memories are taken at one read per shot at the run's shot rate, the most
    that the design allows, or at the counted rate if that is higher. With
    grid and bank, a (master, rate, pair) triple, every instance of that
    master is taken at rate accesses per clk cycle, each at the larger of its
    read and write energies. A pair of bank numbers takes only those two banks
    so, and leaves their partners idle with no addition. With split, the
    list that read_split gives for a database in which each bank has a
    master of its own, each bank counts under that master.
    """
    accesses = memory_accesses(run)
    coefficient_masters = {accesses[name]["cell"] for name in accesses if COEFFICIENT_MEMORY.match(name)}
    if not coefficient_masters:
        raise BreakdownError("the design has no coefficient memory core.corrector.coeff_ram_*")
    others = {accesses[name]["cell"] for name in accesses if not COEFFICIENT_MEMORY.match(name)}
    if coefficient_masters & others:
        raise BreakdownError(f"{', '.join(sorted(coefficient_masters & others))} also serves other memories")
    if grid and bank:
        if bank[0] in coefficient_masters:
            raise BreakdownError(f"{bank[0]} is the coefficient memories' master, which the basis takes per shot")
        if bank[0] not in others:
            raise BreakdownError(f"the design has no {bank[0]} memory, only {', '.join(sorted(others))}")
        check_queue_rate(accesses, bank)
    split_masters = {entry["instance"]: entry["master"] for entry in split["bank"]} if split else {}
    by_master = {}
    for name, access in accesses.items():
        access_w = access["access_w"]
        if grid and access["cell"] in coefficient_masters:
            if len(access["energies"]) != 1:
                raise BreakdownError(f"{name} is not a single-port memory")
            _, (read_pj, write_pj) = access["energies"][0]
            reads_hz = max(access["reads_hz"], run["shots_hz"])
            access_w = (reads_hz * read_pj + access["writes_hz"] * write_pj) * 1e-12
        elif grid and bank and access["cell"] == bank[0]:
            if bank[2] and int(QUEUE_BANK.match(name).group(1)) not in bank[2]:
                continue
            access_w = bank_power(run, name, access, bank[1])
        addition = access_w - run["analysis"][name]
        master = split_masters.get(name, access["cell"])
        by_master.setdefault(master, []).append((name, access_w, run["analysis"][name], addition))
    result = {}
    for master, entries in sorted(by_master.items()):
        additions = [entry[3] * 1e3 for entry in entries]
        if max(additions) - min(additions) > 0.01:
            listed = ", ".join(f"{entry[0]} {entry[3] * 1e3:.3f}" for entry in entries)
            raise BreakdownError(f"the instances of {master} differ by more than 0.01 mW: {listed}")
        count = len(entries)
        result[master] = (count, sum(entry[1] for entry in entries) * 1e3 / count,
                          sum(entry[2] for entry in entries) * 1e3 / count, sum(additions) / count,
                          min(additions), max(additions))
    return result


# Hold the banks taken to what the queue can do in a clk cycle
# The queue writes at most one word, into the half that is refilled, and
# reads at most one, from the other half. Bank b holds half b // 2.
def check_queue_rate(accesses, bank):
    master, rate, pair = bank
    banks = {}
    for name, access in accesses.items():
        if access["cell"] == master:
            match = QUEUE_BANK.match(name)
            if not match:
                raise BreakdownError(f"{name} is a {master} but not a queue bank core.queue.banks.shot_ram_*")
            banks[int(match.group(1))] = name
    if sorted(banks) != [0, 1, 2, 3]:
        raise BreakdownError(f"the {master} instances are banks {sorted(banks)}, not 0 to 3")
    taken = pair or sorted(banks)
    if pair and pair[0] // 2 == pair[1] // 2:
        raise BreakdownError(f"banks {pair[0]} and {pair[1]} both hold half {pair[0] // 2}, which is either "
                             "written or read in a clk cycle, never both")
    if len(taken) * rate > 2 + 1e-9:
        raise BreakdownError(f"{len(taken)} banks at {rate:g} {'access' if rate == 1 else 'accesses'} a clk cycle "
                             f"make {len(taken) * rate:g}, over the queue's one write and one read")


# Power of a bank at a given number of accesses per clk cycle, in W
def bank_power(run, name, access, rate):
    if len(access["energies"]) != 1:
        raise BreakdownError(f"{name} is not a single-port memory")
    _, (read_pj, write_pj) = access["energies"][0]

    # Refuse a rate under the run's own, which would mean the rate of another design
    counted = (access["reads_hz"] + access["writes_hz"]) / run["clock_hz"]
    if counted > rate + 1e-3:
        raise BreakdownError(f"{name} takes {counted:.4f} accesses a clk cycle in the run, over the given {rate:g}")
    return rate * run["clock_hz"] * max(read_pj, write_pj) * 1e-12


def bank_basis(run, bank, split=None):
    master, rate, pair = bank
    additions = master_additions(run, grid=True, bank=bank, split=split)
    split_masters = {entry["instance"]: entry["master"] for entry in split["bank"]} if split else {}
    names = [split_masters[QUEUE_BANK_NAME.format(index)] for index in pair or range(4)] if split else [master]
    lines = []
    for name in names:
        _, access, analysis, addition, _, _ = additions[name]
        energy_pj = access * 1e9 / (rate * run["clock_hz"])
        lines.append(f"{name} at {rate:g} {'access' if rate == 1 else 'accesses'} a clk cycle of "
                     f"{run['clock_hz'] / 1e6:.2f} MHz, {energy_pj:.1f} pJ "
                     f"each: {access:.3f} mW an instance, less the analysis's {analysis:.3f} mW, adds {addition:.3f} mW")
    return lines


# Read the banks' masters that scripts/grid_banks.py wrote
def read_split(path, run):
    try:
        with open(path, "rb") as stream:
            split = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    entries = split.get("bank", [])
    instances = sorted(entry.get("instance", "") for entry in entries)
    banks = sorted(name for name, _, _, _, _, _ in run["rows"] if QUEUE_BANK.match(name))
    if instances != banks or not banks:
        raise BreakdownError(f"{path} gives masters to {instances}, not to the run's banks {banks}")
    for entry in entries:
        for key in ("master", "lef", "lib", "model"):
            if key not in entry:
                raise BreakdownError(f"{path}: the bank {entry['instance']} has no {key}")
    if not isinstance(split.get("odb"), str):
        raise BreakdownError(f"{path} names no database")
    return split


def check_config(run, config):
    """Compare the macro_mw entries of a configuration with the additions that the run gives."""
    derived = master_additions(run)
    entries = {cell: watts * 1e3 for cell, watts in added_power(config).items()}
    rows = []
    failures = []
    for master, (count, access, analysis, addition, lowest, highest) in derived.items():
        value = round(addition, 2) + 0.0
        entry = entries.get(master)
        # The sign-off takes only additions above zero, so one that rounds
        # to zero must have no entry
        if value == 0.0:
            verdict = "pass" if entry is None else "FAIL"
            if entry is not None:
                failures.append(f"{master}: {config} adds {entry:.2f} mW, the run gives 0.00 mW, so no entry")
        elif entry is None:
            verdict = "MISSING"
            failures.append(f"{config} has no power.macro_mw entry for {master}")
        elif abs(entry - value) > 0.005:
            verdict = "FAIL"
            failures.append(f"{master}: {config} adds {entry:.2f} mW, the run gives {value:.2f} mW")
        else:
            verdict = "pass"
        rows.append((master, str(count), f"{access:.3f}", f"{analysis:.3f}", f"{lowest:.3f} to {highest:.3f}",
                     f"{value:.2f}", "none" if entry is None else f"{entry:.2f}", verdict))
    for master in sorted(set(entries) - set(derived)):
        failures.append(f"{config} has an entry for {master}, which the design does not have")
        rows.append((master, "0", "", "", "", "", f"{entries[master]:.2f}", "FAIL"))
    return rows, failures


def grid_lines(run, bank=None, split=None):
    lines = []
    for master, (_, _, _, addition, _, _) in master_additions(run, grid=True, bank=bank, split=split).items():
        lines.append(f"macro_mw.{master} = {round(addition, 2) + 0.0:.2f}")
    return lines


# Write a copy of the configuration with every memory at its highest rate
def write_grid_config(run, config, output, bank=None, split=None):
    text = read_text(Path(config))
    values = dict(line.split(" = ") for line in grid_lines(run, bank, split))
    replaced = set()

    # Point at the database whose banks have masters of their own, and drop
    # the entry of the banks' shared master, which then has no instance
    if split:
        text, count = re.subn(r'^odb = ".*"$', f'odb = "{split["odb"]}"', text, flags=re.M)
        if count != 1:
            raise BreakdownError(f"{config} sets files.odb {count} times, not once")
        shared = {name for name, cell, _, _, _, _ in run["rows"] if QUEUE_BANK.match(name)}
        for cell in {cell for name, cell, _, _, _, _ in run["rows"] if name in shared}:
            text = re.sub(rf"^macro_mw\.{re.escape(cell)} = .*\n", "", text, flags=re.M)

    def replace(match):
        key = match.group(1)
        if key not in values:
            raise BreakdownError(f"{config} sets {key}, which the run has no memory for")
        replaced.add(key)
        return f"{key} = {values[key]}"

    text = re.sub(r"^(macro_mw\.\S+) = .*$", replace, text, flags=re.M)

    # Add the entries that the configuration leaves out after its last one
    missing = sorted(set(values) - replaced)
    if missing:
        last = list(re.finditer(r"^macro_mw\.\S+ = .*$", text, flags=re.M))
        if not last:
            raise BreakdownError(f"{config} has no power.macro_mw entry to add {', '.join(missing)} after")
        end = last[-1].end()
        text = text[:end] + "".join(f"\n{key} = {values[key]}" for key in missing) + text[end:]

    # Give the sign-off the views of each bank's master
    if split:
        text = text.rstrip("\n") + "\n"
        for entry in split["bank"]:
            libs = ", ".join(f'{role} = "{path}"' for role, path in entry["lib"].items())
            models = ", ".join(f'"{path}"' for path in entry["model"])
            text += (f'\n# {entry["instance"]}\n[[macro]]\nname = "{entry["master"]}"\nlef = "{entry["lef"]}"\n'
                     f"lib = {{ {libs} }}\nmodel = [{models}]\n")
    header = (f"# Generated by scripts/power_breakdown.py from {config} and run {run['folder']}:\n"
              "# every memory at the highest access rate that the design allows, for the\n"
              "# IR drop and current density checks (the plan, Power grid). Do not edit.\n")
    if bank and bank[2]:
        header += (f"# Banks {bank[2][0]} and {bank[2][1]} of {bank[0]}, one in each queue half, are\n"
                   f"# taken at {bank[1]:g} {'access' if bank[1] == 1 else 'accesses'} a clk cycle, each at the larger of its\n"
                   "# read and write energies, and their partners are idle.\n")
    elif bank:
        header += (f"# Every {bank[0]} is taken at {bank[1]:g} accesses a clk cycle, each at\n"
                   "# the larger of its read and write energies.\n")
    if split:
        header += f"# Each bank has a master of its own in {split['odb']}.\n"
    Path(output).write_text(header + text)
    for key in sorted(values):
        progress(f"{output}: {key} = {values[key]}")
    if bank:
        for line in bank_basis(run, bank, split):
            progress(f"grid basis: {line}")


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


def render_grid(run, bank=None):
    others = f"{bank[0]} at {bank[1]:g} accesses a clk cycle, the others as counted" if bank else "the others as counted"
    lines = ["Grid basis: the power to add to each SRAM instance with every master at the highest access",
             f"rate that the design allows (coefficient memories at one read per shot, {run['shots_hz'] / 1e6:.2f} "
             f"Mshots/s; {others}), for a configuration's [power] table:"]
    return "\n".join(lines + [f"  {line}" for line in grid_lines(run, bank)])


def render_units(run, netlist):
    units, cases, counts, powers = unit_powers(run, netlist)
    case_counts = Counter()
    case_powers = Counter()
    for name, _, _, _, _, total in run["rows"]:
        case_counts[cases[name]] += 1
        case_powers[cases[name]] += total * 1e3
    total_mw = sum(powers.values())
    recorded = run["report"]["figures"]["power_mw"]
    if abs(total_mw - recorded) > 1e-3 * recorded:
        raise BreakdownError(f"the units add up to {total_mw:.3f} mW, report.json gives {recorded:.3f} mW")
    body = []
    for unit, parts in power_units.UNITS.items():
        unit_count = sum(counts.get((unit, part), 0) for part in parts)
        unit_mw = sum(powers.get((unit, part), 0.0) for part in parts)
        body.append((unit, "", str(unit_count), f"{unit_mw:.3f}", f"{100 * unit_mw / total_mw:.1f}%"))
        if len(parts) > 1:
            for part in parts:
                power = powers.get((unit, part), 0.0)
                body.append(("", part, str(counts.get((unit, part), 0)), f"{power:.3f}",
                             f"{100 * power / total_mw:.1f}%"))
    body.append(("Total", "", str(sum(counts.values())), f"{total_mw:.3f}", "100.0%"))
    case_rows = [(case, str(count), f"{case_powers[case]:.3f}") for case, count in case_counts.most_common()]
    lines = [f"Power by unit of run {run['report'].get('name', '?')} in {run['folder']}, attributed over the netlist "
             f"{netlist}. The SRAM parts include the access power that the configuration adds.",
             table(["Unit", "Part", "Instances", "Power (mW)", "Share"], body), "",
             power_units.RULE, "",
             table(["Placed by", "Instances", "Power (mW)"], case_rows)]
    return "\n".join(lines)


def unit_powers(run, netlist):
    if run["mismatch"]:
        raise BreakdownError(run["mismatch"])
    libraries = run_libraries(run["folder"])
    try:
        design = power_units.Design(netlist, libraries)
        progress(f"{netlist}: {len(design.instances)} instances")
        units, cases = power_units.attribute(design)
    except power_units.UnitError as error:
        raise BreakdownError(str(error))
    names = {row[0] for row in run["rows"]}
    missing = sorted(names - set(units))
    extra = sorted(set(units) - names)
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power table are not in {netlist}, e.g. {missing[:5]}")
    if extra:
        raise BreakdownError(f"{len(extra)} instances of {netlist} are not in the power table, e.g. {extra[:5]}")
    counts = Counter()
    powers = Counter()
    for name, cell, _, _, _, total in run["rows"]:
        if design.cell(name) != cell:
            raise BreakdownError(f"{name} is a {cell} in the power table and a {design.cell(name)} in {netlist}")
        counts[units[name]] += 1
        powers[units[name]] += total * 1e3
    return units, cases, counts, powers


def run_libraries(folder):
    tcl = folder / "power" / "power.tcl"
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(tcl), re.M)
    if not listed:
        raise BreakdownError(f"{tcl} names no Liberty files")
    return re.findall(r'"([^"]+)"', listed.group(1))


def main():
    parser = argparse.ArgumentParser(description="Print the SRAM accesses and the power by group of a sign-off run, "
                                     "by unit with --units, or check a configuration's added SRAM power.")
    parser.add_argument("run", nargs="?", default="build/signoff/pipsissewa", help="the run folder")
    parser.add_argument("--config", default="signoff/pipsissewa.toml",
                        help="the sign-off configuration of the run, for the power it adds to each memory")
    parser.add_argument("--units", metavar="NETLIST",
                        help="also print the power by unit, attributed over this routed netlist (the run's frozen/final.v)")
    parser.add_argument("--check-config", metavar="TOML",
                        help="only check that the power.macro_mw entries of TOML are the additions that the run gives")
    parser.add_argument("--grid-config", metavar="TOML",
                        help="only write a copy of --config with every memory at its highest access rate")
    parser.add_argument("--bank-master", metavar="MASTER", help="the shot-queue banks' master, for --bank-access-rate")
    parser.add_argument("--bank-access-rate", metavar="RATE", type=float,
                        help="take every --bank-master instance at RATE accesses a clk cycle in the grid basis")
    parser.add_argument("--bank-pair", metavar="A,B",
                        help="take only banks A and B (core.queue.banks.shot_ram_A and _B) at --bank-access-rate, "
                        "their partners idle; needs --bank-split")
    parser.add_argument("--bank-split", metavar="TOML",
                        help="the banks.toml of scripts/grid_banks.py: the grid configuration reads its database, "
                        "in which each bank has a master of its own")
    arguments = parser.parse_args()
    folder = Path(arguments.run)
    try:
        bank = None
        if arguments.bank_master or arguments.bank_access_rate is not None:
            rate = arguments.bank_access_rate
            if not arguments.bank_master or rate is None:
                raise BreakdownError("give --bank-master and --bank-access-rate together")
            if not 0 < rate <= 1:
                raise BreakdownError(f"--bank-access-rate {rate:g} is not above 0 and at most one access a clk cycle")
            if arguments.check_config:
                raise BreakdownError("--bank-access-rate is for the grid basis, not for --check-config")
            bank = (arguments.bank_master, rate, None)
        if arguments.bank_pair:
            pair = arguments.bank_pair.split(",")
            if len(pair) != 2 or not all(number in "0123" and len(number) == 1 for number in pair) or pair[0] == pair[1]:
                raise BreakdownError(f"--bank-pair {arguments.bank_pair} is not two different banks of 0 to 3")
            if not bank or not arguments.bank_split or not arguments.grid_config:
                raise BreakdownError("--bank-pair needs --bank-master, --bank-access-rate, --bank-split and --grid-config")
            bank = (bank[0], bank[1], tuple(int(number) for number in pair))
        if arguments.bank_split and not arguments.grid_config:
            raise BreakdownError("--bank-split is for --grid-config")
        run = load_run(folder, arguments.config)
        if arguments.grid_config:
            split = read_split(arguments.bank_split, run) if arguments.bank_split else None
            write_grid_config(run, arguments.config, arguments.grid_config, bank, split)
            return 0
        if arguments.check_config:
            rows, failures = check_config(run, arguments.check_config)
            print(f"Added SRAM access power of {arguments.check_config} against run {run['report'].get('name', '?')} "
                  f"in {folder}: access energy at the counted rates less the analysis's power, per instance, "
                  "rounded to 0.01 mW; any difference fails, and an addition of 0.00 mW must have no entry.")
            print(table(["Master", "Instances", "Access (mW)", "Analysis (mW)", "Addition (mW)", "Rounded (mW)",
                         "Configured (mW)", "Verdict"], rows))
            for failure in failures:
                print(f"check_macro_power: FAIL: {failure}")
            if failures:
                return 1
            print("check_macro_power: PASS")
            return 0
        result = breakdown(run)
        output = [render(folder, result), "", render_grid(run, bank)]
        if arguments.units:
            output += ["", render_units(run, arguments.units)]
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
