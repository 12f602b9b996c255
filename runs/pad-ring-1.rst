pad-ring-1: the grid's straps and vias at the core supply pads, before and after the repair
============================================================================================

The chip GDS of release 7.0 (commit 7574a7f) breaks TV1.a, TV1.b, TV2.a,
TV2.b, Slt.c.TM1 and Slt.c.TM2 of the kit's rules at the core supply pads,
and the sign-off's deck run does not show it: it takes the kit's pads as
black boxes, and on a design of over 10,000 cells it leaves the kit's
extra rules (sg13g2_maximal.drc, where the Slt rules are) out.

Cause
-----

Read off the pdn stage's database at 7574a7f's grid (standard part):

- The grid's feed connections (Metal5 to TopMetal1, TopMetal1 to
  TopMetal2) join every supply shape that they find, the pins of the pads
  and bond pads too. They laid 81 TopVia1 and TopVia2 arrays inside the
  pad ring's cells, among them a 70 x 70 um array of each kind over each
  supply bond pad, and arrays over the pads' own supply pins. These cells
  draw their own vias, and where the arrays met the cells' cuts they broke
  the cuts' width and space.
- Each pad fed the core ring through one strap 40 um wide on TopMetal1 or
  TopMetal2, over the 30 um that Slt.c allows without slits.

Repair (commit 35ca6bb)
-----------------------

- The grid takes out every via that overlaps a pad, corner, filler or bond
  pad: 81 on each part. The straps meet the pads' supply tabs on the tabs'
  own layers, so no via inside a pad is needed, and the power grid check
  at the end of the stage finds every supply pin joined to the pads.
- Each pad feeds the ring through two straps of 18 um, 4 um apart at
  35ca6bb and 6 um apart from 97c47e3 (below).

Check (commit 1face7d)
----------------------

``make pad-ring-deck`` (scripts/check_pad_ring.py) runs the kit's main
deck and its extra rules on six windows around the ten core supply pads,
from the bond pads to 30 um past the core edge, and on the same windows of
the kit's cells alone. A marker within 1.5 um of a window's edge, or one
that the kit's cells alone also give under the same rule, is not counted.

On the pdn stage's GDS of 7574a7f's grid (the grid stage's DEF streamed
with the cells' layouts, no fill; standard part), the check failed::

    check_pad_ring: 6 windows; 11470 markers at a window's edge and 1767 the kit's own, not counted
    check_pad_ring: marker Pad.gR: 1050, at (3040.615, 1633.320); ...
    check_pad_ring: marker Pad.kR: 9890, at (3078.920, 1721.360); ...
    check_pad_ring: marker Slt.c.TM1: 8, at (1020.000, 452.240); (930.000, 469.740); (2595.580, 1690.000)
    check_pad_ring: marker Slt.c.TM2: 5, at (930.000, 304.250); (2597.330, 1600.000); (316.750, 1830.000)
    check_pad_ring: marker TV1.a: 30632, at (2897.150, 1633.090); ...
    check_pad_ring: marker TV1.b: 52984, at (3059.830, 1721.610); ...
    check_pad_ring: marker TV2.a: 3820, at (3061.467, 1719.380); ...
    check_pad_ring: marker TV2.b: 8260, at (3078.295, 1719.380); ...
    check_pad_ring: FAIL: 106649 markers of 8 rules in the windows

That run used the check before its report paths were made absolute, with
an absolute work folder; the windows and counting are the same.

Layouts with the straps 4 um apart (35ca6bb)
--------------------------------------------

Both parts were laid out at 35ca6bb in this machine's build folder by
``make layout FLOW_THREADS=6`` (standard part, 15 minutes from synthesis
to the sign-off database) and ``make layout LEVEL=pipsissewa_lf
FLOW_THREADS=6`` (21 minutes), side by side:

=============================  =======================  =======================
Item                           Standard part            Large-field part
=============================  =======================  =======================
ECO, routed                    +0.377 / +0.153 ns       +0.297 / +0.138 ns
ECO, after the hold unpadding  +0.381 / +0.108 ns       not taken
Hold buffers taken out         7,529 of 10,099          none
ECO limit report               only the output pads'    only the output pads'
                               load                     load
Final DEF MD5                  842cc933...              f05160da...
``make pad-ring-deck``         PASS (12,257 markers at  PASS (11,684 at an edge,
                               an edge, 1,767 the       1,695 the kit's own)
                               kit's own)
=============================  =======================  =======================

``make pad-ring-deck`` ran with ``MASK_CHECK_THREADS=8`` at 1face7d on each
part's final GDS (and again at 97c47e3, below) and printed ``check_pad_ring: PASS, no marker of the
kit's main deck or extra rules in the windows``.

``make pad-ring-deck-bad`` at 1face7d, on the standard part's final GDS
with a TopVia1 array of 0.18 um spaces in a supply bond pad and a 40 um
TopMetal1 square on that pad's straps, failed as it should::

    check_pad_ring: marker Slt.c.TM1: 1, at (2840.000, 1600.000)
    check_pad_ring: marker TM1Fil.c: 19, at (2848.500, 1621.000); ...
    check_pad_ring: marker TV1.a: 3, at (3074.910, 1599.910); ...
    check_pad_ring: marker TV1.b: 180, at (3074.910, 1598.410); ...
    check_pad_ring: FAIL: 203 markers of 4 rules in the windows
    pad-ring-deck-bad: the check failed on both faults as it should

``make check-floorplan`` with ``CHECK_DESIGN`` set to the standard
part's final DEF then failed on the plan's TopMetal2 spacing: the two
straps of the west and east VDD pads, 18 um wide and 4 um apart, run side
by side for 70 and 602 um, against 5 um for wide TopMetal2 wires that run
side by side for over 50 um::

    too close: TopMetal2 (2296.16 1580.0) (2898.5 1598.0) and (2296.16 1602.0) (2898.5 1620.0)
    too close: TopMetal2 (281.5 1810.0) (352.0 1828.0) and (281.5 1832.0) (352.0 1850.0)
    wide TopMetal2 pairs too close 2 of 57 wires  MISS

The kit's TM2.bR, which ran in the main deck, did not mark them, since the
two straps join through the pad's tab and the ring into one shape.

``signoff run signoff/pipsissewa.toml`` (run signoff-23) had started on
this layout of the standard part at 1face7d's files. It was stopped after
31 minutes, once the gap had to change, to free the cores for the next
layouts and CI; no verdict was given and no row was written. The groups
that had ended had all passed::

    PASS  placement    3 of 3 items passed, 864 s
    PASS  antenna      1 of 1 items passed, 954 s
    PASS  grid         11 of 11 items passed, 1307 s
    PASS  electrical   28 of 28 items passed, 1341 s
    PASS  slack        45 of 45 items passed, 1341 s
    PASS  lvs          26 of 26 items passed, 1704 s
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  routing      6 of 6 items passed, 1843 s

and lock, design, size, structure, crossings, parasitics, corners,
clocks, constrained, exceptions, sdc, equiv, coverage, bench and macros.
The groups still running gave nothing (the run folder held logs of power,
gatesim and mutants).

Layouts with the straps 6 um apart (97c47e3)
--------------------------------------------

Both parts were laid out again at 97c47e3 in a fresh clone of it, by
``make layout FLOW_THREADS=5`` (standard part, 22 minutes from synthesis
to the sign-off database) and ``make layout LEVEL=pipsissewa_lf
FLOW_THREADS=5`` (30 minutes), side by side, beside CI:

=============================  =======================  =======================
Item                           Standard part            Large-field part
=============================  =======================  =======================
ECO, routed                    +0.377 / +0.153 ns       +0.297 / +0.138 ns
ECO, after the hold unpadding  +0.381 / +0.108 ns       not taken
Hold buffers taken out         7,529 of 10,099          none
ECO limit report               only the output pads'    only the output pads'
                               load                     load
Final DEF MD5                  836b0474...              7c43ec9b...
``make check-floorplan`` on    pass; wide TopMetal2     pass; 0 of 59 wires
the final DEF                  pairs too close 0 of 57
``make pad-ring-deck``         PASS (12,257 markers at  PASS (11,684 at an edge,
                               an edge, 1,767 the       1,695 the kit's own)
                               kit's own)
=============================  =======================  =======================

The ECO figures are those of the layouts at 35ca6bb: the gap moves only
the straps in the pad ring, outside the core.

A run of the sign-off's drc and lvs groups alone (``signoff run
signoff/pipsissewa.toml --only drc,lvs``) on the standard part's layout
was stopped before it ended, when this session's time ran out, and gave
nothing.

No whole sign-off and none of the other own steps of ``make signoff`` ran
on these layouts, for want of time in this session.

Weaknesses
----------

- Only the windows around the core supply pads are checked, where the
  grid meets the pads. The I/O supply and signal pads carry no strap of the
  grid; the rest of the die is left to the sign-off's deck run, which
  leaves the extra rules out.
- A marker within 1.5 um of a window's edge is not counted. The windows
  reach 20 um beside each pad and 30 um past the core edge, so the straps'
  ends at the pads and at the ring lie well inside them, but the ring's
  wires and the grid's vias on it are cut at the windows' sides.
- A marker that the kit's cells alone give under the same rule at an
  overlapping place is counted as the kit's own, even where the chip's
  shapes would also give it there.
