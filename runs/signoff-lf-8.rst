signoff-lf-8: release 6.0 of the large-field part signed off with the release bars
===================================================================================

``scripts/release_run.sh signoff-lf a3c61b4 8`` ran in a fresh clone of
commit a3c61b4, the commit of release 6.0, next to the locked limits. It ran
``make signoff-lf SIGNOFF_ARGS="--release -j 8" FLOW_THREADS=8`` in a process
group of its own, with its own log
(build/release_logs/signoff-lf-a3c61b4-20261226T192946Z.log). It started
while the standard part's run signoff-17 was in its sign-off, so that its own
sign-off began as that one ended. The layout is the one of run signoff-lf-7,
whose figures the record holds::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pipsissewa_lf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: every step passed
    release_run: make exited 0 after 5991 s

``make handoff-lf`` then wrote and checked the part's views in the same
clone, and doc/tapeout_checklist_lf.rst was generated from this run: 44 of
45 rows met, and the clock skew row pending.

Figures of the own steps in the same make:

===========================  ==========================  ========================
Item                         Release 5.0 (signoff-lf-6)  Release 6.0 (this run)
===========================  ==========================  ========================
clk register skew, slow      0.318 ns                    0.317 ns (pending)
Latest clk register          2.211 ns                    2.188 ns
Setup / hold, func, 7.5 ns   +0.405 / +0.099 ns          +0.426 / +0.114 ns
With the fill, slow          +0.174 / +0.484 ns          +0.246 / +0.489 ns
Setup / hold, 8.5 ns         +0.405 / +0.099 ns          +0.447 / +0.114 ns
Power, 7.5 ns (bound 66.20)  65.70 mW                    65.75 mW
Power, 8.5 ns (bound 58.56)  58.06 mW                    58.11 mW
Shot rate, 7.5 / 8.5 ns      66.667 / 58.824 Mshots/s    66.667 / 58.824 Mshots/s
IR drop at 1.25x             1.02% (VSS)                 1.05% (VSS)
Current density              50.5%                       50.5% (TopVia1, VSS)
Decap / spares               4.40% / 1.99%, 135.1 um     4.40% / 1.98%, 135.1 um
===========================  ==========================  ========================

The clock tree report met 24 of its 25 targets against release 5.0: the
latest register, the fifteen synchroniser first stages and the eight memory
leads; the skew stands as a pending miss. The large-field RTL was proved
equal to release 5.0's (``make rtl-equivalence``, a step of the target),
and the queue lockstep bench, its bad case and the assertions' bad case
passed. The pin list matches the database, release 5.0's and 3.0's. The
fill now costs 0.180 ns at the worst path, against 0.231 ns in release 5.0.
