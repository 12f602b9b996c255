signoff-lf-7: the large-field part's layout of release 6.0 signed off with --record
====================================================================================

The large-field part's flow of release 6.0 was run in a fresh clone of
commit 8e776bf (``make layout LEVEL=pipsissewa_lf FLOW_THREADS=8``), and its
layout was signed off on its own with ``signoff run
signoff/pipsissewa_lf.toml --record -j 8``. Commit 8542830, the flow of the
release, changes the ECO's setup repair only, which does not act on this
part: its ECO reads +0.417 ns and +0.130 ns, so it makes no round, and the
layout is the same. The run wrote the part's rows of runs/signoff.csv
(commit a3c61b4)::

    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=65.748 period_ns=7.5 setup_slack_ns=0.42622 hold_slack_ns=0.11422 ...
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make clock-tree-report`` on this database, against release 5.0::

    clk register skew      0.318  0.317  <= 0.200   MISS, pending
    latest clk register    2.211  2.188  <= 2.211   PASS
    24 of 25 targets met at slow_1p08V_125C

On the flow's own extraction the same tree reads 0.282 ns. The sign-off's
extraction adds 0.117 ns at the median register and 0.175 ns at the latest,
the registers of ``clockgate$_469`` under pipeline_gate, whose gate drives
them directly (2.013 against 2.188 ns); per register the two agree at a
correlation of 0.974. The balance, judged on the flow's extraction, thus
gains 0.035 ns that the sign-off does not bear out.

The clock trees take 10.73 mW of the 65.75 mW (release 5.0: 10.60 of
65.70 mW). The final DEF holds 9,947 hold repair cells of 76,154 um2
(release 5.0: 10,014 and 76,677 um2). The thinnest hold, +0.114 ns at the
fast corner, is 0.015 ns above release 5.0's.

The ten worst hold paths at the fast corner on the sign-off parasitics
(``make hold-paths``) are, as in release 5.0, mostly from
``core.decomposer.word_register`` through inferred gates (launch clock at
0.72 to 0.78 ns) into the banks' ``A_DIN`` on their own branches (0.91 to
0.96 ns)::

    1 +0.114 | word_register[18]/Q | shot_ram_0 A_DIN[18] | clk 0.716 | clk 0.910 | gated to ungated | 3 hold cells
    2 +0.140 | word_register[18]/Q | shot_ram_1 A_DIN[18] | clk 0.716 | clk 0.957 | gated to ungated | 2 hold cells
    7 +0.175 | dac_port.reset_clocking/Q | dac_port.dac_clk/SCD | clk 1.573 | clk 1.738 | both ungated | 0 hold cells

Against release 5.0 the launch clocks come earlier (0.77 to 0.81 ns there)
and the banks later (0.81 to 0.92 ns there), which takes hold margin away;
the hold repair put it back, and the worst path lies 0.015 ns above
release 5.0's.
