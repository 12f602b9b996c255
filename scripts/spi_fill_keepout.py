# Metal fill list cleared for a changed route

import argparse
import os
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import finish  # noqa: E402

NET_PROPERTY = "net"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Drop the fill squares of a fill list that a routed DEF no longer "
                                                 "leaves room for, and those within a keep-out of the named nets.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--fill-list", required=True, help="metal fill list written by scripts/finish.py")
    parser.add_argument("--net", action="append", default=[], help="net whose wires keep the fill away")
    parser.add_argument("--keepout", type=float, default=2.0,
                        help="um from those wires, on their layer and the layers above and below")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def log(message):
    print(f"spi_fill_keepout: {message}", flush=True)


# Read the routed design as scripts/finish.py does, with net names on the wires
def read_design(path):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = str(finish.PLATFORM / "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [
        str(finish.PLATFORM / "lef" / "sg13g2_tech.lef"),
        str(finish.PLATFORM / "lef" / "sg13g2_stdcell.lef"),
        str(finish.PLATFORM / "lef" / "sg13g2_io.lef"),
        str(finish.PLATFORM / "lef" / "bondpad_70x70.lef"),
    ] + [str(finish.view(name, "lef")) for name in finish.SRAMS]
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.net_property_name = NET_PROPERTY
    layout = kdb.Layout()
    layout.read(path, options)
    top = layout.cell(finish.TOP)
    if top is None:
        raise SystemExit(f"spi_fill_keepout: FAIL, no cell {finish.TOP} in {path}")
    return layout, top


def read_fill_list(path):
    squares = {}
    ended = None
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "UNITS":
                units = int(words[1])
            elif words[0] == "END":
                ended = int(words[1])
            else:
                squares.setdefault(words[0], []).append(tuple(int(word) for word in words[1:5]))
    count = sum(len(boxes) for boxes in squares.values())
    if units is None or ended != count:
        raise SystemExit(f"spi_fill_keepout: FAIL, {path} holds {count} squares and ends with {ended}")
    return units, squares


def main():
    arguments = parse_arguments()
    layout, top = read_design(arguments.def_file)
    units, squares = read_fill_list(arguments.fill_list)
    if round(1 / layout.dbu) != units:
        raise SystemExit(f"spi_fill_keepout: FAIL, {arguments.fill_list} is in {units} units a micron")
    log(f"read {arguments.def_file} and {sum(len(boxes) for boxes in squares.values())} fill squares")

    # Collect each layer's drawn shapes and the named nets' wires
    layers = list(finish.METAL_FILL)
    drawn = {}
    wires = {}
    found = set()
    for name, (gds_layer, _, _, clearance, _, _) in finish.METAL_FILL.items():
        drawn[name] = kdb.Region()
        drawn[name].merged_semantics = False
        wires[name] = kdb.Region()
        for datatype in (0, 2):
            index = layout.find_layer(gds_layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            if name not in finish.OVER_MEMORY:
                shapes.unselect_cells("RM_IHPSG13_*")
            shapes.unselect_cells("sg13g2_IOPad*")
            shapes.unselect_cells("bondpad_*")
            drawn[name].insert(shapes)
            for shape in top.shapes(index).each():
                net = shape.property(NET_PROPERTY)
                if net in arguments.net:
                    wires[name].insert(shape.polygon)
                    found.add(net)
    missing = sorted(set(arguments.net) - found)
    if missing:
        raise SystemExit(f"spi_fill_keepout: FAIL, no wire of {' '.join(missing)} in {arguments.def_file}")

    # Drop the squares too close to a wire, and those in the nets' keep-out
    reach = round(arguments.keepout / layout.dbu)
    kept_lines = []
    for position, name in enumerate(layers):
        clearance = finish.METAL_FILL[name][3]
        keepout = drawn[name].sized(round(clearance / layout.dbu))
        keepout.merged_semantics = False
        if reach > 0:
            for neighbour in layers[max(position - 1, 0):position + 2]:
                keepout += wires[neighbour].sized(reach)
        region = kdb.Region()
        for box in squares.get(name, []):
            region.insert(kdb.Box(*box))
        kept = region.not_interacting(keepout)
        log(f"{name}: {region.count()} squares, {region.count() - kept.count()} dropped, "
            f"{wires[name].count()} wire shapes of the named nets")
        for square in kept.each():
            box = square.bbox()
            kept_lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

    output = pathlib.Path(arguments.output)
    with open(output, "w") as stream:
        stream.write(f"# Metal fill of {finish.TOP}, {arguments.fill_list} cleared for {arguments.def_file} "
                     f"by scripts/spi_fill_keepout.py\n")
        stream.write(f"UNITS {units}\n")
        stream.writelines(kept_lines)
        stream.write(f"END {len(kept_lines)}\n")
    log(f"wrote {output}, {len(kept_lines)} metal fill squares")


if __name__ == "__main__":
    main()
