signoff-lf-1: release 4.0, the large-field part signed off at 8.5 ns
====================================================================

``make signoff-lf SIGNOFF_ARGS="--record -j 10" FLOW_THREADS=8`` ran in the
working tree at commit e1334d7, next to the locked limits. The layout was
lf-1's, with the Activ and GatPoly fill of commit 2893fe6 (4.8 um squares
cut back to the keep-out). The flow's stages up to the ECO stage were up to
date, and the GDS and sign-off database were streamed again, since the fill
script's comment had changed. The target took 73 minutes on 8 threads, of
which the sign-off took about 24 and the kit's antenna deck 11.

The sign-off::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: bench_shot_rate_msps=58.824 ... synth_cells=26884 ... power_mw=55.982 period_ns=8.5 setup_slack_ns=0.48185 hold_slack_ns=0.17861
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The steps after it::

    scan_shift: 7250 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
    final utilization            51.7%, target 52%
    core as planned              2379.84 x 2060.10 um, planned 2379.84 x 2060.10 um
    notch as planned             1419.84 x 578.34 um, planned 1419.84 x 578.34 um
    dropped-timing: PASS
    PASS  +test=workload   FIGURE shot_rate_msps 58.824
    PASS  +test=startup    FIGURE close_to_word_min_ns 247.70 FIGURE close_to_word_max_ns 390.70
    check_macro_power: PASS
    grid-basis: PASS  ir  2 of 2 items passed
    test-mode-proof: PASS, every output equal with test_mode at 0
    test-mode-proof-bad: the proof failed on a select without the reset, as it should
    decap share                  4.40%, at least 4.0%
    free spares (spare_*)        920, 2.19% of instances, at least 1.5%
    farthest point               135.1 um at (360.0 500.9), at most 150 um
    worst drop (VDD)             6.48 mV at 1.25x (0.54%), at most 24.0 mV
    worst drop (VSS)             8.54 mV at 1.25x (0.71%), at most 24.0 mV
    TopVia1 worst                0.493 mA per cut of 0.980 mA allowed (35.2% of the LEF limit)
    setup margin                 3.955 ns at dac_valid (slow corner)
    hold margin                  2.038 ns at dac_y[4] (slow corner)
    fill timing                  +0.231 ns setup (func, slow), +0.179 ns hold (func, fast) with fill
    check_pin_list: 90 pads, doc/pin_list_lf.rst matches the database
    check_pin_lists: PASS, 90 pads equal, the clock periods and the outline aside
    clock_tree: slow_1p08V_125C buffers 418 gates 455 levels 10 insertion_min 1.989 insertion_max 2.261 skew 0.273
    clock-tree-report-bad: every bad input failed as it should
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.8, 84.9% of the limit of 200 without a diode
    signoff: every step passed

Power over fields 2 and 3 of the workload (2,048 shots each, 69.6 us), by
group, from ``python3 scripts/power_breakdown.py
build/signoff/pipsissewa_lf --config signoff/pipsissewa_lf.toml``::

    Group       Power (mW)
    SRAM        13.09      (each 1024x64 bank 0.75 mW in the analysis, 2.98 mW with its accesses)
    Core logic  17.97
    Clock tree   8.18
    Pads        16.74
    Total       55.98

The four banks each take 0.125 writes and 0.125 reads a cycle, so both
halves and both banks of each half are in steady use, as the plan's Peak
workload asks. Against release 3.0 at 8.5 ns (54.76 mW) the SRAMs draw
3.16 mW more, which the plan derived (3.17 mW), and the core logic and
clock tree about 1.5 mW less, since the large-field part is synthesized and
repaired at 8.5 ns rather than 7.5 ns.

The clk tree has a skew of 0.27 ns at the slow corner against release
3.0's 0.42 ns. In both parts the earliest sink is a spare flop, which the
tree builder joins near the root. Here it arrives at 1.99 ns against
1.80 ns, while the latest register arrives at 2.26 ns against 2.22 ns, so
the spread shrinks from the early end. The tree has 10 levels against 8,
418 buffers against 515, and 2 inferred gates that drive their registers
through two buffers against 30. The larger core's longer trunk is the
likely reason that the spares arrive later; this was read off the two
reports and not tested further.

Mutants were 28 of 30 and 18 of 20 in control logic, and coverage 100% of
lines and branches. The survivors are listed in tb/README.rst. The bench
of this run still held the pauses of the mixed streams to the first wording
of the rule; commit 3dcef3f holds them to the rule as it stands, and both
parts' alternate, overflow and fields runs pass with it.

Commit 3dcef3f changed tb/pipsissewa_tb.sv while this run was under way,
after its bench, gate-level and mutant simulations had been built from
e1334d7's bench. The report's list of inputs hashes the files when the run
ends, so it holds 3dcef3f's bench, and scripts/tapeout_checklist.py refused
the run (``the run's inputs differ from commit e1334d7:
tb/pipsissewa_tb.sv``). The part's tapeout checklist is therefore drawn
from a later run from a clean checkout.
