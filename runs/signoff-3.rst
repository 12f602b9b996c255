signoff-3: third whole sign-off, stopped after timing
=====================================================

The third run, at commit "Fill GatPoly on three sites in eight", passed
lock, design, size, placement, structure, antenna, crossings (13 of 13),
equiv, bench, grid, parasitics, electrical, coverage, corners,
constrained, clocks, exceptions, sdc and macros. Test-mode hold was mended
on all but one path, and slack failed on two::

    fail setup/func/slow_1p08V_125C: -0.67818 ns (at least 0), spi_sclk to
    core.registers.sclk_sync.first_stage$_DFF_P_/D; 1 of 7655 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.044517 ns (at least 0), spi_cs_n to
    core.registers.cs_n_sync.first_stage$_DFF_P_/D; 1 of 7653 endpoints miss

The test-mode hold repair had put delay on the SPI pins' paths to their
synchronisers, and func bounded those paths at 4 ns. The oversampling only
needs spi_mosi to reach its stage no more than 5 ns after spi_sclk reaches
its own, so every SPI pin-to-stage path is now bounded at 5 ns. The test
modes' repair runs on placement estimates, and routing took 0.15 ns of its
0.1 ns margin at the fast corner on spi_cs_n, so it now keeps 0.25 ns.

The run was stopped before DRC and LVS, so that the next could start with
both fixes.
