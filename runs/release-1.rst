release-1: release 1.0
======================

``signoff run signoff/pipsissewa.toml --release`` on the database of the
closing run signoff-6, in the same clean checkout of commit a241ff7 ("Drop
the stale rst_n crossing, regenerate the pin list and record run
signoff-5"), took 25 minutes::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 1339 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1480 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

Every check of the release bars passed, the record check among them: the
run's main figures lie within 2% of runs/signoff.csv, which signoff-6
wrote. The lock check had no locked copy to compare with in the clean
checkout and was not applicable; it passed in the working checkout. The
one open item, the fill that the sign-off's extraction does not see, has a
project key and its own check passed in signoff-6.

After the release run the scan shift simulation, the four-state reset
check, the floorplan check and every own check were run again on the same
database, so that the tapeout checklist reads logs written after the
release report.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
   * - Setup slack, worst (func, slow corner)
     - +0.671 ns
   * - Hold slack, worst (every mode, fast corner)
     - +0.176 ns
   * - Power at the peak workload, IR drop
     - 72.33 mW, 0.76%
   * - Synthesized cells, logic cells, placed cells
     - 30,187, 28,047, 45,197
   * - Cell area, die area
     - 608,648 um2, 9,285,600 um2
   * - Wire, vias
     - 2.595 m, 323,324
   * - Router violations, DRC markers, LVS
     - 0, 0, 26 of 26
   * - Throughput, mutants
     - 58.824 Mshots/s, 26 of 30 and 18 of 20

Hand-off views
--------------

``make handoff`` in the same checkout wrote the views from this database in
build/handoff, and its check passed on all 16 files::

    750cac0a8c8ca1311bf296f7d02ee1be43cced6ba459f96e3c27d8ca85888785  gds/pipsissewa.gds
    4d105ed5727972ea0ab920182d9e708bc5d46dc2040744b4dc7f6ef300fe2f4f  netlist/pipsissewa.v
    14c511bcd7451713875e8394dfbaed04f47abca631bc096962638d3f225f89df  netlist/pipsissewa.pg.v
    e837168903502df595092de676920497e179a79d38deab1f46e7b965019a1593  sdc/func.sdc
    4a7f5599519a5c6d72973555e9e2b0e80608101416f2a9d1b5fe2aeae4f4501f  sdc/func_effective.sdc
    fada97df06a8aaeb5c5c953cb114531d58fcfeebe026b87de1f58ea3c6604340  sdc/shift.sdc
    e13bdfa3cf8d06b10fd2e1d78654d8c5155e09e97f093f9c53891f343ac372e7  sdc/shift_effective.sdc
    019af886b7b6764055dfa02a3811dee11c3c651352a57e746307ead862c0c984  sdc/capture.sdc
    51453667f5c4d7554538782a5e70d4dd0b5687de55d50e0081748492ca1cbb36  sdc/capture_effective.sdc
    763e01f0a90c2c7bd60bdc38651a20329267bd71ac8c3705b746cf8647f4a52f  spef/pipsissewa_slow_1p08V_125C.spef
    d1cb524a8392113e1136248d7f3d4fe9a0a8af0ff6bc1737edd0b7b95c87be03  spef/pipsissewa_typ_1p20V_25C.spef
    7ec3c36344a9a196b677845178e68bffa8f707560df1773d6b81f4c78c2764c1  spef/pipsissewa_fast_1p32V_m40C.spef
    31314f25d1d7162865958898ad8b9a28c8906b86acc28bcad1d65c4c7df889d2  lef/pipsissewa.lef
    aaa1423bc2852e81748ad7923ea8a10ca9af81512efe828e03f62272363916a5  lib/pipsissewa_slow_1p08V_125C.lib
    427dbeaea0a6c598325a8e1c766dde3c81cf9c82b3ffbfdd8d52769ec5ee7d9c  lib/pipsissewa_typ_1p20V_25C.lib
    893215696806e5c22257b1fc59791eaff5080d97e445dc45315f5bad2fa4253b  lib/pipsissewa_fast_1p32V_m40C.lib

The SPEF files carry a date line, so their checksums change with each
rebuild; the other views come out the same.
