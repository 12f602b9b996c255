#!/usr/bin/env python3
# Hand-off views

import argparse
import fnmatch
import hashlib
import os
import re
import sys
import tomllib

# Ports that the func model times through no arc
# scan_in and scan_out are false paths in func, and test_mode and scan_en
# are held by case analysis.
UNTIMED = {"scan_in", "scan_out", "test_mode", "scan_en"}
CLOCK_PORTS = ("clk", "host_clk", "spi_sclk")

# Output port pins and the port of their clock
# They leave on dac_clk_data, which is generated from clk on the clock mux,
# so each must carry a rising_edge arc from clk.
DAC_OUTPUTS = ("dac_x[", "dac_y[", "dac_dwell[", "dac_valid")
DAC_CLOCK_PORT = "clk"
SUPPLY_USES = ("POWER", "GROUND")
ROLES = ("slow", "typ", "fast")

# The committed func.sdc takes clk's period from the environment
PERIOD_BLOCK = re.compile(r"^set clk_period \S+\nif \{\[info exists ::env\(CLK_PERIOD_NS\)\]\} \{\n"
                          r"\s*set clk_period \$::env\(CLK_PERIOD_NS\)\n\}\n", re.M)
QUEUE_BLOCK = re.compile(r"^set queue_read_cycles \S+\nif \{\[info exists ::env\(QUEUE_READ_CYCLES\)\]\} \{\n"
                         r"\s*set queue_read_cycles \$::env\(QUEUE_READ_CYCLES\)\n\}\n", re.M)


def queue_read_cycles(config):
    """The shot-queue bank read cycles that the configuration gives mode func, 1 by default."""
    for mode in config.get("mode", []):
        if mode.get("name") == "func":
            return int(mode.get("vars", {}).get("QUEUE_READ_CYCLES", 1))
    return 1


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the chip")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--settings", action="store_true",
                        help="print the level's memories, clk period and configuration files for make, and stop")
    parser.add_argument("--def", dest="def_file", help="routed DEF the views come from")
    parser.add_argument("--gds", help="chip GDS the hand-off copies")
    parser.add_argument("--constraints", help="folder of the committed SDC files")
    parser.add_argument("views", nargs="*", help="view files")
    arguments = parser.parse_args()
    if not arguments.settings and not (arguments.def_file and arguments.gds and arguments.constraints
                                       and arguments.views):
        parser.error("--def, --gds, --constraints and at least one view are needed")
    return arguments


def read_config(path):
    """The configuration with its included file's tables and arrays of tables merged in."""
    def load(name):
        if not os.path.isfile(name):
            raise CheckError(f"missing {name}")
        try:
            with open(name, "rb") as stream:
                return tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{name} is not TOML ({error})")

    config = load(path)
    files = [path]
    if "include" in config:
        files.append(config["include"])
        merged = load(config["include"])
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(merged.get(key), dict):
                for inner, entry in value.items():
                    if isinstance(entry, list) and isinstance(merged[key].get(inner), list):
                        merged[key][inner] = merged[key][inner] + entry
                    else:
                        merged[key][inner] = entry
            elif isinstance(value, list) and isinstance(merged.get(key), list):
                merged[key] = merged[key] + value
            else:
                merged[key] = value
        config = merged
    return config, files


def clock_period(config, clock, mode):
    """Period of a clock in a mode, from the first entry of the configuration that names both."""
    for entry in config.get("timing", {}).get("clock", []):
        if "period_ns" not in entry or mode not in entry.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(clock, pattern) for pattern in entry.get("name", [])):
            return float(entry["period_ns"])
    return None


def level_settings(path):
    """Memories, clk period in func and files of the level's configuration."""
    config, files = read_config(path)
    memories = [entry["name"] for entry in config.get("macro", []) if "name" in entry]
    period = clock_period(config, "clk", "func")
    if not memories or period is None:
        raise CheckError(f"{path} gives no memories or no period of clk in func")
    for mode in config.get("mode", []):
        given = mode.get("vars", {}).get("CLK_PERIOD_NS")
        if given is not None and float(given) != period:
            raise CheckError(f"{path} sets CLK_PERIOD_NS = {given} in {mode.get('name')}, "
                             f"but clk's period in func is {period:g} ns")
    return {"memories": memories, "clk_period": period, "files": files, "config": config}


def print_settings(path):
    """The settings for make, each word tagged with its kind."""
    try:
        settings = level_settings(path)
    except CheckError as error:
        print(f"check_handoff: FAIL, cannot read the level's settings: {error}", file=sys.stderr)
        return 1
    words = ([f"memory:{name}" for name in settings["memories"]] + [f"period:{settings['clk_period']:g}"]
             + [f"file:{name}" for name in settings["files"]])
    print(" ".join(words))
    return 0


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path} is empty")
    with open(path, errors="replace") as stream:
        return stream.read()


def read_def(path):
    """Die size in um and each pin's direction, use and shapes from the PINS section."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    units, die, pins, statement, inside = None, None, {}, [], False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                name, pin = parse_pin(statement, units)
                pins[name] = pin
                statement = []
    if units is None or die is None or len(die) != 4 or not pins:
        raise CheckError(f"no units, die area or pins in {path}")
    return ((die[2] - die[0]) / units, (die[3] - die[1]) / units), pins


def parse_pin(words, units):
    if words[0] != "-":
        raise CheckError(f"unparsed pin statement: {' '.join(words[:6])}")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    shape = None
    for at, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "LAYER":
            numbers = [float(value) for value in words[at + 2:at + 10] if re.fullmatch(r"-?\d+", value)]
            shape = (words[at + 1], numbers[:4])
        elif word in ("FIXED", "PLACED", "COVER") and shape:
            x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            if orient != "N":
                raise CheckError(f"pin {words[1]} is placed {orient}, which this check does not turn")
            x1, y1, x2, y2 = shape[1]
            pin["shapes"].append((shape[0], tuple(round(value / units, 3) for value in
                                                  (x + x1, y + y1, x + x2, y + y2))))
            shape = None
    if not pin["direction"] or not pin["shapes"]:
        raise CheckError(f"pin {words[1]} has no direction or no placed shape")
    return words[1], pin


def signal_pins(pins):
    return {name for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


def role_of(path):
    found = [role for role in ROLES if f"_{role}_" in os.path.basename(path)]
    if len(found) != 1:
        raise CheckError(f"cannot tell the corner of {path}")
    return found[0]


def compare(kind, found, wanted):
    """Text naming what is missing and what is extra, or None."""
    missing, extra = sorted(wanted - found), sorted(found - wanted)
    if not missing and not extra:
        return None
    parts = [f"{len(missing)} missing ({' '.join(missing[:4])})" if missing else "",
             f"{len(extra)} extra ({' '.join(extra[:4])})" if extra else ""]
    return f"{kind}: " + ", ".join(part for part in parts if part)


def check_gds(path, source):
    with open(path, "rb") as stream:
        head = stream.read(4)
    if head != b"\x00\x06\x00\x02":
        raise CheckError(f"{path} does not start with a GDS header record")
    digests = []
    for name in (path, source):
        digest = hashlib.sha256()
        with open(name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests.append(digest.hexdigest())
    problems = [] if digests[0] == digests[1] else [f"differs from {source}"]
    return f"{os.path.getsize(path)} bytes, same as the layout's", problems


def check_netlist(path, pins):
    text = read_text(path)
    with_supplies = path.endswith(".pg.v")
    head = re.search(r"^module pipsissewa \((.*?)\);", text, re.M | re.S)
    if not head:
        raise CheckError(f"no module pipsissewa in {path}")
    ports = set()
    for direction, width, names in re.findall(r"^ (input|output|inout) (\[\d+:\d+\] )?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                ports.add(name)
    wanted = set(pins) if with_supplies else signal_pins(pins)
    instances = re.findall(r"^ (?!wire |input |output |inout |assign )\w+ (\\\S+ |\S+) ?\(", text, re.M)
    problems = [problem for problem in [compare("ports", ports, wanted)] if problem]
    if not instances or "endmodule" not in text[-200:]:
        problems.append("no instances or no endmodule")
    return f"{len(ports)} ports, {len(instances)} instances", problems


def stated_period(text):
    """The committed func.sdc's clk period, as written into the view."""
    values = re.findall(r"^set clk_period (\S+)$", text, re.M)
    return float(values[0]) if len(values) == 1 else None


def effective_periods(text):
    """Periods of the clocks that the timer wrote, generated ones from their source's edges."""
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+) ", text, re.M):
        periods[name] = float(period)
    for name, source, first, last in re.findall(r"^create_generated_clock -name (\S+) -source \[get_ports "
                                                r"\{(\S+)\}\] -edges \{(\d+) \d+ (\d+)\}", text, re.M):
        if source in periods:
            periods[name] = periods[source] * (int(last) - int(first)) / 2
    return periods


def check_sdc(path, constraints, config, period):
    text = read_text(path)
    name = os.path.basename(path)
    problems = []
    if "::env(" in text:
        problems.append("reads the environment, which an integrator's timer does not set")
    if name.endswith("_effective.sdc"):
        mode = name[:-len("_effective.sdc")]
        clocks = re.findall(r"^create(?:_generated)?_clock -name (\S+)", text, re.M)
        if "clk" not in clocks:
            problems.append("no create_clock for clk")
        if "set_propagated_clock" not in text:
            problems.append("no propagated clock")
        periods = effective_periods(text)
        checked = []
        for clock in clocks:
            wanted = clock_period(config, clock, mode)
            if wanted is None:
                continue
            checked.append(f"{clock} {periods.get(clock, 0):g}")
            if clock not in periods:
                problems.append(f"{clock} has no period that this check can read")
            elif abs(periods[clock] - wanted) > 1e-6:
                problems.append(f"{clock} at {periods[clock]:g} ns, the configuration gives {wanted:g} ns in {mode}")
        if clock_period(config, "clk", mode) is None:
            problems.append(f"the configuration gives no period of clk in {mode}")
        return f"clocks {' '.join(clocks)}, periods {', '.join(checked)} ns, {text.count(chr(10))} lines", problems

    # The copy equals the committed file, with clk's period written in where that reads it
    committed = read_text(os.path.join(constraints, name))
    summary = f"{text.count(chr(10))} lines"
    if PERIOD_BLOCK.search(committed):
        wanted = PERIOD_BLOCK.sub(f"set clk_period {period:g}\n", committed, count=1)
        wanted = QUEUE_BLOCK.sub(f"set queue_read_cycles {queue_read_cycles(config)}\n", wanted, count=1)
        stated = stated_period(text)
        summary += f", clk at {stated:g} ns" if stated is not None else ", no single clk period"
        if stated is None or abs(stated - period) > 1e-6:
            problems.append(f"clk's period is not stated as the configuration's {period:g} ns")
        if text != wanted:
            problems.append(f"differs from {constraints}/{name} beyond clk's period and the bank read cycles")
    elif text != committed:
        problems.append(f"differs from {constraints}/{name}")
    return summary, problems


def check_spef(path, pins):
    problems, ports, header, nets, total, in_ports = [], set(), {}, 0, 0.0, False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif in_ports and line.strip() and not line.startswith("*"):
                ports.add(line.split()[0].replace("\\", ""))
            elif nets == 0:
                in_ports = line.startswith("*PORTS")
                words = line.split(None, 1)
                if words and words[0] in ("*DESIGN", "*C_UNIT", "*R_UNIT"):
                    header[words[0]] = words[1].strip()
    if nets == 0:
        raise CheckError(f"no *D_NET in {path}")
    for key, wanted in (("*DESIGN", '"pipsissewa"'), ("*C_UNIT", "1 PF"), ("*R_UNIT", "1 OHM")):
        if header.get(key) != wanted:
            problems.append(f"{key} is {header.get(key)}, not {wanted}")
    problems += [problem for problem in [compare("ports", ports, signal_pins(pins))] if problem]
    return f"{nets} nets, {total:.2f} pF of wire", problems, (nets, total)


def check_lef(path, pins, die):
    text = read_text(path)
    problems = []
    macro = re.search(r"^MACRO pipsissewa\n(.*?)^END pipsissewa", text, re.M | re.S)
    if not macro:
        raise CheckError(f"no MACRO pipsissewa in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    if not size or (float(size.group(1)), float(size.group(2))) != die:
        problems.append(f"size {size and size.groups()} is not the die's {die}")
    found = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        shapes, layer = [], None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        found[name] = sorted(shapes)
    problems += [problem for problem in [compare("pins", set(found), set(pins))] if problem]
    moved = [name for name in set(found) & set(pins) if found[name] != sorted(pins[name]["shapes"])]
    if moved:
        problems.append(f"{len(moved)} pins differ from the database's shapes ({' '.join(sorted(moved)[:4])})")
    layers = {layer for name in found for layer, _ in found[name] if name in signal_pins(pins)}
    if layers != {"Metal5"}:
        problems.append(f"signal pins on {' '.join(sorted(layers))}, not on Metal5 alone")
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if not obstruction or "RECT" not in obstruction.group(1):
        problems.append("no obstruction")
    blocked = len(re.findall(r"LAYER", obstruction.group(1))) if obstruction else 0
    supplies = len(set(found) - signal_pins(pins))
    return f"{len(found)} pins ({supplies} supply), {blocked} layers blocked", problems


def parse_liberty(text):
    """Nested groups as (name, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]', text)
    root = ("root", None, {}, [])
    stack, at = [root], 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError("unbalanced braces in the Liberty file")
            at += 1
            continue
        if at + 1 < len(tokens) and tokens[at + 1] == ":":
            end = tokens.index(";", at)
            stack[-1][2][token] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
            continue
        if at + 1 < len(tokens) and tokens[at + 1] == "(":
            close = tokens.index(")", at)
            argument = " ".join(tokens[at + 2:close]).strip('"')
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1][2][token] = argument
                at = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        raise CheckError(f"unparsed Liberty text near {' '.join(tokens[at:at + 5])}")
    if len(stack) != 1:
        raise CheckError("unbalanced braces in the Liberty file")
    return root


def numbers(table, attribute="values"):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", table[2].get(attribute, ""))]


def first_value(table):
    values = numbers(table)
    return values[0] if values else None


def arc_mode(arc):
    """early or late, from the arc's mode in the mode group delay; late without one."""
    words = re.findall(r"\w+", arc[2].get("mode", ""))
    return words[-1] if words else "late"


def check_early_arcs(model):
    """Pins whose clocked arcs lack an early partner, and early delays above the late ones."""
    missing, above = [], []
    for name, (_, arcs) in sorted(model.items()):
        clocked = {}
        for arc in arcs:
            if arc[2].get("timing_type") in ("rising_edge", "falling_edge"):
                key = (arc[2].get("related_pin"), arc[2]["timing_type"])
                clocked.setdefault(key, {}).setdefault(arc_mode(arc), []).append(arc)
        for key, modes in clocked.items():
            if sorted(modes) != ["early", "late"] or any(len(group) != 1 for group in modes.values()):
                missing.append(name)
                continue
            late, early = ({table[0]: table for table in modes[mode][0][3]} for mode in ("late", "early"))
            for kind in ("cell_rise", "cell_fall"):
                if kind not in late or kind not in early:
                    missing.append(name)
                elif numbers(late[kind], "index_1") != numbers(early[kind], "index_1") or any(
                        first > second for first, second in zip(numbers(early[kind]), numbers(late[kind]))):
                    above.append(f"{name} {kind}")
    return sorted(set(missing)), above


def check_liberty(path, pins):
    root = parse_liberty(read_text(path))
    cells = [group for library in root[3] if library[0] == "library"
             for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != ["pipsissewa"]:
        raise CheckError(f"{path} holds cells {[cell[1] for cell in cells]}, not pipsissewa alone")
    model = {}
    for group in cells[0][3]:
        members = [group] if group[0] == "pin" else [child for child in group[3] if child[0] == "pin"] \
            if group[0] == "bus" else []
        for pin in members:
            model[pin[1]] = (pin[2].get("direction"), [child for child in pin[3] if child[0] == "timing"])
    problems = [problem for problem in [compare("pins", set(model), set(pins))] if problem]
    inputs = {name for name, pin in pins.items() if pin["direction"] == "INPUT"}
    for name in sorted(signal_pins(pins) & set(model)):
        direction, arcs = model[name]
        if direction != pins[name]["direction"].lower():
            problems.append(f"{name} is {direction} in the model, {pins[name]['direction']} in the layout")
        if not arcs and name not in UNTIMED and not name.startswith(DAC_OUTPUTS):
            problems.append(f"{name} has no timing arc")
        strangers = [arc[2].get("related_pin") for arc in arcs
                     if arc[2].get("related_pin") and arc[2]["related_pin"] not in inputs]
        if strangers:
            problems.append(f"{name} has arcs related to {' '.join(strangers)}, which is no input")

    # Output port arcs from clk, and the latest delay at the lightest load
    dac_pins = sorted(name for name in signal_pins(pins) if name.startswith(DAC_OUTPUTS))
    if not dac_pins:
        raise CheckError("the layout has no output port pins")
    delays, early_delays, unclocked = [], [], []
    for name in dac_pins:
        arcs = [arc for arc in model.get(name, (None, []))[1]
                if arc[2].get("related_pin") == DAC_CLOCK_PORT and arc[2].get("timing_type") == "rising_edge"]
        tables = {(arc_mode(arc), table[0]): first_value(table) for arc in arcs for table in arc[3]}
        if None in [tables.get((mode, kind)) for mode in ("late", "early") for kind in ("cell_rise", "cell_fall")]:
            unclocked.append(name)
        else:
            delays.append(max(tables["late", "cell_rise"], tables["late", "cell_fall"]))
            early_delays.append(min(tables["early", "cell_rise"], tables["early", "cell_fall"]))
    if unclocked:
        problems.append(f"{len(unclocked)} of {len(dac_pins)} output port pins have no early and late rising_edge "
                        f"arcs from {DAC_CLOCK_PORT} with rise and fall delays ({' '.join(unclocked[:4])})")

    # Early arcs beside every clocked arc, never later than their late arcs
    missing, above = check_early_arcs(model)
    if missing:
        problems.append(f"{len(missing)} output pins have clocked arcs without exactly one early and one late arc "
                        f"of the same clock edge ({' '.join(missing[:4])})")
    if above:
        problems.append(f"{len(above)} early tables exceed their late tables or use other loads "
                        f"({', '.join(above[:4])})")

    latency = {}
    for name in CLOCK_PORTS:
        found = [arc for arc in model.get(name, (None, []))[1] if arc[2].get("timing_type") == "max_clock_tree_path"]
        if not found:
            problems.append(f"clock {name} has no clock tree path")
    tree = [arc for arc in model.get("clk", (None, []))[1] if arc[2].get("timing_type") == "max_clock_tree_path"]
    for arc in tree:
        for table in arc[3]:
            latency[table[0]] = first_value(table)
    timed = sum(1 for name in signal_pins(pins) & set(model) if model[name][1])
    port_delay = None if unclocked else max(delays)
    early_delay = None if unclocked else min(early_delays)
    summary = (f"{len(model)} pins, {timed} with arcs, clk latency {latency.get('cell_rise')} ns, "
               + (f"clk to output port {early_delay} ns early and {port_delay} ns late at the lightest load"
                  if port_delay is not None else "no clk arcs at the output port"))
    return summary, problems, (latency.get("cell_rise"), port_delay, early_delay)


def check_corners(kind, figures, unit):
    """Slow must exceed typical, and typical fast, once every corner is given."""
    if set(figures) != set(ROLES):
        return []
    text = ", ".join(f"{role} {figures[role]:.4g} {unit}" if figures[role] is not None else f"{role} none"
                     for role in ROLES)
    print(f"check_handoff: {kind} across corners: {text}")
    if None in figures.values() or not figures["slow"] > figures["typ"] > figures["fast"]:
        return [f"{kind}: slow, typical and fast are not in falling order ({text})"]
    return []


def main():
    arguments = parse_arguments()
    if arguments.settings:
        return print_settings(arguments.config)
    failures = []
    try:
        settings = level_settings(arguments.config)
        print(f"check_handoff: {arguments.config}: clk at {settings['clk_period']:g} ns in func")
        die, pins = read_def(arguments.def_file)
        print(f"check_handoff: {arguments.def_file}: {len(pins)} pins, {len(signal_pins(pins))} signals, "
              f"die {die[0]:g} x {die[1]:g} um")
        capacitance, latency, port_delay, early_delay, nets = {}, {}, {}, {}, {}
        for path in arguments.views:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                failures.append(f"{path}: missing or empty")
                continue
            if path.endswith(".gds"):
                summary, problems = check_gds(path, arguments.gds)
            elif path.endswith(".v"):
                summary, problems = check_netlist(path, pins)
            elif path.endswith(".sdc"):
                summary, problems = check_sdc(path, arguments.constraints, settings["config"],
                                              settings["clk_period"])
            elif path.endswith(".spef"):
                summary, problems, (count, total) = check_spef(path, pins)
                capacitance[role_of(path)], nets[role_of(path)] = total, count
            elif path.endswith(".lef"):
                summary, problems = check_lef(path, pins, die)
            elif path.endswith(".lib"):
                role = role_of(path)
                summary, problems, (latency[role], port_delay[role], early_delay[role]) = check_liberty(path, pins)
            else:
                raise CheckError(f"no check for {path}")
            print(f"check_handoff: {path}: {summary}{'' if problems else ', pass'}")
            for problem in problems:
                print(f"  FAIL {problem}")
            failures += [f"{path}: {problem}" for problem in problems]
        if len(set(nets.values())) > 1:
            failures.append(f"spef: the corners hold different nets ({nets})")
        failures += check_corners("spef wire capacitance", capacitance, "pF")
        failures += check_corners("lib clk latency", latency, "ns")
        failures += check_corners("lib clk to output port", port_delay, "ns")
        failures += check_corners("lib early clk to output port", early_delay, "ns")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_handoff: FAIL, cannot run: {error}")
        return 1
    if failures:
        print(f"check_handoff: FAIL, {len(failures)} problem{'s' * (len(failures) != 1)}")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"check_handoff: PASS, {len(arguments.views)} of {len(arguments.views)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
