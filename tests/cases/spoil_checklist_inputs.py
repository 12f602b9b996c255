#!/usr/bin/env python3
# Checklist inputs made bad

import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser(
    description="Copy a grid-basis folder or a clock tree report with one input spoiled, for the tapeout checklist.")
parser.add_argument("source", help="grid-basis folder for stale_pairing, the clock tree report.txt otherwise")
parser.add_argument("target", help="folder or report to write")
parser.add_argument("--spoil", required=True, choices=("stale_pairing", "missed_target", "no_memory_leads"))
parser.add_argument("--pairing", default="banks_1_3", help="folder of the pairing made stale")
arguments = parser.parse_args()


def fail(reason):
    raise SystemExit(f"spoil_checklist_inputs: {reason}")


# Link the folder's entries, and copy the pairing's grid.toml with a time after its IR run
def stale_pairing():
    pairing = os.path.join(arguments.source, arguments.pairing)
    ir_log = os.path.join(pairing, "ir.log")
    if not os.path.isfile(os.path.join(pairing, "grid.toml")) or not os.path.isfile(ir_log):
        fail(f"{pairing} holds no grid.toml and ir.log")
    if os.path.lexists(arguments.target):
        shutil.rmtree(arguments.target)
    os.makedirs(os.path.join(arguments.target, arguments.pairing))
    for name in sorted(os.listdir(arguments.source)):
        if name != arguments.pairing:
            os.symlink(os.path.abspath(os.path.join(arguments.source, name)), os.path.join(arguments.target, name))
    for name in sorted(os.listdir(pairing)):
        if name != "grid.toml":
            os.symlink(os.path.abspath(os.path.join(pairing, name)),
                       os.path.join(arguments.target, arguments.pairing, name))
    written = os.path.join(arguments.target, arguments.pairing, "grid.toml")
    shutil.copyfile(os.path.join(pairing, "grid.toml"), written)
    later = os.stat(ir_log).st_mtime_ns + 60 * 10**9
    os.utime(written, ns=(later, later))
    print(f"spoil_checklist_inputs: wrote {arguments.target} with {arguments.pairing}/grid.toml written after its"
          " IR drop run")


# Rewrite the targets table of the report, keeping its time
def spoil_targets():
    with open(arguments.source) as stream:
        lines = stream.read().splitlines()
    heading = next((index for index, line in enumerate(lines) if line.startswith("Clock targets against")), None)
    if heading is None:
        fail(f"{arguments.source} holds no clock targets")
    held = lines[heading].rsplit(" ", 1)[-1]
    summary = next((index for index in range(heading, len(lines))
                    if re.match(r"^\d+ of \d+ targets met at ", lines[index])), None)
    if summary is None:
        fail(f"{arguments.source} gives no count of the targets met")
    met, total = (int(value) for value in re.match(r"^(\d+) of (\d+)", lines[summary]).groups())

    # Find each target's lines and its rows at the held corner
    spans = {}
    target = None
    for index in range(heading + 1, summary):
        line = lines[index]
        if line and not line.startswith((" ", "-", "Target and register")):
            target = line.strip()
            spans[target] = [index, index + 1]
        elif target and line.strip():
            spans[target][1] = index + 1
    if arguments.spoil == "missed_target":
        start, end = spans.get("latest clk register", (0, 0))
        rows = [index for index in range(start, end) if re.search(rf"\s{re.escape(held)}\s.*PASS$", lines[index])]
        if not rows:
            fail(f"{arguments.source} passes no latest clk register at {held}")
        lines[rows[0]] = lines[rows[0]][:-len("PASS")] + "MISS"
        met -= 1
        said = "the latest clk register MISS"
    else:
        start, end = spans.get("memory lead", (0, 0))
        rows = [index for index in range(start, end) if re.search(rf"\s{re.escape(held)}\s", lines[index])]
        if not rows:
            fail(f"{arguments.source} gives no memory lead at {held}")
        met -= sum(1 for index in rows if lines[index].endswith("PASS"))
        total -= len(rows)
        del lines[start:end]
        summary -= end - start
        said = "no memory lead"
    lines[summary] = re.sub(r"^\d+ of \d+", f"{met} of {total}", lines[summary])
    with open(arguments.target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    source_time = os.stat(arguments.source)
    os.utime(arguments.target, ns=(source_time.st_atime_ns, source_time.st_mtime_ns))
    print(f"spoil_checklist_inputs: wrote {arguments.target} with {said}, {met} of {total} targets met")


if arguments.spoil == "stale_pairing":
    stale_pairing()
else:
    spoil_targets()
