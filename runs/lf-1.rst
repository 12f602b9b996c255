lf-1: first layout and sign-off of the large-field part
=======================================================

The large-field part was built from commit d5242fb with ``make layout
LEVEL=pipsissewa_lf FLOW_THREADS=8`` in build/pipsissewa_lf, and the
sign-off ran on it with ``signoff run signoff/pipsissewa_lf.toml -j 8
--out build/signoff/lf_first`` (23.5 minutes). The bench of the design
description was still the standard part's, run at 8.5 ns, since the large-
field part's own bench and cases came later.

Synthesis at 8.5 ns gave 25,110 logic cells (26,884 cells in the sign-off's
count). The floorplan took the planned outline exactly: core (360.00,
498.96) to (2739.84, 2559.06), notch from (1320.00, 1980.72), 59.7% by
28.1%, with the five west memories stacked down to y = 703.08 um. Placement
read -0.07 ns, and the ECO stage ended at +0.441 ns setup and +0.179 ns
hold over every mode and corner, with 589,502 um2 of cells (51.7% of the
L with the memories).

A first timing run of the sign-off read -0.377 ns at 262 endpoints, all
shot queue reads into their capture registers. Its report showed clk at
7.5 ns: the configuration did not yet give mode func the large-field
part's period, so the constraints fell back to the standard part's. The
configuration now sets ``CLK_PERIOD_NS = "8.5"`` in mode func, and the same
database then read +0.482 ns and +0.179 ns.

The full run::

    PASS  slack        45 of 45 items passed
    FAIL  bench        12 of 17 items passed
            fail run/test=spi,period_ns=8.5: ID: register 0x00 reads 0x5054, expected 0x5053
            fail run/test=rewrite,period_ns=8.5: word 1061 (segment 1): ... got x=1784 y=d54e
    FAIL  drc          3 of 4 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    figures: ... synth_cells=26884 ... power_mw=47.202 period_ns=8.5 setup_slack_ns=0.48185 hold_slack_ns=0.17861
    SIGNOFF FAIL pipsissewa_lf (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, drc, record

The five bench runs that failed (spi, resets, rewrite, ties, random) were
those of the standard part's bench, which expected the standard part's ID
and segments of 1,024 shots. They show that the define reaches the RTL in
the sign-off's simulations: the ID reads 0x5054, and the 2,600-shot field of
the rewrite case leaves its first segment at word 2,048. Coverage, mutants
and the gate-level runs failed on the same runs. The power of 47.2 mW had
no added access power for the 1024x64 banks and came from a workload of
1,024-shot fields, which never reads shot_ram_1 and shot_ram_3 (review
finding L1). The record failed because runs/signoff.csv had no row of the
level yet.

Activ fill reached 34.6% of the die against 35%: the large-field part's
memories cover 0.45 mm2 more than the standard part's, where the fill cannot
go. Its Activ and GatPoly squares are now 4.4 um on a 5.5 um pitch (4.0 on
5.1 for the standard part), which keeps the 1.1 um between them and fills
about 4% more.

Trial own checks on the same database also failed where the scripts still
read the standard part's memories and pin list. The fill timing check read
the standard configuration's Liberty, the grid check the standard part's
memory views, and the pin list differed from the standard part's in clk's
and dac_clk's periods and the core outline alone. Each level now keeps its
own pin list, and scripts/compare_pin_lists.py holds the large-field
part's to the standard part's with those lines set aside.

=========================  =================  =================
Figure                     signoff-15 (3.0)   lf-1
=========================  =================  =================
clk period                 7.5 ns             8.5 ns
Setup slack                +0.311 ns          +0.482 ns
Hold slack                 +0.175 ns          +0.179 ns
Cell area                  600,617 um2        589,502 um2
Synthesized cells          27,914             26,884
Core rectangle             1928 x 1932 um     2380 x 2060 um
=========================  =================  =================
