signoff-7: first sign-off of release 1.1
========================================

``signoff run signoff/pipsissewa.toml`` in the working checkout, on the
first layout of the metal-only change (commit 45c8a12 with the bench of
the time), took 27 minutes. Every check of the layout passed but one::

    PASS  frozen       9 of 9 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 402 s
    FAIL  electrical   19 of 28 items passed, 495 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout10940/X 9 (at most 8)
    PASS  slack        45 of 45 items passed, 496 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  lvs          26 of 26 items passed, 1627 s
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_close_to_word_max_ns, bench_close_to_word_min_ns

Cause and fix
-------------

The flag's next state read the datapath clear from fanout10940, which
already drove 8 loads, the limit of the constraints. The patch's own
timing pass reported only slack, so the ninth load went unseen until the
sign-off. The patch now reads the copy of the clear that rebuffer6162
drives (5 loads, 71 um from group 43), and stops on any touched net over
the fanout limit. Given the old net, the stage stops with ``patch:
net10940 has 9 loads, over the limit of 8``.

The record check failed because the bench prints two new figures, the
latency from a field's close to its first word; the closing run writes
them with ``--record``.

Figures of the run, at the slow corner unless noted: setup +0.671 ns and
hold +0.176 ns (fast) in func, the same as release 1.0; frozen with 0 cells
added, removed, resized or moved and 29 nets rerouted; equiv proved against
the resynthesized netlist; power 72.33 mW and IR drop 0.763%; DRC 0, LVS
26 of 26.

The bench of this run lacked the test_mode, dropped and latency runs,
which design.json did not yet list, so its mutant figures are not those of
the release; signoff-8 has them.
