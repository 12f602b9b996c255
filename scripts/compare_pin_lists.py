#!/usr/bin/env python3
# Pin lists of two parts

import argparse
import re
import sys

# Lines that the parts may differ in, by design
# The large-field part runs clk at 8.5 ns and has a core and notch of its
# own, and nothing else at its pins may differ from the standard part's.
CORE_CLOCK_PADS = re.compile(r"^\d+ +(South|East|North|West) +(clk|dac_clk) ")
CLOCK_TEXT = re.compile(r"(Clock(?: out)?), [0-9.]+ ns")
OUTLINE_ROWS = ("Core rectangle ", "Notch ")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fail where two pin lists differ in more than clock periods "
                                                 "and the core outline.")
    parser.add_argument("reference", help="the released part's pin list")
    parser.add_argument("candidate", help="the other part's pin list")
    return parser.parse_args()


def normalised(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        sys.exit(f"check_pin_lists: FAIL, cannot read {path}: {error}")
    kept = []
    set_aside = 0
    for line in lines:
        # Compare pads and budgets, not the board rules after them or the
        # table's widths, which a rule's wording moves
        if re.fullmatch(r"[= ]+", line):
            line = "table border"
        elif re.match(r"^\d+ +(South|East|North|West) ", line) and ". " in line:
            line = line[:line.index(". ")].rstrip()
        if line.startswith(OUTLINE_ROWS):
            set_aside += 1
            continue
        if CORE_CLOCK_PADS.match(line):
            plain = CLOCK_TEXT.sub(r"\1, PERIOD ns", line)
            set_aside += plain != line
            line = plain
        kept.append(line)
    return kept, set_aside


def main():
    arguments = parse_arguments()
    print(f"check_pin_lists: reading {arguments.reference} and {arguments.candidate}")
    reference, reference_aside = normalised(arguments.reference)
    candidate, candidate_aside = normalised(arguments.candidate)
    pads = sum(1 for line in reference if re.match(r"^\d+ +(South|East|North|West) ", line))
    if pads != 90:
        print(f"check_pin_lists: FAIL, {arguments.reference} lists {pads} pads, not 90")
        return 1
    if reference_aside != 4 or candidate_aside != 4:
        print(f"check_pin_lists: FAIL, {reference_aside} and {candidate_aside} lines set aside, not 4 each "
              "(two clock pads, the core rectangle and the notch)")
        return 1
    differences = [(number + 1, old, new) for number, (old, new) in enumerate(zip(reference, candidate))
                   if old != new]
    if len(reference) != len(candidate):
        differences.append((min(len(reference), len(candidate)) + 1, f"{len(reference)} lines",
                            f"{len(candidate)} lines"))
    for number, old, new in differences[:10]:
        print(f"  line {number}: {old.strip()}")
        print(f"  {' ' * len(str(number))}     now {new.strip()}")
    if differences:
        print(f"check_pin_lists: FAIL, {len(differences)} lines differ beyond the clock periods and the outline")
        return 1
    print(f"check_pin_lists: PASS, {pads} pads equal, the clock periods and the outline aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
