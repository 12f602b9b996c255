release-2: release 1.1
======================

``signoff run signoff/pipsissewa.toml --release --out build/signoff/release``
on the database of run signoff-8, in the same clean clone of commit e6617e2
beside the locked limits, took 24 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 256 s
    PASS  drc          3 of 3 items passed, 1209 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pipsissewa: 31 passed; not applicable: rebuilt, levels, faults

Every check of the release bars passed. The lock check was applied this
time, since the clone stands beside the locked limits, and the frozen
check held the chip to release 1.0's base layers, placement, clock tree,
pins, outline and top metals. The record check compared the run's figures
with those that signoff-8 wrote to runs/signoff.csv. The two open items,
the fill that the sign-off's extraction does not see and the pad inputs
that its antenna check does not check, have project keys; their own checks
passed in signoff-8.

The release run wrote its report to a folder of its own, so that the
report of signoff-8 and the logs written after it stay together; the
tapeout checklist is generated from signoff-8 (27 of 27 rows met).

Hand-off views
--------------

``make handoff`` in the same clone wrote the views from the database in
build/handoff in 95 seconds, and its check passed on all 16 files::

    b3dc42072a45733d849d91a7a2679282b50ffc5bc59dea3d62aa96dddd15c577  gds/pipsissewa.gds
    6de76570a93071516e76877f33daa9e7b0320c7ff1eeb592ce3249232f18dee6  netlist/pipsissewa.v
    8db7088afcdec4818a96905c6901d97bc7fad5e9bd6337ba28eb0dfaceb15ad2  netlist/pipsissewa.pg.v
    e837168903502df595092de676920497e179a79d38deab1f46e7b965019a1593  sdc/func.sdc
    4a7f5599519a5c6d72973555e9e2b0e80608101416f2a9d1b5fe2aeae4f4501f  sdc/func_effective.sdc
    fada97df06a8aaeb5c5c953cb114531d58fcfeebe026b87de1f58ea3c6604340  sdc/shift.sdc
    e13bdfa3cf8d06b10fd2e1d78654d8c5155e09e97f093f9c53891f343ac372e7  sdc/shift_effective.sdc
    019af886b7b6764055dfa02a3811dee11c3c651352a57e746307ead862c0c984  sdc/capture.sdc
    51453667f5c4d7554538782a5e70d4dd0b5687de55d50e0081748492ca1cbb36  sdc/capture_effective.sdc
    82c7566301312323eab2f76f177bc848f21b3127278a12da4a93f7a428336768  spef/pipsissewa_slow_1p08V_125C.spef
    ad89631c5cd99993eab008e5a9b7efef9fcdae53d300e485b5a88a33343cf2d3  spef/pipsissewa_typ_1p20V_25C.spef
    833c7ac6d5a1af1466a0496066ff929a9f3661f0d89eb6966d9bf552bca8dddd  spef/pipsissewa_fast_1p32V_m40C.spef
    31314f25d1d7162865958898ad8b9a28c8906b86acc28bcad1d65c4c7df889d2  lef/pipsissewa.lef
    4afa007281a360f2c1486d3c45ff903469b7331136b8d4b8325f210d5a4941ab  lib/pipsissewa_slow_1p08V_125C.lib
    4d0c365dba0eb885a308375e310d15a1e2e3e831934acb724453ea010fb1b37a  lib/pipsissewa_typ_1p20V_25C.lib
    13921686876136e9d65187ad11f76462386c083a5284560f30e3de4f5d6142ca  lib/pipsissewa_fast_1p32V_m40C.lib

The Liberty models now carry a rising arc from clk at each of the 41 DAC
output pins. At the board's 10 pF each agrees with the session's
clock-to-output without derates, at every corner::

    handoff: liberty slow_1p08V_125C: clk to dac_valid 9.6419 ns in func, 9.1828 ns without derates, model 9.1828 ns at 10 pF
    handoff: liberty slow_1p08V_125C: model within 0.0000 ns of func without derates at 41 pins
    handoff: liberty typ_1p20V_25C: model within 0.0000 ns of func without derates at 41 pins
    handoff: liberty fast_1p32V_m40C: model within 0.0000 ns of func without derates at 41 pins

The SPEF files carry a date line, so their checksums change with each
rebuild. The LEF and SDC views equal release 1.0's.

Bad inputs
----------

In the same clone after these runs, ``make own-checks-bad`` (7 minutes)
and ``make mask-checks-bad`` (3 minutes) ended with ``every check failed
as it should``. Among them, the spare check failed on the layout with 470
western spare cells removed, the antenna deck on the drawn bad input with
12 markers, and the base-layer comparison on the 1.1 GDS with one NAND2
moved, on Activ, GatPoly, Cont, pSD and NWell.
