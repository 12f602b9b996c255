#!/usr/bin/env python3
# Bad input of the pad ring's deck check: the chip GDS with two faults
#
# Writes a copy of the chip GDS in which the first core supply pad gets
#   - a 6 x 6 array of TopVia1 squares of the kit's 0.42 um on a 0.6 um
#     pitch (0.18 um apart, against the 0.42 um that TV1.b asks) in the
#     middle of its bond pad, and
#   - a 40 x 40 um TopMetal1 square on the straps just outside the pad's core
#     edge, over the 30 um that Slt.c.TM1 allows without slits.
# scripts/check_pad_ring.py must fail on both (make pad-ring-deck-bad).

import sys

import klayout.db as kdb

TOP = "pipsissewa"
TOPVIA1 = (125, 0)
TOPMETAL1 = (126, 0)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pad_ring_gds.py CHIP.gds BAD.gds")
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.cell(TOP)
    if top is None:
        raise SystemExit(f"pad_ring_gds: {sys.argv[1]} has no cell {TOP}")
    pads = [inst.dbbox() for inst in top.each_inst() if inst.cell.name in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
    bondpads = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("bondpad_")]
    if not pads:
        raise SystemExit("pad_ring_gds: no core supply pad")
    pad = pads[0]
    bondpad = [b for b in bondpads if b.overlaps(pad.enlarged(1.0, 1.0)) or b.touches(pad)][0]

    vias = top.shapes(layout.layer(*TOPVIA1))
    centre = bondpad.center()
    for row in range(6):
        for column in range(6):
            x = centre.x + (column - 3) * 0.6
            y = centre.y + (row - 3) * 0.6
            vias.insert(kdb.DBox(x, y, x + 0.42, y + 0.42))

    # The pad's core edge is the side away from its bond pad
    if bondpad.top <= pad.bottom:
        square = kdb.DBox(pad.center().x - 20, pad.top, pad.center().x + 20, pad.top + 40)
    elif bondpad.bottom >= pad.top:
        square = kdb.DBox(pad.center().x - 20, pad.bottom - 40, pad.center().x + 20, pad.bottom)
    elif bondpad.right <= pad.left:
        square = kdb.DBox(pad.right, pad.center().y - 20, pad.right + 40, pad.center().y + 20)
    else:
        square = kdb.DBox(pad.left - 40, pad.center().y - 20, pad.left, pad.center().y + 20)
    top.shapes(layout.layer(*TOPMETAL1)).insert(square)
    layout.write(sys.argv[2])
    print(f"pad_ring_gds: TopVia1 array at ({centre.x:.2f}, {centre.y:.2f}), TopMetal1 square {square}")


if __name__ == "__main__":
    main()
