signoff-13: first sign-off of release 3.0's layout
==================================================

The layout of run speed-2e (memory lead 0.7 ns, setup margin 0.2 ns) was
streamed to its GDS with pads, seal ring, SRAMs and fill (``make layout``,
8.4 minutes) in the scratch checkout of speed-2e, and ``signoff run
signoff/pipsissewa.toml`` ran on it with clk at 7.5 ns. The checkout held
the two changes of commit 5697fab, which came after the first try: one
list of open items (tb/pending) and the power workload named
test=workload,period_ns=7.5. The first try had stopped with a SIGNOFF
ERROR, because tb/pending and signoff/pending were both present.

The sign-off passed 28 checks and failed only the record, whose figures in
runs/signoff.csv were still release 2.0's::

    fail period_ns: 7.5, recorded as 8.5 (within 0.17)
    fail setup_slack_ns: 0.31069, recorded as 0.61713 (within 0.15)
    fail power_mw: 60.883, recorded as 56.284 (within 1.13)
    fail bench_shot_rate_msps: 66.667, recorded as 58.824 (within 1.18)
    SIGNOFF FAIL pipsissewa (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check did not apply, since the scratch checkout stands apart from
the lock.

=====================  ================  ================
Figure                 signoff-12 (2.0)  signoff-13 (3.0)
=====================  ================  ================
clk period             8.5 ns            7.5 ns
Setup slack            +0.617 ns         +0.311 ns
Hold slack             +0.133 ns         +0.175 ns
Shot rate              58.824 Mshots/s   66.667 Mshots/s
Power                  56.284 mW         60.883 mW
Cell area              599,091 um2       600,617 um2
Synthesized cells      27,046            27,914
=====================  ================  ================

The layout's own timing had read +0.343 ns after the ECO stage, 0.03 ns
better than the sign-off, as in release 2.0. Mutants were 28 of 30 and 18
of 20 in control logic with the main bench alone; the survivors are listed
in tb/README.rst.

``make check-macro-power`` on this run gave 1.84 mW for each shot queue
bank and 1.11 mW for the FIFO against the configured 1.62 and 0.99 mW of
8.5 ns, so the entries were derived again (commit 429ab40). The power of
60.883 mW counts the old entries; the new ones add 1.00 mW.

``make clock-tree-report`` on this database found 515 clk tree buffers,
454 gates and 8 levels, with insertion delays of 1.803 to 2.222 ns at the
slow corner (runs/clock-tree-1 and the plan, Clock trees).

Tool rows tried again
---------------------

The sign-off's extraction ran again (``--only parasitics``) on this
database with its 1,860,857 fill squares and on a copy exported from the
same DEF with none. The three corners' parasitics were the same line for
line, the date aside, so the row fill_in_extraction stays and the own fill
timing check stands in. The antenna check still notes that the inputs of
bondpad_70x70 and sg13g2_IOPadOut16mA are not checked, for want of
ANTENNAGATEAREA in the LEF, so the row antenna_pad_inputs stays.
