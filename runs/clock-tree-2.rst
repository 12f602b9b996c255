clock-tree-2: what spreads the released clk trees, and the trials of release 6.0
================================================================================

Both parts' clk trees signed off far above the tree builder's aim of
0.15 ns: 0.420 ns on the standard part (release 3.0, signoff-15) and
0.318 ns on the large-field part (release 5.0, signoff-lf-6). Before any
setting changed, each released tree was broken down register by register
on its sign-off database, rebuilt from the release commit (std-5.0, whose
final DEF equals 3.0's, and signoff-lf-6), with the sign-off parasitics
at the slow corner. ``scripts/clock_breakdown.tcl`` walks the tree from the
clk pad and writes, for every rising clk register, its arrival, the cells
above it with their output arrivals, its clock gate and the buffers between
gate and register, its place on the L, and the sum of cell and wire delay
along its path::

    LEVEL=pipsissewa CHECK_DESIGN=.../build/layout/signoff.odb \
        SPEF_DIR=.../build/signoff/pipsissewa/parasitics OUTPUT=std_signoff_slow.csv \
        openroad -exit -no_init -threads 2 scripts/clock_breakdown.tcl

Cause
-----

The share of the arrivals' variance that each grouping explains:

=================================  =================  =================
Grouping                           Standard (3.0)     Large-field (5.0)
=================================  =================  =================
Clock gate kind                    7%                 16%
Buffers between gate and register  10%                8%
Place on the L                     12%                4%
Trunk branch (second level)        12%                0% (one branch)
Trunk branch (third level)         16%                0% (one branch)
Leaf net                           over 99%           over 99%
=================================  =================  =================

Registers on one leaf net arrive within 18 ps (12 ps) of each other, so the
spread lies between the 631 (702) leaf groups, and no coarser grouping
accounts for it. Along each path the wire delay sums to 0.17 to 0.31 ns and
spreads by 0.024 ns (one standard deviation; 0.023 on the large-field part),
while the cell delay spreads by 0.069 ns (0.054): the spread is made in
cell delay. The latest 3% of the standard part's registers lie 0.130 ns
after the median, 0.082 ns of it before their leaf buffer. Their fifth
stage below the pad takes 0.387 ns on average, against 0.228 ns over all
registers. Such a stage is a middle-level buffer with a heavy net, for
example clkbuf_leaf_11 (sg13g2_buf_4, six loads, 0.192 pF, slew 0.316 ns,
0.415 ns) where a sibling buffer takes 0.15 to 0.20 ns.

The plan's candidate causes, each against the breakdown:

- Buffers under a gate. Registers under one buffer below an inferred gate
  arrive earlier, not later: median 2.033 ns against 2.058 ns for those
  directly under a gate (2.072 against 2.082 ns on the large-field part).
- The RTL gates' trees. Their registers lie inside the spread at sign-off
  (window_clock_gate and its nested gates 1.943 to 2.131 ns,
  pipeline_gate's 1.832 to 2.082 ns), while both extremes lie in the main
  trunk (ungated 1.803 to 2.218 ns, under inferred gates 1.825 to 2.222 ns).
- The spare flops. The standard part's register skew is 0.420 ns with and
  without them; the large-field part's is 0.289 ns without them.
- West arm and notch. The place on the L explains 12% and 4%.

The skew is not spent on purpose either. The registers with the least setup
slack lie within 0.06 ns of the median arrival, and the late registers'
data slack is 1.34 ns at the median.

The tree builder already misses its own aim on its own estimate (0.327 ns
on the standard part, 0.260 ns on the large-field part), and that estimate
is not the sign-off's:

================================  ===================  ===================
Stage, register skew at slow      Standard (3.0)       Large-field (5.0)
================================  ===================  ===================
Tree stage, flow's estimate       0.327 (2.156-2.483)  0.260 (2.121-2.382)
Tree stage, extraction rules      0.405 (1.645-2.050)  0.348 (1.744-2.092)
Global route                      0.450 (1.788-2.238)  0.340 (1.901-2.241)
Routed, own extraction            0.419 (1.652-2.071)  0.335 (1.752-2.087)
Sign-off parasitics               0.420 (1.803-2.223)  0.318 (1.893-2.211)
================================  ===================  ===================

Memory leads against the median register, in the order coeff_ram_0 to 2,
shot_ram_0 to 3, host FIFO:

================================  ===================================  ====================================
Stage                             Standard (3.0)                       Large-field (5.0)
================================  ===================================  ====================================
Tree stage, flow's estimate       0.68 0.68 0.73 0.63 0.74 0.74 0.56   0.77 0.66 0.62 -0.18 -0.13 -0.14
                                  0.77                                 -0.03 0.58
Tree stage, extraction rules      0.71 0.71 0.74 0.71 0.73 0.91 0.68   0.95 0.76 0.77 -0.13 -0.15 -0.15
                                  0.93                                 0.11 0.77
Global route                      0.73 0.73 0.77 0.69 0.75 0.94 0.72   0.94 0.72 0.78 -0.11 -0.13 -0.12
                                  0.92                                 0.05 0.73
Sign-off parasitics               0.75 0.75 0.77 0.73 0.77 0.94 0.71   0.99 0.76 0.77 -0.16 -0.17 -0.15
                                  0.97                                 0.10 0.79
================================  ===================================  ====================================

Per register, the tree stage's deviation from the median agrees with the
sign-off's at a correlation of 0.906 (standard part) with the flow's
estimate, and 0.916 (standard) and 0.954 (large-field) once the layout
tool's estimates take the extraction rules; global route agrees at 0.957.
With the rules the tree stage gives the sign-off skew within 0.03 ns and
the memory leads within 0.04 ns, where the flow's estimate gave 0.09 ns
less skew and leads up to 0.21 ns off. The estimate the flow had used
takes clock wires as Metal4 and Metal5 while the routed clock wire lies
12% on Metal2, 12% on Metal3, 34% on Metal4 and 43% on Metal5 (standard
part; 11%, 14%, 33% and 43% on the large-field part).

Trials
------

Each trial was laid out from the released scan stage of its part (the same
netlist, floorplan and placement) through the timing ECO, on 8 threads, in a
scratch clone under /var/cache/pipsissewa/trials, and read with the same
breakdown on its own extraction of the routed database
(``eco_final.spef``), which gave the released trees within 0.02 ns of their
sign-off skew. The figures are register skew, latest register, the largest
rise of a synchroniser first stage and the largest memory lead change, each
against the release's own extraction.

=====  =============================================  ===============  ===============  =====================
Trial  Change                                         Standard         Large-field      C1 and leads
=====  =============================================  ===============  ===============  =====================
--     Release (own extraction)                       0.419, 2.071     0.335, 2.087     --
t1     Clock wire estimate by layer share; the        0.422            0.347            no change
       layout tool's own tree repair after the tree
       (its rounds on clk were undone)
t2     Slew aim 0.15 ns / no sg13g2_buf_4 / leaves    0.307 / 0.304 /  not run          947 / 501 / 602
       of 6 (tree stage, flow's estimate, against     0.300                             buffers; dropped
       0.327)
t6     Tree builder without timing / skew limit       0.288 / 0.215 /  not run          0.05 ns limit raised
       0.05 ns / 0.30 ns (tree stage, against 0.327)  0.330                             the earliest by 0.18 ns
t4     Sizing at the tree stage and on global         0.339, 1.998     0.294, 2.050     leads off by up to
       routes, memory branches moved on the global                                      0.17 ns
       routes (flow's estimate)
t11    Tree built on the extraction rules, sizing     0.652, 2.411     0.217, 2.177     first stages +0.21 ns,
       and moves, memory branches moved on global                                       latest later; moved
       routes                                                                           branches loaded the
                                                                                        trunk
t12    Tree built on the flow's estimate, the rules   0.285, 1.942     0.239, 1.994     met; leads off by up
       from then on, sizing and moves at the tree                                       to 0.15 ns
       stage, sizing on global routes
t13    t12 with each memory branch aimed at its       0.291, 1.958     0.226, 1.972     met; moves crossed
       released lead                                                                    clock gates (invalid)
t16    t13 with moves held under the same clock       0.299, 1.958     0.272, 2.026     met; FIFO lead -0.11 ns
       gates, and sizing on extracted wires
t17    t16 with the branch nearest each lead kept     0.299, 1.958     0.272, 2.037     met; leads within
                                                                                        0.06 ns
t18    t17 with the review's C6 to C8: steps kept     0.345, 1.999     0.262, 2.021     met; large-field
       only where they gain skew, repairs on the                                        coeff_ram_0 lead
       flow's own estimate, branch sizing within                                        +0.12 ns
       the slew limit
t19    t18 with sg13g2_buf_1 among the branch         0.345, 1.999     0.282, 2.033     same lead +0.13 ns
       buffers and 24 candidate nets
t20    t19 with 0.45 ns of branch slew at the tree    0.357, 1.992     0.282, 2.032     met; leads within
       stage and 0.55 ns on the extracted wires                                         0.07 ns
       (the flow of release 6.0)
=====  =============================================  ===============  ===============  =====================

Trial t13's moves put buffers and clock gates that hung under
window_clock_gate or pipeline_gate onto nets of the ungated trunk, which
would have taken their registers out of the RTL gate's control and out of
its scan domain. The flow now moves a cell only onto a net under exactly the
same clock gates; t16 and t17 are laid out so.

The review's C7 found that many steps of t17 eased the late tail without
gaining skew, at a cost in clock power, and C8 that the extraction rules in
the repair stages had dropped the buffer behind the forwarded dac_clk
register. From t18 on a step is kept only where it lowers the latest
register or the count of registers beyond the earliest plus the aim, and
the repairs run on the flow's own estimate; the standard part gave back
0.046 ns of skew for it. In t20 the standard part's latest register comes
0.079 ns earlier than the release's, the first stages move by -0.056 to
+0.027 ns and the memory leads by -0.02 to +0.07 ns. The large-field
part's latest comes 0.055 ns earlier, its first stages move by -0.101 to
+0.007 ns and its leads by -0.03 to +0.04 ns. The large-field coeff_ram_0
lands 0.1 ns early with any branch on the nets near it, and only a
sg13g2_buf_2 at 0.52 ns of slew, sized on the extracted wires, brings it
to its lead.

What is left of the skew is set by the earliest registers. Once the late
branches are in, the latest registers lie within 0.11 ns of the median,
while the earliest, on short branches of the trunk (core.registers,
dac_port and parts of queue, decomposer and ordering, and spare flops),
lie up to 0.25 ns before it. The review (C4) counted the registers that a
delay of at most 0.1 ns would bring within 0.20 ns of the latest; the
plan's rule keeps them where they are.
