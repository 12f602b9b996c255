signoff-20: release 7.0 of the standard part, record run of the new layout
===========================================================================

``scripts/release_run.sh signoff 5f8a27e 8 --record`` ran in a fresh clone
of commit 5f8a27e, beside the locked limits
(build/release_logs/signoff-5f8a27e-20261227T192518Z.log). The commit
gives the host FIFO's pointers their reset values, holds scan_out low
outside test mode, bounds the port gate's path for the layout, gives the
tree builder a skew limit of 0.29 ns and branches late synchroniser first
stages (run clock-tree-3). It laid the part out from its RTL to its chip
GDS, and the sign-off wrote the part's rows of runs/signoff.csv::

    wns max -0.34
    eco: routed, worst setup 0.267 ns, worst hold 0.130 ns
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 3832 s

The final DEF has the same MD5 as trial j's of run clock-tree-3. The
machine ran the large-field part's run signoff-lf-12 beside it.

Once the sign-off step had passed, the make was stopped and its later
steps were run by hand in the same clone, in three lanes side by side, each
step with the make's own target and a log of its own in
build/manual_steps/ (steps.log holds the make's step lines). Two steps
failed on faults of the project's own checks, which commits c24cb49 and
31615bd repair; after ``git pull`` to 31615bd, which changes only those two
scripts, both were run again in the clone and passed (below).

=============================  =========================  ======================
Item                           signoff-19 (3050d29)       This run (5f8a27e)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.191 / +0.145 ns         +0.288 / +0.141 ns
With the fill, slow            +0.152 ns (own check)      +0.365 ns (own check)
Setup at 8.5 ns                +0.227 ns                  +0.549 ns
Power, 7.5 ns                  65.09 mW                   62.67 mW
Power, 8.5 ns                  57.59 mW                   55.45 mW
Pads' power, 7.5 ns            22.06 mW                   19.23 mW
Clock tree power, 7.5 ns       9.91 mW                    10.39 mW
Tree builder's buffers         502                        544
clk register skew, slow        0.351 ns                   0.255 ns
Latest clk register            2.301 ns                   2.056 ns (limit 2.222)
First stages within limits     1 of 16                    16 of 16
Port gate path, slow           6.769 ns                   5.218 ns (bound 7.5)
Synthesized cells              28,100                     28,160
Mutants                        28 of 30, 18 of 20         28 of 30, 18 of 20
=============================  =========================  ======================

Steps passed: scan-sim, xcheck, check-floorplan, dropped-timing,
reset-state and its bad case, bench-117, check-macro-power, grid-basis
(worst drop 1.11% of VSS at 1.25 times the power, current density at most
53.2% of the LEF limit), rtl-equivalence, grade-timing, test-mode-proof,
host-flush-proof (11 proofs, four listed misses), clock-tree-report (25 of
26 targets, the skew pending), antenna-deck and every bad case but the two
below. These failed::

    grade-power: power_mw 62.671 at 7.5 ns, bound 62.38, FAIL
    grade-power: power_mw 55.454 at 8.5 ns, bound 55.26, FAIL
    clock-tree-report-bad: FAIL, not caught: early_latest
    check_pin_list: FAIL scan_out is driven by scan_out_gate through 2 inverters, where the table expects core.dac_port.dac_*

The power misses release 3.0's figures plus 0.5 mW by 0.29 and 0.19 mW,
and stays within the specification's 69.7 and 61.5 mW. scan_out no longer
draws power in func (pads 19.23 mW against 22.06 mW). The clk tree draws
0.48 mW more than signoff-19's: the tree builder built 544 buffers and
135.0 mm of wire, against 502 and 122.0 mm, for the tree that meets the
latest register and every first stage.

The clock tree report's bad case early_latest passed because the locked
pending list holds clock_latest_register, which excused the spoiled
release's miss; commit c24cb49 judges it against an empty pending list.
The pin list check did not know scan_out's new gate; commit 31615bd names
the gate's register and the test_mode pad in its state table, and reads
scan_out as untimed in func. Run again at 31615bd in the clone::

    clock-tree-report-bad: every bad input failed as it should
    check_pin_list: 90 pads, doc/pin_list.rst matches the database
    own-checks: PASS

``make handoff``, ``make picture-final``, ``make clock-picture`` and ``make
check-release-2.0`` then ran in the same clone, and the tapeout checklist
doc/tapeout_checklist.rst was generated from this run, with the clone's
tb/pending replaced by the one committed with this record: 44 of 46 rows
met, the clock skew pending and the 8.5 ns power not met. No run with the
release bars was made.
