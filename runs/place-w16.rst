place-w16: placement at 16 window entries
=========================================

At ``WINDOW_ENTRIES = 16`` synthesis gives 30,539 cells, 3,544 of them
registers, and 28,494 logic cells. That is 2,506 short of the planned
31,000, the nearest that the window's range allows. The core grew from
1883 x 1886 um to 1930 x 1932 um, and the die from 3180 x 2910 um to
3180 x 2920 um.

Run place-w16-a met setup but failed the floorplan check on TopMetal2
spacing::

    too close: TopMetal2 (345.0 2553.26) (1227.36 2559.26) and (345.0 2564.06) (1227.36 2574.06)
    wide TopMetal2 pairs too close 1 of 52 wires  MISS

A 6 um TopMetal2 strap at the core's top edge ran 4.8 um from the 10 um
ring wire for 880 um. The ring stood 5 um off the core, and a strap may
reach half its width past the core edge. The ring now stands 8 um off, so
the gap is at least 5 um for any strap position.

Run place-w16-b passes the floorplan check, with no wide TopMetal2 pair
closer than 5 um. The stage reruns moved the placement slightly.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-w16-a
     - place-w16-b
   * - WNS at slow, func (ns)
     - 0.00
     - -0.07
   * - TNS at slow, func (ns)
     - 0.00
     - -0.10
   * - WNS at slow, shift and capture (ns)
     - not run
     - 0.00
   * - Placed utilization of the L
     - 50.9%
     - 50.8%
   * - TopMetal2 pairs closer than 5 um
     - 1
     - 0

The worst path of place-w16-b is the second cycle of the ordering loop,
from ``slot_distance[6]`` through the all-pairs comparison and the winner's
multiplexer into ``issue_word`` (-0.07 ns). It is within the 5% of the
period that the placement stage allows (-0.43 ns). Timing repair comes
after the clock tree, in the first full layout pass.

The placed netlist, with scan flops and repair buffers, was proved equal to
the RTL.

Run place-w16-c repeats the flow after the host receiver's flush handshake
was made symmetric. Synthesis then gave 30,373 cells, 3,548 registers and
27,487 logic cells, about 1,000 fewer than before for a change of four
registers, which shows how far this synthesis moves between close inputs.
The worst path is again the ordering loop's second cycle, now from
``slot_distance[12]`` into ``issue_word`` at -0.12 ns (TNS -0.99 ns over 19
endpoints, all in that cycle). Placed utilization is 51.0%. Shift and
capture meet setup, and the placed netlist was proved equal to the RTL.
