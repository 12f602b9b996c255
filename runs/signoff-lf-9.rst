signoff-lf-9: release 7.0 of the large-field part, record run
==============================================================

``scripts/release_run.sh signoff-lf 7c82b1e 8 --record`` ran in a fresh
clone of commit 7c82b1e, beside the standard part's run signoff-18
(build/release_logs/signoff-lf-7c82b1e-20261227T085914Z.log). It laid the
part out from its RTL to its chip GDS::

    eco: routed, worst setup 0.403 ns, worst hold 0.176 ns

The sign-off in that make was killed after 1,816 s, with its first checks
passed, when the machine ran out of memory while it also ran the standard
part's sign-off and a CI check with 28 jobs; the make went on with its own
steps, and those that read the sign-off's output failed. The sign-off was
then run again on the same layout in the same clone, with ``signoff run
signoff/pipsissewa_lf.toml --record -j 12``::

    FAIL  drc          3 of 4 items passed, 2614 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in pipsissewa
    SIGNOFF FAIL pipsissewa_lf (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The part is therefore not signed off at release 7.0. The Metal2 density
of one 800 um window, Metal2 wires and fill together, lies under the kit's
25%; the fill of that window was not looked at in this session, and the
fill step and the sign-off must run again once it is mended. Every other
check passed, among them gatesim from four start states, mutants (28 of
30 and 18 of 20), coverage (100%), LVS, antenna, slack and IR drop. The
record check wrote the run's 23 figures to runs/signoff.csv.

The clone was not beside the locked limits, so the lock check had nothing to
compare; ``signoff lock`` in the working tree gave LOCK PASS.

=============================  =========================  ======================
Item                           Release 6.0 (signoff-lf-8)  Release 7.0 (this run)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.426 / +0.114 ns         +0.452 / +0.176 ns
Power, 7.5 ns                  65.75 mW                   69.42 mW
Clock trees' power             10.73 mW                   10.19 mW
Static IR drop, workload       not given                  0.56% (VSS)
Synthesized cells              28,965                     29,772
Cell area                      634,142 um2                654,215 um2
DRC markers                    0                          1 (M2Fil.h)
=============================  =========================  ======================

The power rose by 3.67 mW over the same window of the workload, with 807
more synthesized cells and 20,000 um2 more cell area; the cause was not
found in this session.

Own steps: scan-sim, xcheck, check-floorplan, dropped-timing, bench-117,
rtl-equivalence and its bad case, queue-lockstep and its bad case and the
queue assertion's bad case passed in the make. check-macro-power,
release-power, grid-basis and the steps after them read the killed
sign-off's folder and failed there; they were not run again on the new
sign-off's output, and the clock tree report, the fill timing check and
the grade checks were not run on this layout.
