modes-1: every mode repaired together
=====================================

The flow from synthesis to the ECO stage, at commit "Repair func, shift and
capture together and add a timing ECO stage", then
``signoff run --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions,corners``
on the database exported from its final DEF. The GDS and the other checks
were not run here.

Cause
-----

In signoff-4 hold missed in shift and capture on the paths from spi_mosi,
spi_cs_n and rst_n to their first synchroniser stages (-0.539 ns). Reading
the paths showed two faults behind it.

First, func timed paths that test_mode = 0 cuts. Synthesis had merged the
select of the test-mode resets into the reset logic behind it
(``_27243_`` an o21ai with rst_n on A1), so no input of any cell was held
constant by the case analysis, and func bounded rst_n to the D pin of every
register at 8.5 ns. At the clock tree this path read -3.18 ns, after the
test-mode repair had put 42 hold buffers on it::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: core.registers.coefficient[11][6]$_DFFE_PP_
       1.32    3.02 v pad_rst_n.io_cell/p2c (sg13g2_IOPadIn)
       0.18    3.20 v hold15558/X (sg13g2_buf_2)
       ...
       0.39   11.32 v _38333_/Y (sg13g2_o21ai_1)
      -3.18   slack (VIOLATED)

The func repairs at global route then took those buffers out again.

Second, the test-mode repair ran alone after the tree, and every later
repair saw only func, where the SPI pins were bounded at 5 ns and had no
hold check.

Fix
---

- The three test-mode reset selects are kept mux cells (``reset_mux``), so
  the case analysis blocks rst_n in func. The synthesis estimate went from
  -0.39 ns to +0.11 ns and from 30,723 to 30,213 cells, and equivalence with
  the RTL passed.
- The SPI bound is the skew between the pins' paths (see the plan, SPI
  sampling): at least 1.0 ns on spi_sclk and at most 5.35 ns on spi_mosi and
  spi_cs_n, in place of 5 ns on each.
- The repair after the tree and the repair at global route time func, shift
  and capture as scenes of one session at both corners.
- A timing ECO stage on the routed checkpoint repairs what extraction shows.
  On this layout it found nothing to repair and ran no round.

Result
------

The flow's own extraction after the ECO stage read setup +0.68 ns and hold
+0.17 ns over all six scenes. The sign-off's checks::

    PASS  parasitics   3 of 3 items passed, 49 s
    FAIL  slack        45 of 47 items passed, 50 s
            fail pending/hold/shift/*: nothing fails under the pending row
            fail pending/hold/capture/*: nothing fails under the pending row
    PASS  corners      15 of 15 items passed, 50 s
    PASS  electrical   28 of 28 items passed, 50 s
    PASS  constrained  26 of 26 items passed, 87 s
    PASS  clocks       21 of 21 items passed, 87 s
    PASS  sdc          34 of 34 items passed, 87 s
    PASS  exceptions   3 of 3 items passed, 87 s

The two failures are the pending rows, which were then removed.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - signoff-4
     - modes-1
   * - Setup, func, slow / typical / fast
     - +0.752 / +2.030 / +2.642
     - +0.728 / +2.239 / +2.611
   * - Hold, func, slow / typical / fast
     - +0.411 / +0.255 / +0.146
     - +0.481 / +0.294 / +0.175
   * - Hold, shift, slow / typical / fast
     - -0.539 / -0.405 / -0.310
     - +0.442 / +0.273 / +0.175
   * - Hold, capture, slow / typical / fast
     - -0.539 / -0.405 / -0.310
     - +0.442 / +0.273 / +0.175

The worst hold in shift and capture is now on a crossing's first stage
inside the core (``core.receiver.seen_sync``) at the slow corner and on the
output clock register at the fast corner, each with the margin of the repair.
