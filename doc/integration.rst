Pipsissewa integration
======================

Pipsissewa takes trapezoid fill primitives from the host FPGA on a 16-bit
port, is set up by an SPI master, and drives the deflection DAC board with
one 40-bit word every two clk cycles (15 ns at 133.3 MHz) on a clock that
it forwards with the data. It
runs from a 1.2 V core supply and a 3.3 V I/O supply in a ring of 90 pads
on a 3180 x 2920 um die. Each pad, with its bond pad position, its state
in reset and in scan test, and its budget, is listed in the
`Pipsissewa pin list <pin_list.rst>`_, which is generated from the sign-off
database. The protocols behind the rules here are given in the interface
specification.

Every signal pad is a 3.3 V pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. All the timing below is at the chip's pins and
assumes 10 pF on every output and 1 ns edges on every input. A heavier load
or a slower edge is outside what the sign-off checked.

Supplies and power
------------------

==========  ============  =======  ============  ==============================
Supply      Nets          Level    Pads          Feeds
==========  ============  =======  ============  ==============================
Core        VDD, VSS      1.2 V    5 and 5       The core grid, each pad with
                                                 two straps to the core ring
I/O         IOVDD, IOVSS  3.3 V    4 and 4       The drivers and receivers of
                                                 the signal pads
==========  ============  =======  ============  ==============================

Connect every supply pad. The pin list gives each pad's place, and the
four I/O supply pads beside the notch (two on the north side and two on the
east side) belong to the same IOVDD and IOVSS nets as the others. The
design documents set no order in which the two supplies must come up.

The power at the peak workload is 62.12 mW with clk at 7.5 ns and 54.96 mW
at 8.5 ns, from the sign-off's power check of run signoff-24 (release 7.0
of the standard part) and its copy at 8.5 ns. It was computed at the
typical corner (1.20 V, 3.3 V, 25 C) in mode func, with the activity of the
testbench's workload run, which sends eight fields of 1,024 shots at the
full rate of 66.7 Mshots/s (58.8 Mshots/s at 8.5 ns). The activity is taken
over fields 2 and 3 of the run, and each memory is counted at its access
rates (the plan, Peak workload). Release 2.0 drew 56.28 mW at 8.5 ns, and
the large-field part draws 65.56 mW at 7.5 ns (run signoff-lf-14).

======================================  ============  ============
Share                                   7.5 ns (mW)   8.5 ns (mW)
======================================  ============  ============
SRAMs, at their access rates            11.28         9.94
Core logic                              21.24         18.84
Clock trees, with 456 clock gates       10.36         9.18
Pad cells, with their 10 pF loads       19.23         17.01
Total                                   62.12         54.96
======================================  ============  ============

In mode func scan_out is held at 0 by test_mode, so its pad does not switch
outside test.

The activity comes from a simulation without cell delays, so glitch power
is left out. The report does not split the pad cells' share between VDD
and IOVDD. The other 42.89 mW at 7.5 ns is drawn from VDD, which is about
35.7 mA at 1.2 V. The workload reads the coefficient memories about once a
field. A stream that changes set from shot to shot, such as fields of one
shot each on alternating sets, reads them up to once a shot, which adds up
to 9.9 mW at 7.5 ns; the power grid is judged with that included.

Clocks
------

==========  =====  ====================  =========================================
Clock       Dir    Frequency             Source and relation
==========  =====  ====================  =========================================
clk         in     133.3 MHz (7.5 ns)    Your board, or the tester at 25 MHz
                   117.6 MHz (8.5 ns)
host_clk    in     100 MHz (10 ns)       Host FPGA, asynchronous to clk
spi_sclk    in     At most 20 MHz        SPI master, asynchronous to clk
dac_clk     out    66.7 MHz (15 ns)      The chip, clk / 2, to the DAC board
==========  =====  ====================  =========================================

rst_n, dac_ready, spi_sclk, spi_cs_n and spi_mosi enter synchronisers in
the clk domain, so they have no setup or hold against a clock at the pins.
The SPI rules below take the place of one.

Host FPGA
---------

The host port moves one 16-bit beat at each rising edge of host_clk at
which host_valid and host_ready are both 1. A beat offered at an edge with
host_ready at 0 is not taken. Hold it until an edge with host_ready at 1.
Eight beats make one primitive, and framing is by count from the first
beat after reset, so you must always send whole primitives.

=====================  =====  =======================================================
Pin                    Dir    Timing against the rising edge of host_clk at the pin
=====================  =====  =======================================================
host_data[15:0],       in     Change no earlier than 0.8 ns and settle no later
host_valid                    than 4.5 ns after each edge
host_ready             out    Settles at least 2.0 ns before the next edge and holds
                              until it (0 ns hold)
=====================  =====  =======================================================

The host's clock-to-output time plus the board's flight time must
therefore lie between 0.8 and 4.5 ns. The FPGA's input setup time and the flight
time of host_ready must fit in 2.0 ns, and its hold time must be 0 ns or
less.

SPI master
----------

The SPI port is a slave of clock polarity 0 at up to 20 MHz. You change
spi_mosi on the falling edge of spi_sclk, and the chip samples it on the
rising edge. spi_miso changes just after a rising edge, and you sample it
at the next rising edge. A frame is 32 bits long (1.6 us at 20 MHz). The
chip oversamples spi_sclk, spi_cs_n and spi_mosi with clk, which sets the
rules below.

=======================================  =====================================
Rule                                     Value
=======================================  =====================================
spi_sclk high time and low time          25 ns or more each
spi_cs_n fall to first spi_sclk rise     25 ns or more
Last spi_sclk fall to spi_cs_n rise      25 ns or more
spi_cs_n high between frames             50 ns or more
spi_mosi                                 Stable from 20 ns after a fall of
                                         spi_sclk until the next fall
spi_miso                                 Settles at least 20 ns before the
                                         next rise of spi_sclk at the pin,
                                         0 ns hold
First frame after reset                  spi_cs_n falls at least 4 clk cycles
                                         after rst_n rises
=======================================  =====================================

spi_miso is undefined before the first rising edge of spi_sclk after a
reset.

DAC board
---------

The output port sends one word (dac_x, dac_y, dac_dwell) with dac_valid at
each rising edge of dac_clk. dac_clk runs whenever the chip is out of
reset, whether or not words are sent, and your board takes a word at each
rising edge at which dac_valid is 1.

=====================  =====  =======================================================
Pin                    Dir    Timing
=====================  =====  =======================================================
dac_clk                out    clk / 2, low in reset, first rise 9.5 to 10.5 clk cycles
                              after rst_n rises
dac_x[15:0],           out    7.5 ns setup and 0 ns hold against the rise of dac_clk
dac_y[15:0],                  at the pin. The word changes about 1.5 clk periods
dac_dwell[7:0],               before and half a period after each rise (11.25 and
                              3.75 ns at 7.5 ns).
dac_valid
dac_ready              in     Asynchronous. After it falls, at most 3 more words with
                              dac_valid = 1 arrive, counted from the first rise of
                              dac_clk at which dac_ready is 0 at the pin, that
                              edge's word included.
=====================  =====  =======================================================

At 7.5 ns the chip leaves 2.480 ns of setup (at dac_valid) and 2.018 ns
of hold (at dac_y[1]) beyond that budget at its pins at the slow corner,
the least over the three corners (own measurement of run signoff-15). At 8.5 ns the setup margin
grows by 1.5 ns and the hold margin by 0.5 ns, since the word changes 1.5
clk periods before and half a period after each rise. Your board's own setup and hold, together
with any difference in flight time between dac_clk and a data line, must
fit within the 7.5 ns and 0 ns. Your board must take the words that follow
a fall of dac_ready. No word is lost or repeated across a stop, and when
dac_ready rises again the next word follows within 4 dac_clk periods.

The Liberty models of the hand-off views give dac_x, dac_y, dac_dwell and
dac_valid an arc from the rising edge of clk. The divided clock that
launches these pins is generated inside the chip, so each arc holds the
whole delay from clk at its pin, through the divider and the tree of the
divided clock, to the output pin, as a table over the load. Every arc of
the models is without on-chip variation derates.

==========  ===========================  =============================
Corner      clk to dac_valid, late       clk to the earliest pin, early
==========  ===========================  =============================
Slow        9.263 ns (9.726 ns)          8.207 ns (7.797 ns), dac_y[1]
Typical     5.671 ns (5.954 ns)          4.855 ns (4.613 ns), dac_y[1]
Fast        3.811 ns (4.001 ns)          3.190 ns (3.030 ns), dac_y[15]
==========  ===========================  =============================

The table gives the models' delays into 10 pF for the layout of release
3.0 (the hand-off views of signoff-15's database), and in parentheses the
same delays with the functional SDC's 5% derates, late and early, which
are the clock-to-output times that the functional timing of the chip
reports at each corner. dac_valid is the latest of the 41 pins. Time the models with a propagated clock at clk,
because with an ideal clock OpenSTA takes the clock tree delay of clk off
every clocked arc of the models.

Each clocked output arc of a model comes twice, as a late arc (mode late
of the mode group delay) and an early arc (mode early) that holds the
earliest arrival at the pin at that corner. OpenSTA uses both without a
mode being set, taking the early arc for hold and the late arc for setup.
Time the hold of your DAC board from the model of the fast corner: each
data pin's early arc against the late arc of dac_clk, which comes from
the falling edge of clk. Apply the functional SDC's derates (0.95 early,
1.05 late) to the model's cell delays if your timing should match the
chip's own.

Reset
-----

rst_n resets the whole chip. Each clock domain samples it through a
two-stage synchroniser, so its assertion and its release take effect two
to three edges of each clock later.

=====================  =========================================================
Step                   What you must do, and what the chip does
=====================  =========================================================
Before reset           Hold test_mode and scan_en at 0 and run clk and host_clk.
Reset                  Hold rst_n low for at least 32 clk cycles and 32 host_clk
                       cycles (320 ns at the nominal clocks).
In reset               host_ready is 0 from at most 8 clk cycles after rst_n
                       falls, whether or not host_clk runs, and dac_clk is low.
                       dac_valid is 0 from at most 6 clk cycles after the reset
                       takes effect, whatever state the chip was in.
After release          Start the first SPI frame at least 4 clk cycles after
                       rst_n rises. host_ready rises within 24
                       host_clk cycles after rst_n rises, with both clocks
                       running. The host sends its first beat at the first
                       rising edge of host_clk at which it sees host_ready at 1.
=====================  =========================================================

The 32 cycles cover the synchronisers, the 8-cycle stretch of the core
reset, and the switch of the output registers onto clk and their clearing.
The flush handshake of the host port completes after the release, which is
why host_ready rises some cycles after rst_n. The fall of host_ready at a
reset comes from the core side and is not aligned to host_clk. If rst_n
falls and rises while host_clk is stopped, host_ready stays 0, and the host
side is flushed once host_clk runs.

The coefficient memories are not reset and hold undefined data after
power-up. Commit every coefficient set that a field uses before you send
the field.

Datapath reset
--------------

Bit ``datapath_reset`` of the CONTROL register clears the data path and the
host FIFO while the registers and the coefficient memories keep their
contents. It acts for as long as the bit is 1, and since it takes one SPI
frame to set and another to clear, it lasts at least one frame (1.6 us).
dac_clk keeps running, and dac_valid is 0 from at most 4 clk cycles after
the frame that sets the bit ends.

The host side of the FIFO is cleared by a handshake on host_clk, so the
host must follow this order to restart:

#. Write CONTROL = 0x0001 over SPI, and hold host_valid low from this frame
   on.
#. Wait until host_ready falls, within 8 clk cycles of rising edge 23 of
   the frame, whether or not host_clk runs.
#. Write CONTROL = 0x0000.
#. Wait until host_ready rises again. STATUS bit ``host_flush`` reads 1
   until the handshake has completed.
#. Send beat 0 of a new primitive.

Beats taken between the SPI frame and the fall of host_ready are
discarded, and so is every word that was in the FIFO. If host_clk is
stopped, the handshake completes once it runs again. The beam position
starts again from (0, 0).

Scan test
---------

The tester drives the chip in two modes besides normal operation (func).
In both, clock multiplexers put the host_clk, spi_sclk and dac_clk_data
domains on clk, so every flop shifts and captures on clk. rst_n then
drives the domain resets directly, without the synchronisers and the
stretch.

==========  ==================  ==================  ==================
Pin         Normal operation    Shift               Capture
==========  ==================  ==================  ==================
test_mode   0                   1                   1
scan_en     0                   1                   0
rst_n       Reset sequence      1                   Pattern value
clk         133.3 or 117.6 MHz  25 MHz              25 MHz
scan_in     Unused              Chain in            Any
scan_out    Ignored             Chain out           Response
host_clk    100 MHz             Unused              Unused
==========  ==================  ==================  ==================

Hold rst_n at 1 in capture unless the pattern tests a reset. In both modes
every input is timed to change no earlier than 0 ns and settle no later
than 8.0 ns after clk rises at the pin. Every output except dac_clk settles
at least 8.0 ns before the next rise of clk with 0 ns of hold, and dac_clk,
whose register runs on the falling edge of clk, is strobed against the
falling edge in the same way.

One chain runs from scan_in to scan_out. In run signoff-6 the chain check
after stitching found every scan flop and lock-up latch on it, and the scan
shift simulation counted the same cells in the final netlist.

======================================  ===============================
Figure                                  Value
======================================  ===============================
Scan flops on the chain                 3,547 (2 on the falling edge)
Lock-up latches on the chain            5
Spare flops, off the chain              82
Shift cycles from scan_in to scan_out   3,546
Shift clock                             25 MHz (40 ns)
Time for one full shift                 141.84 us
======================================  ===============================

The two falling-edge flops at the head of the chain pass their bit on
within the cycle, so the chain takes one cycle fewer than it has flops. The
scan shift simulation of run signoff-6 measured the same 3,546 cycles on
the final netlist and compared 7,220 bits with no mismatch.

With these budgets, run signoff-6 met setup and hold in shift and capture
at every corner. Setup has at least 8.48 ns of slack, and hold has
+0.472 / +0.291 / +0.176 ns at the slow / typical / fast corner.

Region kept free for the monitor ADC
------------------------------------

The core is an L, and the notch in its northeast corner is kept free for
the laser-power monitor ADC of the next revision. The figures below were
counted by the pin list's generator on the sign-off database of run
signoff-6, in um from the die's lower left corner.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Core rectangle             (360.00, 627.48) to (2288.16, 2559.06)
Notch                      (1227.84, 1980.72) to (2288.16, 2559.06),
                           1060.32 x 578.34 um
Cells, macros and rows     None inside
Power grid shapes          None inside
Signal wires and vias      None inside
Metal fill                 233,242 squares, Metal1 to TopMetal2
=========================  ===================================================

Routing obstructions on Metal1 to Metal5 over the notch keep the signal
wires out of it, so only metal fill lies inside. The metal fill is carried
in the database as well as in the GDS, which is why the generator counts
it. Activ and GatPoly fill are drawn into the GDS alone, and the GDS of run
signoff-6 carries them over the notch too. The next revision must draw the
fill again around the ADC. The pin list's check fails when any of the
counts in the table changes.

Large-field part
----------------

The large-field part, ``pipsissewa_lf`` of release 4.0, holds a field of up
to 2,048 shots as one segment. Its pads, pins, supplies, reset, SPI and
host rules and scan test are those of the standard part, and its module and
cell are also named ``pipsissewa``. It differs in the following:

================  =========================  ==============================
Item              Standard part              Large-field part
================  =========================  ==============================
clk               7.5 ns (133.3 MHz)         8.5 ns (117.6 MHz)
dac_clk           15 ns                      17 ns
Shot rate         66.7 Mshots/s              58.8 Mshots/s
ID register       0x5053                     0x5054
Hand-off views    build/handoff,             build/pipsissewa_lf/handoff,
                  from ``make handoff``      from ``make handoff-lf``
================  =========================  ==============================

Read the ID register to tell which part you drive, because a field of
1,500 shots is one segment on the large-field part and two on the standard
one. The functional SDC of each set of views states its own clk period and
reads no environment variable, so you can time the views as delivered. The
two parts' views name the same cell, so load only one part's views into a
timing session. The figures at the DAC port above are the standard part's,
and the large-field part's come from its own Liberty models.
