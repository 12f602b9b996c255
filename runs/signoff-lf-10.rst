signoff-lf-10: release 7.0 of the large-field part, record run, failed
======================================================================

``scripts/release_run.sh signoff-lf a81988c 8 --record`` ran in a fresh
clone of commit a81988c, beside the locked limits and beside the standard
part's run signoff-19
(build/release_logs/signoff-lf-a81988c-20261227T120824Z.log). The commit
holds port_gate, which gives the read side's registers their clock gates
back, and the large-field part's third fill lattice. It laid the part out
from its RTL to its chip GDS::

    eco: routed, worst setup -0.406 ns, worst hold 0.174 ns
    eco: round 2, 46 cells added, worst setup 0.135 ns, worst hold 0.175 ns
    FAIL  electrical   22 of 28 items passed, 2471 s
            fail slew/func/typ_1p20V_25C: 1 pins over; worst core.receiver.host_fifo_ram.memory/B_CLK 0.4829 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst core.receiver.host_fifo_ram.memory/B_CLK 0.408 ns (at most 0.38)
    SIGNOFF FAIL pipsissewa_lf (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The same pin failed in shift and capture. At the slow corner it had
0.578 ns against 0.595. The memory's clock branch ran 2,344 um from its
buffer, an sg13g2_buf_16 already, at (2100, 1404) um, to the host FIFO's
B_CLK at (688, 2336) um. The tree builder takes each memory's branch tap
for its lead, and the FIFO's lead of 0.79 ns is met only by taps near the
root. The longest branch of release 7.0's first layouts was 1,876 um, and
it met every corner. The ECO stage of ded1084 repeats a branch longer than
2,000 um halfway along (run signoff-lf-11).

Every other check passed: DRC with the new fill, LVS, antenna, slack
(+0.329 ns setup, +0.175 ns hold), gatesim, mutants (28 of 30 and 18 of
20) and coverage. The own fill check, run by hand on this GDS, put the
lowest Metal2 window at 27.3%, where signoff-lf-9's GDS was at 24.975%.

The power was 66.28 mW at 7.5 ns, against 69.42 mW in signoff-lf-9 and
65.75 mW in release 6.0's signoff-lf-7. ``make release-power`` failed
against its bound of 66.20 mW, release 5.0's 65.70 mW plus 0.5 mW. The make's own steps scan-sim, xcheck,
check-floorplan, dropped-timing, bench-117 and check-macro-power passed.
The make was then stopped during grid-basis, since the layout was to be
replaced, and the steps after it did not run.
