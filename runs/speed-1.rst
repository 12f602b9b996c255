speed-1: release 2.0's database timed at 7.5 ns
================================================

Release 2.0's sign-off database (signoff-12) was timed with the functional
constraints of release 3.0 (clk at 7.5 ns, dac_clk at 15 ns, every bound
at 7.5 ns) and signoff-12's slow-corner parasitics, with 5% OCV and 0.25 ns
of setup uncertainty. ``scripts/path_classes.tcl`` wrote the worst path to
each endpoint under a slack, in 14 s, and ``scripts/path_classes.py``
sorted them. With the failing endpoints alone (``SLACK_MAX`` 0)::

    path_classes: .../signoff.odb with constraints/func.sdc, worst slack -0.155 ns, TNS -2.036 ns
    path_classes: 36 endpoints under +0.000 ns at clk 7.5 ns, slow corner
    SRAM read paths                                                     30   -0.154    -1.955
    ordering loop: minimum tree, winner select and slot update           6   -0.022    -0.081

With every endpoint under +1.5 ns, the worst path of each class::

    port paths                                                          23   +0.278
    clock-gate enables                                                 173   +0.112
    SRAM read paths                                                    294   -0.154
    SRAM address, data and enable inputs                                16   +0.652
    ordering loop: position broadcast and distance units               256   +0.075
    ordering loop: minimum tree, winner select and slot update         842   -0.022
    ordering engine, other                                               6   +0.655
    corrector multipliers and sums                                     139   +0.252
    other units                                                         98   +0.043

The two worst paths::

    from core.queue.shot_ram_2.memory/A_DOUT[55]
    to   core.queue.capture_word[2][55]$_DFF_P_/D
    slack -0.154 ns, 4 stages, logic depth 2
    data path 7.118 ns: cells 7.089 ns (100%), wires 0.029 ns (0%)

    from core.ordering.slot_distance[4][1]$_DFFE_PP_/Q
    to   core.ordering.slot_word[14][41]$_DFFE_PP_/D
    slack -0.022 ns, 34 stages, logic depth 27
    data path 6.849 ns: cells 6.799 ns (99%), wires 0.050 ns (1%)

``shot_ram_2``'s clock pin has its edge at 1.754 ns, 0.05 ns after its
capture register's (1.704 ns), and the memory's clock-to-output is about
6.8 ns with the derate.

From the same session at 7.5 ns: DAC port setup +2.036 ns and hold
+2.424 ns at the pins, host inputs +0.811 ns, host_ready +1.281 ns,
spi_sclk to clk +2.584 ns and clk to spi_sclk +5.443 ns.

The first pass of this analysis read the kit's cell Liberty, which the
layout flow reads, and not the flow platform's copy, which the sign-off
reads. It gave -0.246 ns and 178 failing endpoints in every logic class
(cycle A -0.236 ns, cycle B -0.246 ns, gate enables -0.134 ns, SRAM reads
-0.189 ns, corrector -0.046 ns, other units -0.213 ns). The script now
reads the sign-off's Liberty, and on release 3.0's database (signoff-15)
it gives the sign-off's worst slack, +0.311 ns. The first figures stand as
the flow's own view of release 2.0, which the measures of the plan's
section Speed grade of release 3.0 were first weighed on; none of them
changes with the corrected figures.
