signoff-15: release 3.0 signed off at 7.5 ns
============================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a clean clone of
commit f5dc81c ("Make the proof's folder before its log is written"), next
to the locked limits, took 70 minutes on 8 threads and ended with ``signoff:
every step passed``. Its final DEF has the hash of signoff-13's and
signoff-14's (6c623997...).

The sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed, 882 s
    PASS  drc          3 of 3 items passed, 1003 s
    figures: bench_shot_rate_msps=66.667 ... synth_cells=27914 ... power_mw=61.883 period_ns=7.5 setup_slack_ns=0.31069 hold_slack_ns=0.17536 ...
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The steps after it::

    scan_shift: 7242 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
    final utilization            53.4%, target 52%
    dropped-timing: PASS
    PASS  +test=workload   FIGURE shot_rate_msps 58.824        (bench-117, 8.5 ns)
    PASS  +test=startup    FIGURE close_to_word_min_ns 247.20 FIGURE close_to_word_max_ns 391.20
    check_macro_power: PASS
    grid-basis: PASS  ir  2 of 2 items passed
    grade-power: power_mw 54.759 at 8.5 ns, bound 61.5, PASS
    check_macro_power: PASS                                    (the 8.5 ns run's entries)
    grade-timing: func at 8.5 ns setup 0.311 ns (slow), hold 0.175 ns (worst corner), PASS
    test-mode-proof: PASS, every output equal with test_mode at 0
    test-mode-proof-bad: the proof failed on a select without the reset, as it should
    decap share                  4.40%, at least 4.0%
    free spares (spare_*)        820, 1.87% of instances, at least 1.5%
    farthest point               135.7 um at (360.0 629.4), at most 150 um
    worst drop (VDD)             7.01 mV at 1.25x (0.58%), at most 24.0 mV
    worst drop (VSS)             11.06 mV at 1.25x (0.92%), at most 24.0 mV
    worst current density        39.8% of the LEF limit (TopVia1, VSS)
    setup margin                 2.480 ns at dac_valid (slow corner)
    hold margin                  2.018 ns at dac_y[1] (slow corner)
    fill timing                  +0.245 ns setup (func, slow), +0.176 ns hold (func, fast) with fill
    check_pin_list: PASS
    own-checks: PASS
    clock_tree: slow_1p08V_125C buffers 515 gates 454 levels 8 insertion_min 1.803 insertion_max 2.222 skew 0.420
    clock-tree-report-bad: every bad input failed as it should
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.6, 84.8% of the limit of 200 without a diode
    signoff: every step passed

Power over fields 2 and 3 of the workload, by group, with the memories at
their access rates (``python3 scripts/power_breakdown.py``), at 7.5 ns and,
from make grade-power, at 8.5 ns::

    Group       7.5 ns (mW)  8.5 ns (mW)  signoff-12, 8.5 ns (mW)
    SRAM        11.277       9.935        9.936
    Core logic  21.529       19.094       19.206
    Clock tree  9.599        8.508        9.907
    Pads        19.478       17.223       17.235
    Total       61.883       54.759       56.284

The clk tree of signoff-12 had 659 buffers and this one has 515, which is
most of the 1.4 mW by which the clock tree fell at 8.5 ns.

Setup slack by path class at the slow corner (``scripts/path_classes.tcl``
with ``SLACK_MAX=1.5`` and ``scripts/path_classes.py``)::

    port paths                                                          20   +0.311
    clock-gate enables                                                 142   +0.624
    SRAM read paths                                                    282   +0.413
    SRAM address, data and enable inputs                                13   +1.068
    ordering loop: position broadcast and distance units               237   +0.746
    ordering loop: minimum tree, winner select and slot update         808   +0.631
    ordering engine, other                                              18   +0.535
    corrector multipliers and sums                                     109   +0.734
    other units                                                         49   +0.662

Made from this run's database afterwards, in the same clone:

- ``signoff run signoff/pipsissewa.toml --release`` gave SIGNOFF PASS with
  30 checks, the lock applied (run release-4).
- ``make handoff`` rebuilt the 16 views, and each corner's model read back
  within 0.0000 ns of the flat design's early and late arrivals at its 44
  clocked outputs; ``make check-handoff-bad`` failed on all 12 spoiled
  copies.
- ``make check-release-2.0`` rebuilt release 2.0 from 6fb8523 to a final
  DEF equal to signoff-12's.
- ``make check-macro-power-bad``, ``grade-power-bad``, ``grade-timing-bad``,
  ``own-checks-bad`` and ``mask-checks-bad`` each failed on their bad inputs
  as they should.
- ``scripts/tapeout_checklist.py --run signoff-15 --commit f5dc81c
  --release 3.0`` wrote doc/tapeout_checklist.rst with 41 of 41 rows met.
