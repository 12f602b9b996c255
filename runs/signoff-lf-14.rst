signoff-lf-14: release 7.0 of the large-field part with the pad ring's grid repaired
=====================================================================================

``scripts/release_run.sh signoff-lf fac1c6d 8 --record`` ran in a fresh
clone of commit fac1c6d, beside the locked limits
(build/release_logs/signoff-lf-fac1c6d-20261228T183058Z.log). The grid of
this commit lays no via inside a pad, corner, filler or bond pad, and feeds
the ring from each core supply pad through two straps of 18 um, 6 um apart
(run pad-ring-1); the RTL and the rest of the flow are those of run
signoff-lf-13. The stages up to the chip GDS had been built in the same
clone by ``make layout LEVEL=pipsissewa_lf FLOW_THREADS=8`` from the same
commit, started beside the standard part's run signoff-24, so the make
found them up to date by content. The final DEF has the MD5 7c43ec9b... of
the large-field layout at 97c47e3 in run pad-ring-1. The sign-off ran after
the standard part's sign-off step, beside that part's later steps, and
wrote the part's rows of runs/signoff.csv::

    wns max -0.54
    cts: no branch of 3 tree nets tried lands the first stages of core.receiver.write_pointer_sync between 1.768 and 1.911 ns
    eco: routed, worst setup 0.297 ns, worst hold 0.138 ns
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: step signoff passed, exit 0, 4258 s

The make was stopped once the sign-off step had passed (it exited 143),
and its later steps ran by hand in the same clone in four lanes, each with
the make's own target on 8 threads and a log of its own in
build/manual_steps/ (steps.log holds the step lines).

=============================  =========================  ======================
Item                           signoff-lf-13 (28f014c)    This run (fac1c6d)
=============================  =========================  ======================
Setup / hold, func, 7.5 ns     +0.369 / +0.148 ns         +0.358 / +0.155 ns
With the fill, slow            +0.372 ns (own check)      +0.363 ns (own check)
Setup at 8.5 ns                +0.544 ns                  +0.614 ns
Power, 7.5 ns                  65.43 mW                   65.56 mW (bound 66.20)
Power, 8.5 ns                  57.83 mW                   57.95 mW (bound 58.56)
Clock tree power, 7.5 ns       10.14 mW                   10.16 mW
clk register skew, slow        0.279 ns                   0.289 ns
Latest clk register            2.184 ns                   2.204 ns (limit 2.211)
First stages within limits     16 of 16                   9 of 16
Memory leads within 0.1 ns     8 of 8                     8 of 8
Port gate path, slow           5.280 ns                   5.274 ns (bound 7.5)
IR drop, 1.25 times the basis  1.02% (VSS)                1.03% (VSS)
Current density                50.3% (TopVia1, VSS)       45.4% (TopVia1, VSS)
Pad ring check                 not run                    PASS, 0 markers
Cell area                      642,842 um2                643,635 um2
=============================  =========================  ======================

Steps:

- scan-sim failed in its lane at the start, with make's error ``mv:
  cannot stat 'build/pipsissewa_lf/layout/scan.sha.new'``: the lanes'
  makes and the stopped make each checked the scan stage's stamp at the
  same moment, and one moved the stamp file that another had written. The
  scan stage ran again (19:42:36). Its DEF, netlist, chain file and stamp
  have the same MD5 as those of run pad-ring-1's layout, and its database
  the SHA-256 that the clock tree stage's stamp records, so no later stage
  ran again. ``make scan-sim`` then ran again alone and passed (7,682 bits,
  no mismatch).
- clock-tree-report failed: 18 of 26 targets met. Seven synchroniser first
  stages arrive later than release 5.0's plus 0.10 ns at the slow corner:
  answer_sync.first_stage[0] and [1] at 2.109 ns (limit 2.104),
  wants_sync.first_stage at 2.105 ns (limit 2.104), and
  write_pointer_sync.first_stage[6] to [9] at 2.177 to 2.178 ns (limits
  2.146 and 2.147). The register skew, 0.289 ns, stands in tb/pending as
  before. The layout's cause was not read in this session. The clock tree
  stage's log reports that no branch it tried lands write_pointer_sync's
  first stages before the median. This run's clock-tree-report-bad passed.
- Every other step passed: check-floorplan (utilization 53.1%), xcheck,
  dropped-timing, reset-state and its bad case, check-macro-power,
  release-power (65.56 mW against 66.20 mW) and its bad case, rtl-equivalence
  and its bad case, queue-lockstep, its bad case and queue-assertion-bad,
  test-mode-proof and host-flush-proof with their bad cases, grid-basis
  and its bad case, antenna-deck (worst metal ratio 169.7, 84.9% of the
  limit), pad-ring-deck (6 windows around the 10 core supply pads, 0
  markers; 11,684 at a window's edge and 1,695 the kit's own not counted)
  and its bad case (TV1.a 3, TV1.b 180, Slt.c.TM1 1, TM1Fil.c 19),
  grade-power (57.95 mW against 58.56 mW), grade-timing (+0.614 ns at
  8.5 ns), bench-117 and own-checks (with the fill +0.363 ns setup and
  +0.178 ns hold; decap 4.40%; spares 1.95% of instances).

``make handoff LEVEL=pipsissewa_lf``, ``make picture-final`` and ``make
clock-picture`` then ran in the same clone. The clone was moved to commit
c54a1ea, whose checklist script reads the pad ring check's log into the
row "DRC, LVS, antenna". Given a folder whose pad ring log was that of the
bad case, that script marked the row not met, with the bad case's four
rules and its other GDS. The clone was then moved to c4d3ce7, whose
script also calls no part ready while a row is pending, and
doc/tapeout_checklist_lf.rst was generated from this run (``--run
signoff-lf-14 --commit fac1c6d``): 44 of 46 rows met, the clock skew
pending and the synchroniser first stages not met, so the sheet shows the
part not ready for tapeout. No run with the release bars was made.
