signoff-4: fourth whole sign-off
================================

``make signoff SIGNOFF_ARGS=--record`` at commit "Bound the SPI pins at
5 ns and widen the test modes' hold margin" rebuilt the chip from
synthesis and ran the whole sign-off on its GDS in about 35 minutes::

    PASS  lvs          26 of 26 items passed, 1352 s
    PASS  drc          3 of 3 items passed, 1356 s
    SIGNOFF FAIL pipsissewa (not signed off): 28 passed; failed: slack

DRC ran the kit's main rules and density rules on the merged GDS with the
extra rules left out, as a release run of over 10,000 cells does. It found
no marker; the GatPoly fill change took GFil.g from 13.4% to above 15%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.752 / +2.030 / +2.642
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.411 / +0.255 / +0.146
   * - Hold slack, shift and capture, slow / typical / fast (ns)
     - -0.539 / -0.405 / -0.310
   * - Power at the workload
     - 41.07 mW
   * - Static IR drop
     - 0.44% (5.26 mV)
   * - Placed cells, cell area
     - 45,228, 606,053 um2
   * - Logic cells at synthesis
     - 27,356
   * - Wire, vias
     - 2.614 m, 320,797
   * - Router violations, DRC markers
     - 0, 0

The one failure is hold in the test modes::

    fail hold/shift/slow_1p08V_125C: -0.53901 ns (at least 0), spi_mosi to
    core.registers.mosi_sync.first_stage$_DFF_P_/D; 2 of 7653 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.30955 ns (at least 0), spi_mosi to
    core.registers.mosi_sync.first_stage$_DFF_P_/D; 9 of 7656 endpoints miss

All the failing paths run from spi_mosi, spi_cs_n or rst_n to the first
stage of their synchronisers. In the test modes these inputs need delay
against clk's tree, and in func the SPI pins are bounded at 5 ns to their
stages. The test-mode repair after the clock tree added the delay, and the
func repairs at global route, which see only the 5 ns bound, took it off
again: signoff-3 had spi_cs_n at -0.045 ns, and this run, with a wider
test-mode margin, ended worse. The two modes need one repair that sees
both, which is the next pass's work. The item stands in the pending list.

make signoff also ran the scan shift simulation, the four-state reset
check, the floorplan check and the own measurements on the final layout.

Own measurements on the final layout:

=====================  ==========================================  ======
Check                  Figure                                      Result
=====================  ==========================================  ======
Scan shift             3,546-cycle chain, 7,220 bits, no mismatch  pass
Reset, four-state      no control output unknown                   pass
Floorplan              pads, notch, macros, TopMetal2 spacing      pass
Decap                  4.40% of cell area                          pass
Spare cells            1.81%, 80 groups, farthest point 135.7 um   pass
Fill density           Activ 35.5%, GatPoly 15.8%, metals met      pass
=====================  ==========================================  ======

The IR drop and current check, at 1.25 times the workload's power, read a
worst drop of 6.58 mV (0.55%) on VSS and 4.14 mV (0.35%) on VDD, and a worst
current of 21.8% of the LEF's DC limit on a Metal1 rail. The output port
check left 3.87 ns of setup and 2.52 ns of hold margin at the pins at the
slow corner, and the clock slew check passed in every mode and corner. All
own measurements passed; make signoff failed only on the sign-off's slack.
