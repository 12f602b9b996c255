Pipsissewa units
================

The chip ``pipsissewa`` holds the pad ring and ``pattern_core``, which holds
the units below. Every internal handshake moves a word at a rising edge of
its clock at which valid and ready are both 1. Every register has a
synchronous reset. Signals are active high unless the name ends in ``_n``.

Resets and clocks
-----------------

``clock_reset`` makes the resets and the test clock selection.

==================  =====  =========================================================
Signal              Dir    Meaning
==================  =====  =========================================================
clk                 in     Core clock from its pad
host_clk            in     Host clock from its pad
spi_sclk            in     SPI clock from its pad
rst_n               in     Chip reset pad
test_mode           in     Test mode pad
datapath_reset      in     CONTROL bit 0, clk domain
core_reset          out    Chip reset in the clk domain, stretched to 8 cycles
register_reset      out    Chip reset in the clk domain, not stretched, for
                           the SPI registers so that a frame may start 4
                           cycles after release
datapath_clear      out    Registered core_reset or datapath_reset
host_clock          out    host_clk, or clk in test mode (``clock_mux``)
host_reset          out    Chip reset in the host_clock domain
spi_clock           out    spi_sclk, or clk in test mode (``clock_mux``)
==================  =====  =========================================================

In test mode core_reset and host_reset follow rst_n directly, so the tester
controls them and a shifted pattern never resets a domain.

Data path
---------

================  ===============================  ====================================
From              Signals                          To
================  ===============================  ====================================
host_receiver     primitive_valid,                 fill_decomposer
                  primitive_data[127:0],
                  primitive_ready (back)
fill_decomposer   shot_valid, shot_word[63:0],     shot_queue
                  shot_ready (back)
shot_queue        queue_valid, queue_word[63:0],   ordering_engine
                  queue_segment[1:0],
                  queue_last, queue_take (back)
ordering_engine   current_segment[1:0]             shot_queue
ordering_engine   issue_valid, issue_word[63:0]    distortion_corrector
distortion_corr.  deflection_valid,                output_port
                  deflection_word[39:0]
output_port       advance                          ordering_engine, distortion_corrector
spi_registers     commit_request, commit_set,      distortion_corrector
                  commit_coefficients[191:0]
clock_reset       register_reset (as cancel)       distortion_corrector
distortion_corr.  commit_busy                      spi_registers
output_port       word_sent, dac_stopped           spi_registers
================  ===============================  ====================================

A deflection word moves from the corrector to the output port at an edge
at which ``deflection_valid`` and ``advance`` are both 1.

``queue_last`` marks the last word of its segment. ``queue_take`` takes the
offered word. The queue offers words of ``current_segment`` and of the one
after it, never of the one after that.

``advance`` is a registered signal of the output port. While it is 0 the
ordering engine and the corrector hold their state through their clock
gates (``clock_gate`` with the enable ``advance | datapath_clear`` and the
test enable on scan_en). The output port drops ``advance`` early enough that
its skid buffer takes every word still in flight.

``commit_request`` is a one-cycle pulse, given only while ``commit_busy`` is
0. ``commit_set`` is sampled with it, and ``commit_coefficients`` holds until
``commit_busy`` falls, at most 2 cycles later. The register reset clears the
staging registers, so the corrector takes it as ``cancel``, which drops a
pending commit at the same edge.

``commit_coefficients`` holds COEFF_0 in bits 15:0 up to COEFF_11 in bits
191:176. The corrector writes coefficient memory 0 with COEFF_3..0, memory
1 with COEFF_7..4 and memory 2 with COEFF_11..8 (lowest register in the
lowest bits), all at address ``commit_set``.

The corrector keeps the set of the field in use in its coefficient
register. It reads the three memories only for a shot whose field index
differs from the held set, for the first shot after a datapath clear, and
for the first shot after a commit whose address is the held set. The read
data is captured at the next edge of the pipeline clock, as before, and
the register holds it until the next read.

The ordering engine loads the slot distances only in the cycle in which a
search starts, since only the select cycle after it compares them.
Synthesis puts a clock gate on each group of registers that share an
enable, with scan_en on its test enable.

Status signals for the STATUS register: ``host_flush`` and ``fifo_empty``
from the host receiver, and ``idle`` from each unit of the data path.
