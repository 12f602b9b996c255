signoff-lf-6: release 5.0 of the large-field part from a clean checkout
=======================================================================

``scripts/release_run.sh signoff-lf acb68b3 8`` ran in a fresh clone of
commit acb68b3, next to the locked limits. It ran ``make signoff-lf
SIGNOFF_ARGS="--release -j 8" FLOW_THREADS=8`` in a process group of its
own, with its own log (build/release_logs/signoff-lf-acb68b3-20261226T115927Z.log).
The clone built the part from its RTL: synthesis at 7.5 ns, every layout
stage, the GDS with its fill and the sign-off database. Its final DEF
equals the one of run signoff-lf-4 (sha256 385867a9...), and the record
check held every figure to the rows that signoff-lf-4 wrote::

    PASS  lock         3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        17 of 17 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       25 of 25 items passed
    figures: bench_shot_rate_msps=66.667 ... power_mw=65.695 period_ns=7.5 setup_slack_ns=0.40463 hold_slack_ns=0.09859 ...
    SIGNOFF PASS pipsissewa_lf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The make then ran every own step on the same database::

    scan_shift: 7658 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
      final utilization            52.8%, target 52%
    dropped-timing: PASS
    PASS  +test=workload ... FIGURE shot_rate_msps 58.824 (8.5 ns)
    PASS  +test=startup ... FIGURE close_to_word_min_ns 247.70 FIGURE close_to_word_max_ns 390.70 (8.5 ns)
    check_macro_power: PASS
    grade-power: power_mw 58.062 at 8.5 ns, bound 61.5, PASS
    grade-timing: func at 8.5 ns setup 0.405 ns (slow), hold 0.099 ns (worst corner), PASS
    queue-lockstep: PASS, no difference from release 4.0's queue
    queue-lockstep-bad: the lockstep caught every changed queue
    queue-assertion-bad: PASS (bank_access_spacing fired, bench exit code 1)
    test-mode-proof: PASS, every output equal with test_mode at 0
      decap share                  4.40%, at least 4.0%
      free spares (spare_*)        920, 1.99% of instances, at least 1.5%
      farthest point               135.1 um at (360.0 500.9), at most 150 um
      worst drop                   7.15 mV, 8.94 mV at 1.25x (0.75%), ... at most 24.0 mV
      worst drop                   9.75 mV, 12.19 mV at 1.25x (1.02%), ... at most 24.0 mV
      TopVia1 worst                0.707 mA per cut of 0.980 mA allowed (50.5% of the LEF limit), at (995.11 2602.51), 2 cuts
      setup margin                 2.581 ns at dac_valid, 7.50 ns before the edge needed
      hold margin                  2.037 ns at dac_x[4], 0.00 ns after the edge needed
      func     slow_1p08V_125C     0.405    0.174    0.427    0.484
    check_fill_timing: PASS
    check_pin_list: 90 pads, doc/pin_list_lf.rst matches the database
    check_pin_lists: PASS, 90 pads equal, the clock periods and the outline aside   (release 3.0's list)
    check_pin_lists: PASS, 90 pads equal, the clock periods and the outline aside   (release 4.0's list)
    own-checks: PASS
    clock_tree_report: slow_1p08V_125C skew 0.318 ns over every clk register, 0.289 ns without the spare flops
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.3, 84.7% of the limit of 200 without a diode
    check_antenna: PASS

The log closes with each step's line and the make's own status::

    signoff: step signoff passed, exit 0, 1674 s
    ...
    signoff: step antenna-deck passed, exit 0, 734 s
    release_run: make exited 0 after 6534 s

The IR drop and current density are judged with every 1024x64 bank at 0.5
accesses a cycle (6.54 mW added to each) and every other memory at its
highest rate. The clock tree report at each corner gives the four banks
within -0.17 to +0.10 ns of the registers' median and their clock slew at
most 0.056 ns (slow), and the registers' skew without the spare flops
(0.289, 0.206 and 0.170 ns at slow, typical and fast) beside the skew over
every register (0.318, 0.227 and 0.177 ns).

``make handoff-lf`` then wrote the 16 views in the same clone and checked
them (``check_handoff: PASS, 16 of 16 files``), and
doc/tapeout_checklist_lf.rst was generated from this run: 41 of 41 rows
met. The sign-off notes again that it does not check the inputs of the
output pads and bond pads for antennas, and its extraction again leaves
the fill out (the own extraction gives 377.46 pF of net capacitance without
the fill and 407.48 pF with it), so both 'tool:' rows of tb/pending stay.

Two earlier starts of the release did not finish. The first, at b69b3ff
(run signoff-lf-5), gave SIGNOFF PASS with the release bars and was stopped
during its steps, once signoff-lf-4 had shown that the pin list check could
not read the new multicycle lines. The second, at e83a782, was stopped
during its sign-off, once the hand-off had shown that it could not copy
constraints that read the bank read cycles from the environment
(bd9a3c3). Each start wrote its own log, and neither is taken as a release
record.
