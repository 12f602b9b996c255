signoff-5: fifth whole sign-off
===============================

``make signoff SIGNOFF_ARGS=--record`` at commit "Carry the metal fill in the
sign-off database and time every mode with it", from the layout of run
modes-1 with the notch closed to wires, took 41 minutes: the routing and ECO
stages again, the GDS with fill, the export with the fill in the database,
the whole sign-off, the scan shift and reset simulations, the floorplan check
and the own measurements.

::

    FAIL  crossings    12 of 13 items passed, 45 s
            fail other/rst_n: rst_n: matches no crossing that an earlier
            entry has not taken
    PASS  slack        45 of 45 items passed, 143 s
    PASS  lvs          26 of 26 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1129 s
    SIGNOFF FAIL pipsissewa (not signed off): 28 passed; failed: crossings

The one failure is a stale crossing entry. It listed rst_n reaching the
registers in func through the test-mode reset select, with test_mode held at
0. Since the select is a kept mux, the case analysis blocks that path, so no
crossing is left for the entry. The entry was removed, and
``signoff run --only crossings`` then passed. Of the own checks only the pin
list failed, because its committed copy still gave signoff-4's notch (73
wire shapes); regenerated from this database, it matched.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.752 / +2.030 / +2.642
     - +0.671 / +2.206 / +2.613
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.411 / +0.255 / +0.146
     - +0.491 / +0.295 / +0.176
   * - Hold slack, shift and capture, slow / typical / fast (ns)
     - -0.539 / -0.405 / -0.310
     - +0.472 / +0.291 / +0.176
   * - Setup and hold, func, slow, with fill (own check)
     - +0.663, +0.500
     - +0.563, +0.484
   * - Power at the workload
     - 41.07 mW (whole run, memories by enable duty)
     - 72.33 mW (fields 2 and 3, memories at their access rates)
   * - Static IR drop (sign-off), worst rail at 1.25 times (own)
     - 0.44%, 0.55%
     - 0.76%, 0.95% (VSS)
   * - Current density at 1.25 times, worst (own)
     - 21.8% (Metal1)
     - 41.6% (a TopVia1 cut of VSS), VDD 21.6%
   * - Synthesized cells, logic cells, placed cells
     - 30,152, 27,356, 45,228
     - 30,187, 28,047, 45,197
   * - Cell area, decap share, spares
     - 606,053 um2, 4.40%, 1.81% at 135.7 um
     - 608,648 um2, 4.40%, 1.81% at 135.7 um
   * - Final utilization of the L (floorplan check)
     - 52.4% (signoff-2)
     - 53.7%
   * - Router violations, DRC markers, LVS
     - 0, 0, 26 of 26
     - 0, 0, 26 of 26

The fill costs func 0.108 ns of setup at the slow corner (own check, fill as
grounded wires) and changes hold by less than 0.01 ns. The power rises
because it is now taken over two whole fields of the workload, where every
memory is in steady use, and because each memory gets its access energy.
