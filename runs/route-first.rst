route: first passes to the chip GDS
===================================

These runs took the stitched placement through the clock trees, routing and
finishing to a merged GDS. Figures marked "sign-off" come from the sign-off
command's own extraction and timing, one corner at a time; the others are
the flow's own estimates.

Run route-a built the trees with a 150 um buffer spacing. The clk tree came
out 44 levels deep with 5.1 to 5.9 ns of latency, and repair after the tree
left -2.21 ns. The run was stopped there. Run route-b let the tree builder
space buffers itself and aimed at a 0.2 ns slew: 9 levels, 1.9 to 2.8 ns of
latency and 589 buffers, with +0.52 ns setup and +0.10 ns hold estimated.

Run route-c was the first full route. The sign-off gave +0.637 ns setup and
+0.054 ns hold, but two checks failed::

    clocks: spare flops on leaf nets, clock-pin slew 199 ps
    routing: 72 ports on TopMetal2, above the locked top layer Metal5

The spare groups had been placed after the tree, so their flops hung on
leaf nets that the tree builder had not sized for them. They now go in
before the tree, which clusters them with the rest. The 72 signal ports
sat on their bond pads' TopMetal2, and the routing check counts ports; they
now lie on Metal5. Run route-d passed clocks and routing, with +0.741 ns
setup and +0.033 ns hold.

Run route-e takes the scan-stitched placement. Global route has no real
overflow (977 tracks over the adjusted capacity on 301 gcell edges), and
detailed routing ends with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-c
     - route-d
     - route-e
   * - Setup slack, sign-off (ns)
     - +0.637
     - +0.741
     - +0.803
   * - Hold slack, sign-off (ns)
     - +0.054
     - +0.033
     - +0.055
   * - Router violations
     - not kept
     - 0
     - 0
   * - Clock and routing checks
     - fail
     - pass
     - pass
   * - Cells, cell area
     - not kept
     - not kept
     - 40,146, 567,985 um2

The flow's own checks on route-e: decap 4.40% of cell area, 820 spare cells
(2.04%) in 79 groups with no point of the cell area farther than 135.7 um
from one, and fill density met once the tiles were made denser and fill was
added over the memories on Metal5, TopMetal1 and TopMetal2 (it first
missed 9 density rules). The electrical check then failed only on the 44
output pads' outside pins, which drive the 10 pF board load; the sign-off
configuration now lists them. DRC, LVS, power and IR drop were not run in
these passes.
