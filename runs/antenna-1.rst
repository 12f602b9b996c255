antenna-1: the kit's antenna deck on release 1.0's GDS
======================================================

The sign-off's antenna check reads the routed wires only, and notes that
it does not check the inputs of sg13g2_IOPadOut16mA and the bond pads,
whose LEF gives no gate area. The nets into the 45 output pads had
therefore never been held to the antenna rule. scripts/check_antenna.py
runs the kit's antenna deck in its stricter form, in which a driver
protects a gate only on the layers above the one that joins them, on the
whole GDS.

On release 1.0's GDS (the GDS of signoff-6 and release-1) it ran 1,182 s
on 3 threads, and 968 s on 4 threads through ``make antenna-deck``::

    check_antenna: 0 marker(s) over 31 rules
    check_antenna: worst cumulative metal ratio 199.7
    check_antenna: PASS

Release 1.0 has no antenna violation on its GDS, the nets into the output
pads included. The deck also lists the gates at a quarter of a limit or
more: 1,900 gates, none of them in a pad cell. The worst is an input of
``_30336_`` (sg13g2_a22oi_1) at (1199.4, 1901.8), at 199.7 against the
limit of 200, mostly on Metal4; several more lie between 192 and 198. The
router's antenna repair stops just under the limit, so the margin is thin
and every rerouted net of a later change must be checked again, as
``make signoff`` now does.

The same check on the first GDS of release 1.1 (commit 45c8a12, the
layout of signoff-7) took 956 s on 4 threads and found 0 markers, with the
same worst gate at 199.7. Its first attempt failed with ``no report``,
because the deck opened a relative report path from the GDS's folder; the
script now gives it a whole path.

The check fails on tests/cases/antenna_gds.py's two gates on 600 um of
Metal2 (ratio 1,846.5), where the kit's deck as shipped flags only the one
whose driver joins on Metal2 and the strict form flags both.
