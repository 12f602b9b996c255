signoff-9: first sign-off of a release 2.0 layout
=================================================

The working tree of commit 867d916 ("Hold the antenna deck's ratios to 90%
of each limit"), with the held coefficient set, inferred clock gates and
the 15% antenna margin, was laid out afresh in build/layout and merged to
its GDS with fill. ``signoff run signoff/pipsissewa.toml`` on it took 17
minutes::

    PASS  equiv        6 of 6 items passed, 292 s
    PASS  bench        17 of 17 items passed, 397 s
    PASS  slack        45 of 45 items passed, 444 s
    PASS  gatesim      24 of 24 items passed, 625 s
    ERROR power        0 of 1 items passed, 645 s
            error run: power.macro_mw: RM_IHPSG13_1P_256x64_c2_bm_bist must be a macro
            of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  lvs          25 of 25 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1019 s
    FAIL  record       14 of 19 items passed, 0 s
    SIGNOFF FAIL pipsissewa (not signed off): 27 passed; failed: power, ir, record

Setup slack was +0.884 ns at the slow corner and hold +0.100 ns at the
fast one. The record check compares with release 1.1's figures, which a
new layout does not repeat; the final run records its own. The mutant
check caught 28 of 30 and 18 of 20. Among the survivors was the new held
set's drop on a commit to itself (``'commit_address == held_set' stuck at
0``), which the main bench alone does not see; the coefficient bench was
not yet in the configuration.

The configuration had set the coefficient memories' added power to 0.00
mW, which the sign-off refuses. With that entry taken out, ``signoff run
--only power,ir`` on the same database (run pw1) gave 55.343 mW and passed
its IR drop check. The power by group and unit, against release 1.1::

    Group       Instances  Power (mW)
    SRAM        8          9.934       (18.695 in signoff-8)
    Core logic  155076     19.343      (28.650)
    Clock tree  1060       8.845       (7.975)
    Pads        267        17.220      (17.010)
    Total       156411     55.343      (72.330)

The own checks on this layout passed but for two, and the floorplan check
missed once:

- decap: 0 um2. The ECO stage's antenna repair called remove_fillers,
  which took out the decap as well as the fill. The stage now removes only
  the plain fill cells.
- pin_list: the 25 east pads and their bond pads sat 4 um higher than in
  release 1.1, since each pad segment is centred on the core, which the
  smaller netlist had moved. The pads now face a fixed frame, the core and
  notch of releases 1.0 and 1.1.
- check-floorplan: the routed L sat at 54.2% against 52 +/- 2%. A 30%
  growth allowance fixed that but grew the die to 2930 um; at 20% the die
  stays 3180 x 2920 um and the L sits at 53.6%.

The other own checks passed: spares 1.92% and 132.7 um, fill, the grid at
1.25 times with the coefficient memories at one read per shot (make
grid-basis, 8 minutes), port skew, clock slew in every mode, and fill
timing (+0.780 ns setup and +0.105 ns hold with fill). The scan shift and
reset simulations and make check-macro-power passed. The antenna deck ran
820 s on 4 threads and found 0 markers at 90% of each limit, with the
worst metal ratio at 168.1 (84.1% of 200).
