#!/usr/bin/env python3
# Kit decks around the core supply pads
#
# The grid's straps and vias meet the kit's pads and bond pads, and the
# sign-off's deck run sees neither fault that this meeting can make: it
# takes the kit's pads as black boxes, and on a design of over 10,000 cells
# it leaves the kit's extra rules (sg13g2_maximal.drc) out. This check cuts
# a window around each core supply pad of the chip GDS, from the bond pad's
# outer edge to past the core ring, flattens the windows into one cell, and
# runs the kit's main deck and its extra rules on them.
#
# A marker counts unless
#   - it lies within EDGE_MARGIN of a window's edge, where the cut leaves
#     pieces of shapes, or
#   - the same rule marks an overlapping place when both decks run on the
#     same windows of the kit's cells alone (the chip's own wires, vias,
#     fill and seal ring taken out), which makes it the kit's own: the bond
#     pad against its I/O cell breaks the Pad.fR rules, for one.
# A deck that does not end, or whose report can't be read, fails the check.

import argparse
import os
import pathlib
import subprocess
import sys
import threading

import klayout.db as kdb
import klayout.rdb as krdb

TOP = "pipsissewa"
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")
# Kit cells kept in the reference windows; every other instance of the top
# cell is the chip's own (the routed design's via cells)
KIT_CELLS = ("sg13g2_", "RM_IHPSG13_", "bondpad_")
EDGE_MARGIN = 1.5
DECKS = {
    "main": "ihp-sg13g2.drc",
    "extra": "rule_decks/sg13g2_maximal.drc",
}


def fail(message):
    print(f"check_pad_ring: FAIL: {message}", flush=True)
    sys.exit(1)


def read_plan(path):
    plan = {}
    for line in pathlib.Path(path).read_text().splitlines():
        name, value = line.split()
        plan[name] = float(value)
    for name in ("die_width", "die_height", "core_x0", "core_y0", "core_x1", "core_y1"):
        if name not in plan:
            fail(f"{path} gives no {name}")
    return plan


def windows(top, plan, reach, side_margin):
    """One window a core supply pad, from its bond pad to past the ring."""
    result = []
    width, height = plan["die_width"], plan["die_height"]
    bondpads = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("bondpad_")]
    for inst in top.each_inst():
        if inst.cell.name not in SUPPLY_PADS:
            continue
        box = inst.dbbox()
        pads = [b for b in bondpads if b.overlaps(box.enlarged(1.0, 1.0)) or b.touches(box)]
        if len(pads) != 1:
            fail(f"{inst.cell.name} at {box} has {len(pads)} bond pads beside it")
        outer = pads[0] + box
        if box.center().y < height * 0.25 and box.width() < box.height():
            window = kdb.DBox(box.left - side_margin, outer.bottom - 1.0,
                              box.right + side_margin, plan["core_y0"] + reach)
        elif box.center().y > height * 0.75 and box.width() < box.height():
            window = kdb.DBox(box.left - side_margin, plan["core_y1"] - reach,
                              box.right + side_margin, outer.top + 1.0)
        elif box.center().x < width * 0.25:
            window = kdb.DBox(outer.left - 1.0, box.bottom - side_margin,
                              plan["core_x0"] + reach, box.top + side_margin)
        elif box.center().x > width * 0.75:
            window = kdb.DBox(plan["core_x1"] - reach, box.bottom - side_margin,
                              outer.right + 1.0, box.top + side_margin)
        else:
            fail(f"{inst.cell.name} at {box} lies on no side of the die")
        result.append((inst.cell.name, window))
    if not result:
        fail("the GDS holds no core supply pad")
    return result


def cut(layout, top, boxes, path):
    """Write the windows of top, flattened into one cell."""
    clip = layout.create_cell("pad_ring_windows")
    for box in boxes:
        index = layout.clip(top.cell_index(), box)
        clip.insert(kdb.CellInstArray(index, kdb.Trans()))
    clip.flatten(-1, True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(str(path), options)


def run_deck(klayout, deck, gds, report, log, threads, results, key):
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "topcell=pad_ring_windows",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    with open(str(log) + ".out", "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    results[key] = status


def markers(report):
    """Rule and box in microns of each marker of a deck's report."""
    database = krdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                fail(f"{report}: a marker of {rule} is no shape: {value}")
            found.append((rule, box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's outline (floorplan.plan)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reach", type=float, default=30.0, help="um past the core edge")
    parser.add_argument("--side-margin", type=float, default=20.0, help="um beside each pad")
    args = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
    for deck in DECKS.values():
        if not (kit / deck).is_file():
            fail(f"no deck {kit / deck}")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    plan = read_plan(args.plan)

    # Cut the chip's windows, then the same windows of the kit's cells alone
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP)
    if top is None:
        fail(f"{args.gds} has no cell {TOP}")
    print(f"check_pad_ring: {os.path.abspath(args.gds)}, top cell {TOP}, {args.threads} thread(s)", flush=True)
    listed = windows(top, plan, args.reach, args.side_margin)
    if not listed:
        fail(f"{args.gds} has no core supply pad")
    for name, box in listed:
        print(f"check_pad_ring: pad {name} {box}", flush=True)
    # Join windows that overlap, so that no window's cut edge lies inside another
    boxes = [box for _, box in listed]
    joined = True
    while joined:
        joined = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                if boxes[first].overlaps(boxes[second]) or boxes[first].touches(boxes[second]):
                    boxes[first] = boxes[first] + boxes.pop(second)
                    joined = True
                    break
            if joined:
                break
    for box in boxes:
        print(f"check_pad_ring: window {box}", flush=True)
    cut(layout, top, boxes, work / "chip_windows.gds")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP)
    top.clear_shapes()
    own = [inst for inst in top.each_inst() if not inst.cell.name.startswith(KIT_CELLS)]
    for inst in own:
        inst.delete()
    print(f"check_pad_ring: reference keeps the kit's cells, {len(own)} own instances and the top cell's shapes taken out",
          flush=True)
    cut(layout, top, boxes, work / "kit_windows.gds")

    # Run both decks on both cuts side by side
    threads = max(1, args.threads // 4)
    results = {}
    runs = []
    for source in ("chip", "kit"):
        for name, deck in DECKS.items():
            report = work / f"{source}_{name}.lyrdb"
            report.unlink(missing_ok=True)
            log = work / f"{source}_{name}.log"
            runs.append(threading.Thread(target=run_deck, args=(
                args.klayout, str(kit / deck), work / f"{source}_windows.gds", report, log, threads,
                results, (source, name))))
    for run in runs:
        run.start()
    for run in runs:
        run.join()
    for key, status in sorted(results.items()):
        if status != 0:
            fail(f"the {key[1]} deck ended with status {status} on the {key[0]} windows (log in {args.work})")
        if not (work / f"{key[0]}_{key[1]}.lyrdb").is_file():
            fail(f"the {key[1]} deck wrote no report on the {key[0]} windows")
    if len(results) != 4:
        fail(f"{4 - len(results)} deck runs did not end")

    # Count each marker of the chip's windows that is neither the cut's nor the kit's
    counted = {}
    at_edge = 0
    kit_own = 0
    for name in DECKS:
        kit_markers = {}
        for rule, box in markers(work / f"kit_{name}.lyrdb"):
            kit_markers.setdefault(rule, []).append(box)
        for rule, box in markers(work / f"chip_{name}.lyrdb"):
            inner = [w for w in boxes if w.enlarged(-EDGE_MARGIN, -EDGE_MARGIN).contains(box.p1)
                     and w.enlarged(-EDGE_MARGIN, -EDGE_MARGIN).contains(box.p2)]
            if not inner:
                at_edge += 1
                continue
            grown = box.enlarged(0.01, 0.01)
            if any(grown.overlaps(other) or grown.touches(other) for other in kit_markers.get(rule, [])):
                kit_own += 1
                continue
            counted.setdefault(rule, []).append(box)
    print(f"check_pad_ring: {len(boxes)} windows; {at_edge} markers at a window's edge and {kit_own} "
          "the kit's own, not counted", flush=True)
    if counted:
        for rule, found in sorted(counted.items()):
            places = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in found[:3])
            print(f"check_pad_ring: marker {rule}: {len(found)}, at {places}", flush=True)
        fail(f"{sum(len(f) for f in counted.values())} markers of {len(counted)} rules in the windows")
    print("check_pad_ring: PASS, no marker of the kit's main deck or extra rules in the windows", flush=True)


if __name__ == "__main__":
    main()
