signoff-lf-13: release 7.0 of the large-field part, record run with coeff_ram_0's branch delayed
================================================================================================

``scripts/release_run.sh signoff-lf 28f014c 8 --record`` ran in a fresh
clone of commit 28f014c, beside the locked limits
(build/release_logs/signoff-lf-28f014c-20261227T232845Z.log). The commit
puts a buffer in front of a memory branch that stays more than 0.05 ns
ahead of its lead after the ECO's sizing; everything else is the flow and
RTL of run signoff-lf-12. It laid the part out from its RTL to its chip
GDS, and the sign-off wrote the part's rows of runs/signoff.csv::

    wns max -0.54
    balance: core.corrector.coeff_ram_0.memory/A_CLK lead 0.946 ns against 0.993 ns, memory_clock_branch_25_delay sg13g2_buf_8 in front of memory_clock_branch_25
    eco: routed, worst setup 0.306 ns, worst hold 0.135 ns
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 3517 s

The final DEF has the same MD5 as the trial on signoff-lf-12's routed
database, and as the ECO of commit 6b18db1 on that database, whose hold
unpadding the large-field part does not take: the layout of this run is
the one that 6b18db1 builds. As in signoff-lf-12, the make was stopped
once the sign-off step had passed, and its later steps ran by hand in the
same clone in three lanes, each with the make's own target and a log of its
own in build/manual_steps/ (steps.log holds the make's step lines). The
standard part's sign-off (run signoff-21) ran after this one's, beside
these steps.

=============================  =========================  ======================
Item                           signoff-lf-12 (5f8a27e)    This run (28f014c)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.426 / +0.148 ns         +0.369 / +0.148 ns
With the fill, slow            +0.422 ns (own check)      +0.372 ns (own check)
Setup at 8.5 ns                +0.544 ns                  +0.544 ns
Power, 7.5 ns                  65.41 mW                   65.43 mW
Power, 8.5 ns                  57.81 mW                   57.83 mW
Clock tree power, 7.5 ns       10.12 mW                   10.14 mW
clk register skew, slow        0.279 ns                   0.279 ns
Latest clk register            2.184 ns                   2.184 ns (limit 2.211)
First stages within limits     16 of 16                   16 of 16
coeff_ram_0's lead             1.106 ns                   0.998 ns (0.893 to 1.093)
host_fifo_ram's lead           0.860 ns                   0.788 ns (0.689 to 0.889)
Memory leads within 0.1 ns     7 of 8                     8 of 8
Port gate path, slow           5.280 ns                   5.280 ns (bound 7.5)
Cell area                      642,797 um2                642,842 um2
=============================  =========================  ======================

coeff_ram_0's branch taps the tree net that drives it and, through its own
output, host_fifo_ram's branch. The buffer in front of it delays both; the
ECO sized host_fifo_ram's branch from sg13g2_buf_8 to sg13g2_buf_16, which
brought the worst lead error of the two from 0.060 to 0.047 ns on its own
extraction. host_fifo_ram's clock pin now arrives 0.07 ns later than in
signoff-lf-12, back at its release lead, and its read into
core.receiver.read_word sets the new worst setup slack at 7.5 ns (+0.369
ns, from B_DOUT[30]); the worst path at 8.5 ns keeps its +0.544 ns.

Every step passed: scan-sim, xcheck, check-floorplan, dropped-timing,
reset-state and its bad case, bench-117, check-macro-power, release-power
(65.43 mW against 66.20 mW) and its bad case, grid-basis (worst drop 1.02%
of VSS at 1.25 times the power, current density at most 50.3% of the LEF
limit) and its bad case, rtl-equivalence and its bad case, grade-power
(57.83 mW against 58.56 mW), grade-timing, queue-lockstep, its bad case
and queue-assertion-bad, test-mode-proof and host-flush-proof with their
bad cases, own-checks, clock-tree-report (25 of 26 targets, the register
skew pending) and its bad case, and antenna-deck (worst metal ratio 169.1, 84.6% of the limit).

``make handoff-lf``, ``make picture-final`` and ``make clock-picture`` then
ran in the same clone, and the tapeout checklist
doc/tapeout_checklist_lf.rst was generated from this run, after ``make clock-tree-report LEVEL=pipsissewa_lf`` had run again in
the clone with tb/pending as committed with this record, so that the
sheet quotes its rows. No run with the
release bars was made.
