#!/usr/bin/env python3
# Placed netlist for the equivalence check

import re
import sys

PHYSICAL = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\w+|sg13g2_fill_\w+|sg13g2_decap_\w+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\w+$")
INFERRED_GATE = re.compile(r"^\\?clockgate\$")
SCAN_ENABLE = re.compile(r"\.SCE\(([^()]*)\)")
OUTPUT_PAD = re.compile(r"^sg13g2_IOPadOut\w+$")
PAD_INPUT = re.compile(r"\.c2p\(([^()]*)\)")


def prepare(text):
    kept = []
    statement = []
    master = None
    removed = 0
    held = 0
    gates = 0
    unchained = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        scan_pad = len(words) >= 2 and OUTPUT_PAD.match(words[0]) and "pad_scan_out" in words[1]
        inferred_gate = len(words) >= 2 and CLOCK_GATE.match(words[0]) and INFERRED_GATE.match(words[1])
        if master is None and len(words) >= 2 and (PHYSICAL.match(words[0]) or SCAN_FLOP.match(words[0])
                                                   or scan_pad or inferred_gate):
            master = words[0]
            statement = []
        if master is None:
            kept.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue

        # Drop physical cells, and hold each scan flop and each clock gate
        # that synthesis added in functional mode
        # The scan enable reaches them from its pad, which the check compares
        # as a box, so its constant would not reach them. Synthesis tied the
        # gates' test pins low, and the reference has no such gates.
        if PHYSICAL.match(master):
            removed += 1
        elif OUTPUT_PAD.match(master):
            # Take the chain off the scan_out pad, as the reference has no chain
            body, count = PAD_INPUT.subn(".c2p(1'b0)", "".join(statement))
            if count != 1:
                sys.exit("prepare_equivalence: the scan_out pad without one c2p pin")
            kept.append(body)
            unchained += 1
        else:
            body, count = SCAN_ENABLE.subn(".SCE(1'b0)", "".join(statement))
            if count != 1:
                sys.exit(f"prepare_equivalence: a {master} without one SCE pin")
            kept.append(body)
            if CLOCK_GATE.match(master):
                gates += 1
            else:
                held += 1
        master = None
    if unchained != 1:
        sys.exit(f"prepare_equivalence: found {unchained} scan_out pads, not one")
    return "".join(kept), removed, held, gates


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text, removed, held, gates = prepare(handle.read())
    with open(target, "w") as handle:
        handle.write(text)
    print(f"prepare_equivalence: {removed} physical cells removed, {held} scan flops and {gates} inferred clock gates"
          " held in functional mode")
    if removed == 0 or held == 0:
        sys.exit("prepare_equivalence: a placed chip has physical cells and scan flops, and this one has none")


if __name__ == "__main__":
    main()
