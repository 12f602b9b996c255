#!/usr/bin/env python3
# Power grid drop and current density

import argparse
import csv
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb
import numpy

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50000


class CheckError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    with open(os.environ.get("DESIGN_JSON", "design.json")) as stream:
        masters = json.load(stream)["macros"]
    for master in masters:
        lef = os.path.join(platform, master + ".lef")
        if not os.path.isfile(lef):
            lef = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef")
        lefs.append(lef)
    return lefs


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the power grid's static drop and current density.")
    parser.add_argument("--ir-dir", default="build/signoff/pipsissewa/ir",
                        help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
    parser.add_argument("--lef", action="append", help="technology LEF first, then the cell LEFs")
    parser.add_argument("--net", action="append", metavar="NAME=VOLTS",
                        help="supply net and its nominal voltage (default VDD=1.2 and VSS=0)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply that the drop limit is a share of")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the judged case over the files' power")
    parser.add_argument("--drop-pct", type=float, default=2.0)
    parser.add_argument("--current-share", type=float, default=0.70)
    return parser.parse_args()


# Read the layers and their DC current limits from the technology LEF
# A limit is one value or a table over width (routing) or cut area (cut).
def read_current_limits(tech_lef):
    with open(tech_lef) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    layers = []
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2).replace(";", " ; ").split()
        kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
        layers.append((name, kind))
        if "DCCURRENTDENSITY" not in body:
            continue
        start = body.index("DCCURRENTDENSITY")
        if body[start + 1] != "AVERAGE":
            raise CheckError(f"{tech_lef}: layer {name} has a DCCURRENTDENSITY that is not AVERAGE")
        if body[start + 2] in ("WIDTH", "CUTAREA"):
            stop = body.index(";", start)
            keys = [float(value) for value in body[start + 3:stop]]
            if body[stop + 1] != "TABLEENTRIES":
                raise CheckError(f"{tech_lef}: layer {name} has a DCCURRENTDENSITY table with no entries")
            values = [float(value) for value in body[stop + 2:body.index(";", stop + 1)]]
            if len(keys) != len(values) or not keys:
                raise CheckError(f"{tech_lef}: layer {name} has a DCCURRENTDENSITY table of unequal rows")
            limits[name] = (kind, body[start + 2], list(zip(keys, values)))
        else:
            limits[name] = (kind, None, [(0.0, float(body[start + 2]))])
    return layers, limits


# Look up a limit, interpolating a table and holding its end values
def limit_at(table, key):
    if key <= table[0][0]:
        return table[0][1]
    for (key0, value0), (key1, value1) in zip(table, table[1:]):
        if key <= key1:
            return value0 + (value1 - value0) * (key - key0) / (key1 - key0)
    return table[-1][1]


def read_csv(path, header):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != header:
        raise CheckError(f"{path}: the header is not {','.join(header)}")
    if len(rows) < 2:
        raise CheckError(f"{path}: no rows")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise CheckError(f"{path}, line {number}: {len(row)} fields, not {len(header)}")
    return rows[1:]


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}, line {line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{path}, line {line}: '{text}' is not finite")
    return value


def buckets(box):
    for x in range(box.left // BUCKET, box.right // BUCKET + 1):
        for y in range(box.bottom // BUCKET, box.top // BUCKET + 1):
            yield x, y


# Index the supply wires, via arrays and cell pins of the DEF
# Via arrays come in as cells with one cut layer, and everything else in a
# cell (pins of cells, macros and pads) stands in for that cell's own metal.
def read_layout(def_file, lefs, cut_layers):
    if not os.path.isfile(def_file):
        raise CheckError(f"missing {def_file}")
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CheckError(f"missing {lef}")
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.produce_routing = False
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_lef_pins = True
    config.lef_pins_suffix = ""
    config.lef_pins_datatype = 0
    config.macro_resolution_mode = 1
    for switch in ("produce_obstructions", "produce_blockages", "produce_cell_outlines",
                   "produce_placement_blockages", "produce_regions", "produce_labels",
                   "produce_lef_labels", "produce_pins"):
        setattr(config, switch, False)
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    names = {index: layout.get_info(index).name for index in layout.layer_indexes()}

    # Sort the cells into via arrays and the rest
    via_cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        used = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        cuts = [index for index in used if names[index] in cut_layers]
        if len(cuts) == 1 and cell.child_cells() == 0:
            centres = [shape.bbox().center() for shape in cell.shapes(cuts[0]).each()]
            area = next(iter(cell.shapes(cuts[0]).each())).bbox().area() * layout.dbu ** 2
            via_cells[cell.cell_index()] = (names[cuts[0]], centres, area)

    # Index the via arrays by their cut layer
    vias = {}
    for instance in top.each_inst():
        if instance.cell_index not in via_cells:
            continue
        layer, centres, area = via_cells[instance.cell_index]
        transform = instance.trans
        placed = [transform * centre for centre in centres]
        box = instance.bbox()
        entry = {"box": box, "cuts": placed, "area": area}
        for key in buckets(box):
            vias.setdefault((layer, *key), []).append(entry)

    # Index the metal boxes by layer
    metal = {}
    for index, name in names.items():
        if name in cut_layers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            in_cell = shapes.cell_index() != top.cell_index() and shapes.cell_index() not in via_cells
            for key in buckets(box):
                metal.setdefault((name, *key), []).append((box, in_cell))
            shapes.next()
    return metal, vias


def box_distance(box, point):
    dx = max(box.left - point.x, 0, point.x - box.right)
    dy = max(box.bottom - point.y, 0, point.y - box.top)
    return math.hypot(dx, dy)


def dbu(value):
    return int(round(value * 1000.0))


# Measure the width across a wire at a point, along the wire's direction
# Boxes that run along the wire come first, and overlapping ones join, so a
# via's landing pad on a strap does not narrow it.
def width_at(metal, layer, point, horizontal):
    found = [entry for entry in metal.get((layer, point.x // BUCKET, point.y // BUCKET), [])
             if entry[0].contains(point)]
    if not found:
        return None, False
    along = [box for box, _ in found if (box.width() >= box.height()) == horizontal]
    boxes = along or [box for box, _ in found]
    spans = sorted((box.bottom, box.top) if horizontal else (box.left, box.right) for box in boxes)
    low, high = spans[0]
    for start, stop in spans[1:]:
        if start <= high:
            high = max(high, stop)
    return (high - low) / 1000.0, all(in_cell for _, in_cell in found)


def judge_drop(path, supply_volts, scale, limit_volts, nominal):
    rows = read_csv(path, VOLTAGE_HEADER)
    worst = None
    for line, row in enumerate(rows, start=2):
        volts = number(row[5], path, line)
        drop = abs(volts - supply_volts)
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[3], row[4])
    drop, instance, x, y = worst
    scaled = drop * scale
    print(f"  {'pins read':28s} {len(rows)}")
    passed = scaled <= limit_volts
    print(f"  {'worst drop':28s} {1e3 * drop:.2f} mV, {1e3 * scaled:.2f} mV at {scale:g}x "
          f"({100 * scaled / nominal:.2f}%), at {instance} ({x} {y}), at most {1e3 * limit_volts:.1f} mV"
          + ("" if passed else "  MISS"))
    return passed, drop


def judge_current(path, metal, vias, layers, limits, scale, share):
    rows = read_csv(path, CURRENT_HEADER)
    order = [name for name, _ in layers]
    cut_between = {}
    for position, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < position < len(layers) - 1:
            cut_between[(layers[position - 1][0], layers[position + 1][0])] = name
    worst = {}
    over = []
    unmatched = []
    in_cells = 0
    via_rows = []

    # Judge each wire segment against its width
    for line, row in enumerate(rows, start=2):
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(row[index], path, line) for index in (1, 2, 4, 5))
        amps = abs(number(row[6], path, line))
        if layer0 != layer1:
            pair = tuple(sorted((layer0, layer1), key=lambda name: order.index(name) if name in order else -1))
            if pair not in cut_between:
                raise CheckError(f"{path}, line {line}: no cut layer between {layer0} and {layer1}")
            via_rows.append((line, cut_between[pair], kdb.Point(dbu(x0), dbu(y0)), kdb.Point(dbu(x1), dbu(y1)), amps))
            continue
        if layer0 not in limits:
            raise CheckError(f"{path}, line {line}: {layer0} has no DC current limit in the LEF")
        if (x0, y0) == (x1, y1):
            continue
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        middle = kdb.Point(dbu((x0 + x1) / 2), dbu((y0 + y1) / 2))
        width, in_cell = width_at(metal, layer0, middle, horizontal)
        if width is None:
            unmatched.append(f"{layer0} ({x0:g} {y0:g}) to ({x1:g} {y1:g})")
            continue
        milliamps = 1e3 * amps * scale
        allowed = share * limit_at(limits[layer0][2], width) * width
        ratio = milliamps / allowed
        if ratio > worst.get(layer0, (0.0,))[0]:
            worst[layer0] = (ratio, milliamps, allowed, f"({x0:g} {y0:g}) to ({x1:g} {y1:g}), {width:g} um wide")
        if ratio > 1.0:
            over.append(f"{layer0} ({x0:g} {y0:g}) to ({x1:g} {y1:g}): {milliamps:.3f} mA, limit {allowed:.3f} mA")

    # Share each via array's cuts among the solver's vias on it
    # The solver may split one array into several vias and join each to its
    # nearest nodes, which can lie outside the array. A via is matched to the
    # arrays that hold either end, or else to the nearest array within a
    # bucket, and each cut goes to the via whose midpoint is nearest.
    nodes = []
    shared = {}
    for line, cut, end0, end1, amps in via_rows:
        point = kdb.Point((end0.x + end1.x) // 2, (end0.y + end1.y) // 2)
        near = vias.get((cut, point.x // BUCKET, point.y // BUCKET), [])
        arrays = [entry for entry in near if entry["box"].contains(end0) or entry["box"].contains(end1)]
        if not arrays and near:
            distance, nearest = min((box_distance(entry["box"], point), index) for index, entry in enumerate(near))
            if distance <= BUCKET:
                arrays = [near[nearest]]
        if not arrays:
            inside = [entry for entry in metal.get((layers[order.index(cut) - 1][0], point.x // BUCKET, point.y // BUCKET), [])
                      if entry[0].contains(point) and entry[1]]
            if inside:
                in_cells += 1
            else:
                unmatched.append(f"{cut} at ({point.x / 1000:g} {point.y / 1000:g})")
            continue
        node = {"line": line, "cut": cut, "point": point, "amps": amps, "cuts": 0, "area": arrays[0]["area"]}
        nodes.append(node)
        for entry in arrays:
            shared.setdefault(id(entry), (entry, []))[1].append(node)
    for entry, users in shared.values():
        if len(users) == 1:
            users[0]["cuts"] += len(entry["cuts"])
            continue
        cuts = numpy.array([(centre.x, centre.y) for centre in entry["cuts"]], dtype=float)
        points = numpy.array([(node["point"].x, node["point"].y) for node in users], dtype=float)
        for start in range(0, len(cuts), 2048):
            block = cuts[start:start + 2048]
            distances = ((block[:, None, :] - points[None, :, :]) ** 2).sum(axis=2)
            for index in distances.argmin(axis=1):
                users[index]["cuts"] += 1
    for node in nodes:
        cut = node["cut"]
        if cut not in limits:
            raise CheckError(f"{path}, line {node['line']}: {cut} has no DC current limit in the LEF")
        cuts = max(node["cuts"], 1)
        milliamps = 1e3 * node["amps"] * scale / cuts
        allowed = share * limit_at(limits[cut][2], node["area"])
        ratio = milliamps / allowed
        where = f"({node['point'].x / 1000:g} {node['point'].y / 1000:g})"
        if ratio > worst.get(cut, (0.0,))[0]:
            worst[cut] = (ratio, milliamps, allowed, f"{where}, {cuts} cuts")
        if ratio > 1.0:
            over.append(f"{cut} at {where}: {milliamps:.3f} mA per cut, limit {allowed:.3f} mA")

    # Report the worst of each layer
    print(f"  {'segments and vias read':28s} {len(rows)}")
    for layer in order:
        if layer in worst:
            ratio, milliamps, allowed, where = worst[layer]
            unit = " per cut" if limits[layer][0] == "CUT" else ""
            print(f"  {layer + ' worst':28s} {milliamps:.3f} mA{unit} of {allowed:.3f} mA allowed "
                  f"({100 * ratio * share:.1f}% of the LEF limit), at {where}")
    if in_cells:
        print(f"  {'inside cells':28s} {in_cells} vias between a cell's own pin layers, judged by its own views")
    for text in over[:10]:
        print(f"  over: {text}")
    if len(over) > 10:
        print(f"  over: {len(over) - 10} more")
    for text in unmatched[:10]:
        print(f"  no wire found: {text}")
    if len(unmatched) > 10:
        print(f"  no wire found: {len(unmatched) - 10} more")
    share_worst = max(((ratio * share, layer) for layer, (ratio, _, _, _) in worst.items()), default=None)
    return not over and not unmatched, share_worst


def main():
    arguments = parse_arguments()
    lefs = arguments.lef or default_lefs()
    nets = {}
    for entry in arguments.net or ["VDD=1.2", "VSS=0"]:
        name, _, volts = entry.partition("=")
        nets[name] = float(volts)
    limit_volts = arguments.drop_pct / 100.0 * arguments.supply
    failed = False
    drops = {}
    densities = []
    try:
        layers, limits = read_current_limits(lefs[0])
        if not limits:
            raise CheckError(f"{lefs[0]}: no DCCURRENTDENSITY")
        cut_layers = {name for name, kind in layers if kind == "CUT"}
        print(f"check_power_grid: DC limits of {len(limits)} layers from {lefs[0]}")
        print(f"check_power_grid: reading {arguments.def_file}")
        metal, vias = read_layout(arguments.def_file, lefs, cut_layers)
        found = sorted(os.path.basename(path).split(".")[0]
                       for path in glob.glob(os.path.join(arguments.ir_dir, "*.voltage.csv")))
        print(f"check_power_grid: files for {', '.join(found) or 'no net'} in {arguments.ir_dir}")
        for net, volts in nets.items():
            print(f"check_power_grid: {net} at {volts:g} V, drop")
            passed, drops[net] = judge_drop(os.path.join(arguments.ir_dir, f"{net}.voltage.csv"), volts,
                                            arguments.scale, limit_volts, arguments.supply)
            failed |= not passed
            print(f"check_power_grid: {net} current density at {arguments.scale:g}x, "
                  f"under {100 * arguments.current_share:.0f}% of the LEF limit")
            passed, worst = judge_current(os.path.join(arguments.ir_dir, f"{net}.current.csv"), metal, vias,
                                          layers, limits, arguments.scale, arguments.current_share)
            failed |= not passed
            if worst:
                densities.append((*worst, net))
        if not densities:
            raise CheckError(f"no current was judged in {arguments.ir_dir}")
    except (CheckError, OSError, ValueError, RuntimeError) as error:
        print(f"check_power_grid: FAIL, cannot run: {error}")
        return 1

    # Sum up the rails on one line
    rails = ", ".join(f"{net} {1e3 * drop:.2f} mV ({100 * drop / arguments.supply:.2f}%) static and "
                      f"{100 * drop * arguments.scale / arguments.supply:.2f}% at {arguments.scale:g}x"
                      for net, drop in drops.items())
    share, layer, net = max(densities)
    print(f"check_power_grid: summary, {rails}; current density at most {100 * share:.1f}% of the LEF limit "
          f"({layer}, {net})")
    print(f"check_power_grid: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
