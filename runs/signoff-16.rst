signoff-16: the standard part's layout of release 6.0 signed off with --record
===============================================================================

The standard part's flow of release 6.0 was run in a fresh clone of commit
8542830 (``make layout LEVEL=pipsissewa FLOW_THREADS=8``), and its layout
was signed off on its own with ``signoff run signoff/pipsissewa.toml
--record -j 8``, since a release run compares its figures with the record
and may not write it. The run wrote the part's rows of runs/signoff.csv
(commit a3c61b4)::

    PASS  slack        45 of 45 items passed, 1390 s
    PASS  power        5 of 5 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=62.11 period_ns=7.5 setup_slack_ns=0.23431 hold_slack_ns=0.16693 ...
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier layout of commit 8e776bf signed off in the same way read setup
+0.040 ns, on spi_mosi, whose input buffer the repair had left at
sg13g2_buf_1 while the ECO read +0.106 ns on its own extraction. The ECO now
repairs setup wherever it lacks 0.2 ns (commit 8542830), which sized that
path up and gave the +0.234 ns above; the clock tree is the same in both.

``make clock-tree-report`` on this database, against release 3.0::

    clk register skew      0.420  0.359  <= 0.200   MISS, pending
    latest clk register    2.222  2.101  <= 2.222   PASS
    24 of 25 targets met at slow_1p08V_125C

The clock trees take 9.60 mW of the 62.11 mW (release 3.0: 9.60 of
61.88 mW), by ``scripts/power_breakdown.py`` on the run. The final DEF
holds 8,921 hold repair cells of 69,201 um2 (release 3.0: 8,669 and
67,704 um2), by ``scripts/count_hold_cells.tcl``.
