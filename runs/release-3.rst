release-3: the release sign-off of release 2.0
==============================================

``signoff run signoff/pipsissewa.toml --release --out
build/signoff/release`` ran in the clone of run signoff-12 (commit
6fb8523), next to the locked limits, bench and cases, on the database that
make signoff had built, while make signoff's last own checks were still
running. It took 16 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 413 s
    PASS  coverage     3 of 3 items passed, 491 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pipsissewa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the 35 locked files, the limits, the bench
tb/pipsissewa_tb.sv, tb/run_bench.sh and the cases in tests/cases, with
the repository, and found none missing or changed. At a release only the
design's own bench counts, so the mutant check gave 28 of 30 and 18 of 20
(the coefficient bench brings control to 19 of 20 in make signoff), and
coverage 100% of lines and 99.6% of branches. The record check compared
the run's 20 figures with runs/signoff.csv as signoff-12 wrote it.
