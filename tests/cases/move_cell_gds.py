#!/usr/bin/env python3
# Moved-cell bad input

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one standard cell moved")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the cell to move")
    parser.add_argument("--dx", type=float, default=2.4, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.top_cells()[0]

    # Take the lowest, then leftmost, placement of the master
    master = layout.cell(args.cell)
    if master is None:
        sys.exit(f"move_cell_gds: {args.input} has no cell {args.cell}")
    placed = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not placed:
        sys.exit(f"move_cell_gds: {args.cell} is not placed in {top.name}")
    instance = min(placed, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans.disp

    # Move it and write the copy
    instance.transform(kdb.DTrans(args.dx, args.dy))
    layout.write(args.output)
    after = instance.dcplx_trans.disp
    print(f"move_cell_gds: moved {args.cell} {instance.property(1)} from ({before.x:.2f}, {before.y:.2f}) "
          f"to ({after.x:.2f}, {after.y:.2f}), wrote {args.output}")


if __name__ == "__main__":
    main()
