"""Power of a sign-off run by unit, for scripts/power_breakdown.py.

The run's power table lists every leaf instance of the routed netlist. Named
instances (core.<unit>.*) go to their unit by name. The clock trees are found
by connectivity from the clock pads, and every other cell by the rule in
RULE below, which the table prints with its figures.
"""

import re
from collections import defaultdict, deque
from pathlib import Path


class UnitError(Exception):
    pass


# Units, in the order of the table, with their parts
UNITS = {
    "Host receiver": ["FIFO SRAM", "logic and registers"],
    "Decomposer": ["logic and registers"],
    "Shot queue": ["four SRAMs", "logic and registers"],
    "Ordering window": ["slot registers", "distance units", "minimum tree", "rest"],
    "Corrector": ["coefficient reads", "multipliers", "pipeline registers and rest"],
    "Output port": ["logic and registers"],
    "SPI registers": ["logic and registers"],
    "Resets": ["logic, registers and reset buffers"],
    "Scan chain": ["lock-up latches, scan-out and scan-enable buffers"],
    "Spare cells": ["unused"],
    "Clock tree clk": ["buffers", "clock gates", "clock muxes"],
    "Clock tree host_clk": ["buffers", "clock gates", "clock muxes"],
    "Clock tree spi_sclk": ["buffers", "clock gates", "clock muxes"],
    "Clock tree dac_clk": ["buffers", "clock gates", "clock muxes"],
    "Pads": ["pad cells, bond pads, corners and pad fill"],
    "Core fill": ["fill, decap and antenna cells"],
}

# Instance names under core
UNIT_NAMES = {
    "receiver": "Host receiver",
    "decomposer": "Decomposer",
    "queue": "Shot queue",
    "ordering": "Ordering window",
    "corrector": "Corrector",
    "dac_port": "Output port",
    "registers": "SPI registers",
    "resets": "Resets",
}

# Output pads, by the unit that drives them
PORT_UNITS = [
    (re.compile(r"^dac_"), "Output port"),
    (re.compile(r"^host_ready$"), "Host receiver"),
    (re.compile(r"^spi_miso$"), "SPI registers"),
    (re.compile(r"^scan_out$"), "Scan chain"),
]

# Roots of the clock trees: the pad of each clock, and for dac_clk the
# divider register behind the output registers' clock mux (the constraints'
# generated clock dac_clk_data)
CLOCK_ROOTS = [
    (re.compile(r"^pad_clk\.io_cell$"), "clk"),
    (re.compile(r"^pad_host_clk\.io_cell$"), "host_clk"),
    (re.compile(r"^pad_spi_sclk\.io_cell$"), "spi_sclk"),
    (re.compile(r"^core\.dac_port\.dac_clk_data\$"), "dac_clk"),
]

PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
BOND_PADS = re.compile(r"^bondpad_")
FILL_CELLS = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp)$")
MACRO_CELLS = re.compile(r"^RM_IHPSG13")
SCAN_NAMES = re.compile(r"^(scan_lockup_|scan_lockup_tie_|scan_out_gate$)")
SPARE_NAMES = re.compile(r"^spare_")

# Parts of named instances
ORDERING_SLOTS = re.compile(r"^core\.ordering\.slot_(word|segment|valid|distance)\[")
SLOT_DISTANCE = re.compile(r"^core\.ordering\.slot_distance\[")
ISSUE_WORD = re.compile(r"^core\.ordering\.issue_word\[")
COEFF_MEMORY = re.compile(r"^core\.corrector\.coeff_ram_\d\.memory")
MULTIPLIER_INPUTS = re.compile(r"^core\.corrector\.(operand_k[345]|operand_[ps]|term_t[12]|term_[ps])\[")
MULTIPLIER_OUTPUTS = re.compile(r"^core\.corrector\.(first_k[345][ps]|second_t[12][ps])\[")

RULE = """\
Attribution rule (scripts/power_units.py):
- By name: core.<unit>.* goes to its unit (its clock gates and clock muxes
  excepted), pad cells to Pads, fill, decap and antenna cells to Core fill,
  scan_lockup_* and scan_out_gate to Scan chain. The SRAM parts of the
  receiver and the queue hold the macros alone. A spare cell that the
  metal-only change wired in goes by the name of the net it drives
  (core.<unit>.*); a spare cell that drives nothing is unused.
- Clock trees: buffers, inverters, clock gates and clock muxes on a path
  from a clock source to the clock pins of registers, latches, gates and
  SRAMs. Each takes the tree of the root found by tracing back through
  buffers and inverters, a gate's CLK pin and a mux's A0 (mission) input:
  the pads of clk, host_clk and spi_sclk, and for dac_clk the divider
  register core.dac_port.dac_clk_data behind the output registers' clock
  mux (dac_clk_data in the constraints). The forwarded dac_clk output
  register is Output port, its pad is Pads.
- Other cells (unnamed logic, hold, repair and fanout buffers, tie cells):
  a buffer takes the unit of the cell that drives it, traced back through
  buffers. Every other cell, and a buffer behind a pad or a tie cell, takes
  the unit that holds most of its endpoints: the first registers, latches,
  SRAM pins, clock gate enables, clock mux selects and output pads reached
  forward through such cells. Scan pins (SCD, SCE) are not counted, a cell
  that reaches only scan pins is Scan chain, and a draw goes to the unit
  listed first. A cell that drives nothing takes the unit of the cell on its
  first input.
- Ordering window: slot registers are the slot_word, slot_segment,
  slot_valid and slot_distance flops. Of the unit's other cells, those in
  the fan-out cone of the slot_distance flops and in the fan-in cone of the
  issue_word D pins are the minimum tree (comparators, winner and winner
  select); those in the fan-in cone of the slot_distance D pins are the
  distance units; the rest (other flops, window update and shift, control)
  is rest.
- Corrector: coefficient reads are the three SRAMs, their tie cells, the
  buffers that they drive and the unit's cells whose endpoints are mostly
  SRAM pins. Multipliers are the
  unit's unnamed cells in the fan-out cone of operand_k3 to k5, operand_p,
  operand_s, term_t1, term_t2, term_p and term_s and in the fan-in cone of
  the product registers first_k3p, first_k4s, first_k5s, second_t1p and
  second_t2s. The rest is pipeline registers and other logic.
- Cones and endpoint traces pass through unnamed combinational cells only."""


# Liberty: pin directions and cell kinds
def strip_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    return re.sub(r'"([^"]*)"', lambda match: '"' + re.sub(r"[{}()]", " ", match.group(1)) + '"', text)


def read_liberty(paths, wanted):
    """Return {cell: {"pins": {base: (direction, clock, nextstate)}, "kind": ...}} for the wanted cells."""
    cells = {}
    for path in paths:
        try:
            text = strip_liberty(Path(path).read_text())
        except OSError as error:
            raise UnitError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end(), path)
            cells[name] = read_cell(name, body, path)
    return cells


def group_body(text, start, path):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:start + brace.start()]
    raise UnitError(f"{path}: unbalanced braces after offset {start}")


def children(body):
    """Yield (group type, argument, group body) of the direct child groups."""
    position = 0
    header = re.compile(r"(\w+)\s*\(([^(){};]*)\)\s*\{|\{|\}")
    depth = 0
    while True:
        match = header.search(body, position)
        if not match:
            return
        if match.group(0) == "}":
            depth -= 1
            position = match.end()
            continue
        if match.group(1) and depth == 0:
            inner = group_body(body, match.end(), "liberty")
            yield match.group(1), match.group(2).strip().strip('"'), inner
            position = match.end() + len(inner) + 1
            continue
        depth += 1
        position = match.end()


def read_cell(name, body, path):
    pins = {}
    kind = "logic"
    functions = {}
    for group, argument, inner in children(body):
        if group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            kind = "sequential"
        if group not in ("pin", "bus"):
            continue
        base = argument.split("[")[0]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner)
        if not direction:
            raise UnitError(f"{path}: pin {argument} of {name} has no direction")
        clock = bool(re.search(r"\bclock\s*:\s*\"?true", inner))
        nextstate = re.search(r"\bnextstate_type\s*:\s*\"?(\w+)", inner)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
        pins[base] = (direction.group(1), clock, nextstate.group(1) if nextstate else None)
        if function and direction.group(1) == "output":
            functions[base] = function.group(1).replace(" ", "")
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        kind = "clock_gate"
    elif MACRO_CELLS.match(name):
        kind = "macro"
    elif kind == "logic":
        inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
        outputs = list(functions.values())
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] == inputs[0]:
            kind = "buffer"
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kind = "inverter"
        elif not inputs and outputs and all(value in ("0", "1") for value in outputs):
            kind = "tie"
        elif re.match(r"^sg13g2_mux2_\d+$", name):
            kind = "mux"
    return {"pins": pins, "kind": kind}


# Netlist
IDENTIFIER = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)")


def read_netlist(path):
    """Return the ports {name: direction} and instances {name: (cell, [(pin, net), ...])}."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise UnitError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise UnitError(f"{path}: expected one flat module, found {len(modules)}")
    header = re.search(r"^module\s+\w+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise UnitError(f"{path}: no module header")
    body_start = header.end()
    body_end = text.rfind("endmodule")
    if body_end < body_start:
        raise UnitError(f"{path}: no endmodule")
    ports = {}
    wires = set()
    instances = {}
    statement_re = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    for statement in text[body_start:body_end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declared = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not declared:
                raise UnitError(f"{path}: cannot read the declaration {statement[:80]!r}")
            for name in re.split(r"\s*,\s*", declared.group(5).strip()):
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declared.group(1)
                else:
                    ports[name] = declared.group(1)
            continue
        if keyword == "wire":
            declared = re.match(r"^wire\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in re.split(r"\s*,\s*", declared.group(4).strip()):
                name = name[1:] if name.startswith("\\") else name
                if declared.group(1):
                    high, low = int(declared.group(2)), int(declared.group(3))
                    wires.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    wires.add(name)
            continue
        if keyword == "assign":
            raise UnitError(f"{path}: assignments are not read: {statement[:80]!r}")
        match = statement_re.match(statement)
        if not match:
            raise UnitError(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = []
        position = 0
        seen = set()
        while connections[position:].strip():
            pin = re.compile(r"\s*\.(\w+)\s*\(").match(connections, position)
            if not pin or pin.group(1) in seen:
                raise UnitError(f"{path}: cannot read the connections of {name}: "
                                f"{connections[position:position + 80]!r}")
            seen.add(pin.group(1))
            close = matching_paren(connections, pin.end(), path, name)
            expression = connections[pin.end():close]
            nets = [escaped or plain for escaped, plain in IDENTIFIER.findall(expression)]
            rest = IDENTIFIER.sub("", expression)
            if re.search(r"[^\s{},]", rest):
                raise UnitError(f"{path}: cannot read the connection of {name}.{pin.group(1)}: {expression[:80]!r}")
            # Bond pads alone connect the supplies, which the netlist does not declare
            unknown = [net for net in nets if net not in wires and net not in ports and not BOND_PADS.match(cell)]
            if unknown:
                raise UnitError(f"{path}: {name}.{pin.group(1)} connects {unknown[0]}, which is not declared")
            pins.extend((pin.group(1), net) for net in nets)
            following = re.compile(r"\s*(,|$)").match(connections, close + 1)
            if not following or (following.group(1) == "," and not connections[following.end():].strip()):
                raise UnitError(f"{path}: cannot read the connections of {name} after {pin.group(1)}")
            position = following.end()
        if name in instances:
            raise UnitError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not instances:
        raise UnitError(f"{path} holds no instance")
    return ports, instances


def matching_paren(text, start, path, name):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise UnitError(f"{path}: unbalanced parentheses in {name}")


class Design:
    """The netlist as a graph of instances, with each pin's direction from Liberty."""

    def __init__(self, netlist, libraries):
        self.ports, self.instances = read_netlist(netlist)
        cells = {cell for cell, _ in self.instances.values()}
        self.library = read_liberty(libraries, cells)
        self.driver = {}
        self.sinks = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell, pins) in self.instances.items():
            info = self.library.get(cell)
            if info is None:
                # Only physical cells without signal pins, and bond pads, lack a model
                if not (PAD_CELLS.match(cell) or FILL_CELLS.match(cell)):
                    raise UnitError(f"no Liberty file of the run models {cell} ({name})")
                continue
            for pin, net in pins:
                if pin not in info["pins"]:
                    raise UnitError(f"{name} connects pin {pin}, which {cell} does not have")
                direction = info["pins"][pin][0]
                if direction == "output":
                    if net in self.driver:
                        raise UnitError(f"net {net} has two drivers, {self.driver[net]} and {name}.{pin}")
                    self.driver[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.sinks[net].append((name, pin))
                else:
                    raise UnitError(f"{name}.{pin} has the direction {direction}")

    def cell(self, name):
        return self.instances[name][0]

    def kind(self, name):
        cell = self.cell(name)
        if FILL_CELLS.match(cell):
            return "physical"
        if PAD_CELLS.match(cell):
            return "pad"
        return self.library[cell]["kind"]

    def pin_info(self, name, pin):
        return self.library[self.cell(name)]["pins"][pin]

    def outputs(self, name):
        cell, pins = self.instances[name]
        info = self.library.get(cell)
        if not info:
            return []
        return [net for pin, net in pins if info["pins"][pin][0] == "output"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        info = self.library.get(cell)
        if not info:
            return []
        return [(pin, net) for pin, net in pins if info["pins"][pin][0] in ("input", "inout")]


# Attribution
def named_unit(name, cell):
    """Return (unit, part) of an instance that goes by its name, or None."""
    if PAD_CELLS.match(cell):
        return "Pads", UNITS["Pads"][0]
    if FILL_CELLS.match(cell):
        return "Core fill", UNITS["Core fill"][0]
    if SCAN_NAMES.match(name):
        return "Scan chain", UNITS["Scan chain"][0]
    match = re.match(r"^core\.(\w+)\.", name)
    if not match:
        return None
    unit = UNIT_NAMES.get(match.group(1))
    if unit is None:
        raise UnitError(f"{name} is under core.{match.group(1)}, which is no known unit")
    memory = bool(MACRO_CELLS.match(cell))
    if unit == "Host receiver":
        return unit, "FIFO SRAM" if memory else "logic and registers"
    if unit == "Shot queue":
        return unit, "four SRAMs" if memory else "logic and registers"
    if unit == "Corrector":
        return unit, "coefficient reads" if COEFF_MEMORY.match(name) else "pipeline registers and rest"
    if unit == "Ordering window":
        return unit, "slot registers" if ORDERING_SLOTS.match(name) else "rest"
    return unit, UNITS[unit][0]


def clock_network(design):
    """Return {instance: (tree, part)} for the clock trees' cells."""
    def clock_pin(name, pin):
        kind = design.kind(name)
        if kind in ("sequential", "macro", "clock_gate"):
            return design.pin_info(name, pin)[1]
        return False

    def passes(name, pin):
        return clock_path_pin(design, name, pin)

    # Cells reached from a clock source through clock-passing cells
    sources = []
    for name in design.instances:
        for pattern, _ in CLOCK_ROOTS:
            if pattern.match(name):
                sources.append(name)
    if len(sources) != len(CLOCK_ROOTS):
        expected = [tree for _, tree in CLOCK_ROOTS]
        raise UnitError(f"clock roots found: {sorted(sources)}; expected one for each of {expected}")
    reached = set()
    queue = deque(sources)
    while queue:
        name = queue.popleft()
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                if sink not in reached and sink not in sources and passes(sink, pin):
                    reached.add(sink)
                    queue.append(sink)

    # Keep those whose output reaches a clock pin through clock-passing cells
    feeds_clock = {}

    def reaches_clock(name, stack=()):
        if name in feeds_clock:
            return feeds_clock[name]
        if name in stack:
            raise UnitError(f"a loop of clock cells through {name}")
        result = False
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                if clock_pin(sink, pin):
                    result = True
                elif sink in reached and passes(sink, pin) and reaches_clock(sink, stack + (name,)):
                    result = True
        feeds_clock[name] = result
        return result

    network = {name for name in reached if reaches_clock(name)}

    # Root of each cell, traced back through the mission path
    trees = {}
    for name in sorted(network):
        current, seen = name, set()
        while current in network:
            if current in seen:
                raise UnitError(f"a loop of clock cells through {current}")
            seen.add(current)
            kind = design.kind(current)
            wanted = {"buffer": None, "inverter": None, "mux": "A0", "clock_gate": "CLK"}[kind]
            inputs = [(pin, net) for pin, net in design.inputs(current) if wanted is None or pin == wanted]
            if len(inputs) != 1:
                raise UnitError(f"clock cell {current} has no single clock input")
            driver = design.driver.get(inputs[0][1])
            if driver is None or driver[0] is None:
                raise UnitError(f"clock cell {current}: the net {inputs[0][1]} has no driving cell")
            current = driver[0]
        tree = next((tree for pattern, tree in CLOCK_ROOTS if pattern.match(current)), None)
        if tree is None:
            raise UnitError(f"clock cell {name} traces back to {current}, which is no clock root")
        kind = design.kind(name)
        part = {"buffer": "buffers", "inverter": "buffers", "clock_gate": "clock gates", "mux": "clock muxes"}[kind]
        trees[name] = (f"Clock tree {tree}", part)
    return trees


def gated_unit(design, name):
    """Return the (unit, part) of the first named register behind a clock gate, or None."""
    queue = deque(design.outputs(name))
    seen = set()
    while queue:
        net = queue.popleft()
        for sink, _ in sorted(design.sinks.get(net, [])):
            if sink in seen:
                continue
            seen.add(sink)
            kind = design.kind(sink)
            if kind == "sequential":
                owner = named_unit(sink, design.cell(sink))
                if owner is not None:
                    return owner
            elif kind in ("buffer", "inverter", "clock_gate"):
                queue.extend(design.outputs(sink))
    return None


def clock_path_pin(design, name, pin):
    kind = design.kind(name)
    if kind in ("buffer", "inverter"):
        return True
    if kind == "clock_gate":
        return design.pin_info(name, pin)[1]
    if kind == "mux":
        return pin in ("A0", "A1")
    return False


def endpoint_of(design, name, pin, named):
    """Return the (unit, part) that a forward trace stops at, 'scan' for a scan pin, 'ignore' for an
    antenna diode, or None to go on."""
    cell = design.cell(name)
    kind = design.kind(name)
    if kind == "physical":
        return "ignore"
    if kind == "sequential" and design.pin_info(name, pin)[2] in ("scan_in", "scan_enable"):
        return "scan"
    if kind == "clock_gate" and pin == "SCE":
        return "scan"
    if PAD_CELLS.match(cell):
        port = next((net for _, net in design.instances[name][1] if net in design.ports), None)
        unit = next((unit for pattern, unit in PORT_UNITS if port and pattern.match(port)), None)
        if unit is None:
            raise UnitError(f"output pad {name} drives {port}, which is not in the port table")
        return unit, UNITS[unit][0]
    if name in named and named[name][0].startswith("Clock tree") and not clock_path_pin(design, name, pin):
        # The select of a clock mux and the enable of a gate belong to the unit that owns the cell,
        # and the enable of a gate that synthesis added to the unit of the registers it clocks
        owner = named_unit(name, cell) or gated_unit(design, name)
        if owner is None:
            raise UnitError(f"clock cell {name} takes the data pin {pin} and has no unit by name")
        return owner
    if name in named:
        return named[name]
    if kind in ("sequential", "macro", "clock_gate"):
        return ("unnamed register", name)
    return None


def cone(design, starts, forward, stop):
    """Instances reached from the start pins through cells that are not stop cells."""
    found = set()
    queue = deque()
    for _, net in starts:
        queue.append(net)
    seen_nets = set()
    while queue:
        net = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if forward:
            for sink, _ in design.sinks.get(net, []):
                if sink in stop or sink in found:
                    continue
                found.add(sink)
                queue.extend(design.outputs(sink))
        else:
            driver = design.driver.get(net)
            if not driver or driver[0] is None or driver[0] in stop or driver[0] in found:
                continue
            found.add(driver[0])
            queue.extend(net for _, net in design.inputs(driver[0]))
    return found


def endpoint_sets(design, cells, named):
    """Return each cell's endpoints as a bit set, the endpoint list and the bit of scan pins.

    Bit 0 stands for any scan pin; bit i > 0 for endpoint i - 1 of the list,
    an (instance, pin, (unit, part)) triple. Sets are joined over the
    combinational graph of the given cells, each cell once.
    """
    index = {}
    endpoints = []
    local = {}
    successors = {}
    for name in cells:
        bits = 0
        following = []
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                stop = endpoint_of(design, sink, pin, named)
                if stop == "ignore":
                    continue
                if stop == "scan":
                    bits |= 1
                elif stop is not None:
                    if stop[0] == "unnamed register":
                        raise UnitError(f"{name} drives {sink}.{pin}, a register without a name or unit")
                    key = (sink, pin)
                    if key not in index:
                        index[key] = len(endpoints) + 1
                        endpoints.append((sink, pin, stop))
                    bits |= 1 << index[key]
                elif sink in cells:
                    following.append(sink)
                else:
                    raise UnitError(f"{name} drives {sink}.{pin}, which is neither an endpoint nor an unnamed cell")
        local[name] = bits
        successors[name] = following

    # Join the sets in reverse topological order
    sets = {}
    state = {}
    for root in cells:
        if root in sets:
            continue
        stack = [root]
        while stack:
            name = stack[-1]
            if name in sets:
                stack.pop()
                continue
            state[name] = "open"
            waiting = [next_cell for next_cell in successors[name] if next_cell not in sets]
            for next_cell in waiting:
                if state.get(next_cell) == "open":
                    raise UnitError(f"a combinational loop through {name} and {next_cell}")
            if waiting:
                stack.extend(waiting)
                continue
            bits = local[name]
            for next_cell in successors[name]:
                bits |= sets[next_cell]
            sets[name] = bits
            state[name] = "done"
            stack.pop()
    return sets, endpoints


def attribute(design):
    """Return {instance: (unit, part)} and {instance: the case of the rule that placed it}."""
    units = {}
    named = {}
    cases = {}
    for name, (cell, _) in design.instances.items():
        unit = named_unit(name, cell)
        if unit:
            named[name] = unit
        elif SPARE_NAMES.match(name):
            # A spare cell that the metal-only change wired in drives a net named after its unit
            outputs = [net for net in design.outputs(name) if design.sinks.get(net) or net in design.ports]
            unit = next((named_unit(net, cell) for net in outputs if net.startswith("core.")), None)
            if unit:
                named[name] = unit
                cases[name] = "spare cell wired in, by its output net's name"
            elif not outputs:
                named[name] = ("Spare cells", "unused")
                cases[name] = "spare cell without a load"
    for name, tree in clock_network(design).items():
        named[name] = tree
        cases[name] = "clock tree, by connectivity"
    units.update(named)
    for name in named:
        cases.setdefault(name, "by name")

    # Stop cells of the cones: named cells and every register, latch, SRAM and pad
    stop = set(named)
    for name in design.instances:
        if design.kind(name) in ("sequential", "macro", "clock_gate", "physical", "pad"):
            stop.add(name)
    unnamed = [name for name in design.instances if name not in stop]
    left = [name for name in stop if name not in named]
    if left:
        raise UnitError(f"{len(left)} registers or macros have no name or unit, e.g. {left[:5]}")
    unnamed_set = set(unnamed)
    sets, endpoints = endpoint_sets(design, unnamed_set, named)
    masks = defaultdict(int)
    for number, (_, _, (unit, part)) in enumerate(endpoints, start=1):
        masks[unit] |= 1 << number
        masks[(unit, part)] |= 1 << number

    # A buffer takes the unit of what drives it, through other buffers
    def buffer_root(name):
        current, seen = name, set()
        while True:
            seen.add(current)
            inputs = design.inputs(current)
            driver = design.driver.get(inputs[0][1]) if inputs else None
            if not driver or driver[0] is None:
                return None
            source = driver[0]
            if source in seen:
                raise UnitError(f"a loop of buffers through {source}")
            kind = design.kind(source)
            if kind in ("pad", "tie"):
                return None
            if kind == "buffer" and source in unnamed_set:
                current = source
                continue
            return source

    roots = {}
    for name in unnamed:
        if design.kind(name) == "buffer":
            root = buffer_root(name)
            if root is not None:
                roots[name] = root
                cases[name] = "buffer, by its driver"
                continue
        bits = sets[name]
        votes = {unit: (bits & masks[unit]).bit_count() for unit in UNITS}
        best = max(votes.values())
        if best:
            unit = next(unit for unit in UNITS if votes[unit] == best)
            parts = {part: (bits & masks[(unit, part)]).bit_count() for part in UNITS[unit]}
            # SRAM-only parts keep the macros alone; logic into them is the unit's logic
            for macro_part in ("FIFO SRAM", "four SRAMs"):
                parts.pop(macro_part, None)
            if not any(parts.values()):
                parts = {UNITS[unit][-1]: 1}
            best_part = max(parts.values())
            part = next(part for part in UNITS[unit] if parts.get(part) == best_part)
            units[name] = (unit, part)
            cases[name] = ("by endpoints, all in one unit" if sum(1 for v in votes.values() if v) == 1
                           else "by endpoints, in several units (most wins)")
        elif bits & 1:
            units[name] = ("Scan chain", UNITS["Scan chain"][0])
            cases[name] = "reaches scan pins only"
        else:
            # A cell that drives nothing takes the unit of what drives its first input
            inputs = sorted(design.inputs(name))
            driver = design.driver.get(inputs[0][1]) if inputs else None
            if not driver or driver[0] is None or design.kind(driver[0]) in ("pad", "tie"):
                raise UnitError(f"{name} ({design.cell(name)}) reaches no register, SRAM or pad, "
                                f"and no cell drives it")
            roots[name] = driver[0]
            cases[name] = "cell without a load, by its driver"

    def resolve(name, stack=()):
        if name in units:
            return units[name]
        if name not in roots or name in stack:
            raise UnitError(f"{name} is driven by {roots.get(name)}, which has no unit")
        units[name] = resolve(roots[name], stack + (name,))
        if units[name][0].startswith("Clock tree"):
            raise UnitError(f"{name} outside the clock trees is driven by the clock cell {roots[name]}")
        return units[name]

    for name in roots:
        resolve(name)

    # The SRAM parts of the receiver and the queue hold the macros alone
    for name in unnamed:
        unit, part = units[name]
        if part in ("FIFO SRAM", "four SRAMs"):
            units[name] = (unit, UNITS[unit][-1])

    # Parts inside the ordering window and the corrector, by cones
    def outputs_of(pattern):
        return [(name, net) for name in design.instances if pattern.match(name) for net in design.outputs(name)]

    def d_pins_of(pattern):
        return [(name, net) for name in design.instances if pattern.match(name)
                for pin, net in design.inputs(name) if design.pin_info(name, pin)[2] == "data"]

    distance_out = cone(design, outputs_of(SLOT_DISTANCE), True, stop)
    issue_in = cone(design, d_pins_of(ISSUE_WORD), False, stop)
    distance_in = cone(design, d_pins_of(SLOT_DISTANCE), False, stop)
    products_from = cone(design, outputs_of(MULTIPLIER_INPUTS), True, stop)
    products_to = cone(design, d_pins_of(MULTIPLIER_OUTPUTS), False, stop)
    for label, found in (("slot_distance outputs", distance_out), ("issue_word inputs", issue_in),
                         ("slot_distance inputs", distance_in), ("multiplier operands", products_from),
                         ("product registers", products_to)):
        if not found:
            raise UnitError(f"the cone of the {label} is empty; the names in the netlist have changed")
    for name in unnamed:
        unit = units[name][0]
        if unit == "Ordering window":
            if name in distance_out and name in issue_in:
                units[name] = (unit, "minimum tree")
            elif name in distance_in:
                units[name] = (unit, "distance units")
            else:
                units[name] = (unit, "rest")
        elif unit == "Corrector" and units[name][1] != "coefficient reads":
            if name in products_from and name in products_to:
                units[name] = (unit, "multipliers")
            else:
                units[name] = (unit, "pipeline registers and rest")

    missing = [name for name in design.instances if name not in units]
    if missing:
        raise UnitError(f"{len(missing)} instances have no unit, e.g. {missing[:5]}")
    return units, cases
