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
stage routed; the check does not name them. The section below names one of
the two. Worst slack of every scene before and after, on the flow's own
extraction::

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

Nets rerouted beyond the patch
------------------------------

scripts/compare_routes.py compared the NETS sections of the two final DEFs
of run signoff-8, release 1.0's (build/base/build/layout/final.def) and
release 1.1's (build/layout/final.def), and held the nets that differ to
the list in the patch stage's log (build/layout/patch.log)::

    compare_routes: 28 nets differ (10 added, 17 connections and wiring, 1 wiring)
    compare_routes: text outside the NETS section equal
    compare_routes: the patch log lists 27 nets
    compare_routes: beyond the patch's list: net9756
    compare_routes: listed but unchanged: none
    compare_routes: FAIL: the changed nets differ from the patch's list

The line of the one net beyond the list::

    changed  net9756                                     4 ->    8 pieces, wiring

The DEFs differ in 28 nets: the 27 that the stage routed and net9756.
Every other section of the two DEFs is equal, the special nets included. A
scratch script (not kept) that lists each net's wire shapes and pins from
the stage's input database (1.0's eco.odb) and its output (patch.odb) finds
the same 28 nets and no other.

net9756 is a tie-low net: tie cell core.corrector.coeff_ram_0.memory_9756
holds input A_BIST_BM[28] of coefficient memory 0 low. Its connections did
not change. In 1.0 it runs on Metal2 straight along x = 1827.84 um from
y = 1807.68 to 1825.84 um; in 1.1 it steps aside to x = 1827.36 um between
y = 1812.30 and 1814.40 um. That stretch passes output X of spare_68_673,
the STATUS read's mux at (1823.52, 1810.62), where the new net
core.registers.read_shots_5_n lands a Via1 at (1828.005, 1813.56) with a
Metal2 stub, 0.165 um from the centre line of net9756's old wire. The
router's first pass reported one short on Metal2 and its second pass none,
so the router moved net9756, a neighbour that it was not asked to route,
to clear that short. The log does not name the nets of the short; this
cause is read from the geometry, and no run routed the change with
net9756 held in place to confirm it.

The 29th net is not named: no other net differs between the two DEFs or
the two databases in wiring, connections or special wiring, and how the
frozen check counts was not examined. The difference between 28 and 29 is
open.

Weaknesses found:

- The stage's list of nets to route is not the list of nets whose wires
  change, since the router may move a neighbour to clear a violation;
  the stage (flow/patch.tcl at commit e6617e2) neither holds the other
  wires fixed nor reports such moves.
- ``compare_routes.py --patch-log`` fails on release 1.1 itself, on
  net9756 (the run above). No make target runs it.

The script fails on a bad input: on a DEF cut off at 30 MB (``the NETS
section has no end``), on a DEF with one net's first line taken out
(``unparsed net statement``), on a DEF with one unrouted net taken out
(``45080 nets, but the NETS section declares 45081``) and on a missing
file. With a scratch copy of the patch log whose list adds net9756, it
passes on the same two DEFs.
