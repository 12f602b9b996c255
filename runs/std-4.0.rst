std-4.0: the standard part rebuilt and signed off at release 4.0
================================================================

``make signoff SIGNOFF_ARGS="--release -j 8" FLOW_THREADS=8`` ran in a clean
clone of commit 6c41501, next to the locked limits, so that the standard
part's flow, sign-off and own checks ran from the commit that carries the
large-field part. The release bars held the run to the main bench alone and
to an empty list of open items, and the lock check compared the limits.

The RTL of this commit takes ``HALF_SHOTS`` from the design description, and
the standard part's four banks moved into the generate block ``banks``. The
proof of ``make rtl-equivalence`` (in the target) pairs every register of
this RTL with release 3.0's. The flow then gave the same layout as release
3.0. The final DEF's hash differs from signoff-15's (096c1ce0... against
6c623997...), since the bank instances have new names and the DEF lists
instances by name. With ``core.queue.banks.shot_ram_`` read as
``core.queue.shot_ram_`` and the lines sorted, the two DEFs hold exactly
the same lines::

    diff <(sed 's/core\.queue\.banks\.shot_ram_/core.queue.shot_ram_/g' build/layout/final.def | sort) \
         <(sort RELEASE_3.0_DEF) | wc -l
    0

The same held for the standard part's layout built in the working tree at
commit d5242fb. ``make check-release-3.0`` still rebuilds release 3.0 itself
from f5dc81c (run rebuild-3.0).

The sign-off::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    figures: bench_shot_rate_msps=66.667 ... synth_cells=27914 ... power_mw=61.883 period_ns=7.5 setup_slack_ns=0.31069 hold_slack_ns=0.17536
    SIGNOFF PASS pipsissewa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals signoff-15's but the bench's latency from a field's
close to its first word (221.7 to 346.7 ns against 224.2 to 344.2 ns),
whose runs changed: the spi, rewrite and resets runs grew for release 4.0.
The record check holds it within 2%.

The target took 94 minutes on 8 threads beside the large-field part's
runs. Every step after the sign-off passed but one::

    rtl-equivalence: Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    rtl-equivalence-bad: the proof fails on the changed copy, as it should
    scan_shift: 7242 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
    dropped-timing: PASS
    check_macro_power: PASS
    grade-power: power_mw 54.759 at 8.5 ns, bound 61.5, PASS
    own-checks: PASS
    clock_tree: slow_1p08V_125C buffers 515 gates 454 levels 8 insertion_min 1.803 insertion_max 2.222 skew 0.420
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.6, 84.8% of the limit of 200 without a diode
    signoff: failed: grade-timing

The timing at the 117.6 MHz grade stopped with a Python error: its script
read clk's period from the create_clock line of func.sdc, which now names
the variable ``$clk_period`` (``ValueError: could not convert string to
float: '$clk_period'``). Commit 3798476 reads the variable's default, or
CLK_PERIOD_NS where the constraints take it. ``make grade-timing`` and
``make grade-timing-bad`` then ran again in the same clone, pulled to that
commit, on the same database and parasitics::

    grade-timing: func at 7.5 ns setup 0.311 ns (slow), hold 0.175 ns (worst corner), for comparison
    grade-timing: func at 8.5 ns setup 0.311 ns (slow), hold 0.175 ns (worst corner), PASS
    grade-timing-bad: every bad input failed as it should

Every own figure equals signoff-15's: decap 4.40%, spares 1.87% and
135.7 um, drops of 0.58% and 0.92% at 1.25 times, port margins of 2.480 and
2.018 ns, fill timing +0.245 ns, and the same clock tree.
