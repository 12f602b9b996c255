#!/usr/bin/env python3
# Base-layer comparison

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layers of the metal masks, which a metal-only change may alter
METAL_STACK = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
METAL_PURPOSES = {"drawing", "pin", "text", "label", "filler", "nofill", "slit", "mask", "OPC"}


def fail(message):
    print(f"compare_base_layers: FAIL: {message}", flush=True)
    sys.exit(1)


def kit_layer_names(pdk_root):
    path = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer table at {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if "." in name and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Count how often each cell is placed in the flat top
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        parent_count = counts.get(cell_index, 0)
        if not parent_count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + parent_count * instance.size()
    return counts


def flat_counts(layout, counts, layer_index):
    shapes = texts = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(layer_index)
        if cell_shapes.is_empty():
            continue
        shapes += cell_shapes.size() * count
        texts += sum(1 for _ in cell_shapes.each(kdb.Shapes.STexts)) * count
    return shapes, texts


def flat_texts(layout, top, layer_index):
    texts = kdb.Texts(kdb.RecursiveShapeIterator(layout, top, layer_index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="Compare the layers below Metal1 of two GDS files")
    parser.add_argument("base", help="GDS of the released masks")
    parser.add_argument("new", help="GDS of the metal-only change")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--show", type=int, default=5, help="differences to print per layer")
    args = parser.parse_args()

    start = time.time()
    names = kit_layer_names(args.pdk_root)

    # Read both files
    print(f"compare_base_layers: reading {args.base}", flush=True)
    base, base_top = read_gds(args.base)
    print(f"compare_base_layers: reading {args.new}", flush=True)
    new, new_top = read_gds(args.new)
    print(f"compare_base_layers: read in {time.time() - start:.0f} s", flush=True)
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ ({base.dbu} and {new.dbu} um)")

    # Compare the top cell and the die
    problems = []
    print(f"compare_base_layers: top cell {base_top.name} / {new_top.name}")
    if base_top.name != new_top.name:
        problems.append("top cell name")
    base_box, new_box = base_top.dbbox(), new_top.dbbox()
    print(f"compare_base_layers: die box {base_box} / {new_box}")
    if base_box != new_box:
        problems.append("die box")

    # Sort every layer of either file into compared or metal
    used = sorted({(info.layer, info.datatype) for layout in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    compared, metal, unknown = [], [], []
    for number in used:
        name = names.get(number)
        if name is None:
            unknown.append(number)
            continue
        layer_name, purpose = name.split(".", 1)
        (metal if layer_name in METAL_STACK and purpose in METAL_PURPOSES else compared).append((number, name))
    print("compare_base_layers: metal layers, not compared: "
          + ", ".join(f"{name} {number[0]}/{number[1]}" for number, name in metal))
    print("compare_base_layers: layers compared: "
          + ", ".join(f"{name} {number[0]}/{number[1]}" for number, name in compared), flush=True)
    if unknown:
        fail("layers missing from the kit's layer table: "
             + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    if not compared:
        fail("no layer to compare")

    # XOR every compared layer, flat, in tiles
    processor = kdb.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = []
    for position, (number, name) in enumerate(compared):
        base_layer = base.layer(*number)
        new_layer = new.layer(*number)
        difference = kdb.Region()
        processor.input(f"a{position}", base, base_top.cell_index(), base_layer)
        processor.input(f"b{position}", new, new_top.cell_index(), new_layer)
        processor.output(f"x{position}", difference)
        xor = f"a{position} ^ b{position}"
        processor.queue(f"_output(x{position}, _tile ? ({xor}) & _tile : {xor})")
        results.append((number, name, base_layer, new_layer, difference))
    print(f"compare_base_layers: XOR of {len(compared)} layers, {args.tile:.0f} um tiles, "
          f"{args.threads} thread(s)", flush=True)
    xor_start = time.time()
    processor.execute("base-layer XOR")
    print(f"compare_base_layers: XOR took {time.time() - xor_start:.0f} s", flush=True)

    # Report shapes and differences per layer
    base_counts = placements(base, base_top)
    new_counts = placements(new, new_top)
    print(f"  {'layer':<22} {'GDS':>7} {'base shapes':>12} {'new shapes':>12} "
          f"{'XOR polygons':>12} {'XOR um2':>12} {'text diffs':>10}  result")
    for number, name, base_layer, new_layer, difference in results:
        base_shapes, base_text_count = flat_counts(base, base_counts, base_layer)
        new_shapes, new_text_count = flat_counts(new, new_counts, new_layer)
        difference.merge()
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu
        text_diffs = 0
        if base_text_count or new_text_count:
            base_texts = flat_texts(base, base_top, base_layer)
            new_texts = flat_texts(new, new_top, new_layer)
            text_diffs = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
        same = polygons == 0 and text_diffs == 0
        if not same:
            problems.append(name)
        print(f"  {name:<22} {number[0]:>3}/{number[1]:<3} {base_shapes:12d} {new_shapes:12d} "
              f"{polygons:12d} {area:12.3f} {text_diffs:10d}  {'same' if same else 'DIFFERENT'}")
        for polygon in list(difference.each())[:args.show]:
            box = polygon.bbox().to_dtype(base.dbu)
            print(f"      {name} differs at ({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f})")

    print(f"compare_base_layers: {time.time() - start:.0f} s in all")
    if problems:
        fail("differences in " + ", ".join(problems))
    print("compare_base_layers: PASS, the layers below Metal1, the top cell and the die box are the same")


if __name__ == "__main__":
    main()
