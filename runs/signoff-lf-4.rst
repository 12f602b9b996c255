signoff-lf-4: the large-field part's record at 7.5 ns
=====================================================

``make signoff-lf SIGNOFF_ARGS="--record -j 8" FLOW_THREADS=8`` ran in the
working tree at commit f2e63d0, on the layout built again after the
placement stage had learnt to read its constraints after the scan swap
(signoff-lf-3). The sign-off passed in 1,988 s and wrote the part's rows of
runs/signoff.csv, which release runs compare with::

    figures: bench_shot_rate_msps=66.667 ... bench_alternate_shot_rate_msps=57.891 ... bench_overflow_shot_rate_msps=53.44 ... synth_cells=28965 ... cell_area_um2=6.3329e+05 wire_length_um=2.5835e+06 power_mw=65.695 period_ns=7.5 setup_slack_ns=0.40463 hold_slack_ns=0.09859 timed_endpoints=25878 exceptions=26 excepted_endpoints=452 max_delays_ns=12.85 multicycles=3
    SIGNOFF PASS pipsissewa_lf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lf-3 (first layout)
     - signoff-lf-4
   * - Setup slack (slow)
     - +0.274 ns
     - +0.405 ns
   * - Hold slack (fast)
     - +0.080 ns
     - +0.099 ns
   * - Power at 7.5 ns
     - 67.90 mW
     - 65.70 mW
   * - Cell area
     - 634,158 um2
     - 633,290 um2
   * - Wire length
     - 2.656 m
     - 2.584 m

Placement no longer spent its effort on the bank reads as one-cycle paths,
and the power fell by 2.2 mW with the wire and the repair buffers.

The own steps that followed passed but the own measurements: the scan
shift (7,658 bits, 0 mismatches) and reset simulations, the floorplan
(final utilization 52.8%), the dropped test, the 8.5 ns bench runs, the
memories' added power (2.52 and 1.09 mW, as configured), the grid basis,
the power at 8.5 ns (58.06 mW), the timing at 8.5 ns (setup +0.405 ns,
hold +0.099 ns), the lockstep bench and both bad cases, the test_mode proof
and its bad case, the clock tree report and its bad cases. ``own-checks``
failed on the pin list::

    check_pin_list: FAIL unread line in the constraints as written back: set_multicycle_path -hold -from [get_cells {core.queue.banks.shot_ram_0.memory}] -to [list ...

scripts/pin_list.py reads the constraints back and fails on any command it
does not know. It now passes a multicycle path between internal cells, and
the large-field pin list was written again with clk at 7.5 ns and dac_clk
at 15 ns, and held to release 4.0's list as well as release 3.0's
(e83a782). The other own measurements passed::

    decap share                  4.40%, at least 4.0%
    free spares (spare_*)        920, 1.99% of instances, at least 1.5%
    farthest point               135.1 um at (360.0 500.9), at most 150 um
    worst drop                   7.15 mV, 8.94 mV at 1.25x (0.75%), ... at most 24.0 mV
    worst drop                   9.75 mV, 12.19 mV at 1.25x (1.02%), ... at most 24.0 mV
    TopVia1 worst                0.707 mA per cut of 0.980 mA allowed (50.5% of the LEF limit)
    func     slow_1p08V_125C     0.405    0.174    0.427    0.484   (fill timing: setup and hold, without and with fill)
    setup margin                 2.581 ns at dac_valid, 7.50 ns before the edge needed
    hold margin                  2.037 ns at dac_x[4], 0.00 ns after the edge needed

The clock tree report at the slow corner: 621 buffers, 487 gates, 10
levels, insertion 1.893 to 2.211 ns, skew 0.318 ns over all registers and
0.289 ns without the spare flops, and the four banks at -0.164, -0.169,
-0.153 and +0.099 ns of lead against the median register, with a clock
slew of at most 0.056 ns at their pins. The FIFO's branch leads by
0.789 ns and the coefficient memories' by 0.761 to 0.993 ns.

The path classes on this database, at 7.5 ns with the sign-off's
slow-corner parasitics: the worst path is spi_cs_n's 5.35 ns bound
(+0.405 ns), the FIFO read +0.489 ns, cycle A +0.652 ns, cycle B +0.690 ns,
the clock-gate enables +0.793 ns, and the bank reads +4.079 ns over their
two cycles (+6.079 ns at 8.5 ns; ``FROM_CELLS`` of scripts/path_classes.tcl
set to the banks). The power run gives each bank 0.125 writes and 0.125
reads a cycle.

The kit's antenna deck ran last, on the same layout, and its result is in
the release run's record (runs/signoff-lf-6.rst).
