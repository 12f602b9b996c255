# Chip GDS

import json
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as kdb

LAYOUT_DIR = pathlib.Path(os.environ.get("LAYOUT_DIR", "build/layout"))
PLAN = pathlib.Path(os.environ.get("FLOORPLAN_PLAN", LAYOUT_DIR / "floorplan.plan"))
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TOP = "pipsissewa"

# The level's memories, from its design description
DESIGN_JSON = pathlib.Path(os.environ.get("DESIGN_JSON", "design.json"))
SRAMS = json.loads(DESIGN_JSON.read_text())["macros"]

# Seal ring band and fill keep-outs, in microns
# Metal5 and the top metals may be filled over a memory, clear of its own
# shapes there, since the memories draw nothing above Metal4 but their
# supply pins and the grid's straps.
SEALRING_BAND = 70.0
MACRO_CLEARANCE = 2.0
OVER_MEMORY = ("Metal5", "TopMetal1", "TopMetal2")

# Fill squares per layer: GDS layer, size, pitch, clearance to drawn shapes,
# and the size and pitch of smaller squares for the gaps that remain
# Metal squares keep 0.5 um from wires (the rules ask 0.42) and 0.8 um from
# each other. Between the wires of the core only the small squares fit, and
# the 800 um windows there need them to reach 25%. TopMetal squares keep
# 3 um from each other and 4.9 um from wires.
METAL_FILL = {
    "Metal1": (8, 3.0, 3.8, 0.5, 1.0, 1.8),
    "Metal2": (10, 3.0, 3.8, 0.5, 1.0, 1.8),
    "Metal3": (30, 3.0, 3.8, 0.5, 1.0, 1.8),
    "Metal4": (50, 3.0, 3.8, 0.5, 1.0, 1.8),
    "Metal5": (67, 3.0, 3.8, 0.5, 1.0, 1.8),
    "TopMetal1": (126, 5.0, 8.0, 4.9, None, None),
    "TopMetal2": (134, 5.0, 8.0, 4.9, None, None),
}
FILL_SPACING = 0.8
FILL_DATATYPE = 22

# The large-field part's memories keep Metal1 to Metal4 fill out of more of
# the die, and its release 7.0 GDS left the window (1200 800) (2000 1600) at
# 24.975% Metal2 against the 25% that M2Fil.h asks. On that part the small
# squares are laid a second time, on their lattice moved by half its pitch
# in x and y, into the gaps that the first two lattices left between wires.
# On that GDS's routed design (run signoff-lf-9) the own fill check then read
# 31.2%, 25.7%, 26.7% and 27.5% on Metal1 to Metal4 in that window, against
# 29.0%, 25.0%, 25.8% and 26.7%, and the finish took 960 s instead of 512.
SHIFTED_SMALL_FILL = ("Metal1", "Metal2", "Metal3", "Metal4") if os.environ.get("LEVEL") == "pipsissewa_lf" else ()

# Metal fill list for the sign-off database, one square a line in database
# units, ended by a count so that a cut-off file can be told
FILL_LIST = "metal_fill.txt"

# Activ and GatPoly squares share one lattice, GatPoly on three sites in
# eight, so that each keeps 1.1 um from the other, as the rules ask. Both
# stay out of every cell's outline, since no device layer may cover a cell.
# With the pads in the chip, GatPoly on one site in four left the die at
# 13.4% against the 15% that GFil.g asks; three in eight gives about 15.9%
# and leaves Activ at about 35.5% against its 35%.
ACTIV_LAYER = 1
GATPOLY_LAYER = 5
DEVICE_FILL_SIZE = 4.0
DEVICE_FILL_PITCH = 5.1
DEVICE_CLEARANCE = 1.1

# The large-field part's memories cover 0.45 mm2 more of the die, and its
# first GDS left Activ at 34.6%. Its squares are 4.8 um on a 5.9 um pitch,
# within the 5 um that the rules allow, and are cut back to the keep-out
# instead of dropped where they touch it, which gave 35.7% and 17.1%. Cut
# pieces under the layers' least widths (1.0 um for Activ, 0.7 um for
# GatPoly) are dropped.
CUT_DEVICE_FILL = os.environ.get("LEVEL") == "pipsissewa_lf"
ACTIV_FILL_MIN_WIDTH = 1.0
GATPOLY_FILL_MIN_WIDTH = 0.7
if CUT_DEVICE_FILL:
    DEVICE_FILL_SIZE = 4.8
    DEVICE_FILL_PITCH = 5.9


def log(message):
    print(f"finish: {message}", flush=True)


def view(name, kind):
    """Return the platform's view of a cell, or the kit's where the platform has none."""
    folder = {"lef": "lef", "gds": "gds"}[kind]
    platform_file = PLATFORM / folder / f"{name}.{kind}"
    if platform_file.exists():
        return platform_file
    return KIT / "libs.ref" / "sg13g2_sram" / folder / f"{name}.{kind}"


def read_plan():
    plan = {}
    for line in PLAN.read_text().splitlines():
        name, value = line.split()
        plan[name] = float(value)
    return plan


def make_sealring(width, height):
    """Draw the kit's seal ring for the die with its own script."""
    output = LAYOUT_DIR / "sealring.gds"
    environment = dict(os.environ)
    environment["PDK"] = "ihp-sg13g2"
    environment["KLAYOUT_PATH"] = str(KIT / "libs.tech" / "klayout")
    command = [
        "klayout", "-n", "sg13g2", "-zz",
        "-r", str(KIT / "libs.tech" / "klayout" / "tech" / "scripts" / "sealring.py"),
        "-rd", f"width={width}", "-rd", f"height={height}", "-rd", f"output={output}",
    ]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("finish: the seal ring script failed")
    return output


def without_slivers(region, min_width):
    """Return a region's pieces that keep at least the least width everywhere, each as a box."""
    half = min_width // 2 + 1
    opened = region.sized(-half).sized(half) & region
    pieces = kdb.Region()
    for polygon in opened.merged().each():
        box = polygon.bbox()
        if polygon.is_box() and box.width() >= min_width and box.height() >= min_width:
            pieces.insert(box)
    return pieces


def lattice(box, size, pitch, skip=None):
    """Return squares on a lattice over a box, leaving out the sites that skip names."""
    region = kdb.Region()
    columns = int(box.width() // pitch)
    rows = int(box.height() // pitch)
    for column in range(columns):
        for row in range(rows):
            if skip is not None and not skip(column, row):
                continue
            x = box.left + column * pitch
            y = box.bottom + row * pitch
            region.insert(kdb.Box(x, y, x + size, y + size))
    return region


def main():
    start = time.time()
    plan = read_plan()

    # Drop the fill list of an earlier run, so that export never reads it with a new GDS
    fill_list = LAYOUT_DIR / FILL_LIST
    fill_list.unlink(missing_ok=True)

    # Read the routed design with the kit's LEF views
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = str(PLATFORM / "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [
        str(PLATFORM / "lef" / "sg13g2_tech.lef"),
        str(PLATFORM / "lef" / "sg13g2_stdcell.lef"),
        str(PLATFORM / "lef" / "sg13g2_io.lef"),
        str(PLATFORM / "lef" / "bondpad_70x70.lef"),
    ] + [str(view(name, "lef")) for name in SRAMS]
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    layout = kdb.Layout()
    layout.read(str(LAYOUT_DIR / "final.def"), options)
    top = layout.cell(TOP)
    if top is None:
        raise SystemExit(f"finish: no cell {TOP} in final.def")
    log(f"read final.def, {top.child_instances()} instances")

    # Merge the layouts of the cells, memories, pads and bond pads
    cell_gds = [
        PLATFORM / "gds" / "sg13g2_stdcell.gds",
        PLATFORM / "gds" / "sg13g2_io.gds",
        PLATFORM / "gds" / "bondpad_70x70.gds",
    ] + [view(name, "gds") for name in SRAMS]
    for path in cell_gds:
        layout.read(str(path))
        log(f"merged {path.name}")

    # Check that every placed cell has a layout
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
    if empty:
        raise SystemExit(f"finish: cells without a layout: {' '.join(empty)}")
    # Prune the unused top cells of the libraries
    # Pruning keeps a child cell that the chip still uses, where a recursive
    # delete would take the pad cells out from under their instances.
    extra_tops = [cell.name for cell in layout.top_cells() if cell.name != TOP]
    for name in extra_tops:
        layout.prune_cell(layout.cell(name).cell_index(), -1)
    log(f"{len(used)} cell types have layouts, {len(extra_tops)} unused top cells dropped")
    kept = {layout.cell(index).name for index in top.each_child_cell()}
    if kept != used:
        raise SystemExit(f"finish: cells lost while pruning: {' '.join(sorted(used - kept))}")

    # List the keep-outs
    # Keep-outs stay unmerged, so that each fill square is tested against a
    # few small shapes and not against one polygon with thousands of holes.
    dbu = layout.dbu
    die = kdb.Box(0, 0, round(plan["die_width"] / dbu), round(plan["die_height"] / dbu))
    inside_ring = die.enlarged(-round(SEALRING_BAND / dbu), -round(SEALRING_BAND / dbu))
    outlines = kdb.Region()
    hard_blocks = kdb.Region()
    pad_blocks = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        box = instance.bbox()
        outlines.insert(box)
        if re.match(r"RM_IHPSG13_|sg13g2_(IOPad|Corner|Filler)|bondpad_", name):
            hard_blocks.insert(box)
        if re.match(r"sg13g2_(IOPad|Corner|Filler)|bondpad_", name):
            pad_blocks.insert(box)
    hard_blocks = hard_blocks.sized(round(MACRO_CLEARANCE / dbu))
    pad_blocks = pad_blocks.sized(round(MACRO_CLEARANCE / dbu))
    log(f"keep-outs ready at {time.time() - start:.0f} s")

    # Fill each metal layer in squares clear of its wires and the cells' shapes
    lattices = {}
    fill_lines = []
    for name, (gds_layer, size, pitch, clearance, small_size, small_pitch) in METAL_FILL.items():
        drawn = kdb.Region()
        drawn.merged_semantics = False
        for datatype in (0, 2):
            index = layout.find_layer(gds_layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            if name not in OVER_MEMORY:
                shapes.unselect_cells("RM_IHPSG13_*")
            shapes.unselect_cells("sg13g2_IOPad*")
            shapes.unselect_cells("bondpad_*")
            drawn.insert(shapes)
        blocks = pad_blocks if name in OVER_MEMORY else hard_blocks
        keepout = drawn.sized(round(clearance / dbu)) + blocks
        keepout.merged_semantics = False
        squares = kdb.Region()
        passes = [(size, pitch, 0.0), (small_size, small_pitch, 0.0)]
        if name in SHIFTED_SMALL_FILL:
            passes.append((small_size, small_pitch, small_pitch / 2))
        for square, step, shift in passes:
            if square is None:
                continue
            if (square, step, shift) not in lattices:
                offset = round(shift / dbu)
                box = kdb.Box(inside_ring.left + offset, inside_ring.bottom + offset,
                              inside_ring.right, inside_ring.top)
                lattices[(square, step, shift)] = lattice(box, round(square / dbu), round(step / dbu))
            placed = lattices[(square, step, shift)].not_interacting(keepout)
            squares += placed
            keepout += placed.sized(round(FILL_SPACING / dbu))
            keepout.merged_semantics = False
        top.shapes(layout.layer(gds_layer, FILL_DATATYPE)).insert(squares)
        for square in squares.each():
            if not square.is_box():
                raise SystemExit(f"finish: a {name} fill shape is not a rectangle: {square}")
            box = square.bbox()
            fill_lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
        log(f"{name}: {squares.count()} fill squares at {time.time() - start:.0f} s")

    # Write the metal fill list, the same squares as the GDS
    with open(fill_list, "w") as stream:
        stream.write(f"# Metal fill of {TOP}, written by scripts/finish.py with final.gds\n")
        stream.write(f"UNITS {round(1 / dbu)}\n")
        stream.writelines(fill_lines)
        stream.write(f"END {len(fill_lines)}\n")
    log(f"wrote {fill_list}, {len(fill_lines)} metal fill squares")

    # Fill Activ and GatPoly outside every cell
    keepout = outlines.sized(round(DEVICE_CLEARANCE / dbu)) + hard_blocks
    keepout.merged_semantics = False
    size = round(DEVICE_FILL_SIZE / dbu)
    pitch = round(DEVICE_FILL_PITCH / dbu)
    def gatpoly_site(column, row):
        return row % 2 == 1 and (column % 2 == 1 or column % 4 == 0)

    activ = lattice(inside_ring, size, pitch, lambda column, row: not gatpoly_site(column, row))
    gatpoly = lattice(inside_ring, size, pitch, gatpoly_site)
    if CUT_DEVICE_FILL:
        activ = without_slivers(activ - keepout, round(ACTIV_FILL_MIN_WIDTH / dbu))
        gatpoly = without_slivers(gatpoly - keepout, round(GATPOLY_FILL_MIN_WIDTH / dbu))
    else:
        activ = activ.not_interacting(keepout)
        gatpoly = gatpoly.not_interacting(keepout)
    top.shapes(layout.layer(ACTIV_LAYER, FILL_DATATYPE)).insert(activ)
    top.shapes(layout.layer(GATPOLY_LAYER, FILL_DATATYPE)).insert(gatpoly)
    log(f"Activ: {activ.count()} fill squares, GatPoly: {gatpoly.count()} fill squares")

    # Add the seal ring as shapes of the top cell
    # The seal ring script takes the die's height as its width.
    sealring = make_sealring(plan["die_height"], plan["die_width"])
    before = set(cell.cell_index() for cell in layout.each_cell())
    layout.read(str(sealring))
    for cell in list(layout.top_cells()):
        if cell.name == TOP:
            continue
        instance = top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
        instance.flatten()
        layout.prune_cell(cell.cell_index(), -1)
    log(f"seal ring added from {sealring.name}, {len(before)} cells before it")

    # Write the chip
    output = LAYOUT_DIR / "final.gds"
    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(str(output), save)
    log(f"wrote {output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
