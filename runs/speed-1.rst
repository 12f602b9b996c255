speed-1: release 2.0's database timed at 7.5 ns
================================================

Release 2.0's sign-off database (signoff-12) was timed with the functional
constraints of release 3.0 (clk at 7.5 ns, dac_clk at 15 ns, every bound
at 7.5 ns) and signoff-12's slow-corner parasitics, with 5% OCV and 0.25 ns
of setup uncertainty. ``scripts/path_classes.tcl`` wrote the worst path to
each failing endpoint in 14 s on 8 threads, and ``scripts/path_classes.py
PATHS --period 7.5`` sorted them::

    path_classes: .../signoff.odb with constraints/func.sdc, worst slack -0.246 ns, TNS -13.170 ns
    path_classes: 178 failing endpoints at clk 7.5 ns, slow corner
    class                                                            count   WNS ns    TNS ns
    port paths                                                           0        -         -
    clock-domain crossings                                               0        -         -
    clock-gate enables                                                  11   -0.134    -0.565
    SRAM read paths                                                     38   -0.189    -2.922
    SRAM address, data and enable inputs                                 0        -         -
    ordering loop: position broadcast and distance units                61   -0.236    -5.395
    ordering loop: minimum tree, winner select and slot update          63   -0.246    -3.914
    ordering engine, other                                               0        -         -
    corrector multipliers and sums                                       2   -0.046    -0.056
    other units                                                          3   -0.213    -0.319

The worst paths of the two ordering classes::

    from core.ordering.issue_word[17]$_DFFE_PP_/Q
    to   core.ordering.slot_distance[14][15]$_DFFE_PP_/D
    slack -0.236 ns, 38 stages, logic depth 34
    data path 6.968 ns: cells 6.930 ns (99%), wires 0.038 ns (1%)

    from core.ordering.slot_distance[4][1]$_DFFE_PP_/Q
    to   core.ordering.slot_word[14][41]$_DFFE_PP_/D
    slack -0.246 ns, 34 stages, logic depth 27
    data path 7.038 ns: cells 6.984 ns (99%), wires 0.054 ns (1%)

Of cycle B's 63 endpoints, 44 are slot words, 18 the issue word and one a
slot segment; the 11 clock-gate enables come from the same comparisons.
The worst SRAM read runs from ``shot_ram_2``'s A_DOUT[54], which has its
clock edge at 1.754 ns, 0.05 ns after its capture register's (1.704 ns);
the memory's clock-to-output is 6.82 ns with the derate.

The classes that pass, from the same session: DAC port setup +2.036 ns and
hold +2.424 ns at the pins, host inputs +0.811 ns, host_ready +1.281 ns,
clk to host_clk +0.257 ns (rst_n to the host reset synchroniser through
the test modes' hold buffers, against the 7.5 ns bound), spi_sclk to clk
+2.584 ns, clk to spi_sclk +5.443 ns, coefficient reads +0.063 ns, and the
SRAM inputs +0.527 ns (``shot_ram_0``'s A_MEN from ``datapath_clear``),
with the coefficient memories' addresses at +0.599 ns.

The plan's section Speed grade of release 3.0 draws the measures from
these figures.
