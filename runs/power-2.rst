power-2: the standard part's power of release 7.0 judged at the ECO stage
===========================================================================

Release 7.0's record run of the standard part (signoff-20) drew 62.67 mW
at 7.5 ns and 55.45 mW at 8.5 ns on the peak workload, over the bounds of
``make release-power`` (62.38 mW) and ``make grade-power`` (55.26 mW). The
trials below started from that run's routed database (route.odb of commit
5f8a27e, whose final DEF the run signed off) and ran the ECO stage alone,
on 6 threads, in build folders of their own.

Each trial was judged by an estimate, not by the sign-off: the trial's
final DEF and its own extraction (eco_final.spef), the typical corner's
libraries, and the workload activity that run signoff-20's sign-off
counted, read onto the trial's pins by name, in a scratch script that is
not part of the project. The estimate leaves out the SRAM access power
that the sign-off adds beside its table, so only its differences count.

Where the power goes
--------------------

signoff-20's per-instance table, summed by kind, at 7.5 ns: pads
19.23 mW, flops 12.71 mW, logic 11.12 mW, clock buffers 7.59 mW, memories
2.81 mW (and 7.47 mW of access power added beside the table), hold buffers
0.73 mW. The hold buffers' hold slack over every scene on the ECO's
extraction, read per buffer:

==================  =======  =================
Hold slack (ns)     Buffers  Power, signoff-20
==================  =======  =================
0.1 to 0.2          23       0.001 mW
0.2 to 0.3          5,552    0.609 mW
0.3 to 0.5          1,769    0.055 mW
0.5 to 0.8          2,537    0.067 mW
0.8 and more        131      0.000 mW
==================  =======  =================

The 5,552 lie on paths that the test modes' hold repair padded to its
0.25 ns margin on placement estimates; on the routed wires they keep 0.1 to
0.2 ns more than the ECO's hold margin of 0.1 ns. In func they follow the
scan flops' outputs, so they switch with the data.

Trials
------

=====  ===============================================  ===========  =========================
Trial  Change at the ECO stage                          Estimate     Worst setup / hold (own)
=====  ===============================================  ===========  =========================
base   signoff-20's layout                              57.063 mW    +0.267 / +0.130 ns
A      ``repair_timing -recover_power 100`` at the      56.994 mW    +0.234 / +0.127 ns
       setup margin of 0.2 ns, after the repairs
B      hold buffers with excess slack taken out, the    56.501 mW    +0.266 / +0.149 ns
       changed nets routed, hold repaired again
C      B, keeping the hold buffers that drive memory    56.505 mW    +0.266 / +0.149 ns
       pins
=====  ===============================================  ===========  =========================

- A sized 3,091 cells down and 162 up and added 6 buffers, for 0.07 mW.
  Dropped: it spends 0.03 ns of setup slack for a tenth of the miss.
- B, as committed in 6b18db1: each hold buffer whose least hold slack over
  every scene, less its own delay, stays above 0.15 ns (the hold margin of
  0.1 ns and a guard of 0.05 ns for the wire routed again) is taken out,
  one at a time. 7,526 of 10,012 went. On the new wires one end fell to
  0.077 ns, and hold repair put 579 buffers back, which left 3,065 hold
  buffers and the worst hold at 0.149 ns. The router left no fault and the
  antenna check found no violation. The estimate fell by 0.56 mW, which
  would take signoff-20's figures to about 62.11 mW at 7.5 ns and
  54.95 mW at 8.5 ns if the sign-off moves as the estimate does.

- B's layout failed the sign-off's electrical check in run signoff-21: the
  buffers that it took out in front of the memories left 12 memory inputs
  beyond their slew limit of 0.595 ns (coeff_ram_2's A_DIN[2] at 1.359 ns).
  The ECO's own limit report had named 11 of them, and B's judgement had
  not read it. The sign-off's power check gave 62.119 mW at 7.5 ns there,
  as the estimate had it.
- C, as committed in 0efc41d: a hold buffer that drives a memory pin
  stays. 7,429 of 10,012 went and 298 stayed for the memories; hold repair
  put 691 back for one end, which left 3,274 hold buffers. The ECO's limit
  report names no pin but the pads' board side, which the sign-off does
  not judge. The estimate fell by 0.56 mW, as with B.

The large-field part meets its bounds with its padding (65.41 mW against
66.20 mW, run signoff-lf-12) and keeps it, so its ECO leaves its hold
buffers in place and its final DEF is unchanged.

Not done
--------

The trials were judged here by the estimate alone. Trial B's layout was
signed off in run signoff-21 and failed there; trial C's is the layout of
the record run of commit 0efc41d. The estimates rest on signoff-20's
activity, which does not hold the pins of the hold buffers that repair put
back.
