signoff-22: release 7.0 of the standard part, record run with the excess hold padding taken out
================================================================================================

``scripts/release_run.sh signoff 0efc41d 8 --record`` ran in the clone of
run signoff-21, reset to commit 0efc41d, beside the locked limits
(build/release_logs/signoff-0efc41d-20261228T015413Z.log; signoff-21's log
and steps were moved aside first). The stages before the ECO had been built
in that clone at 6b18db1 by ``make layout FLOW_THREADS=8``; their inputs
are the same at 0efc41d, so the make found them up to date by content and
laid the part out again from the ECO on, to its chip GDS. The sign-off ran
after the large-field part's (run signoff-lf-13), alone, and wrote the
part's rows of runs/signoff.csv::

    eco: routed, worst setup 0.267 ns, worst hold 0.130 ns
    eco: 7429 of 10012 hold buffers taken out, their hold slack in excess; 298 kept since they drive a memory pin
    eco: excess hold taken out, worst setup 0.266 ns, worst hold 0.077 ns
    eco: hold repaired again, worst setup 0.266 ns, worst hold 0.149 ns
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 3843 s

The final DEF has the same MD5 as trial C's of run power-2. As in
signoff-20, the make was stopped once the sign-off step had passed, and its
later steps ran by hand in the same clone in three lanes, each with the
make's own target and a log of its own in build/manual_steps/ (steps.log
holds the make's step lines).

=============================  =========================  ======================
Item                           signoff-20 (5f8a27e)       This run (0efc41d)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.288 / +0.141 ns         +0.287 / +0.150 ns
With the fill, slow            +0.365 ns (own check)      +0.365 ns (own check)
Setup at 8.5 ns                +0.549 ns                  +0.693 ns
Power, 7.5 ns                  62.67 mW                   62.12 mW (bound 62.38)
Power, 8.5 ns                  55.45 mW                   54.97 mW (bound 55.26)
Core logic, 7.5 ns             21.77 mW                   21.22 mW
Clock tree power, 7.5 ns       10.39 mW                   10.39 mW
Hold buffers                   10,012                     3,274
clk register skew, slow        0.255 ns                   0.254 ns
Latest clk register            2.056 ns                   2.055 ns (limit 2.222)
First stages within limits     16 of 16                   16 of 16
Memory leads within 0.1 ns     8 of 8                     8 of 8
Cell area                      617,224 um2                563,921 um2
=============================  =========================  ======================

The worst hold, at the fast corner in every mode, is the path from
core.receiver.word_valid to the host FIFO memory's A_WEN, whose buffers
drive a memory pin and stayed.

Every step passed: scan-sim (7,266 bits, no mismatch), xcheck,
check-floorplan (utilization 52.2%), dropped-timing, reset-state and its
bad case, bench-117, check-macro-power, release-power (62.12 mW against
62.38 mW) and its bad case, grid-basis (worst drop 1.10% of VSS at 1.25
times the power, banks 1 and 2 or 1 and 3, current density at most 52.8%
of the LEF limit) and its bad case, rtl-equivalence and its bad case,
grade-power (54.97 mW against 55.26 mW), grade-timing (+0.693 ns at
8.5 ns), test-mode-proof and host-flush-proof with their bad cases,
own-checks (with the fill +0.365 ns setup and +0.133 ns hold at the fast
corner; decap 4.79%; spares 2.10% of instances), clock-tree-report (25 of
26 targets, the register skew pending) and its bad case, and antenna-deck
(worst metal ratio 169.6, 84.8% of the limit). Taking out 6,738 hold
buffers net lowered the cell area by 53,303 um2 and the count of
standard-cell instances, so the decap and spare shares rose.

``make handoff``, ``make picture-final``, ``make clock-picture`` and ``make
check-release-2.0`` then ran in the same clone, and the tapeout checklist
doc/tapeout_checklist.rst was generated from this run, after ``make clock-tree-report`` had run again in
the clone with tb/pending as committed with this record, so that the
sheet quotes its rows. No run with the
release bars was made.
