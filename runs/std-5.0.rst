std-5.0: the standard part signed off at release 5.0's commit
=============================================================

``scripts/release_run.sh signoff acb68b3 8`` ran in a fresh clone of commit
acb68b3, the commit of release 5.0, next to the locked limits. It ran
``make signoff SIGNOFF_ARGS="--release -j 8" FLOW_THREADS=8`` in a process
group of its own, with its own log
(build/release_logs/signoff-acb68b3-20261226T123432Z.log). It started once
the large-field part's sign-off of run signoff-lf-6 was ending, so the two
sign-offs did not overlap, and its steps ran beside that run's last steps.

The standard part's RTL, flow settings and layout do not move with release
5.0. ``make rtl-equivalence`` (a step of the target) proved the RTL equal
to release 3.0's register by register, and the final DEF is byte-equal to
run std-4.0's (sha256 096c1ce0...). With ``core.queue.banks.shot_ram_`` read
as ``core.queue.shot_ram_`` and the lines sorted, it holds exactly the lines
of release 3.0's DEF, rebuilt by ``make check-release-3.0``::

    diff <(sed 's/core\.queue\.banks\.shot_ram_/core.queue.shot_ram_/g' final.def | sort) \
         <(sort build/release-3.0/build/layout/final.def) | wc -l
    0

The sign-off held every figure to the standard part's rows of
runs/signoff.csv::

    PASS  record       20 of 20 items passed
    figures: bench_shot_rate_msps=66.667 ... synth_cells=27914 ... power_mw=61.883 period_ns=7.5 setup_slack_ns=0.31069 hold_slack_ns=0.17536 ...
    SIGNOFF PASS pipsissewa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own step then passed on the same database, in the same make::

    scan_shift: 7242 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
      final utilization            53.4%, target 52%
    dropped-timing: PASS
    PASS  +test=workload ... FIGURE shot_rate_msps 58.824 (8.5 ns)
    check_macro_power: PASS
    rtl-equivalence: Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    rtl-equivalence-bad: the proof fails on the changed copy, as it should
    grade-power: power_mw 54.759 at 8.5 ns, bound 61.5, PASS
    grade-timing: func at 8.5 ns setup 0.311 ns (slow), hold 0.175 ns (worst corner), PASS
    test-mode-proof: PASS, every output equal with test_mode at 0
      decap share                  4.40%, at least 4.0%
      free spares (spare_*)        820, 1.87% of instances, at least 1.5%
      worst drop                   8.85 mV, 11.06 mV at 1.25x (0.92%), ... at most 24.0 mV
      TopVia1 worst                0.557 mA per cut of 0.980 mA allowed (39.8% of the LEF limit)
    own-checks: PASS
    clock_tree_report: slow_1p08V_125C skew 0.420 ns over every clk register, 0.420 ns without the spare flops
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.6, 84.8% of the limit of 200 without a diode
    release_run: make exited 0 after 5600 s

The registers' skew without the spare flops is within 1 ps of the figure
over every register at each corner (0.420, 0.248 and 0.173 ns at slow,
typical and fast), so the spare flops that the tree builder joins near the
root do not set it.

A first start of this run at b69b3ff was stopped while it built the
layout, once that commit was known not to be the release's.
