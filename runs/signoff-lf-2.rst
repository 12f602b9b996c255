signoff-lf-2: release 4.0 from a clean checkout, with the release bars
======================================================================

``make signoff-lf SIGNOFF_ARGS="--release -j 8" FLOW_THREADS=8`` ran in a
clean clone of commit af5f1ed, next to the locked limits. The clone built
the large-field part from its RTL: synthesis, every layout stage, the GDS
with its fill and the sign-off database. The release bars held the run to
the main bench alone and to an empty list of open items, and the record
check held its figures to the rows that signoff-lf-1 wrote. A first start
with ``--record`` beside ``--release`` stopped at once (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``) and was started again without it.

The final DEF equals the one that signoff-lf-1 read (sha256 0edddbf8...),
since the flow repeats on the same thread count, and every figure equals
signoff-lf-1's but the two rule rates of the mixed streams, which now follow
the rule as the interface specification states it (51.080 and 47.153
Mshots/s, equal to the measured rates)::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       24 of 24 items passed
    figures: bench_shot_rate_msps=58.824 ... synth_cells=26884 ... power_mw=55.982 period_ns=8.5 setup_slack_ns=0.48185 hold_slack_ns=0.17861
    SIGNOFF PASS pipsissewa_lf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The make target stopped right after the sign-off and ran none of its later
steps: its process was gone, and its log, which it shared with a start
that had been killed, says nothing of why. The steps were then run in the
same clone, on the same database and sign-off run, with the same make
targets in the order of the recipe (``scan-sim``, ``xcheck``,
``check-floorplan``, ``dropped-timing``, ``bench-117``,
``check-macro-power``, ``grid-basis``, ``test-mode-proof`` and its bad
case, ``own-checks``, ``clock-tree-report`` and its bad inputs), and
``antenna-deck`` beside them::

    scan_shift: 7250 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
      final utilization            51.7%, target 52%
    check_floorplan: pass
    dropped-timing: PASS
    PASS  +test=workload FIGURE shot_rate_msps 58.824 FIGURE power_from_ns 230724.0 FIGURE power_to_ns 300356.0
    PASS  +test=startup FIGURE close_to_word_min_ns 247.70 FIGURE close_to_word_max_ns 390.70
    check_macro_power: PASS
    PASS  ir           2 of 2 items passed, 479 s
    test-mode-proof: PASS, every output equal with test_mode at 0
    test-mode-proof-bad: the proof failed on a select without the reset, as it should
      decap share                  4.40%, at least 4.0%
      free spares (spare_*)        920, 2.19% of instances, at least 1.5%
      farthest point               135.1 um at (360.0 500.9), at most 150 um
      worst drop                   5.19 mV, 6.48 mV at 1.25x (0.54%), at FILLER_211_3701 (2138.4000 1296.5400), at most 24.0 mV
      worst drop                   6.83 mV, 8.54 mV at 1.25x (0.71%), at FILLER_164_3373 (1980.9600 1118.8800), at most 24.0 mV
      TopVia1 worst                0.269 mA per cut of 0.980 mA allowed (19.2% of the LEF limit), at (2682.9 1835.74), 1 cuts
      TopVia1 worst                0.493 mA per cut of 0.980 mA allowed (35.2% of the LEF limit), at (2732.9 1653.82), 1 cuts
    check_pin_list: 90 pads, doc/pin_list_lf.rst matches the database
    check_pin_lists: PASS, 90 pads equal, the clock periods and the outline aside
    check_fill_timing: PASS
    own-checks: PASS
    clock_tree: slow_1p08V_125C buffers 418 inverters 1 gates 455 muxes 1 branch_buffers 8 sinks 3540 levels 10 insertion_min 1.989 insertion_max 2.261 sk
    clock-tree-report-bad: every bad input failed as it should
    signoff: every step passed
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 169.8, 84.9% of the limit of 200 without a diode
    check_antenna: PASS

``make handoff-lf`` in the same clone wrote the 16 views and passed their
checks (``check_handoff: PASS, 16 of 16 files``), and
doc/tapeout_checklist_lf.rst was generated from this run.
The sheet first read 37 of 38 rows: its row on the testbench looked for the
coefficient bench's runs in the mutant check, which a release run leaves
out, since the main bench alone binds there. scripts/tapeout_checklist.py
now says so for a release run, and the sheet reads 38 of 38 rows met.
