signoff-17: release 6.0 of the standard part signed off with the release bars
==============================================================================

``scripts/release_run.sh signoff a3c61b4 8`` ran in a fresh clone of commit
a3c61b4, the commit of release 6.0, next to the locked limits. It ran
``make signoff SIGNOFF_ARGS="--release -j 8" FLOW_THREADS=8`` in a process
group of its own, with its own log
(build/release_logs/signoff-a3c61b4-20261226T190120Z.log), and laid the part
out from its RTL to its chip GDS. The layout is the one of run signoff-16,
whose figures the record holds, and the sign-off held every figure to them::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pipsissewa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: every step passed
    release_run: make exited 0 after 6431 s

Two earlier starts of release 6.0 were stopped and are not used: one at
5a55c1e, for the review's C6 to C8, and one at 8e776bf, whose sign-off
refused ``--record`` with ``--release``; the record was then written by
runs signoff-16 and signoff-lf-7.

``make handoff`` and ``make check-release-2.0`` then ran in the same clone
for the tapeout checklist, doc/tapeout_checklist.rst, which was generated
from this run: 44 of 45 rows met, and the clock skew row pending.

Figures of the own steps in the same make:

===========================  ========================  ==========================
Item                         Release 3.0 (signoff-15)  Release 6.0 (this run)
===========================  ========================  ==========================
clk register skew, slow      0.420 ns                  0.359 ns (pending)
Latest clk register          2.222 ns                  2.101 ns
Setup / hold, func, 7.5 ns   +0.311 / +0.175 ns        +0.234 / +0.167 ns
With the fill, slow          +0.245 / +0.446 ns        +0.076 / +0.475 ns
Setup / hold, 8.5 ns         in signoff-15             +0.348 / +0.167 ns
Power, 7.5 ns (bound 62.38)  61.88 mW                  62.11 mW
Power, 8.5 ns (bound 55.26)  54.76 mW                  54.96 mW
Shot rate, 8.5 ns            58.824 Mshots/s           58.824 Mshots/s
IR drop at 1.25x             0.92% (old basis)         1.22% (VSS, banks 1 and 2)
Current density              39.8% (old basis)         52.6% (TopVia1, VSS)
Decap / spares               4.40% / 1.87%, 135.7 um   4.40% / 1.88%, 135.7 um
Antenna deck                 passed                    passed, metal ratio 138.7
===========================  ========================  ==========================

The clock tree report (``make clock-tree-report``) met 24 of its 25
targets against release 3.0: the latest register, the fifteen synchroniser
first stages (within +0.10 ns) and the eight memory leads (within 0.1 ns);
the skew stands as a pending miss. The pin list matches the database and
release 3.0's. The worst setup path stays spi_mosi's bound, whose fill
cost is 0.158 ns here; it keeps +0.076 ns with the fill.
