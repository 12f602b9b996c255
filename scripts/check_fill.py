#!/usr/bin/env python3
# Fill density

import argparse
import json
import math
import os
import sys

import klayout.db as kdb

# Layers as the kit's density deck counts them: drawing, filler and, for
# Activ, the mask layer, less the slits
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)

# Rules of the kit's density deck: name, layer, JSON key, minimum or maximum,
# and whether it holds over the die or in each window
RULES = [
    ("AFil.g", "Activ", "AFil_g", "min", "die"),
    ("AFil.g1", "Activ", "AFil_g1", "max", "die"),
    ("AFil.g2", "Activ", "AFil_g2", "min", "window"),
    ("AFil.g3", "Activ", "AFil_g3", "max", "window"),
    ("GFil.g", "GatPoly", "GFil_g", "min", "die"),
    ("M1.j", "Metal1", "M1_j", "min", "die"),
    ("M1.k", "Metal1", "M1_k", "max", "die"),
]
for level in range(2, 6):
    RULES += [(f"M{level}.j", f"Metal{level}", "Mn_j", "min", "die"),
              (f"M{level}.k", f"Metal{level}", "Mn_k", "max", "die")]
for level in range(1, 6):
    RULES += [(f"M{level}Fil.h", f"Metal{level}", "MFil_h", "min", "window"),
              (f"M{level}Fil.k", f"Metal{level}", "MFil_k", "max", "window")]
RULES += [
    ("TM1.c", "TopMetal1", "TM1_c", "min", "die"),
    ("TM1.d", "TopMetal1", "TM1_d", "max", "die"),
    ("TM2.c", "TopMetal2", "TM2_c", "min", "die"),
    ("TM2.d", "TopMetal2", "TM2_d", "max", "die"),
]
WINDOW_KEYS = {"Activ": "AFil_g_w", "Metal": "MFil_h_w"}


class CheckError(Exception):
    pass


def parse_arguments():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    klayout_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    parser = argparse.ArgumentParser(description="Check the fill density of every layer against the kit's rules.")
    parser.add_argument("--gds", default="build/layout/final.gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rules", action="append",
                        help="JSON files of rule values, later ones overriding earlier ones "
                             "(default: the density deck's own two)")
    arguments = parser.parse_args()
    arguments.rules = arguments.rules or [
        os.path.join(klayout_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
        os.path.join(klayout_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
    ]
    return arguments


# Read the rule values as the density deck does, each file overriding the last
def read_rules(paths):
    values = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        with open(path) as stream:
            values.update(json.load(stream).get("drc_rules", {}))
    needed = {key for _, _, key, _, _ in RULES} | set(WINDOW_KEYS.values())
    missing = sorted(needed - values.keys())
    if missing:
        raise CheckError(f"no value for {', '.join(missing)} in {', '.join(paths)}")
    return values


def region_of(layout, cell, pairs):
    region = kdb.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    return region


class TileAreas(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


# Sum a layer's merged area in square tiles from an origin, in parallel
# The tiles clip and merge the shapes, so no flat merge of the whole die is
# needed, which takes minutes on Metal1 with the SRAMs.
def tile_areas(layout, cell, chip, adds, cuts, origin, size, count, threads):
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(size * layout.dbu, size * layout.dbu)
    processor.tile_origin(origin[0] * layout.dbu, origin[1] * layout.dbu)
    processor.tiles(*count)
    terms = []
    for number, (layer, datatype) in enumerate(adds + cuts):
        index = layout.find_layer(layer, datatype)
        name = f"layer{number}"
        if index is None:
            processor.input(name, kdb.Region())
        else:
            processor.input(name, cell.begin_shapes_rec(index))
        terms.append(name)
    shapes = " + ".join(terms[:len(adds)])
    if cuts:
        shapes = f"({shapes}) - ({' + '.join(terms[len(adds):])})"
    processor.input("chip", chip)
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue(f"_output(areas, (({shapes}) & chip & _tile).area)")
    processor.execute("fill density")
    return receiver.areas


# Place the windows as the kit's deck does: stepped by half their size from
# the lower left corner, with a last column and row flush with the top and
# right edges where the steps fall short of them
def window_starts(low, high, size):
    step = size // 2
    if high - low <= size:
        return [low]
    count = 1 + (high - low - size) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def main():
    arguments = parse_arguments()
    try:
        rules = read_rules(arguments.rules)
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"missing {arguments.gds}")
        print(f"check_fill: reading {arguments.gds}")
        layout = kdb.Layout()
        layout.read(arguments.gds)
        if arguments.top:
            top = layout.cell(arguments.top)
            if top is None:
                raise CheckError(f"no cell {arguments.top} in {arguments.gds}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise CheckError(f"{len(tops)} top cells in {arguments.gds}; name one with --top")
            top = tops[0]
        units = layout.dbu

        # Take the chip area from the boundary layers, else the extent
        chip = region_of(layout, top, [PR_BOUNDARY])
        source = "prBoundary"
        if chip.is_empty():
            chip = region_of(layout, top, [SEAL_BOUNDARY])
            source = "seal ring boundary"
        if chip.is_empty():
            chip = kdb.Region(top.bbox())
            source = "layout extent"
        chip.merge()
        chip_area = chip.area() * units ** 2
        box = chip.bbox()
        if chip_area <= 0:
            raise CheckError(f"{arguments.gds} is empty")
        chip_dbu = chip.area()
        print(f"check_fill: chip area {chip_area / 1e6:.3f} mm2 from the {source}, "
              f"({box.left * units:g} {box.bottom * units:g}) ({box.right * units:g} {box.top * units:g})")

        # Measure each layer over the die and in each window
        # The windows are sums of tiles of half their size, from grids laid
        # from the lower left corner and, for the last column and row, from
        # the right and top edges.
        failures = []
        for name, (adds, cuts) in LAYERS.items():
            layer_rules = [rule for rule in RULES if rule[1] == name]
            window_rules = [rule for rule in layer_rules if rule[4] == "window"]
            key = WINDOW_KEYS["Activ" if name == "Activ" else "Metal"]
            size = int(round(rules[key] / units))
            step = size // 2
            columns = math.ceil(box.width() / step)
            rows = math.ceil(box.height() / step)
            base = tile_areas(layout, top, chip, adds, cuts, (box.left, box.bottom), step, (columns, rows),
                              arguments.threads)
            density = sum(base.values()) / chip_dbu
            figures = [f"die {100 * density:.1f}%"]
            windows = []
            if window_rules:
                # Collect the tiles that each window needs from each grid
                needs = {}
                for x in window_starts(box.left, box.right, size):
                    for y in window_starts(box.bottom, box.top, size):
                        origin = (box.left + (x - box.left) % step, box.bottom + (y - box.bottom) % step)
                        needs.setdefault(origin, []).append((x, y))
                grids = {}
                for origin, corners in needs.items():
                    if origin == (box.left, box.bottom):
                        grids[origin] = base
                        continue
                    low_x = min(x for x, _ in corners)
                    low_y = min(y for _, y in corners)
                    count = ((max(x for x, _ in corners) - low_x) // step + 2,
                             (max(y for _, y in corners) - low_y) // step + 2)
                    areas = tile_areas(layout, top, chip, adds, cuts, (low_x, low_y), step, count,
                                       arguments.threads)
                    shift = ((low_x - origin[0]) // step, (low_y - origin[1]) // step)
                    grids[origin] = {(i + shift[0], j + shift[1]): area for (i, j), area in areas.items()}

                # Sum each window from its four tiles
                for origin, corners in needs.items():
                    for x, y in corners:
                        column = (x - origin[0]) // step
                        row = (y - origin[1]) // step
                        area = sum(grids[origin].get((column + i, row + j), 0.0) for i in (0, 1) for j in (0, 1))
                        window = kdb.Box(x, y, x + size, y + size)
                        inside = chip.area(window)
                        if inside > 0:
                            windows.append((area / inside, window))
                low = min(windows, key=lambda entry: entry[0])
                high = max(windows, key=lambda entry: entry[0])
                figures.append(f"{len(windows)} windows of {rules[key]:g} um, "
                               f"{100 * low[0]:.1f}% to {100 * high[0]:.1f}%")
            print(f"  {name:10s} {', '.join(figures)}")

            # Judge the layer by each of its rules
            for rule, _, key, sense, scope in layer_rules:
                limit = rules[key]
                if scope == "die":
                    value, where = density, "over the die"
                else:
                    value, window = low if sense == "min" else high
                    where = (f"in window ({window.left * units:g} {window.bottom * units:g}) "
                             f"({window.right * units:g} {window.top * units:g})")
                passed = value >= limit if sense == "min" else value <= limit
                mark = "" if passed else "  MISS"
                print(f"    {rule:10s} {sense} {100 * limit:.0f}%, {100 * value:.1f}% {where}{mark}")
                if not passed:
                    failures.append(rule)
    except (CheckError, OSError, RuntimeError) as error:
        print(f"check_fill: FAIL, cannot run: {error}")
        return 1
    if failures:
        print(f"check_fill: FAIL, {len(failures)} rules missed: {' '.join(failures)}")
        return 1
    print("check_fill: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
