signoff-11: release 2.0 in release 1.1's outline
================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
477870b ("Keep release 1.1's core and notch outline") on 8 threads for 60
minutes, beside the end of signoff-10 and a hand-off run, and ended with
``signoff: failed: own-checks``. The floorplan now keeps the core and notch
of releases 1.0 and 1.1::

    floorplan: the netlist would need 1930.08 x 1931.58 um, notch 1061.76 x 578.34 um
    floorplan: die 3180.00 x 2920.00 um
    floorplan: core rectangle (360.00 627.48) (2288.16 2559.06), 1928.16 x 1931.58 um
    floorplan: notch from (1227.84 1980.72), 1060.32 x 578.34 um, 55.0% by 29.9%

The sign-off passed::

    PASS  power        5 of 5 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  lvs          26 of 26 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1062 s
    figures: ... power_mw=56.284 ... setup_slack_ns=0.61713 hold_slack_ns=0.13265 ...
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every step after it passed too, but for one line of the pin list::

    check_pin_list: FAIL doc/pin_list.rst differs from the database in 2 lines
    -Metal fill squares     233242
    +Metal fill squares     233216

The pads, bond pads, ports, core and notch now equal release 1.1's; the
count of fill squares in the notch follows the wires beside the notch,
which a new layout changes. The pin list now says only that fill covers
the notch (commit 6fb8523). The list that the changed script writes from
release 1.1's sign-off database (run signoff-8) and from this one are equal
byte for byte.

The power was 56.28 mW, 1.2 mW above signoff-10's layout: the clk tree had
658 buffers (6.99 mW) against 537 (6.02 mW). The other figures of the run:
fill timing +0.560 ns setup and +0.148 ns hold with fill; the grid at 1.25
times with the coefficient memories at one read per shot dropped 0.52%
(VDD) and 0.83% (VSS), and its worst current density was 36.2% of the
limit; decap 4.40%; spares 1.93% and 135.7 um; port margins 3.59 ns
(setup) and 2.78 ns (hold); the antenna deck found 0 markers at 90% of
each limit in 729 s, worst metal ratio 169.9 (84.9%). ``make handoff`` on
this layout wrote and checked all 16 views in 1.6 minutes.
