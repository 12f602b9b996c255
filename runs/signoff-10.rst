signoff-10: release 2.0 passes the sign-off, its pin list does not
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
22a09c4 ("Sign off release 2.0 as a new mask set") on 8 threads, beside a
CI run, for 64 minutes, and ended with ``signoff: failed: own-checks``.
The sign-off passed::

    PASS  equiv        6 of 6 items passed, 476 s
    PASS  bench        17 of 17 items passed, 530 s
    PASS  slack        45 of 45 items passed, 536 s
    PASS  power        5 of 5 items passed, 647 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 741 s
    PASS  lvs          26 of 26 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1150 s
    figures: ... power_mw=55.105 ... setup_slack_ns=0.91312 hold_slack_ns=0.13776 ...
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan shift (3,557 cycles, 7,242 bits, no mismatch), the reset
simulation, the floorplan check (53.6%), the cycle test of STATUS dropped,
the check of the memories' added power and the grid basis passed, and so
did every own check but one:

    own-checks: decap          4.40%
    own-checks: spares         1.92%, farthest point 135.7 um
    own-checks: power_grid     0.55% (VDD) and 0.86% (VSS) at 1.25 times, coefficient memories at one read per shot
    own-checks: port_skew      2.889 ns setup and 3.015 ns hold margin left
    own-checks: fill_timing    +0.844 ns setup, +0.166 ns hold with fill
    check_pin_list: FAIL doc/pin_list.rst differs from the database in 6 lines

The antenna deck ran 777 s on 4 threads and found 0 markers at 90% of
each limit; the worst metal ratio was 169.2, 84.6% of 200.

The pads, bond pads and ports equal release 1.1's, but the pin list also
describes the free notch, and there the lines differed::

    -Core rectangle         (360.00, 627.48) to (2288.16, 2559.06)
    -Notch                  (1227.84, 1980.72) to (2288.16, 2559.06), 1060.32 x 578.34 um
    +Core rectangle         (360.00, 627.48) to (2290.08, 2559.06)
    +Notch                  (1228.32, 1980.72) to (2290.08, 2559.06), 1061.76 x 578.34 um
    -Metal fill squares     233242
    +Metal fill squares     233326

The core, sized for the new netlist with a 20% allowance, came out 1.92 um
wider than release 1.1's, which moved the notch by 0.48 um. The floorplan
now keeps the core and notch of releases 1.0 and 1.1 outright (commit
477870b, run signoff-11).

The power by group matched that of signoff-9's database within 0.3 mW
(55.105 against 55.343 mW).
