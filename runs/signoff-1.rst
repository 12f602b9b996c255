signoff-1: first whole sign-off of the chip GDS
===============================================

``make signoff`` rebuilt the chip from the committed files (commit "Point
the sign-off at the routed database and add make signoff") and ran the
whole sign-off on its GDS. It took about 35 minutes, 15 of them in DRC.

The verdict was ``SIGNOFF FAIL``, with 18 checks passed::

    SIGNOFF FAIL pipsissewa (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, structure, crossings, power, ir, drc, lvs, parasitics, sdc,
    record

Timing passed in every mode and corner with extracted parasitics and 5% OCV:

=========================  ===========  ===========  ===========
Mode, figure               slow         typical      fast
=========================  ===========  ===========  ===========
func, setup slack (ns)     +0.803       +1.928       +2.441
func, hold slack (ns)      +0.241       +0.147       +0.079
shift, hold slack (ns)     +0.241       +0.147       +0.055
capture, hold slack (ns)   +0.241       +0.147       +0.055
=========================  ===========  ===========  ===========

placement, macros, grid, routing (0 router violations), antenna, clocks,
electrical, corners, constrained, exceptions, slack, bench, coverage,
mutants, size and design passed. The failures had four causes.

1. The lock-up latches' nets had their cells' names, which the netlist
   reader refused, so every check that reads the final netlist could not
   run (gatesim, equiv, rtl, structure, crossings, power, ir)::

       ERROR: Cannot add cell `\\scan_lockup_1' because a signal with the
       same name was already created

   The parasitics check then found those nine nets without parasitics.
   The nets are now named ``scan_lockup_net_N``.
2. The GDS merge deleted the libraries' unused top cells with their
   children, and one such top cell in the pad library holds every pad, so
   the GDS had no pad, corner or filler cell::

       fail gds/cells: 185 cells differ between the GDS and the database:
       sg13g2_Corner has no layout in the GDS, ...

   The merge now prunes those top cells, keeping children that the chip
   uses, and stops if a used cell is lost. LVS could not compare, and DRC
   read fill placed where the pads should be::

       fail rule/M3Fil.c: 7548 of 'Min. Metal3:filler space to Metal3 is 0.42 um'
       at (206.00, 1401.50) ...
       fail rule/TM1.b: 4 of 'Min. TopMetal1 space or notch: 1.64 um'
       at (318.29, 318.29) ...

3. The port budgets were written against the clocks' mean arrival at the
   registers, and the sign-off measures them against the clock's edge at
   its pin::

       fail output_delay/func: host_ready: [-1.321, 0.6787] ns against the
       pin edge (min at most 0, max at least 2)

   They now count from the pin edge, as the board's budgets are given.
4. record: there is no runs/signoff.csv yet. A run with ``--record`` writes
   it once the sign-off passes.

The project's own checks: the floorplan check judged the routed design
against the placement's growth allowance (55.1% planned against 52%); it now
judges the routed design's own utilization, 52.3%. The scan shift counted
82 spare flops as chain flops. The IR drop check could not run without the
sign-off's drop results. Decap (4.40%), spares and clock slew passed.
