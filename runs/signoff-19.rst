signoff-19: release 7.0 of the standard part, record run
=========================================================

``scripts/release_run.sh signoff 3050d29 8 --record`` ran in a fresh clone
of commit 3050d29, beside the locked limits
(build/release_logs/signoff-3050d29-20261227T115730Z.log). The commit
drives host_ready from port_gate, a copy of port_open, so that the read
side's 244 registers keep their clock gates. It laid the part out from its
RTL to its chip GDS, and the sign-off wrote the part's rows of
runs/signoff.csv::

    wns max -0.68
    eco: routed, worst setup 0.116 ns, worst hold 0.161 ns
    eco: round 1, 23 cells added, worst setup 0.192 ns, worst hold 0.161 ns
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 3460 s

The machine also ran the large-field part's runs signoff-lf-10 and
signoff-lf-11 beside it. The layout replaces signoff-18's, whose RTL lacked
port_gate.

=============================  =========================  ======================  ======================
Item                           Release 6.0 (signoff-17)   signoff-18 (7c82b1e)    This run (3050d29)
=============================  =========================  ======================  ======================
Setup / hold, func, 7.5 ns     +0.234 / +0.167 ns         +0.223 / +0.173 ns      +0.191 / +0.145 ns
With the fill, slow            +0.076 ns                  +0.107 ns               +0.152 ns (own check)
Setup at 8.5 ns                +0.348 ns                  not run                 +0.227 ns
Power, 7.5 ns                  62.11 mW                   63.50 mW                65.09 mW
Power, 8.5 ns                  54.96 mW                   not run                 57.59 mW
Pads' power, 7.5 ns            19.48 mW (3.0)             19.49 mW                22.06 mW
Clock gates                    452                        410                     454
Synthesized cells              27,914                     28,545                  28,100
clk register skew, slow        0.359 ns                   0.244 ns                0.351 ns
Latest clk register            2.101 ns                   2.090 ns                2.301 ns
Mutants                        28 of 30, 19 of 20         28 of 30, 18 of 20      28 of 30, 18 of 20
=============================  =========================  ======================  ======================

The own steps of the same make passed but for three: scan-sim, xcheck,
check-floorplan, dropped-timing, bench-117, check-macro-power, grid-basis
(worst drop 1.10% of VSS at 1.25 times the power, current density at most
51.6% of the LEF limit), rtl-equivalence, grade-timing, test-mode-proof,
host-flush-proof, own-checks (fill, fill timing, decap 4.40%, spares
1.86%, the port gate at 6.769 ns against 7.5 ns, the pin list) and every
bad case passed. These failed::

    grade-power: power_mw 65.087 at 7.5 ns, bound 62.38, FAIL
    grade-power: power_mw 57.587 at 8.5 ns, bound 55.26, FAIL
    clock_tree_report: FAIL, 1 of 26 clock targets missed against release 3.0 (run signoff-15)

The power at both grades lies within the specification (69.7 and 61.5 mW)
and above ``make release-power``'s and ``make grade-power``'s bounds,
release 3.0's figures plus 0.5 mW. The clock gates took the sequential
logic from 13.86 to 12.70 mW against signoff-18. The pads rose by
2.57 mW, all of it at scan_out (2.81 mW against 0.25 mW). In mode func
scan_out follows the scan chain's last register, which the chain's
stitching picks by place among the output port's registers: dac_x[0] here,
which changes with most words, and dac_dwell[7] in signoff-18. Without it
the figure would be about 62.5 mW, still 0.15 mW over the bound. Holding
scan_out at 0 outside test mode needs a new layout of both parts and was
not made.

The clock tree report met 9 of its 26 targets. The memory leads all met
theirs, among them shot_ram_2 and the host FIFO, which had missed in
signoff-18. The register skew (0.351 ns) and 15 synchroniser first stages
(2.138 to 2.160 ns against limits of 1.997 to 2.137 ns) missed and stood
pending. The latest register, core.corrector.coefficient[105] at 2.301 ns
against release 3.0's 2.222 ns, had no pending row, so the step failed. The
tree now holds 456 clock gates and 290 buffers behind them, and the late
registers hang behind the restored gates. Setup and hold are met in every
mode and corner.

``make handoff``, ``make check-release-2.0`` (the final DEF equals release
2.0's), ``make picture-final`` and ``make clock-picture`` then ran in the
same clone, and the tapeout checklist doc/tapeout_checklist.rst was
generated from this run.

The layout stands at the later commit ded1084 too, whose ECO stage repeats
memory branches longer than 2,000 um and whose finish lays a third fill
lattice on the large-field part alone. In a clone of ded1084 whose build
took this run's synthesis and routed stages, the ECO stage wrote a final
DEF and netlist with the same SHA-256 as this run's, the finish wrote the
same metal fill list, and KLayout's layout comparison found the two GDS
files equal (they differ only in their time stamps).

