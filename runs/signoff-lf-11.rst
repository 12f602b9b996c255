signoff-lf-11: release 7.0 of the large-field part, record run
===============================================================

``scripts/release_run.sh signoff-lf ded1084 8 --record`` ran in a fresh
clone of commit ded1084, beside the locked limits
(build/release_logs/signoff-lf-ded1084-20261227T131532Z.log). Before the
start, the clone's build took the synthesis and the layout stages up to
routing from run signoff-lf-10's clone. Their inputs are the same at both
commits, so the flow's content stamps left them as they were (a make of
route.odb in the new clone did nothing), and the ECO stage, finish, export
and the sign-off ran again. The ECO stage repeated the host FIFO's memory
branch::

    balance: core.receiver.host_fifo_ram.memory/B_CLK branch of 2319 um from memory_clock_branch_540, repeated by memory_clock_branch_540_repeat sg13g2_buf_16
    eco: routed, worst setup -0.570 ns, worst hold 0.174 ns
    eco: round 2, -1 cells added, worst setup 0.206 ns, worst hold 0.175 ns
    PASS  electrical   28 of 28 items passed, 1706 s
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 4675 s

The repeater moved the FIFO's read timing before the ECO rounds, which
closed it. The FIFO's B_CLK slew is now 0.099 to 0.156 ns over the three
corners, and its clock lead 0.700 ns, within its window of 0.689 to
0.889 ns.

=============================  ==========================  ======================
Item                           Release 6.0 (signoff-lf-7)  This run
=============================  ==========================  ======================
Setup / hold, func, 7.5 ns     +0.426 / +0.114 ns          +0.248 / +0.175 ns
With the fill, slow            +0.246 ns                   +0.198 ns (own check)
Power, 7.5 ns                  65.75 mW                    66.14 mW
Synthesized cells              28,965                      29,015
clk register skew, slow        0.317 ns                    0.363 ns
Latest clk register            2.188 ns                    2.314 ns
Mutants                        28 of 30, 18 of 20          28 of 30, 18 of 20
=============================  ==========================  ======================

Own steps. The make ran scan-sim, xcheck, check-floorplan, dropped-timing,
bench-117, check-macro-power, release-power (66.145 mW against 66.20 mW)
and release-power-bad, which passed. Its grid-basis step then found the
sign-off's output folder held by a run of the same step that had been
started by hand, and stopped, and the make was stopped there. To end
within the session, every later step of the make's list had been started
by hand in the same clone, side by side, each as ``make TARGET
LEVEL=pipsissewa_lf`` with its log in build/pipsissewa_lf/manual_steps.
The first of these runs of grid-basis shared its log with the refused one,
whose error overwrote the log's head, so grid-basis was run again alone,
and own-checks after it. Results::

    check_power_grid: summary, VDD 7.24 mV (0.60%) static and 0.75% at 1.25x, VSS 9.73 mV (0.81%) static and 1.01% at 1.25x; current density at most 50.5% of the LEF limit (TopVia1, VSS)
    grade-power: power_mw 58.467 at 8.5 ns, bound 58.56, PASS
    grade-timing: func at 8.5 ns setup 0.466 ns (slow), hold 0.175 ns (worst corner), PASS
    check_antenna: worst cumulative metal ratio 139.2, 69.6% of the limit of 200 without a diode
      func     slow_1p08V_125C     0.248    0.198    0.504    0.504
      slow_1p08V_125C    7.848 ns from port_gate's clock pin to host_ready, bound 7.500 ns
    check_port_gate: FAIL
    clock_tree_report: FAIL, 1 of 26 clock targets missed against release 5.0 (run signoff-lf-6)

rtl-equivalence, queue-lockstep, test-mode-proof, host-flush-proof and
antenna-deck passed, and every bad case failed as it should. The other own
checks passed: decap, spares, fill (lowest Metal2 window 27.3%), power
grid, port skew, clock slew, the pin list and its comparisons with the
standard part's list and release 4.0's.

The port gate's path is a false path in func, so the flow does not repair
it. port_gate sits at (1000, 2234) um, about 2.2 mm from host_ready's pad
at (105, 920) um. Its clock pin is at 2.078 ns, and port_gate falls at
most 6 clk cycles after rst_n, so host_ready still falls within 54.93 ns
of rst_n, inside the interface specification's 8 cycles (60 ns). The check
holds the plan's tighter budget of one clk period, and that miss stands
open.

The clock tree report met 24 of its 26 targets against release 5.0: every
first stage and every memory lead. The skew (0.363 ns) was pending, and
the latest register, core.corrector.coefficient[43] at 2.314 ns against
2.211 ns, had no pending row, so the step failed.

``make handoff-lf``, ``make picture-final`` and ``make clock-picture`` then
ran in the same clone, and the tapeout checklist
doc/tapeout_checklist_lf.rst was generated from this run.
