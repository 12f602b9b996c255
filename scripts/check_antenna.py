#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import subprocess
import sys
import threading
import time

import klayout.db as kdb
import klayout.rdb as krdb

# The kit's deck treats a net as protected when any diffusion joins it on any
# layer, a driver's drain included. The strict copy counts a layer's area only
# while no diffusion has joined the net up to that layer, so a driver that
# reaches the gate only through a higher metal protects nothing below it.
# Each pattern must match exactly one line of the kit's deck.
SUBSTITUTIONS = [
    ("diode flag held at 0", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diffusion passed to each ratio", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio zero once diffusion joins", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# List the gates at a quarter of the Ant.b or Ant.d limit or more, so that a
# clean run still shows its worst ratios. The list is no rule.
WATCH = ("ar_all_layers.selected_if(\"value('sum_m1_tm2') >= #{ant_b_ratio} * 0.25"
         " || value('sum_v1_tv2') >= #{ant_d_ratio} * 0.25\")"
         ".output('watch', 'Gates at a quarter of the Ant.b or Ant.d limit or more')")

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{name}" for name in METALS for kind in "be"]
         + [f"Ant.{kind}_{name}" for name in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])


def fail(message):
    print(f"check_antenna: FAIL: {message}", flush=True)
    sys.exit(1)


# Ratio limits that the share scales; Ant.g is a least diode area and stays
SCALED_LIMITS = ["Ant_a", "Ant_b", "Ant_c", "Ant_d", "Ant_e", "Ant_f"]


def write_strict_deck(kit_deck, strict_deck, share):
    deck_dir = os.path.dirname(os.path.realpath(kit_deck))
    rules = SUBSTITUTIONS + [
        ("rule values read from the kit", r"^ *script_dir = .*", f"  script_dir = '{deck_dir}'"),
        ("watch list added", r"^ar_all_layers\.forget$", lambda match: WATCH + "\n" + match.group(0)),
    ]
    # Mark every ratio above the share of its limit
    if share != 1.0:
        rules += [(f"{name} limit times {share}", rf"drc_rules\['{name}'\]\.to_f", rf"\g<0> * {share}")
                  for name in SCALED_LIMITS]
    with open(kit_deck) as handle:
        lines = handle.read().split("\n")

    # Apply each substitution once a line, as sed does
    counts = {label: 0 for label, _, _ in rules}
    for index, line in enumerate(lines):
        for label, pattern, replacement in rules:
            line, hits = re.subn(pattern, replacement, line, count=1)
            counts[label] += hits
        lines[index] = line

    for label, count in counts.items():
        print(f"check_antenna: deck edit '{label}': {count} line(s)", flush=True)
    wrong = [label for label, count in counts.items() if count != 1]
    if wrong:
        fail(f"the kit's deck did not take the edits as expected: {', '.join(wrong)}")

    with open(strict_deck, "w") as handle:
        handle.write("\n".join(lines))


def read_top_cell(gds):
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    return tops[0].name


def run_deck(command, log_path, timeout):
    print("check_antenna: " + " ".join(command), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # Keep the log and show each rule as the deck reaches it
        def follow():
            for line in process.stdout:
                log.write(line)
                log.flush()
                if "Executing rule" in line or "Evaluating" in line or "ERROR" in line.upper():
                    step = line.rstrip().split(" : ")[-1]
                    print(f"check_antenna: {time.time() - start:7.0f} s  {step}", flush=True)

        reader = threading.Thread(target=follow, daemon=True)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            fail(f"klayout took over {timeout} s")
        reader.join()
    return process.returncode, time.time() - start


def read_report(report_path):
    if not os.path.isfile(report_path):
        fail(f"no report at {report_path}")
    database = krdb.ReportDatabase("antenna")
    try:
        database.load(report_path)
    except RuntimeError as error:
        fail(f"cannot read {report_path}: {error}")

    categories = {category.name(): category for category in database.each_category()}
    missing = [rule for rule in RULES + ["watch"] if rule not in categories]
    if missing:
        fail(f"report lacks rule(s): {', '.join(missing)}")

    # Keep each marker's cell, box and net properties
    markers = {}
    for rule in RULES + ["watch"]:
        found = []
        for item in database.each_item_per_category(categories[rule].rdb_id()):
            cell = database.cell_by_id(item.cell_id())
            box = None
            properties = {}
            for value in item.each_value():
                if value.tag_id and value.is_float():
                    properties[database.tag_name(value.tag_id)] = value.float()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_edge():
                    box = value.edge().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
            found.append({"cell": cell.name() if cell else "?", "box": box, "properties": properties})
        markers[rule] = found
    return markers


# Name the cumulative ratio that each Ant.b, Ant.d, Ant.e and Ant.f rule tests
def ratio_key(rule):
    family, _, step = rule.partition("_")
    if family in ("Ant.b", "Ant.e"):
        index = METALS.index(step)
        return "m1_ratio" if index == 0 else "sum_m1_" + ["m2", "m3", "m4", "m5", "tm1", "tm2"][index - 1]
    if family in ("Ant.d", "Ant.f"):
        return ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"][VIAS.index(step)]
    return None


def describe(marker):
    box = marker["box"]
    where = f"({box.left:.2f}, {box.bottom:.2f})-({box.right:.2f}, {box.top:.2f})" if box else "?"
    return f"cell {marker['cell']} at {where}"


def run_strict_deck(args, report_path):
    kit_deck = os.path.join(args.pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)

    # Write the strict deck
    strict_deck = os.path.join(args.work, "antenna_strict.drc")
    write_strict_deck(kit_deck, strict_deck, args.limit_share)

    # Run it in batch mode
    top = args.top or read_top_cell(args.gds)
    print(f"check_antenna: {args.gds}, top cell {top}, {args.threads} thread(s),"
          f" ratios marked above {100 * args.limit_share:.0f}% of each limit", flush=True)
    if os.path.exists(report_path):
        os.remove(report_path)
    command = [args.klayout, "-b", "-r", strict_deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report_path}", "-rd", f"threads={args.threads}",
               "-rd", "run_mode=deep"]
    log_path = os.path.join(args.work, "antenna.log")
    status, run_time = run_deck(command, log_path, args.timeout)
    if status != 0:
        fail(f"klayout ended with status {status}, see {log_path}")
    print(f"check_antenna: deck ran {run_time:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck, made strict, on a GDS")
    parser.add_argument("--gds")
    parser.add_argument("--top", help="top cell (read from the GDS if not given)")
    parser.add_argument("--work", required=True, help="folder for the strict deck, the report and the log")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--list", type=int, default=50, help="markers to print per rule")
    parser.add_argument("--limit-share", type=float, default=1.0,
                        help="share of each ratio limit above which a gate is marked")
    parser.add_argument("--read-only", action="store_true", help="read the report of an earlier run in --work")
    args = parser.parse_args()
    if not args.gds and not args.read_only:
        parser.error("--gds is needed unless --read-only is given")

    start = time.time()
    # The deck opens the report relative to the GDS's folder, so give it whole
    report_path = os.path.abspath(os.path.join(args.work, "antenna.lyrdb"))
    if args.read_only:
        print(f"check_antenna: reading {report_path} of an earlier run", flush=True)
    else:
        run_strict_deck(args, report_path)

    # Read the report
    markers = read_report(report_path)
    total = 0
    worst = None
    print("check_antenna: markers per rule")
    for rule in RULES:
        found = markers[rule]
        total += len(found)
        key = ratio_key(rule)
        ratios = [marker["properties"].get(key) for marker in found]
        known = [ratio for ratio in ratios if ratio is not None]
        peak = f", worst ratio {max(known):.1f}" if known else ""
        print(f"  {rule:<18} {len(found):6d}{peak}")
        for ratio in known:
            if worst is None or ratio > worst[0]:
                worst = (ratio, rule)
        for marker, ratio in list(zip(found, ratios))[:args.list]:
            layers = ", ".join(f"{name} {value:.1f}" for name, value in marker["properties"].items()
                               if value and name != "has_diode" and name.count("_") == 1)
            shown = f"{ratio:.1f}" if ratio is not None else "-"
            print(f"    {rule} {describe(marker)} ratio {shown} ({layers or 'no layer ratios'})")

    print(f"check_antenna: {total} marker(s) over {len(RULES)} rules")
    if worst:
        print(f"check_antenna: worst ratio {worst[0]:.1f} ({worst[1]})")

    # Show the gates nearest the limits, markers or not
    watch = markers["watch"]
    print(f"check_antenna: {len(watch)} gate(s) at a quarter of the Ant.b or Ant.d limit or more")
    for key, rule in (("sum_m1_tm2", "metal"), ("sum_v1_tv2", "via")):
        ranked = sorted(watch, key=lambda marker: -marker["properties"].get(key, 0.0))
        if ranked:
            limit = 200.0 if rule == "metal" else 20.0
            peak = ranked[0]['properties'].get(key, 0.0)
            print(f"check_antenna: worst cumulative {rule} ratio {peak:.1f}, {100 * peak / limit:.1f}% of"
                  f" the limit of {limit:.0f} without a diode")
        for marker in ranked[:args.list if key == "sum_m1_tm2" else 3]:
            print(f"    {rule} {marker['properties'].get(key, 0.0):8.1f}  {describe(marker)}")
    print(f"check_antenna: whole check {time.time() - start:.0f} s")
    if total:
        fail(f"{total} antenna marker(s), every one counts")
    print("check_antenna: PASS")


if __name__ == "__main__":
    main()
