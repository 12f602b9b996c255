signoff-8: release 1.1 signed off
=================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit e6617e2
("Fold the new bench runs into the spi, resets and startup runs"), next to
the locked limits, took 74 minutes 40 seconds on 8 threads and ended with
``signoff: every step passed``.

=============================================  ==========  ==========
Step                                           Took        Ended
=============================================  ==========  ==========
Release 1.0 rebuilt from commit a241ff7        10 min      13:29
Patch of release 1.1 on 1.0's routed database  10 s        13:29
GDS merge with fill, sign-off database         9 min       13:38
Sign-off                                       21 min      14:00
Scan shift, reset check, floorplan check       3 min
Own checks                                     13 min      14:16
Base check, base-layer comparison              3 min       14:18
Antenna deck on the whole GDS                  15 min      14:33
=============================================  ==========  ==========

The sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  bench        17 of 17 items passed, 385 s
    PASS  electrical   28 of 28 items passed, 399 s
    PASS  slack        45 of 45 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  lvs          26 of 26 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1277 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pipsissewa: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the layout with release 1.0's sign-off database,
rebuilt in the same run::

    pass base_layers: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass outline: 0 changes
    pass layer/TopVia1 ... layer/TopMetal2: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

The patch touched 27 nets; the router also rerouted two neighbours. The
equiv check proved the patched netlist against the resynthesized netlist
of the 1.1 RTL, and the rtl check proved 12,892 of 12,982 compare points
against the RTL and compared the other 90 over 64 random runs.

The steps after the sign-off::

    scan_shift: expected delay 3547 cycles, measured 3547
    scan_shift: 7222 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
    free spares (spare_*)        807, 1.79% of instances, at least 1.5%
    spares in use                13, left out of the groups
    farthest point               135.7 um at (360.0 629.4), at most 150 um
    check-base: the final DEF equals release 1.0's
    compare_base_layers: PASS, the layers below Metal1, the top cell and the die box are the same
    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 199.7

The 13 spares in use are the ten rewired cells and the three tie cells
whose outputs still hold the A0 inputs of the three muxes used as AND
gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (1.0)
     - signoff-8 (1.1)
   * - Setup slack, worst (func, slow corner)
     - +0.671 ns
     - +0.671 ns
   * - Hold slack, worst (every mode, fast corner)
     - +0.176 ns
     - +0.176 ns
   * - With fill extracted (own check), setup and hold
     - +0.563 ns, +0.176 ns
     - +0.563 ns, +0.176 ns
   * - Power at the peak workload, IR drop
     - 72.33 mW, 0.76%
     - 72.33 mW, 0.76%
   * - Synthesized cells, logic cells, registers
     - 30,187, 28,047, 3,547
     - 30,205, 27,998, 3,548
   * - Placed cells, cell area
     - 45,197, 608,648 um2
     - 45,197, 608,648 um2
   * - Wire, vias
     - 2.595 m, 323,324
     - 2.597 m, 323,403
   * - Router violations, DRC markers, LVS
     - 0, 0, 26 of 26
     - 0, 0, 26 of 26
   * - Antenna deck markers on the GDS
     - 0 (antenna-1)
     - 0
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Latency, close to first word
     - not measured
     - 247.2 to 391.2 ns

The synthesized and logic cell counts are those of the resynthesized 1.1
RTL, which the chip does not use as its layout; the placed cells are the
base's, since the change adds none.

Tool rows tried again
---------------------

The sign-off's extraction was run again with sign-off 1.6d (``--only
parasitics``) on release 1.0's sign-off database with its 1,848,669 fill
squares and on a copy exported with none. The three corners' parasitics
were the same in both, the header lines aside, so the extraction still
does not see the fill and the row fill_in_extraction stays, with the own
fill timing check standing in: setup +0.563 ns and hold +0.176 ns with
fill in this run.

Not run here: the release bars (release-2), the hand-off views and the
tapeout checklist, which were made from this run's database afterwards.
