signoff-lf-3: first sign-off of the large-field part at 7.5 ns
==============================================================

``make signoff-lf SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` ran in the
working tree at commit 5d1ad24, the first layout of the large-field part
with two-cycle bank reads, synthesized and repaired at 7.5 ns. The sign-off
passed in 1,868 s and wrote the part's rows of runs/signoff.csv::

    PASS  bench        17 of 17 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    figures: bench_shot_rate_msps=66.667 ... synth_cells=28965 ... power_mw=67.903 period_ns=7.5 setup_slack_ns=0.27418 hold_slack_ns=0.079866 ... multicycles=3
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own steps that followed passed but one: the scan shift and reset
simulations, the floorplan, the dropped test, the workload and startup
runs at 8.5 ns (58.824 Mshots/s), the grid basis, the power at 8.5 ns
(59.975 mW, bound 61.5 mW), the timing at 8.5 ns (setup +0.292 ns, hold
+0.080 ns), the queue lockstep and its bad case. ``check-macro-power``
failed::

    check_macro_power: FAIL: RM_IHPSG13_1P_1024x64_c2_bm_bist: signoff/pipsissewa_lf.toml adds 2.53 mW, the run gives 2.52 mW
    check_macro_power: FAIL: RM_IHPSG13_2P_512x32_c2_bm_bist: signoff/pipsissewa_lf.toml adds 1.10 mW, the run gives 1.09 mW

The configuration carried release 4.0's entries scaled by 8.5 / 7.5, and
the run gives 0.01 mW less for each. They were set to the run's figures
(f2e63d0). The 8.5 ns entries (2.23 and 0.97 mW) held.

CI on a clean clone of 5d1ad24 failed the placed timing of the
large-field part at the same time (``place-modes: func WNS -1.00 ns, bound
-0.43 ns, FAIL``). The placement log showed why::

    [WARNING STA-3294] set_multicycle_path -setup -from {instance core.queue.banks.shot_ram_0.memory} -to {...} is dropped: instance core.queue.capture_word[0][9]$_DFFE_PP_ is gone, and -to names nothing else.

The placement stage reads the constraints and then swaps every flop for
its scan twin, which replaces the capture registers, so the timer dropped
the four two-cycle paths. Placement and its repairs then worked on bank
reads 1.8 ns short of a single cycle, and the FIFO read and the ordering
loop were left at -1.00 and -0.94 ns. The later stages read the
constraints afresh and kept them. The stage now reads the constraints
again after the swap (9d6331c): the standard part's placed database is
byte-identical, and the large-field part's placed WNS went from -1.80 to
-0.26 ns, its routed setup in the flow from +0.221 to +0.428 ns and its
hold from +0.092 to +0.118 ns.

The run was stopped during its steps, after the lockstep bench, since the
layout was to be built again. The test_mode proof, the own measurements,
the clock tree report and the antenna deck did not run on this layout.
