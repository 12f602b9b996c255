signoff-12: release 2.0 signed off
==================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 6fb8523
("Say in the pin list whether metal fill covers the notch, not how many
squares"), next to the locked limits, took 57 minutes on 8 threads and ended
with ``signoff: every step passed``. Its layout is that of signoff-11: the
final DEFs of the two runs have the same hash, since no input of the flow
changed between their commits.

The sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  bench        17 of 17 items passed, 384 s
    PASS  slack        45 of 45 items passed, 429 s
    PASS  power        5 of 5 items passed, 683 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  lvs          26 of 26 items passed, 955 s
    PASS  drc          3 of 3 items passed, 977 s
    figures: ... power_mw=56.284 ... setup_slack_ns=0.61713 hold_slack_ns=0.13265 ...
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The steps after it::

    scan_shift: 7242 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
    final utilization            53.3%, target 52%
    dropped-timing: PASS
    check_macro_power: PASS
    grid-basis: PASS  ir  2 of 2 items passed, 421 s
    decap share                  4.40%, at least 4.0%
    free spares (spare_*)        820, 1.93% of instances, at least 1.5%
    farthest point               135.7 um at (360.0 629.4), at most 150 um
    worst drop (VDD)             6.19 mV at 1.25x (0.52%), at most 24.0 mV
    worst drop (VSS)             10.00 mV at 1.25x (0.83%), at most 24.0 mV
    worst current density        36.2% of the LEF limit (TopVia1, VSS)
    setup margin                 3.594 ns at dac_valid (slow corner)
    hold margin                  2.782 ns at dac_x[12] (slow corner)
    fill timing                  +0.560 ns setup, +0.148 ns hold with fill
    check_pin_list: PASS
    own-checks: PASS
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.9, 84.9% of the limit of 200 without a diode
    signoff: every step passed

Power over fields 2 and 3 of the workload, by group, with the memories at
their access rates (``python3 scripts/power_breakdown.py``)::

    Group       Instances  Power (mW)  Share     signoff-8 (1.1)
    SRAM        8          9.936       17.7%     18.695
    Core logic  158524     19.206      34.1%     28.650
    Clock tree  1159       9.907       17.6%     7.975
    Pads        262        17.235      30.6%     17.010
    Total       159953     56.284      100.0%    72.330

By unit, release 1.1 (run signoff-8)::

    Unit                 Part                         Instances  Power (mW)  Share
    Host receiver                                     3955       3.491       4.8%
                         FIFO SRAM                    1          1.189       1.6%
                         logic and registers          3954       2.303       3.2%
    Decomposer                                        3414       1.588       2.2%
    Shot queue                                        3007       10.441      14.4%
                         four SRAMs                   4          8.746       12.1%
                         logic and registers          3003       1.694       2.3%
    Ordering window                                   17499      9.365       12.9%
                         slot registers               1104       5.163       7.1%
                         distance units               6328       0.513       0.7%
                         minimum tree                 4934       0.544       0.8%
                         rest                         5133       3.145       4.3%
    Corrector                                         9438       18.993      26.3%
                         coefficient reads            855        8.811       12.2%
                         multipliers                  5130       3.344       4.6%
                         pipeline registers and rest  3453       6.838       9.5%
    Output port                                       2472       1.423       2.0%
    SPI registers                                     3157       1.570       2.2%
    Resets                                            103        0.047       0.1%
    Scan chain                                        669        0.025       0.0%
    Spare cells                                       809        0.398       0.5%
    Clock tree clk                                    625        7.526       10.4%
                         buffers                      623        7.513       10.4%
                         clock gates                  2          0.013       0.0%
    Clock tree host_clk                               34         0.386       0.5%
                         buffers                      33         0.380       0.5%
                         clock gates                  0          0.000       0.0%
    Clock tree spi_sclk                               6          0.000       0.0%
                         buffers                      5          0.000       0.0%
                         clock gates                  0          0.000       0.0%
    Clock tree dac_clk                                8          0.066       0.1%
                         buffers                      7          0.063       0.1%
                         clock gates                  0          0.000       0.0%
    Pads                                              262        17.010      23.5%
    Core fill                                         119957     0.002       0.0%
    Total                                             165415     72.330      100.0%

By unit, release 2.0 (this run)::

    Unit                 Part                         Instances  Power (mW)  Share
    Host receiver                                     3531       2.518       4.5%
                         FIFO SRAM                    1          1.189       2.1%
                         logic and registers          3530       1.329       2.4%
    Decomposer                                        3167       0.514       0.9%
    Shot queue                                        2732       10.096      17.9%
                         four SRAMs                   4          8.746       15.5%
                         logic and registers          2728       1.349       2.4%
    Ordering window                                   15940      5.388       9.6%
                         slot registers               1104       2.862       5.1%
                         distance units               6069       0.467       0.8%
                         minimum tree                 4786       0.465       0.8%
                         rest                         3981       1.593       2.8%
    Corrector                                         9384       9.073       16.1%
                         coefficient reads            737        0.001       0.0%
                         multipliers                  5230       3.413       6.1%
                         pipeline registers and rest  3417       5.659       10.1%
    Output port                                       1992       0.657       1.2%
    SPI registers                                     2873       0.435       0.8%
    Resets                                            111        0.045       0.1%
    Scan chain                                        753        0.009       0.0%
    Spare cells                                       820        0.404       0.7%
    Clock tree clk                                    1112       9.453       16.8%
                         buffers                      658        6.989       12.4%
                         clock gates                  454        2.464       4.4%
    Clock tree host_clk                               32         0.374       0.7%
                         buffers                      31         0.367       0.7%
                         clock gates                  0          0.000       0.0%
    Clock tree spi_sclk                               5          0.000       0.0%
                         buffers                      4          0.000       0.0%
                         clock gates                  0          0.000       0.0%
    Clock tree dac_clk                                11         0.082       0.1%
                         buffers                      10         0.080       0.1%
                         clock gates                  0          0.000       0.0%
    Pads                                              262        17.235      30.6%
    Core fill                                         117228     0.002       0.0%
    Total                                             159953     56.284      100.0%

``make check-macro-power`` held the configuration's added memory power to
this run: 1.62 mW for each shot queue bank, 0.99 mW for the FIFO and none
for the coefficient memories, whose three reads a field add 0.003 mW.
In the same clone, ``make handoff`` then wrote and checked all 16
hand-off views in 1.4 minutes, and scripts/tapeout_checklist.py wrote
doc/tapeout_checklist.rst from this run: 34 of 34 rows met. Run release-3
gives the release sign-off.

Afterwards, in the same clone and on the same database, ``make
own-checks-bad`` (6 minutes), ``make mask-checks-bad`` and ``make
check-macro-power-bad`` each showed every check failing on its bad input:
among them the antenna deck on two gates at 95.5% of the limit, and the
access power check on four wrong copies of the configuration, one of them
with release 1.1's 1.44 mW for the coefficient memories.
