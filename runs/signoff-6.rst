signoff-6: closing run, SIGNOFF PASS
====================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
"Drop the stale rst_n crossing, regenerate the pin list and record run
signoff-5" (a241ff7) rebuilt the chip from synthesis to the GDS with pads,
seal ring, SRAMs and fill merged, ran the whole sign-off on it, then the scan
shift and four-state reset simulations, the floorplan check and every own
measurement, in 45.7 minutes on 8 threads::

    PASS  crossings    12 of 12 items passed, 77 s
    PASS  slack        45 of 45 items passed, 126 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  lvs          26 of 26 items passed, 1118 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pipsissewa: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    ...
    scan_shift: 7220 bits compared, 0 mismatches
    reset_xcheck: 795 checks of the control outputs, 0 faults
    check_fill_timing: PASS
    own-checks: PASS
    signoff: every step passed

In the clean checkout the lock check found no locked copy to compare with
and was not applicable; it passed in the working checkout in signoff-5. The
final DEF of this run is byte-identical to that of signoff-5, so every
figure of signoff-5 (runs/signoff-5.rst) holds here, and the crossings check
now passes. The own checks measured on this run's database:

.. list-table::
   :header-rows: 1

   * - Own check
     - Figure
   * - Decap
     - 27,993 um2 in 2,255 cells, 4.40% of the standard-cell area
   * - Spares
     - 820 cells, 80 groups as the check counts them, 1.81% of instances,
       farthest point 135.7 um
   * - Fill density
     - every rule met; Metal2 38.5% over the die, windows 27.3% to 58.2%
   * - IR drop at 1.25 times
     - VDD 7.21 mV (0.60%), VSS 11.44 mV (0.95%)
   * - Current density at 1.25 times
     - worst 41.6% of the LEF limit (a TopVia1 cut of VSS), VDD at most
       21.6%
   * - Output port at the pins, slow corner
     - 3.973 ns of setup and 2.536 ns of hold margin
   * - Clock slew, every mode and corner
     - worst 0.245 ns against 0.595 ns (the FIFO's B_CLK at slow)
   * - Floorplan
     - final utilization of the L 53.7%, notch 16.5% of the core, no wide
       TopMetal2 pair closer than 5 um
   * - Fill timing, fill as grounded wires
     - setup +0.563 ns (func, slow), hold +0.176 ns (fast), every mode
   * - Pin list
     - 90 pads, the committed list matches the database

Worst paths
-----------

The tables are printed by ``python3 scripts/worst_paths.py`` from this run's
timing reports.

.. list-table:: Worst paths, func
   :header-rows: 1

   * - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Capture clock (ns)
     - Data path (ns)
     - Largest stages (ns)
   * - slow_1p08V_125C
     - setup
     - +0.671
     - core.ordering.slot_distance[4][0]$_DFF_P_
     - core.ordering.slot_word[8][46]$_DFFE_PP_
     - clk 1.971
     - clk 1.777
     - 7.164 in 39 cells
     - 0.399 _32038_/Y (sg13g2_nor4_1); 0.384 core.ordering.slot_distance[4][0]$_DFF_P_/Q (sg13g2_sdfrbpq_1); 0.356 _33918_/X (sg13g2_or2_2)
   * - slow_1p08V_125C
     - hold
     - +0.491
     - core.queue.skid_word[54]$_DFFE_PP_
     - core.queue.skid_word[53]$_DFFE_PP_
     - clk 1.788
     - clk 2.039
     - 0.487 in 2 cells
     - 0.367 core.queue.skid_word[54]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1); 0.120 hold21531/X (sg13g2_buf_1); 0.000 wire to core.queue.skid_word[53]$_DFFE_PP_/SCD
   * - typ_1p20V_25C
     - setup
     - +2.206
     - spi_mosi
     - core.registers.mosi_sync.first_stage$_SDFF_PP0_
     - input delay 0.000
     - max_delay 5.350
     - 2.938 in 23 cells
     - 1.151 pad_spi_mosi.io_cell/p2c (sg13g2_IOPadIn); 0.211 rebuffer7550/X (sg13g2_buf_2); 0.203 _53649_/Y (sg13g2_nor2b_1)
   * - typ_1p20V_25C
     - hold
     - +0.295
     - core.dac_port.reset_clocking$_DFF_N_
     - core.dac_port.dac_clk$_DFF_N_
     - clk' 1.970
     - clk' 2.177
     - 0.189 in 1 cells
     - 0.189 core.dac_port.reset_clocking$_DFF_N_/Q (sg13g2_sdfrbpq_1); 0.001 wire to core.dac_port.dac_clk$_DFF_N_/SCD
   * - fast_1p32V_m40C
     - setup
     - +2.613
     - scan_lockup_3
     - core.ordering.slot_word[10][45]$_DFFE_PP_
     - clk 1.675
     - clk 0.763
     - 0.365 in 5 cells
     - 0.169 scan_lockup_3/Q (sg13g2_dllrq_1); 0.057 rebuffer11181/Y (sg13g2_inv_8); 0.050 rebuffer11180/Y (sg13g2_inv_8)
   * - fast_1p32V_m40C
     - hold
     - +0.175
     - core.dac_port.reset_clocking$_DFF_N_
     - core.dac_port.dac_clk$_DFF_N_
     - clk' 1.522
     - clk' 1.683
     - 0.129 in 1 cells
     - 0.129 core.dac_port.reset_clocking$_DFF_N_/Q (sg13g2_sdfrbpq_1); 0.001 wire to core.dac_port.dac_clk$_DFF_N_/SCD

.. list-table:: Worst paths, shift
   :header-rows: 1

   * - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Capture clock (ns)
     - Data path (ns)
     - Largest stages (ns)
   * - slow_1p08V_125C
     - setup
     - +12.127
     - scan_in
     - core.dac_port.reset_clocking$_DFF_N_
     - clk 0.000, input delay 8.000
     - clk' 2.701
     - 1.873 in 2 cells
     - 1.409 pad_scan_in.io_cell/p2c (sg13g2_IOPadIn); 0.301 load_slew11020/X (sg13g2_buf_8); 0.163 wire to core.dac_port.reset_clocking$_DFF_N_/SCD
   * - slow_1p08V_125C
     - hold
     - +0.472
     - core.receiver.flush_answer$_SDFFE_PP1P_
     - core.receiver.answer_sync.first_stage$_DFF_P_
     - clk 1.763
     - clk 2.114
     - 0.587 in 2 cells
     - 0.420 core.receiver.flush_answer$_SDFFE_PP1P_/Q (sg13g2_sdfrbpq_1); 0.167 _53621_/X (sg13g2_and2_1); 0.000 wire to core.receiver.answer_sync.first_stage$_DFF_P_/D
   * - typ_1p20V_25C
     - setup
     - +11.955
     - scan_in
     - core.dac_port.reset_clocking$_DFF_N_
     - clk 0.000, input delay 8.000
     - clk' 1.970
     - 1.484 in 2 cells
     - 1.168 pad_scan_in.io_cell/p2c (sg13g2_IOPadIn); 0.179 load_slew11020/X (sg13g2_buf_8); 0.138 wire to core.dac_port.reset_clocking$_DFF_N_/SCD
   * - typ_1p20V_25C
     - hold
     - +0.291
     - core.receiver.flush_answer$_SDFFE_PP1P_
     - core.receiver.answer_sync.first_stage$_DFF_P_
     - clk 1.112
     - clk 1.313
     - 0.359 in 2 cells
     - 0.258 core.receiver.flush_answer$_SDFFE_PP1P_/Q (sg13g2_sdfrbpq_1); 0.101 _53621_/X (sg13g2_and2_1); 0.000 wire to core.receiver.answer_sync.first_stage$_DFF_P_/D
   * - fast_1p32V_m40C
     - setup
     - +11.867
     - scan_in
     - core.dac_port.reset_clocking$_DFF_N_
     - clk 0.000, input delay 8.000
     - clk' 1.523
     - 1.232 in 2 cells
     - 1.000 pad_scan_in.io_cell/p2c (sg13g2_IOPadIn); 0.116 wire to core.dac_port.reset_clocking$_DFF_N_/SCD; 0.116 load_slew11020/X (sg13g2_buf_8)
   * - fast_1p32V_m40C
     - hold
     - +0.175
     - core.dac_port.reset_clocking$_DFF_N_
     - core.dac_port.dac_clk$_DFF_N_
     - clk' 1.523
     - clk' 1.683
     - 0.129 in 1 cells
     - 0.129 core.dac_port.reset_clocking$_DFF_N_/Q (sg13g2_sdfrbpq_1); 0.001 wire to core.dac_port.dac_clk$_DFF_N_/SCD

.. list-table:: Worst paths, capture
   :header-rows: 1

   * - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Capture clock (ns)
     - Data path (ns)
     - Largest stages (ns)
   * - slow_1p08V_125C
     - setup
     - +8.476
     - rst_n
     - core.dac_port.dac_clk$_DFF_N_
     - clk 0.000, input delay 8.000
     - clk' 2.701
     - 5.588 in 26 cells
     - 1.422 pad_rst_n.io_cell/p2c (sg13g2_IOPadIn); 0.810 core.resets.core_reset_mux.mux/X (sg13g2_mux2_2); 0.342 _37995_/Y (sg13g2_inv_1)
   * - slow_1p08V_125C
     - hold
     - +0.472
     - core.receiver.flush_answer$_SDFFE_PP1P_
     - core.receiver.answer_sync.first_stage$_DFF_P_
     - clk 1.763
     - clk 2.114
     - 0.587 in 2 cells
     - 0.420 core.receiver.flush_answer$_SDFFE_PP1P_/Q (sg13g2_sdfrbpq_1); 0.167 _53621_/X (sg13g2_and2_1); 0.000 wire to core.receiver.answer_sync.first_stage$_DFF_P_/D
   * - typ_1p20V_25C
     - setup
     - +9.754
     - rst_n
     - core.dac_port.dac_clk$_DFF_N_
     - clk 0.000, input delay 8.000
     - clk' 1.970
     - 3.732 in 26 cells
     - 1.171 pad_rst_n.io_cell/p2c (sg13g2_IOPadIn); 0.471 core.resets.core_reset_mux.mux/X (sg13g2_mux2_2); 0.200 _37995_/Y (sg13g2_inv_1)
   * - typ_1p20V_25C
     - hold
     - +0.291
     - core.receiver.flush_answer$_SDFFE_PP1P_
     - core.receiver.answer_sync.first_stage$_DFF_P_
     - clk 1.112
     - clk 1.313
     - 0.359 in 2 cells
     - 0.258 core.receiver.flush_answer$_SDFFE_PP1P_/Q (sg13g2_sdfrbpq_1); 0.101 _53621_/X (sg13g2_and2_1); 0.000 wire to core.receiver.answer_sync.first_stage$_DFF_P_/D
   * - fast_1p32V_m40C
     - setup
     - +10.483
     - rst_n
     - core.dac_port.dac_clk$_DFF_N_
     - clk 0.000, input delay 8.000
     - clk' 1.523
     - 2.647 in 26 cells
     - 1.000 pad_rst_n.io_cell/p2c (sg13g2_IOPadIn); 0.281 core.resets.core_reset_mux.mux/X (sg13g2_mux2_2); 0.116 _37995_/Y (sg13g2_inv_1)
   * - fast_1p32V_m40C
     - hold
     - +0.175
     - core.dac_port.reset_clocking$_DFF_N_
     - core.dac_port.dac_clk$_DFF_N_
     - clk' 1.523
     - clk' 1.683
     - 0.129 in 1 cells
     - 0.129 core.dac_port.reset_clocking$_DFF_N_/Q (sg13g2_sdfrbpq_1); 0.001 wire to core.dac_port.dac_clk$_DFF_N_/SCD

What limits each:

- func setup at the slow corner is the ordering loop's second cycle, the
  all-pairs comparison from ``slot_distance`` to the refill of
  ``slot_word`` in 39 cells, which the architecture fixes at two cycles.
- func setup at the typical corner is the SPI bound on spi_mosi (5.35 ns,
  most of it the input pad), and at the fast corner a scan lock-up latch
  into the ordering window; both have over 2 ns to spare.
- Hold in every mode ends on paths of one or two cells, scan data into
  ``core.queue.skid_word`` and ``core.dac_port.dac_clk`` and the flush answer
  into its synchroniser (``core.receiver.answer_sync``), each left with the
  repair's margin of about 0.1 ns plus what extraction added.
- Setup in shift and capture is the tester's 8 ns input budget into the
  falling-edge output clock register, with over 8 ns to spare at 40 ns.
