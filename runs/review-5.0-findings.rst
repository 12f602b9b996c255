review-5.0-findings: the SPI bound under the fill, and the large-field hold margin
==================================================================================

Two findings of the review of release 5.0 were analysed on the released
sign-off databases, copied into build/review50: the large-field part's of
run signoff-lf-6 and the standard part's of run std-5.0, both built from a
clean clone of commit acb68b3. Their final DEFs carry the released hashes
(385867a9... and 096c1ce0...). No file of the flow was changed. Every layout
change below was made on a copy of the routed database, and its fill and
sign-off database were written again in build/review50.

SPI inputs under the metal fill
-------------------------------

spi_mosi and spi_cs_n are held to 5.35 ns from their pins to their
first synchroniser stages, clock latency left out. The fill timing check
extracts the database with its fill as grounded wires. It was run again
on both copies (func, slow and fast corners), and its extractions are
equal to the released ones line for line, the date aside:

.. list-table:: SPI bounds at the slow corner, own extraction
   :header-rows: 1

   * - Path
     - Large-field, no fill
     - Large-field, fill
     - Standard, no fill
     - Standard, fill
   * - spi_mosi
     - +0.427 ns
     - +0.174 ns
     - +0.311 ns
     - +0.246 ns
   * - spi_cs_n
     - +0.405 ns
     - +0.257 ns
     - +0.540 ns
     - +0.388 ns
   * - Worst of mode func
     - +0.405 ns (spi_cs_n)
     - +0.174 ns (spi_mosi)
     - +0.311 ns (spi_mosi)
     - +0.245 ns (a clk path)

The large-field part's 0.231 ns is spi_mosi's loss of 0.253 ns, less the
0.022 ns by which spi_mosi led spi_cs_n without the fill. The standard
part's 0.066 ns ends on the clk path from ``core.queue.capture_word[0][41]``
to ``core.ordering.slot_word[11][41]``, whose +0.245 ns with the fill lies
1 ps under spi_mosi's.

``scripts/spi_fill_review.py`` lists every net from each pad to its first
stage and the clk leaf of the stages. It measures each net's routed length
per layer, the runs of other nets on the same layer at most 0.1 um over
the least spacing (the next track), and the fill squares within 2 um on
the wire's layer and the layers above and below. It reads each net's
capacitance from both extractions. It then takes the nets' parasitics from
the extraction with the fill one net at a time in path order, so that the
steps add up to the path's whole change. The large-field part's spi_mosi::

    net                          driver                um  added fF  slack ns  step ns
    spi_mosi (max), without the fill                                      +0.427
      _00541_                    IOPadIn           1185.8    +31.75    +0.342   -0.084
      net1911                    inv_1              699.8    +11.07    +0.254   -0.088
      net1912                    inv_2              690.5    +20.20    +0.172   -0.082
      _16254_                    and2_1               4.6     +0.07    +0.172   -0.001
      ...
      net27357                   buf_2               11.4     +0.04    +0.166   -0.000
      clknet_leaf_64__00513_     buf_4              323.9    +13.27    +0.173   +0.008
      path and clk leaf together                                             -0.253

.. list-table:: Long nets of the SPI data paths, slow corner
   :header-rows: 1

   * - Net (driver)
     - Route
     - Neighbours at the least spacing
     - Fill within 2 um (same, below, above)
     - Capacitance without and with the fill
     - Slack taken
   * - Large-field spi_mosi, ``_00541_`` (pad)
     - 1,186 um: Metal3 739, Metal4 252, Metal5 196; 702 um of Metal3 at
       y 683 um, 20 um under the pin edge of ``shot_ram_3``
     - 1,074 um, the longest on Metal3 with net11018 (308 um), net2066
       (217 um), net2033 and net7847; 119.5 fF of coupling
     - 24, 387 and 296 squares (72, 2,067 and 2,040 um2)
     - 199.2 to 231.0 fF (+15.9%)
     - 0.084 ns
   * - Large-field spi_mosi, ``net1911`` (inv_1)
     - 700 um: Metal5 598, Metal4 101, over open core
     - none
     - 236, 226 and 113 (380, 498 and 1,353 um2)
     - 79.9 to 90.9 fF (+13.9%)
     - 0.088 ns
   * - Large-field spi_mosi, ``net1912`` (inv_2)
     - 690 um of Metal4 over open core
     - none
     - 258, 237 and 325 (314, 1,477 and 1,413 um2)
     - 71.2 to 91.4 fF (+28.4%)
     - 0.082 ns
   * - Large-field spi_cs_n, ``_00539_`` (pad)
     - 1,120 um: Metal5 951 over ``shot_ram_3``, Metal4 164
     - none
     - 229, 150 and 167 (349, 998 and 2,431 um2)
     - 90.1 to 106.7 fF (+18.4%)
     - 0.044 ns
   * - Large-field spi_cs_n, ``net1909`` (inv_1)
     - 597 um of Metal5 over open core
     - 7 um
     - 64, 275 and 54 (328, 755 and 1,134 um2)
     - 69.5 to 78.9 fF (+13.5%)
     - 0.066 ns
   * - Large-field spi_cs_n, ``net1910`` (inv_1)
     - 816 um: Metal4 786 over open core
     - 10 um
     - 296, 292 and 364 (1,088, 1,676 and 1,732 um2)
     - 85.5 to 92.8 fF (+8.5%)
     - 0.042 ns
   * - Standard spi_mosi, ``_00541_`` (pad)
     - 1,157 um: Metal4 1,013, most of it at x 321 um beside the pad ring
     - 114 um, 103 um of it with net7145
     - 20, 76 and 66 (100, 436 and 714 um2)
     - 128.0 to 130.2 fF (+1.7%)
     - 0.005 ns
   * - Standard spi_mosi, ``net1836`` (buf_2)
     - 958 um of Metal5, 15 um from ``shot_ram_2``
     - none
     - 187, 409 and 79 (643, 1,953 and 1,823 um2)
     - 113.1 to 130.9 fF (+15.7%)
     - 0.054 ns
   * - Standard spi_cs_n, ``_00539_`` (pad)
     - 1,039 um: Metal4 939 at x 352 um, between the pad ring and the core
     - 35 um
     - 254, 485 and 411 (1,222, 3,853 and 3,347 um2)
     - 113.4 to 149.8 fF (+32.0%)
     - 0.066 ns
   * - Standard spi_cs_n, ``net1835`` (buf_1)
     - 999 um of Metal5 over open core
     - 2 um
     - 307, 433 and 79 (395, 1,665 and 1,863 um2)
     - 113.2 to 128.2 fF (+13.2%)
     - 0.080 ns

Every other net of the data paths is a hold buffer's or a gate's short
wire (2 to 32 um). Together they take 0.006 ns of spi_mosi in each
part.

The large-field part loses more for three reasons:

- The route is longer and more of it is weakly driven. The first stages
  stand at x 1,852 um, 443 um further east than in the standard part, with
  the register unit in the wider core. spi_mosi crosses 2,576 um in three
  long nets, two of them driven by the repair's inv_1 and inv_2, against
  2,115 um in two nets with one buf_2. Each fF then costs more: 8.0 ps on
  ``net1911`` (inv_1) and 4.1 ps on ``net1912`` (inv_2), against 3.0 ps on
  the standard part's ``net1836`` (buf_2), the next stage's slower input
  included.
- The pad net runs 702 um on Metal3 through the channel under the pin edge
  of ``shot_ram_3``, beside other nets at the least spacing, and the fill
  on Metal2 and Metal4 over and under it adds 31.8 fF. The standard
  part's pad net runs beside the pad ring, where the pads' keep-out leaves
  little fill, and gains 2.2 fF.
- Both inverter nets cross open core, where fill stands beside, above and
  below them: +11.1 and +20.2 fF. The three long nets of spi_mosi gain
  63.0 fF in all, against 20.0 fF in the standard part.

The clock side takes nothing. The clk leaf of the three stages gains
13.3 fF in the large-field part (323.9 um), which slows its edge and lowers
the stages' setup time by 0.008 ns. The bound leaves clock latency out, so
the leaf's later edge does not count. spi_sclk's own path is bounded from
below (1.0 ns), and the fill on the spi_sclk tree adds +0.116 ns to it in
the large-field part and +0.080 ns in the standard part. The SPI path
report, run on the copy's final DEF with the sign-off parasitics, gives the
delays that the README quotes and no skew between the stages::

      corner            sclk_min  mosi_max  cs_n_max      skew mosi_lead cs_n_lead
      slow_1p08V_125C      2.889     4.624     4.648     0.000     3.264     3.240

Fix for release 6.0
~~~~~~~~~~~~~~~~~~~

Keep the metal fill 2 um away from the wires of the spi_mosi and spi_cs_n
data paths, on their own layers and the layers above and below. The
ECO stage lists the nets from its final routes, and the fill step reads
the list. In flow/eco.tcl, after the last ``detailed_route`` and before
``write_def``, add::

    # List the SPI input nets for the fill keep-out
    set keepout_nets {}
    foreach {port stage} {spi_mosi mosi spi_cs_n cs_n} {
        set path_end [lindex [find_timing_paths -from [get_ports $port] \
            -to [get_pins core.registers.${stage}_sync.first_stage*/D] -path_delay max] 0]
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}} {
                lappend keepout_nets [get_full_name $net]
            }
        }
    }
    set stream [open $layout_dir/fill_keepout.txt w]
    puts $stream [join [lsort -unique $keepout_nets] \n]
    close $stream

On the released routed database this lists 40 nets, the six long ones
among them. scripts/finish.py should then read the DEF with
``config.net_property_name = "net"``, collect the wires of the listed nets
on each metal layer (``shape.property("net")``), and add those of the
layer and of the layers above and below, sized by 2 um, to the layer's
keep-out beside ``drawn.sized(clearance)``. ``scripts/spi_fill_keepout.py``
does the same to a finished fill list. In flow/flow.mk,
``$(LAYOUT_DIR)/fill_keepout.txt`` joins FINISH_INPUTS and the outputs of
the ECO rule.

The keep-out was tried on copies with the released routes, whose released
fill lists it cleared. On the large-field part the worst setup
slack with the fill rises from +0.174 to +0.376 ns, and the fill's cost
falls from 0.231 to 0.029 ns. It takes 3,905 of 1,747,786 squares
(Metal1 8, Metal2 266, Metal3 745, Metal4 1,493, Metal5 1,218, TopMetal1
175). On the standard part spi_mosi rises from +0.246 to +0.299 ns with
the fill (2,781 squares), and the worst slack stays on its clk path
(+0.246 ns). Hold stays where it was in every mode of both parts.

Three other changes were tried on copies of the large-field part. A rule
with twice the least spacing on the six long nets, routed again, lifts
spi_mosi without the fill to +0.538 ns, since its pad net keeps no
neighbour at the least spacing and falls from 199.2 to 103.5 fF.
spi_cs_n's nets come out a little longer, with 14 more vias on
``net1910``, and spi_cs_n loses 0.021 ns. Without the
keep-out the rerouted nets lose more to the fill (spi_cs_n +0.140 ns).
Moving the first stages, their input cells and their clk leaf buffer into
the channel beside the pads (x 365 to 465 um, y 640 to 690 um) shortens
the routes, but the test modes then missed hold at the stages by up to
0.673 ns on the flow's own extraction, since spi_mosi and spi_cs_n enter
at 0 ns against clk there. The
ECO's hold repair added 66 buffers, which take back most of the gain (the
flow's own extraction gave the SPI bounds +0.67 ns before the repair and
+0.43 ns after it). The moved leaf buffer stands about 2.5 mm from its
parent, so shift and capture keep only +0.082 ns of hold with the fill. A
new tree would put a leaf beside the stages, which this test does not
show. The spacing rule and the move are not proposed for 6.0.

.. list-table:: Large-field copies at the slow corner (setup) and the fast corner (hold), own extraction
   :header-rows: 1

   * - Copy
     - spi_mosi, no fill / fill
     - spi_cs_n, no fill / fill
     - Worst setup with fill
     - Worst hold with fill (func; shift and capture)
     - Fill squares taken
   * - Released database (signoff-lf-6)
     - +0.427 / +0.174 ns
     - +0.405 / +0.257 ns
     - +0.174 ns
     - +0.126; +0.126 ns
     - none
   * - Keep-out of 2 um, released routes
     - +0.427 / +0.404 ns
     - +0.405 / +0.376 ns
     - +0.376 ns
     - +0.126; +0.126 ns
     - 3,905
   * - Twice the spacing, routed again, with the keep-out
     - +0.538 / +0.507 ns
     - +0.384 / +0.359 ns
     - +0.359 ns
     - +0.126; +0.126 ns
     - 4,234
   * - Twice the spacing, routed again, no keep-out
     - +0.538 / +0.257 ns
     - +0.384 / +0.140 ns
     - +0.140 ns
     - +0.126; +0.126 ns
     - 573
   * - First stages beside the pads, hold repaired
     - +0.584 / +0.552 ns
     - +0.479 / +0.431 ns
     - +0.431 ns
     - +0.177; +0.082 ns
     - 7,964

The router left no violation on the three copies that it routed, and its
antenna check found none.

Hold margin of the large-field part
-----------------------------------

``scripts/hold_paths.tcl`` times the sign-off database in mode func at the
fast corner with the sign-off's parasitics, as the fill timing check does,
and gives the 10 worst endpoints. It reports +0.099 ns, the sign-off's
figure. Arrivals are each register's clock pin, early at the launching one
and late at the capturing one:

.. list-table:: Worst hold paths, large-field part, func, fast corner
   :header-rows: 1

   * - Slack
     - Startpoint
     - Endpoint
     - Launch clk (ns)
     - Capture clk (ns)
     - Launch branch
     - Capture branch
   * - +0.099
     - ``core.decomposer.word_register[3]``
     - ``shot_ram_0`` A_DIN[3]
     - 0.774
     - 0.912
     - ``clockgate$_136``
     - ``memory_clock_branch_24``
   * - +0.139
     - ``word_register[15]``
     - ``shot_ram_0`` A_DIN[15]
     - 0.773
     - 0.912
     - ``clockgate$_138``
     - ``memory_clock_branch_24``
   * - +0.159
     - ``word_register[23]``
     - ``shot_ram_0`` A_DIN[23]
     - 0.777
     - 0.912
     - ``clockgate$_139``
     - ``memory_clock_branch_24``
   * - +0.159
     - ``word_register[3]``
     - ``shot_ram_3`` A_DIN[3]
     - 0.774
     - 0.805
     - ``clockgate$_136``
     - ``memory_clock_branch_48``
   * - +0.160
     - ``word_register[9]``
     - ``shot_ram_2`` A_DIN[9]
     - 0.777
     - 0.921
     - ``clockgate$_137``
     - ``memory_clock_branch_42``
   * - +0.164
     - ``word_register[36]``
     - ``shot_ram_2`` A_DIN[36]
     - 0.799
     - 0.921
     - ``clockgate$_142``
     - ``memory_clock_branch_42``
   * - +0.167
     - ``word_register[33]``
     - ``shot_ram_1`` A_DIN[33]
     - 0.813
     - 0.920
     - ``clockgate$_141``
     - ``memory_clock_branch_33``
   * - +0.173
     - ``word_register[9]``
     - ``shot_ram_1`` A_DIN[9]
     - 0.777
     - 0.920
     - ``clockgate$_137``
     - ``memory_clock_branch_33``
   * - +0.177
     - ``core.dac_port.reset_clocking``
     - ``core.dac_port.dac_clk`` SCD
     - 1.571
     - 1.737
     - ungated
     - ungated
   * - +0.177
     - ``core.corrector.term_p[13]``
     - ``core.corrector.term_p[14]`` SCD
     - 0.791
     - 0.874
     - ``pipeline_gate.latch_gate``
     - ``pipeline_gate.latch_gate``

All ten launch and capture in clk at the same edge. The ninth runs
between two falling-edge registers, so its arrivals count from the falling
edge at 3.75 ns.

Eight of the ten run from the decomposer's word register into the data
inputs of the 1024x64 banks, and each crosses from a gated branch to an
ungated one. The word register is clocked through clock gates that
synthesis inferred (sg13g2_slgcp_1). The banks' branches stand at the
registers' median in release 5.0, with no lead, so the banks capture 0.03
to 0.14 ns after the word register launches, and their hold time is 0.365
ns. The branches split high in the tree (``clkbuf_leaf_0__00513_``,
``clkbuf_3_0_0__00513_`` and ``clkbuf_leaf_1__00513_``), so 0.030 ns of
reconvergence pessimism comes back on the worst path. Its data path is the
register's output and four setup buffers (0.622 ns), with no hold buffer.
Hold repair worked to its margin of 0.1 ns on the flow's own parasitics.
The ECO stage found +0.118 ns on its extraction, and repairs only a
negative slack, so the sign-off's extraction leaves +0.099 ns. Eight bank inputs of the large-field part lie under
+0.175 ns. In the standard part the banks' branches lead by 0.7 ns, their
clock pins arrive at 0.51 to 0.59 ns (against 0.81 to 0.92 ns), and the
worst bank input keeps +0.246 ns. The standard part's ten worst hold
paths are the falling-edge dac_clk path (+0.175 ns), six data inputs of
the host FIFO in host_clk, two gated pairs from
``core.registers.commit_set`` to ``core.corrector.commit_address`` and one
path under the corrector's latch gate.

Hold repair cells as released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow runs ``repair_timing -hold`` in flow/cts.tcl, flow/repair_modes.tcl,
flow/route.tcl and flow/eco.tcl with no name of its own, so every cell that
hold repair inserts keeps the repair's default name, ``hold`` and a number.
``scripts/count_hold_cells.tcl`` counts the cells of that name in any DEF,
or in the layout tool's own database, by master, and sorts them by the pin
that each chain of hold cells ends at. It fails when no cell matches or when
the database cannot be read. The counts on the released final DEFs equal
the sum of the "Inserted N hold buffers" lines of the large-field part's
stage logs (2,624 in the clock tree stage, 7,127 in the joint repair of the
modes, 263 at global route, none in the ECO stage). The standard part's
logs sum to 8,676, 7 more than its final DEF holds.

.. list-table:: Hold repair cells of the released final DEFs
   :header-rows: 1

   * - Item
     - Standard part (std-5.0)
     - Large-field part (signoff-lf-6)
   * - sg13g2_buf_1
     - 6,441
     - 8,296
   * - sg13g2_buf_2
     - 2,091
     - 1,556
   * - sg13g2_buf_4
     - 137
     - 162
   * - Hold cells
     - 8,669, 19.7% of 43,899 standard cells
     - 10,014, 21.7% of 46,216 standard cells
   * - Area
     - 67,704.3 um2, 11.27% of 600,617 um2
     - 76,676.5 um2, 12.11% of 633,295 um2
   * - Chains ending at a scan input (SCD)
     - 3,041
     - 3,607
   * - Chains ending at a register's data input (D)
     - 1,132
     - 1,033
   * - Chains ending at a memory input
     - 1,417
     - 1,812
   * - Chains ending in other logic
     - 3,079
     - 3,562

The standard-cell counts and areas, fill and decap aside, equal the
sign-off's own figures (placed_cells and cell_area_um2). The count fails on
the placed design, which holds no hold cell yet, and on a database that is
not there::

    hold-cells-bad: build/review50/lf/place.def
    count_hold_cells: FAIL, no cell of build/review50/lf/place.def matches ^hold[0-9]+$
    hold-cells-bad: build/review50/lf/review/missing.def
    count_hold_cells: FAIL, cannot read build/review50/lf/review/missing.def: no layout at build/review50/lf/review/missing.def
    hold-cells-bad: every bad input failed as it should

Commands
--------

The targets are in scripts/review.mk, which the top Makefile does not yet
include, so each make call named it. Every call ran on at most 4 threads::

    make -f Makefile -f scripts/review.mk spi-fill-review LEVEL=pipsissewa_lf \
        REVIEW_LAYOUT=build/review50/lf REVIEW_DIR=build/review50/lf/review
    make -f Makefile -f scripts/review.mk spi-route-eco LEVEL=pipsissewa_lf \
        REVIEW_LAYOUT=build/review50/lf REVIEW_DIR=build/review50/lf/review \
        SPI_ROUTE_DIR=build/review50/lf/review/keepout \
        SPI_NETS="_00541_ net1911 net1912 _00539_ net1909 net1910"
    make ... spi-route-eco ... SPI_SPACING='*2'                  (with the keep-out)
    make ... spi-route-eco ... SPI_SPACING='*2' SPI_KEEPOUT=0    (without it)
    make -f Makefile -f scripts/review.mk spi-place-eco LEVEL=pipsissewa_lf \
        REVIEW_LAYOUT=build/review50/lf REVIEW_DIR=build/review50/lf/review SPI_BOX="365 640 465 690"
    make -f Makefile -f scripts/review.mk spi-route-eco LEVEL=pipsissewa \
        REVIEW_LAYOUT=build/review50/std REVIEW_DIR=build/review50/std/review \
        SPI_ROUTE_DIR=build/review50/std/review/keepout SPI_NETS="_00541_ net1836 _00539_ net1835"
    make -f Makefile -f scripts/review.mk hold-paths hold-cells hold-cells-bad LEVEL=pipsissewa_lf \
        REVIEW_LAYOUT=build/review50/lf REVIEW_SPEF_DIR=build/review50/lf/parasitics \
        REVIEW_DIR=build/review50/lf/review

The standard part's review, hold paths and counts ran with LEVEL=pipsissewa
on build/review50/std. The SPI path report ran as
``CHECK_DESIGN=build/review50/lf/final.def SPEF_DIR=build/review50/lf/parasitics``
with scripts/report_spi_paths.tcl in the layout tool.

Not checked
-----------

- The copies' fill was cleared from the released fill list and not drawn
  anew, so the room that a moved route left is not filled again. No GDS was
  written for them, and neither the kit's density rules, DRC, LVS nor the
  antenna deck ran on them. The keep-out takes at most 1,493 squares from
  one layer of the large-field part, along about 2.6 mm of wire per path.
  Its effect on the 800 um density windows is not measured.
- The copies were timed by the fill timing check alone, in every mode at
  the slow and fast corners. The typical corner, the sign-off and the
  SPI path report were not run on them.
- The first stages' move kept the released clock tree, so its hold figures
  do not show what a new tree beside the stages would give.
- The proposed lines of flow/eco.tcl were run on the released routed
  database, where they listed the nets. The changes to scripts/finish.py
  and flow/flow.mk were not made, and no layout was built with them.
- The 10 worst hold paths were listed in mode func only. The fill timing
  check gives the same +0.099 ns in shift and capture, and their paths were
  not listed.
- The counts of hold cells rest on the repair's default name. A hold cell
  renamed by a later step, or a buffer of another name inserted for hold,
  is not counted.
