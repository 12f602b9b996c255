signoff-lf-12: release 7.0 of the large-field part, record run of the new layout
=================================================================================

``scripts/release_run.sh signoff-lf 5f8a27e 8 --record`` ran in a fresh
clone of commit 5f8a27e, beside the locked limits
(build/release_logs/signoff-lf-5f8a27e-20261227T192518Z.log), beside the
standard part's run signoff-20. The commit is the one that signoff-20
describes; the large-field part copies no clock gates either. It laid the
part out from its RTL to its chip GDS, and the sign-off wrote the part's
rows of runs/signoff.csv::

    wns max -0.54
    eco: routed, worst setup 0.335 ns, worst hold 0.135 ns
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 3942 s

The final DEF has the same MD5 as trial l's of run clock-tree-3. As in
signoff-20, the make was stopped once the sign-off step had passed, and its
later steps ran by hand in the same clone in three lanes, logged in
build/manual_steps/; grid-basis waited for the standard part's. The own
checks failed on the pin list, whose check did not know scan_out's gate
(commit 31615bd repairs it), and ran again at 31615bd.

=============================  =========================  ======================
Item                           signoff-lf-11 (ded1084)    This run (5f8a27e)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.248 / +0.175 ns         +0.426 / +0.148 ns
With the fill, slow            +0.198 ns (own check)      +0.422 ns (own check)
Setup at 8.5 ns                +0.466 ns                  +0.544 ns
Power, 7.5 ns                  66.14 mW                   65.41 mW
Power, 8.5 ns                  58.47 mW                   57.81 mW
Clock tree power, 7.5 ns       10.20 mW                   10.12 mW
clk register skew, slow        0.363 ns                   0.279 ns
Latest clk register            2.314 ns                   2.184 ns (limit 2.211)
First stages within limits     16 of 16                   16 of 16
Memory leads within 0.1 ns     8 of 8                     7 of 8
Port gate path, slow           7.848 ns                   5.280 ns (bound 7.5)
Synthesized cells              29,015                     29,029
Mutants                        28 of 30, 18 of 20         28 of 30, 18 of 20
=============================  =========================  ======================

Steps passed: scan-sim, xcheck, check-floorplan, dropped-timing,
reset-state and its bad case, bench-117, check-macro-power,
release-power (65.41 mW against 66.20 mW), grid-basis (worst drop 1.02%
of VSS at 1.25 times the power, current density at most 50.3% of the LEF
limit), rtl-equivalence, grade-power (57.81 mW against 58.56 mW),
grade-timing, queue-lockstep, test-mode-proof, host-flush-proof, antenna-deck
(worst metal ratio 169.1, 84.6% of the limit) and every bad case. These failed::

    clock_tree_report: MISS memory lead at slow_1p08V_125C, core.corrector.coeff_ram_0.memory/A_CLK 1.106 ns against 0.993 ns in release 5.0, limit 0.893 to 1.093
    clock_tree_report: FAIL, 1 of 26 clock targets missed against release 5.0 (run signoff-lf-6)
    check_pin_list: FAIL scan_out is driven by scan_out_gate through 2 inverters, where the table expects core.dac_port.dac_*

The memory lead misses by 0.013 ns; the locked pending list has no row
for the memory leads, so the miss stands open in the README. The register
skew (0.279 ns) stands pending. The latest register and every first stage
meet their limits, and the port gate's path, now bounded for the layout,
takes 5.280 ns from port_gate's clock pin, against one clk period. Run
again at 31615bd in the clone::

    clock-tree-report-bad: every bad input failed as it should
    check_pin_list: 90 pads, doc/pin_list_lf.rst matches the database
    check_pin_lists: PASS, 90 pads equal, the clock periods and the outline aside
    own-checks: PASS

The clock tree report ran again there too, with the same result.

``make handoff-lf``, ``make picture-final`` and ``make clock-picture`` then
ran in the same clone, and the tapeout checklist
doc/tapeout_checklist_lf.rst was generated from this run, with the clone's
tb/pending replaced by the one committed with this record: 44 of 46 rows
met, the clock skew pending and coeff_ram_0's memory lead not met. No run
with the release bars was made.
