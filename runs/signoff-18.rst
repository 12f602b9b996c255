signoff-18: release 7.0 of the standard part, record run
=========================================================

``scripts/release_run.sh signoff 7c82b1e 8 --record`` ran in a fresh clone
of commit 7c82b1e, the RTL of release 7.0, which ran ``make signoff
SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` in a process group of its
own (build/release_logs/signoff-7c82b1e-20261227T085914Z.log). It laid the
part out from its RTL to its chip GDS, and the sign-off wrote the part's
rows of runs/signoff.csv::

    eco: routed, worst setup 0.222 ns, worst hold 0.153 ns
    SIGNOFF PASS pipsissewa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 4614 s

The clone was not beside the locked limits, so the sign-off's lock check
had nothing to compare; ``signoff lock`` in the working tree gave LOCK
PASS. The machine also ran the large-field part's run and a CI check, and
the sign-off took 77 minutes.

Three earlier record runs of the repair were stopped or failed and are not
used: 6b2513f (the large-field part missed setup, run reset-repair-2, and
the standard part's gate-level check failed the power-up case, review
H10), 2da8667 (signed off on both parts, but the four-state checks failed,
review H12), and the large-field part at 286982f (stopped with 2da8667's
fix).

=============================  =======================  ======================
Item                           Release 6.0 (signoff-17)  Release 7.0 (this run)
=============================  =======================  ======================
Setup / hold, func, 7.5 ns     +0.234 / +0.167 ns       +0.223 / +0.173 ns
With the fill, slow            +0.076 ns                +0.107 ns (own check)
Power, 7.5 ns                  62.11 mW                 63.50 mW
Clock trees' power             9.60 mW                  9.62 mW
Static IR drop, workload       not given                0.76% (VSS)
clk register skew, slow        0.359 ns                 0.244 ns
Synthesized cells              27,914                   28,545
Mutants                        28 of 30, 19 of 20       28 of 30, 18 of 20
=============================  =======================  ======================

The own steps of the same make: scan-sim, xcheck, check-floorplan,
dropped-timing, bench-117 (the workload and startup runs at 8.5 ns) and
check-macro-power passed, and release-power failed::

    grade-power: power_mw 63.496 at 7.5 ns, bound 62.38, FAIL

grid-basis and the steps after it were still running when the record was
written, and their results are not given here.

The clock tree report (``make clock-tree-report``, run beside the make on
the same database) met 20 of its 26 targets against release 3.0: the latest
register at 2.090 ns, 13 of 16 first stages and 6 of 8 memory leads. The
skew (0.244 ns), the first stages of the new flush answer synchronisers
(2.084 ns against 1.997) and the leads of shot_ram_2 and the host FIFO stand
in the pending list. The fill timing check gave +0.107 ns of setup and
+0.564 ns of hold in func at the slow corner with the fill extracted, and
389.66 pF of wire without the fill against 418.23 pF with it, while the
sign-off's typical figure is the one without.

The power rose by 1.39 mW over release 6.0, above the 62.38 mW that
``make release-power`` holds, and below the specification's 69.7 mW. The
synthesized netlist holds 631 cells more than release 6.0's. Its cause was
not found in this run.
