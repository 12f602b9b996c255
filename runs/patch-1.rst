patch-1: the metal-only change of release 1.1
=============================================

The patch stage (``make patch``, flow/patch.tcl) of run signoff-8 read
release 1.0's routed database from build/base, rewired the spare cells
and routed the touched nets again in 10 seconds on 8 threads. Its log
gives the spares it used, each in the place that release 1.0 gave it::

    patch: used spare_43_424 sg13g2_nand2_1   at  1250.40  1689.66
    patch: used spare_43_423 sg13g2_mux2_1    at  1245.60  1689.66
    patch: used spare_44_433 sg13g2_mux2_1    at  1244.16  1882.44
    patch: used spare_44_434 sg13g2_nand2_1   at  1251.36  1878.66
    patch: used spare_44_437 sg13g2_inv_1     at  1258.08  1882.44
    patch: used spare_44_436 sg13g2_nor2_1    at  1253.76  1882.44
    patch: used spare_43_426 sg13g2_nor2_1    at  1254.24  1689.66
    patch: used spare_43_421 sg13g2_sdfrbpq_1 at  1227.84  1689.66
    patch: used spare_68_674 sg13g2_nand2_1   at  1828.32  1810.62
    patch: used spare_68_673 sg13g2_mux2_1    at  1823.52  1810.62

It routed these 27 nets again: the eleven base nets that gained or lost a
load, the six tie nets whose loads moved to the new logic, and the ten new
nets::

    _03352_ _08614_ _10075_ _24283_ _24494_ core.decomposer.closing_n 
    core.decomposer.dropped core.decomposer.dropped_kept_n 
    core.decomposer.dropped_next core.decomposer.field_open 
    core.decomposer.not_accepted core.decomposer.primitive_dropped 
    core.decomposer.primitive_dropped_n core.decomposer.taken_not_closing 
    core.registers.read_shots_5_n core.registers.status_dropped_n net1465 
    net208 net21228 net5046 net6162 spare_low_135 spare_low_136 spare_low_85 
    spare_low_86 spare_low_87 spare_low_88

The sign-off's frozen check counted 29 nets rerouted, two more than the
stage routed; the check does not name them, and they were not looked up. Worst slack of every scene before and
after, on the flow's own extraction::

    patch: base: func_slow      setup   0.609 ns, hold   0.449 ns
    patch: base: func_fast      setup   2.574 ns, hold   0.175 ns
    patch: base: shift_slow     setup  12.093 ns, hold   0.441 ns
    patch: base: shift_fast     setup  11.854 ns, hold   0.175 ns
    patch: base: capture_slow   setup   8.483 ns, hold   0.440 ns
    patch: base: capture_fast   setup  10.386 ns, hold   0.175 ns
    patch: changed: func_slow      setup   0.609 ns, hold   0.449 ns
    patch: changed: func_fast      setup   2.574 ns, hold   0.175 ns
    patch: changed: shift_slow     setup  12.093 ns, hold   0.441 ns
    patch: changed: shift_fast     setup  11.854 ns, hold   0.175 ns
    patch: changed: capture_slow   setup   8.482 ns, hold   0.440 ns
    patch: changed: capture_fast   setup  10.386 ns, hold   0.175 ns

No buffer was needed. The new paths' own slacks are in the plan's section
on the change. The router reported no violation and the stage's antenna
check none.
