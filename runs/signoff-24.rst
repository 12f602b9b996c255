signoff-24: release 7.0 of the standard part with the pad ring's grid repaired
==============================================================================

``scripts/release_run.sh signoff fac1c6d 8 --record`` ran in a fresh clone
of commit fac1c6d, beside the locked limits
(build/release_logs/signoff-fac1c6d-20261228T170237Z.log). The grid of
this commit lays no via inside a pad, corner, filler or bond pad, and feeds
the ring from each core supply pad through two straps of 18 um, 6 um apart
(run pad-ring-1); the RTL and the rest of the flow are those of run
signoff-22. The make laid the part out from its RTL to its chip GDS, the
large-field part's layout (run signoff-lf-14) building beside it in
another clone for its first half hour, and release 2.0's rebuild (``make
check-release-2.0``, for the checklist) beside the sign-off. The final DEF
has the MD5 836b0474... of the standard layout at 97c47e3 in run
pad-ring-1. The sign-off wrote the part's rows of runs/signoff.csv::

    wns max -0.34
    eco: routed, worst setup 0.377 ns, worst hold 0.153 ns
    eco: 7529 of 10099 hold buffers taken out, their hold slack in excess; 298 kept since they drive a memory pin
    eco: excess hold taken out, worst setup 0.381 ns, worst hold 0.108 ns
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 4396 s

Every later step ran in the same make, one after another; the large-field
part's sign-off ran beside them. The make ended with ``signoff: every
step passed`` and exited 0 after 14,580 s (243 minutes); bench-117 took 39
minutes of that, own-checks 26, grid-basis 22 and grade-power 18.

=============================  =========================  ======================
Item                           signoff-22 (0efc41d)       This run (fac1c6d)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.287 / +0.150 ns         +0.427 / +0.106 ns
Hold, every mode               +0.150 ns                  +0.055 ns (capture, fast)
With the fill, slow            +0.365 ns (own check)      +0.373 ns (own check)
Hold with the fill             +0.133 ns (own check)      +0.003 ns (capture, fast)
Setup at 8.5 ns                +0.693 ns                  +1.393 ns
Power, 7.5 ns                  62.12 mW                   62.12 mW (bound 62.38)
Power, 8.5 ns                  54.97 mW                   54.96 mW (bound 55.26)
Core logic, 7.5 ns             21.22 mW                   21.24 mW
Clock tree power, 7.5 ns       10.39 mW                   10.36 mW
Hold buffers taken out         7,429 of 10,012            7,529 of 10,099
clk register skew, slow        0.254 ns                   0.253 ns
Latest clk register            2.055 ns                   2.056 ns (limit 2.222)
First stages within limits     16 of 16                   16 of 16
Memory leads within 0.1 ns     8 of 8                     8 of 8
IR drop, 1.25 times the basis  1.10% (VSS)                1.17% (VSS, banks 1, 3)
Current density                52.8% (TopVia1, VSS)       44.0% (TopVia1, VSS)
Pad ring check                 not run                    PASS, 0 markers
Cell area                      563,921 um2                559,367 um2
=============================  =========================  ======================

The worst hold, +0.055 ns at the fast corner in mode capture, and +0.003
ns there with the fill extracted by the own check, are met but leave
little room; the ECO's hold margin of 0.1 ns is held on its own
extraction of the func, shift and capture scenes, and the sign-off's
extraction differs from it. The worst setup path at 8.5 ns is the bound
of spi_cs_n to its synchroniser, which the constraints keep at the 7.5 ns
value, and the worst clk path there has +1.427 ns.

The steps: scan-sim (7,266 bits, no mismatch), xcheck, check-floorplan
(utilization 52.0%), dropped-timing, reset-state and its bad case,
bench-117, check-macro-power, release-power (62.12 mW against 62.38 mW)
and its bad case, grid-basis (worst drop 1.17% of VSS at 1.25 times the
power, banks 1 and 3; current density at most 44.0% of the LEF limit) and
its bad case, rtl-equivalence and its bad case, grade-power (54.96 mW
against 55.26 mW), grade-timing, test-mode-proof and host-flush-proof with
their bad cases, own-checks (decap 4.84%, spares 2.15% of instances, port
gate path 5.228 ns against 7.5 ns), clock-tree-report (25 of 26 targets,
the register skew pending) and its bad case, antenna-deck (worst metal
ratio 169.5, 84.8% of the limit), pad-ring-deck (6 windows around the 10
core supply pads, 0 markers; 12,257 at a window's edge and 1,767 the kit's
own not counted) and its bad case.

``make handoff``, ``make picture-final`` and ``make clock-picture`` ran in
the same clone beside the last steps, each started after the stages it
reads had ended. The clone was then moved to commit c4d3ce7, whose
checklist script reads the pad ring check's log into the row "DRC, LVS,
antenna" and calls no part ready while a row is pending, and
doc/tapeout_checklist.rst was generated from this run (``--run signoff-24
--commit fac1c6d``): 45 of 46 rows met, the clock skew pending, so the
sheet shows the part not ready for tapeout. Before c4d3ce7 the same sheet
called the part ready with the skew pending. No run with the release bars
was made.
