signoff-21: release 7.0 of the standard part, record run with the hold padding taken out (failed)
=================================================================================================

``scripts/release_run.sh signoff 6b18db1 8 --record`` ran in a fresh clone
of commit 6b18db1, beside the locked limits
(build/release_logs/signoff-6b18db1-20261228T004441Z.log). The clone's
layout had been built first by ``make layout FLOW_THREADS=8`` in the same
clone, while the large-field part's sign-off (run signoff-lf-13) ran, so
that the two sign-offs did not run side by side; the run's make found every
stage up to date and started at the sign-off. The ECO took out 7,526 of the
10,012 hold buffers and put 579 back (run power-2, trial B), and the final
DEF has the same MD5 as that trial's.

The sign-off failed on one check::

    FAIL  electrical   19 of 28 items passed, 3283 s
        fail slew/func/slow_1p08V_125C: 12 pins over; worst core.corrector.coeff_ram_2.memory/A_DIN[2] 1.359 ns (at most 0.5952), core.queue.banks.shot_ram_3.memory/A_DIN[54] 1.211 ns (at most 0.5952)
    SIGNOFF FAIL pipsissewa (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff failed, exit 1, 3568 s

The same miss shows in every mode at every corner (7 pins at the typical
corner, 3 at the fast one). Every other check passed, among them slack
(+0.287 / +0.136 ns) and power (62.119 mW at 7.5 ns, against make
release-power's 62.38 mW).

Cause: the unpadding took out hold buffers that drove memory pins, whose
slew limit is 0.595 ns at the slow corner, so the scan flops and logic
before them drove the long wires to the memories' data and address pins
themselves. The ECO's own limit report (eco_limits.rpt) named 11 of these
pins (coeff_ram_2's A_DIN[2] at 1.20 ns, shot_ram_3's A_DIN[54] at 1.09 ns,
coeff_ram_0's and coeff_ram_1's A_ADDR[7] at 0.76 ns), and signoff-20's
report named none but the pads' board side; the trial's judgement had not
read it. The sign-off's partial run on the trial's layout before this run
(``--only slack,power``) did not include the electrical check.

Fix (the next commit): a hold buffer that drives a memory pin stays. The
make was stopped after the sign-off step, and no later step of this run
counts.
