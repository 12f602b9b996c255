# SPI input routes and their metal fill

import argparse
import collections
import os
import re
import sys
import tempfile

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_fill_timing  # noqa: E402

PATHS = (
    ("spi_mosi", "mosi", "max"),
    ("spi_cs_n", "cs_n", "max"),
    ("spi_sclk", "sclk", "min"),
)


class ReviewError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Measure the SPI input routes, their neighbours and fill, "
                                                 "and the slack that each net's fill takes.")
    parser.add_argument("--database", default="build/layout/signoff.odb", help="database with its fill")
    parser.add_argument("--config", default="signoff/pipsissewa.toml", help="sign-off configuration")
    parser.add_argument("--extraction", default="build/layout/own_checks/fill_timing",
                        help="work folder of check_fill_timing.py, with its SPEF files")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--near", type=float, default=2.0, help="reach of the fill count in um")
    parser.add_argument("--output", help="report file, besides the standard output")
    return parser.parse_args()


def progress(message):
    print(f"spi_fill_review: {message}", file=sys.stderr, flush=True)


# Run a Tcl command in the layout tool and stop on its error
def evaluate(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::review_result")
    result = design.evalTclString("set ::review_result")
    if status != "0":
        raise ReviewError(f"{command.split()[0]}: {result}")
    return result


# Read the database and time it as the fill timing check does
def read_design(arguments, spef):
    if not os.path.isfile(arguments.database):
        raise ReviewError(f"no database at {arguments.database}")
    config = argparse.Namespace(config=arguments.config, corner=[arguments.corner], mode=None)
    corners, _, macros = check_fill_timing.read_config(config)
    libraries = check_fill_timing.corner_liberty(arguments.corner, corners[arguments.corner], macros)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    evaluate(design, "source scripts/read_layout.tcl")
    for library in libraries:
        evaluate(design, f"read_liberty {{{library}}}")
    evaluate(design, f"read_layout {{{arguments.database}}}")
    evaluate(design, f"read_spef {{{spef}}}")
    evaluate(design, "set ::clock_tree_built 1")
    evaluate(design, f"source {{{arguments.sdc}}}")
    evaluate(design, "foreach clock [all_clocks] { if {![get_property $clock is_virtual]} "
                     "{ set_propagated_clock $clock } }")
    evaluate(design, "set_operating_conditions -analysis_type on_chip_variation")
    evaluate(design, f"read_spef {{{spef}}}")
    block = design.getBlock()
    if block is None:
        raise ReviewError(f"no design in {arguments.database}")
    return tech, design, block


def stage_pin(name):
    return f"[get_pins core.registers.{name}_sync.first_stage*/D]"


# List the nets of the first path found, in order from its start
# The side is the data path (path) or the capturing clock's path (target_clk_path).
def path_nets(design, expression, check, side="path"):
    evaluate(design, f"set ::review_paths [find_timing_paths {expression} -path_delay {check}]")
    if evaluate(design, "llength $::review_paths") == "0":
        raise ReviewError(f"no {check} path {expression}")
    found = evaluate(design, f"join [lmap pin [[[lindex $::review_paths 0] {side}] pins] "
                             "{ set net [get_nets -quiet -of_objects $pin]; "
                             "if {$net in {\"\" NULL}} continue; get_full_name $net }] \\n")
    names = []
    for net in reversed(found.splitlines()):
        if net and net not in names:
            names.append(net)
    return names


def slack(design, expression, check):
    evaluate(design, f"set ::review_paths [find_timing_paths {expression} -path_delay {check}]")
    value = evaluate(design, "get_property [lindex $::review_paths 0] slack")
    return float(value)


# Read the name map and the chosen nets of a SPEF
def read_spef(path, wanted):
    if not os.path.isfile(path):
        raise ReviewError(f"no parasitics at {path}")
    header, names, nets = [], {}, {}
    section = "header"
    current = None
    with open(path) as stream:
        for line in stream:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                else:
                    header.append(line)
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.startswith("*D_NET"):
                    continue
                section = "nets"
            if line.startswith("*D_NET"):
                current = names.get(line.split()[1], "").replace("\\", "")
                if current in wanted:
                    nets[current] = [line]
                else:
                    current = None
            elif current is not None:
                nets[current].append(line)
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise ReviewError(f"{path} has no net {missing[0]}")
    return header, names, nets


def net_capacitance(lines, names):
    own, total = lines[0].split()[1:3]
    coupling = collections.Counter()
    section = None
    for line in lines[1:]:
        if line.startswith("*"):
            section = line.split()[0]
            continue
        words = line.split()
        if section == "*CAP" and len(words) == 4:
            nodes = [word.split(":")[0] for word in words[1:3]]
            other = nodes[1] if nodes[0] == own else nodes[0]
            coupling[names.get(other, other).replace("\\", "")] += float(words[3])
    return float(total), coupling


# Write one net's parasitics with the part of the name map that it uses
def write_fragment(path, header, names, lines):
    used = sorted({token.split(":")[0] for line in lines for token in line.split() if token.startswith("*")
                   and token.split(":")[0] in names}, key=lambda index: int(index[1:]))
    with open(path, "w") as stream:
        stream.writelines(header)
        stream.write("*NAME_MAP\n")
        stream.writelines(f"{index} {names[index]}\n" for index in used)
        stream.write("\n")
        stream.writelines(lines)
        if not any(line.startswith("*END") for line in lines[-2:]):
            raise ReviewError(f"net {lines[0].split()[1]} has no *END in its parasitics")


# Wire segments and vias of a net, in database units
def wire_shapes(net):
    segments, vias = [], collections.Counter()
    wire = net.getWire()
    if wire is None:
        return segments, vias
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                vias[shape.layer.getName()] += 1
            else:
                segments.append((shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return segments, vias


def run_length(segment):
    _, x0, y0, x1, y1 = segment
    return max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)


class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = collections.defaultdict(list)

    def keys(self, x0, y0, x1, y1):
        for column in range(x0 // self.step, x1 // self.step + 1):
            for row in range(y0 // self.step, y1 // self.step + 1):
                yield column, row

    def add(self, item, x0, y0, x1, y1):
        for key in self.keys(x0, y0, x1, y1):
            self.cells[key].append(item)

    def near(self, x0, y0, x1, y1):
        found = set()
        for key in self.keys(x0, y0, x1, y1):
            found.update(self.cells.get(key, ()))
        return found


def gap(a, b):
    dx = max(b[1] - a[3], a[1] - b[3], 0)
    dy = max(b[2] - a[4], a[2] - b[4], 0)
    return (dx * dx + dy * dy) ** 0.5


# Parallel run and edge spacing of two segments on one layer
def parallel(a, b):
    horizontal_a = a[3] - a[1] >= a[4] - a[2]
    horizontal_b = b[3] - b[1] >= b[4] - b[2]
    if horizontal_a != horizontal_b:
        return 0, None
    if horizontal_a:
        overlap = min(a[3], b[3]) - max(a[1], b[1])
        spacing = max(b[2] - a[4], a[2] - b[4])
    else:
        overlap = min(a[4], b[4]) - max(a[2], b[2])
        spacing = max(b[1] - a[3], a[1] - b[3])
    return overlap, spacing


def survey(block, targets, near):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    spacing_limit = {name: tech.findLayer(name).getSpacing() + round(0.1 * dbu) for name in routing}
    reach = round(near * dbu)

    # Index the target segments per layer
    grid = Grid(round(20 * dbu))
    geometry = {}
    for name in targets:
        net = block.findNet(name)
        if net is None:
            raise ReviewError(f"no net {name} in the database")
        segments, vias = wire_shapes(net)
        if not segments:
            raise ReviewError(f"net {name} has no routed wire")
        geometry[name] = {"segments": segments, "vias": vias, "neighbours": collections.Counter(),
                          "fill": collections.Counter(), "fill_area": collections.Counter(), "seen": set()}
        for index, segment in enumerate(segments):
            grid.add((name, index), segment[1] - reach, segment[2] - reach, segment[3] + reach, segment[4] + reach)

    # Parallel runs of other nets at the least spacing, supply straps included
    def neighbour(other, segment):
        for name, index in grid.near(*segment[1:]):
            own = geometry[name]["segments"][index]
            if own[0] != segment[0]:
                continue
            overlap, spacing = parallel(own, segment)
            if overlap > 0 and spacing is not None and 0 <= spacing <= spacing_limit[segment[0]]:
                geometry[name]["neighbours"][(own[0], other, spacing)] += overlap

    for net in block.getNets():
        other = net.getName()
        if other in geometry:
            continue
        for segment in wire_shapes(net)[0]:
            neighbour(other, segment)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                neighbour(other, (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Fill squares within reach, on the wire's layer and the layers above and below
    order = {name: position for position, name in enumerate(routing)}
    fills = 0
    for fill in block.getFills():
        fills += 1
        layer = fill.getTechLayer().getName()
        box = fill.getRect()
        square = (layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, index in grid.near(*square[1:]):
            own = geometry[name]["segments"][index]
            step = order[layer] - order[own[0]]
            if abs(step) > 1 or gap(own, square) > reach:
                continue
            side = {0: "same", 1: "above", -1: "below"}[step]
            key = (side, box.xMin(), box.yMin(), layer)
            if key in geometry[name]["seen"]:
                continue
            geometry[name]["seen"].add(key)
            geometry[name]["fill"][side] += 1
            geometry[name]["fill_area"][side] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    if fills == 0:
        raise ReviewError("the database holds no fill")
    return geometry, fills


def plain(name):
    return name.replace("\\", "")


def place(block, name):
    if name.startswith("port "):
        return name
    dbu = block.getDbUnitsPerMicron()
    inst = block.findInst(name)
    box = inst.getBBox()
    return f"{plain(name)} ({inst.getMaster().getName()}) at ({box.xMin() / dbu:.1f} {box.yMin() / dbu:.1f})"


def ends(block, name):
    net = block.findNet(name)
    driver, loads = None, []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst().getName()
        elif iterm.isInputSignal():
            loads.append(iterm.getInst().getName())
    if driver is None and net.getBTerms():
        driver = "port " + net.getBTerms()[0].getName()
    return driver, loads


# Say where a long segment runs: beside a memory, in the open core or outside it
def surroundings(block, segment, memories):
    dbu = block.getDbUnitsPerMicron()
    closest = min(((gap(segment, box) / dbu, name) for name, box in memories), default=(None, None))
    core = block.getCoreArea()
    if segment[3] <= core.xMin() or segment[1] >= core.xMax() or segment[4] <= core.yMin() \
            or segment[2] >= core.yMax():
        return "outside the core"
    if closest[0] is not None and closest[0] <= 30.0:
        return f"{closest[0]:.1f} um from {plain(closest[1])}"
    return "open core"


def describe(block, name, entry, capacitance, memories, out):
    dbu = block.getDbUnitsPerMicron()
    driver, loads = ends(block, name)
    lengths = collections.Counter()
    for segment in entry["segments"]:
        lengths[segment[0]] += run_length(segment) / dbu
    total = sum(lengths.values())
    before, coupling = capacitance["no_fill"][name]
    after, _ = capacitance["fill"][name]
    added = f"{1000 * before:.2f} to {1000 * after:.2f} fF ({1000 * (after - before):+.2f} fF)"
    if total < 50.0:
        out(f"  {plain(name)}: {total:.1f} um, {added}")
        return
    out(f"  {plain(name)}: {total:.1f} um, "
        + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        + f"; {sum(entry['vias'].values())} vias")
    out(f"    from {place(block, driver)}")
    for load in loads[:3]:
        out(f"    to {place(block, load)}")
    if len(loads) > 3:
        out(f"    and {len(loads) - 3} more loads")
    for segment in sorted(entry["segments"], key=run_length, reverse=True):
        if run_length(segment) < 50 * dbu:
            break
        layer, x0, y0, x1, y1 = segment
        out(f"    {layer} ({x0 / dbu:.1f} {y0 / dbu:.1f}) to ({x1 / dbu:.1f} {y1 / dbu:.1f}), "
            f"{run_length(segment) / dbu:.1f} um, {surroundings(block, segment, memories)}")
    out(f"    capacitance {added}, {100 * (after / before - 1):+.1f}%")
    out(f"    coupling to other nets {1000 * sum(coupling.values()):.2f} fF without the fill"
        + ("" if not coupling else ", largest: " + ", ".join(
            f"{other} {1000 * value:.2f} fF" for other, value in coupling.most_common(3))))
    runs = collections.Counter()
    for (layer, other, _), length in entry["neighbours"].items():
        runs[(layer, plain(other))] += length / dbu
    out(f"    parallel runs at the least spacing: {sum(runs.values()):.1f} um"
        + ("" if not runs else ", longest: " + ", ".join(
            f"{other} {length:.1f} um on {layer}" for (layer, other), length in runs.most_common(4))))
    out("    fill squares: " + ", ".join(f"{side} layer {entry['fill'][side]} ({entry['fill_area'][side]:.0f} um2)"
                                         for side in ("same", "below", "above")))


def main():
    arguments = parse_arguments()
    suffix = f"_{arguments.corner}.spef"
    corner_spef = {label: os.path.join(arguments.extraction, label + suffix) for label in check_fill_timing.LABELS}
    plain_spef = {label: os.path.join(arguments.extraction, label + ".spef") for label in check_fill_timing.LABELS}
    progress(f"reading {arguments.database}, parasitics from {arguments.extraction}")
    tech, design, block = read_design(arguments, corner_spef["no_fill"])
    dbu = block.getDbUnitsPerMicron()
    lines = []

    def out(text=""):
        lines.append(text)
        print(text, flush=True)

    # Nets of each path, and of clk into each stage
    nets = {}
    for port, stage, check in PATHS:
        expression = f"-from [get_ports {port}] -to {stage_pin(stage)}"
        nets[port] = [name for name in path_nets(design, expression, check) if name != port]
    clock = {}
    for _, stage, _ in PATHS:
        clock[stage] = path_nets(design, f"-from [get_clocks clk] -to {stage_pin(stage)}", "max", "target_clk_path")
    leaves = sorted({names[-1] for names in clock.values()})
    targets = [name for port, _, _ in PATHS for name in nets[port]] + leaves
    progress(f"{len(targets)} nets: {sum(len(nets[port]) for port, _, _ in PATHS)} on the paths, "
             f"{len(leaves)} clk leaves")

    # Capacitance without and with the fill, at 1 PF
    capacitance = {}
    spef = {}
    for label in check_fill_timing.LABELS:
        _, names, found = read_spef(plain_spef[label], set(targets))
        capacitance[label] = {name: net_capacitance(found[name], names) for name in targets}
        spef[label] = read_spef(corner_spef[label], set(targets))

    progress("measuring the routes, their neighbours and the fill")
    geometry, fills = survey(block, targets, arguments.near)
    memories = [(inst.getName(), (None, inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(),
                                  inst.getBBox().yMax()))
                for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]

    out(f"SPI input routes of {arguments.database}")
    out(f"  fill counted within {arguments.near:g} um of a wire on its layer and the layers above and below; "
        f"{fills} fill squares in the database")
    out(f"  capacitance from {plain_spef['no_fill']} and {plain_spef['fill']}, at 1 PF")
    for group, names in [(port, nets[port]) for port, _, _ in PATHS] + [("clk leaves", leaves)]:
        out()
        out(f"{group}")
        for name in names:
            describe(block, name, geometry[name], capacitance, memories, out)

    # Slack taken by each net's fill, nets added in path order
    # Each step reads one more net's parasitics from the extraction with the
    # fill over the one without, so the steps add up to the whole change.
    out()
    out(f"Slack at {arguments.corner} as each net's fill is added, in path order")
    out(f"  {'net':<28} {'driver':<16} {'um':>7} {'added fF':>9} {'slack ns':>9} {'step ns':>8}")
    with tempfile.TemporaryDirectory() as folder:
        def apply(name, label):
            source_header, source_names, source_nets = spef[label]
            fragment = os.path.join(folder, "net.spef")
            write_fragment(fragment, source_header, source_names, source_nets[name])
            evaluate(design, f"read_spef {{{fragment}}}")

        for port, stage, check in PATHS:
            expression = f"-from [get_ports {port}] -to {stage_pin(stage)}"
            start = slack(design, expression, check)
            out(f"  {port} ({check}), without the fill {' ' * 34}{start:+9.3f}")
            previous = start
            steps = nets[port] + [clock[stage][-1]]
            for name in steps:
                apply(name, "fill")
                value = slack(design, expression, check)
                driver, _ = ends(block, name)
                master = block.findInst(driver).getMaster().getName().replace("sg13g2_", "") \
                    if not driver.startswith("port ") else "port"
                length = sum(run_length(segment) for segment in geometry[name]["segments"]) / dbu
                added = 1000 * (capacitance["fill"][name][0] - capacitance["no_fill"][name][0])
                out(f"    {plain(name):<26} {master:<16} {length:7.1f} {added:+9.2f} {value:+9.3f} "
                    f"{value - previous:+8.3f}")
                previous = value
            out(f"    path and clk leaf together {' ' * 42}{previous - start:+8.3f}")
            for name in steps:
                apply(name, "no_fill")
            if abs(slack(design, expression, check) - start) > 5e-4:
                raise ReviewError(f"{port}: the slack did not return to {start:.3f} ns")

        # Every net with its fill, to see what the path nets leave out
        evaluate(design, f"read_spef {{{corner_spef['fill']}}}")
        for port, stage, check in PATHS:
            expression = f"-from [get_ports {port}] -to {stage_pin(stage)}"
            out(f"  {port} ({check}) with the fill on every net: {slack(design, expression, check):+.3f} ns")

    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        progress(f"wrote {arguments.output}")
    del tech
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (ReviewError, check_fill_timing.CheckError, OSError) as error:
        print(f"spi_fill_review: FAIL, {error}", flush=True)
        status = 1
    sys.exit(status)
