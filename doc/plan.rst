Pipsissewa plan
===============

Pipsissewa is the trajectory chip of a laser direct-imaging PCB writer. It
takes fill primitives from the host FPGA, cuts them into shots, orders the
shots of each field to shorten beam travel, corrects each shot for the
field's deflection distortion, and drives the DAC board at one shot every
two core cycles, 66.7 Mshots/s at 133.3 MHz (release 3.0) or 58.8 Mshots/s
at 117.6 MHz. It is built in IHP SG13G2 as one
flat level, the chip ``pipsissewa``, with a 90-pad ring, 8 SRAM macros and
about 31,000 standard-cell instances.

This plan is the design's specification together with the interface
specification, which gives everything seen at the pins and registers, and
the unit description, which gives the internal handshakes.

Data path
---------

=====================  ==============  ==============================================
Unit                   Clock           Function
=====================  ==============  ==============================================
host_receiver          host_clk, clk   Takes 16-bit beats, packs two into a 32-bit
                                       word, writes the host FIFO (2P 512x32),
                                       passes Gray pointers across, reads four
                                       words per primitive on the core side
fill_decomposer        clk             Steps each trapezoid's edges one stripe at a
                                       time and tiles each stripe into shot words,
                                       up to one a cycle
shot_queue             clk             Two ping-pong halves of 1,024 shots in four
                                       1P 512x64 banks, one segment per half
ordering_engine        clk             Window of ``WINDOW_ENTRIES`` shots in flops,
                                       kept oldest first; issues the shot nearest
                                       to the beam every two cycles
distortion_corrector   clk             Second-order map per axis in Horner form,
                                       five shared 16x16 multipliers, coefficients
                                       from three 1P 256x64 memories
output_port            clk, dac_clk    Skid buffer, dac_ready synchroniser, output
                                       registers on the divided clock, forwarded
                                       dac_clk
spi_registers          clk, spi_sclk   SPI slave oversampled in the clk domain,
                                       control and status, coefficient staging
clock_reset            all             Reset synchronisers, reset stretch, test
                                       clock multiplexers
=====================  ==============  ==============================================

Throughput
----------

The output port takes one word every two clk cycles (15 ns at 7.5 ns), so
the core must issue one shot every two cycles with no gap. The ordering loop issues one shot per
two-cycle search for as long as the window holds a shot of the current
segment. The queue keeps a word prefetched, so the slot freed by a search is
refilled at the end of that same search and every search in steady state
sees a full window. The next segment's words are loaded into slots that the
current segment gives up once its own words have all been loaded, so when
the last shot of a segment is issued the window is already full of the next
one and the segment change costs no cycle.

The host port moves 12.5 M primitives a second. At 66.7 Mshots/s and five
shots a primitive the core would need 13.3 M, so primitives of under 5.3
shots on average leave the core waiting for the host at 7.5 ns (at 8.5 ns
the bound is 4.7 shots). The workload's primitives average 16 shots, so
the host FIFO stays full. The decomposer makes up to one shot a cycle,
twice the rate at which the window drains, so each half is closed long
before the window needs it. The workload run of the testbench measures the
rate at the pins over whole fields in steady state.

Window order
~~~~~~~~~~~~

The plan first placed a loaded shot in the lowest empty slot, wherever that
was, and gave ties to the lowest slot index. A shot's slot then depended on
when it arrived, and ties in a dense grid of shots are common, so the order
sent depended on the host port's timing. The window is now compacted: when
a shot leaves, the younger slots shift down one place, and a loaded word
enters just above the valid slots. The lowest slot index is then the oldest
shot, and a search only starts with a full window or with the whole current
segment loaded. The order is a pure function of the primitives and the
window size, and the reference model computes it without any timing.

Clocks and modes
----------------

==============  =========================  =======================  ================
Clock           Source                     Period                   Registers
==============  =========================  =======================  ================
clk             pad clk                    7.5 ns (40 ns in test)   core
host_clk        pad host_clk               10 ns, asynchronous      FIFO write side
spi_sclk        pad spi_sclk               50 ns, asynchronous      MISO register
dac_clk_data    divider on clk's rise      15 ns                    output registers
dac_clk         register on clk's fall     15 ns, on the dac_clk    none (forwarded)
                                           port
==============  =========================  =======================  ================

The modes are ``func`` (test_mode 0, scan_en 0), ``shift`` (test_mode 1,
scan_en 1, rst_n 1, clk at 25 MHz) and ``capture`` (test_mode 1, scan_en 0,
clk at 25 MHz). In test mode clock multiplexers put the host_clk, spi_sclk
and dac_clk_data domains on clk, so every flop shifts and captures on clk.
Capture is timed as a mode of its own because the crossings between those
domains become same-clock paths there and need hold as well as setup.

Crossings are bounded by ``set_max_delay`` of at most 7.5 ns, with hold
checks removed, in ``func``:

- host_clk to clk: Gray write pointer, the host side's answer to the
  flush phase and ``host_wants``, through ``sync_2ff``.
- clk to host_clk: Gray read pointer, the flush phase and ``port_open``,
  through ``sync_2ff``. ``port_gate``, a copy of ``port_open``, reaches
  host_ready through an AND gate, untimed in func and held to one clk
  period by an own check (see Host FIFO flush).
- spi_sclk, spi_cs_n, spi_mosi and dac_ready into clk, through ``sync_2ff``
  of equal depth.
- The held MISO bit from clk to the spi_sclk output register. The core
  changes it only in the clk cycles after it has seen a rising edge, about
  25 to 35 ns before the next one. A testbench assertion shows this.
- rst_n into both reset synchronisers.

Resets
------

Every register takes a synchronous reset. rst_n passes a two-stage
synchroniser into clk and another into host_clk. The core reset is
stretched to 8 cycles after release. The output clock divider stands at 0
through the core reset and restarts in the same phase after it. While it
stands, the output registers, which sit on the divided clock, take clk
through their clock multiplexer, so they clear in reset from any state. The
select changes on clk's falling edge, while clk is low and the divider is
at 0, so the switch makes no short pulse. dac_clk is held low throughout
the core reset. The SPI registers take the
unstretched reset, so a frame may start 4 cycles after release.

In test mode the three domain resets come straight from rst_n, through a
kept mux cell each. With a plain select, synthesis merged the select into
the reset logic, and the timer could no longer see in func that
test_mode = 0 cuts rst_n off from the registers.

Minimum rst_n length, with both clocks running:

=====================================  ==============
Step                                   clk cycles
=====================================  ==============
Synchroniser to assertion              3
Switch of the output registers to clk  1
Output registers cleared               2
Host side synchroniser to assertion    3 host_clk
Margin for clock ratio and phase       rest
Required length                        32 of each
=====================================  ==============

A datapath_reset lasts at least as long as an SPI frame (1.6 us), which is
far longer than any pipeline it clears. The host side's flush handshake
completes after the bit is cleared, at the host side's own pace. What a
reset of each domain alone does is stated in the interface specification.

Host FIFO flush
~~~~~~~~~~~~~~~

Either side of the host FIFO can be reset while the other side's clock is
stopped, so neither side can clear the other's registers. The two sides
clear the FIFO by a handshake instead. The core side counts a flush phase,
a two-bit Gray code stepped along 00, 01, 11 and 10, and the host side
answers each phase it sees by copying it. Both cross in ``sync_2ff``
stages, and a Gray code crosses as the old or the new phase, never a mix.

====================  =========================================================
Core side             Acts on
====================  =========================================================
Odd phase (request)   The core reset sets the first odd phase (01), and a
                      datapath_reset steps an even phase to the next odd
                      one. The answer to the odd phase steps it to the next
                      even one.
Even phase, closed    The answer to the even phase opens the port, or, if the
                      host side wants a flush, steps to the next odd phase.
Even phase, open      A host side that wants a flush steps it to the next odd
                      phase and closes the port. A clear does the same.
====================  =========================================================

The core side takes an answer only when it names the core side's own phase
and has held for two clk cycles. An answer to an earlier phase therefore
never ends a later flush, and a change of the two answer bits and
``host_wants`` read one cycle apart is not acted on. An odd phase is left
only once the host side has answered it, so no stale answer can name a
later odd phase either. A clear during an odd phase keeps it: the host side
is held from its answer to that phase until it answers the even one, so
the flush that it answers still finds both sides cleared.

The host side answers an odd phase by clearing its write pointer, beat
counter and packing register and by clearing ``host_wants``, and it stays
held, with host_ready at 0, until it has answered the even phase after it.
It clears the write pointer again at every edge while its answer is odd,
since a host side that missed a core reset may hold that odd answer from
power-up and would otherwise never answer it.
The core side holds its write pointer synchroniser and its copy outside the
open port, and it leaves an odd phase only on the answer, so the write
pointer's clear in a flush is never sampled. The core side keeps its Gray
read pointer through a datapath_reset and sets it to 0 as the answer to an
odd phase steps it on, while the host side holds its read pointer
synchroniser.

Each pointer also takes 0 at every edge of its own clock that samples its
own side's reset. The other side may not be in reset then, and must not act
on the jump:

- A reset of the host side sets ``host_wants`` and the answer to 00 and
  clears ``write_pointer`` and ``write_gray``, all at the same host_clk
  edge. ``write_pointer_core`` is one register behind ``wants_synced``, so
  the core side sees ``host_wants`` no later than the cleared pointer.
  While it sees ``host_wants``, the core side issues no read and reports
  the FIFO empty, and it asks for a flush from any state: an open port is
  closed, and a closed one steps to an odd phase instead of opening.
- The core reset clears ``read_gray`` at the clk edge that clears
  ``port_open``. ``read_pointer_host`` is one register behind
  ``open_synced``, so the host side sees the port closed no later than the
  cleared pointer, and ``ready_register`` gives no room while it does.

Neither side therefore acts on a pointer that a reset of the other side
alone has cleared. The handshake proof holds both rules, and the
four-state reset test (``make reset-state``) finds every pointer known
after each side's reset alone with the other clock stopped.

host_ready is ``ready_register & port_gate``. ``port_gate`` is a clk
register that copies ``port_open``, so after rst_n falls the core
synchroniser takes 2 or 3 edges, the stretch 1, the datapath clear 1 and
``port_gate`` 1, and ``port_gate`` falls at most 6 clk cycles later. Its
path to the pin is a false path in func, since no bound of one clk period
less the pin's 2.0 ns output delay leaves room for the pad and no longer
bound is allowed. The layout's constraints (``constraints/layout.sdc``)
bound it instead by one period plus that output delay, from the register
without clock latency, so placement and repair keep it within one clk
period of the register's clock pin, and ``scripts/check_port_gate.tcl``
holds it to that at every corner on the sign-off parasitics. The copy drives host_ready
alone, because synthesis gates no clock whose enable starts at a register
with a timing exception: with ``port_open`` itself behind the false path,
the 244 bits of ``assembly`` and ``primitive_data``, whose enables read
``port_open``, kept their multiplexers. The handshake proof's ready task
holds ``port_gate`` equal to ``port_open`` from the first clear on.
host_ready is therefore 0 within 8 clk cycles of rst_n, with the clock's
insertion delay to spare, whether or not host_clk runs. A host side that
missed the reset because host_clk was stopped may hold a stale
``ready_register`` of 1, but the pin shows 0, and the beats it takes then
are flushed when it answers the odd phase. ``ready_register`` rises only
once ``port_open`` has reached the host side through ``open_sync``, which
the host side holds at 0 while it is held, and ``port_open`` rises only
after the host side has answered the even phase, while ``ready_register``
is still 0, so host_ready rises only at a host_clk edge.

With both clocks running, host_ready rises after rst_n rises once the host
side has left reset (2 or 3 host_clk edges), seen the odd phase (2 or 3)
and answered it, the core side has taken the answer (3 or 4 clk edges),
the host side has seen and answered the even phase (2 or 3 host_clk edges),
the core side has taken that answer (3 or 4 clk edges), and ``port_open``
has crossed back (2 or 3 host_clk edges). The interface specification
gives 24 host_clk cycles, which the resets run holds over 24 phases of the
release.

A host side that has never been clocked since power-up can hold any
state, and a reset taken with host_clk stopped does not reach it. Its
first edges then act on its power-up synchroniser values: it may answer
a phase that it has not seen, or hold the odd phase that the core side
asks for as its answer already. The core side acts only on an answer that
names its own phase, and the host side is cleared and held for as long as
its answer is odd and until it has answered the even phase after it, so
the port opens only on a cleared host side.

Coefficient commit at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging registers clear at the first edge of the register reset, two
edges before the datapath clear. A commit accepted just before rst_n would
otherwise be written after that edge, with all twelve coefficients at 0.
The register reset therefore also cancels a pending commit in the
corrector, at the same edge, so the set keeps its old values. A commit
written at that edge itself still takes the staging values from before it.
Only the register reset cancels a commit: a datapath_reset keeps the
staging registers, and a commit pending at its clear is written at once.

Timing budgets
--------------

Ordering loop
~~~~~~~~~~~~~

The chosen shot is the origin of the next search, so the loop cannot be
pipelined. Cycle A broadcasts the position register to every slot, and each
slot's distance unit computes ``|dx| + |dy|`` (18 bits) into a register, with
the candidate mask. Cycle B holds the all-pairs comparison (66 comparators
at 12 entries), the one-hot winner, the new position register, the issue
register and the window shift. A minimum tree would need four levels of an
18-bit compare and select (about 1.75 ns each at the slow corner) plus the
refill decode, and did not fit in one cycle.

SRAM reads
~~~~~~~~~~

================  ========================  ==========================
Memory            Clock-to-output at slow   Left for wire and setup
                                            at 7.5 ns
================  ========================  ==========================
2P 512x32 (FIFO)  6.56 to 6.70 ns           about 0.1 ns
1P 512x64         6.42 to 6.56 ns           about 0.3 ns
1P 256x64         5.15 to 5.29 ns           about 1.6 ns
================  ========================  ==========================

The figures are the Liberty tables at light load; 5% derate and 0.25 ns of
uncertainty come off the margin. Read data goes straight into a register at
the macro's pin edge, with no logic between. The memory clock pins see
their edge about 0.7 ns ahead of the registers (see Clock trees), which
adds that much to the margin and takes it from the memories' inputs.

Multiplies
~~~~~~~~~~

One signed 16x16 multiply takes most of a period at the slow corner, so
each multiply has its own stage with registered operands and product, and
the sums and saturations take stages of their own. X and Y share the five
multipliers on alternate cycles.

Ports
~~~~~

=========================  =====================================================
Port group                 Budget
=========================  =====================================================
host_data, host_valid      4.5 ns max, 0.8 ns min after host_clk at the pins
host_ready                 2.0 ns before host_clk; about 6.3 ns of the 8 ns left
                           is used by the clock pad, tree, flop and 10 pF pad
spi_mosi, spi_cs_n         Oversampled in the clk domain; settled 5 ns before
                           spi_sclk rises (see SPI sampling)
spi_miso                   Launched on spi_sclk's rise and sampled on the next
                           rise; about 6 ns used of the 30 ns left after the
                           host's 20 ns
dac_x, dac_y, dac_dwell,   7.5 ns setup and 0 ns hold against dac_clk at its
dac_valid                  pin
=========================  =====================================================

The output registers run on dac_clk_data, and dac_clk is loaded on the
falling edge of clk with the inverse of dac_clk_data, so dac_clk rises 1.5
clk periods after the words change and half a period before they change
again: 11.25 ns and 3.75 ns at 7.5 ns. Both go through the same pad type
into the same 10 pF load (about 4.3 ns at the slow corner), so the board
sees about 11.25 ns of setup against 7.5 and 3.75 ns of hold against 0,
with about 3.5 ns on each side for pad variation, tree skew and wire
mismatch. At 8.5 ns the figures are 12.75 and 4.25 ns. The timer checks
this with no exception.

SPI sampling
~~~~~~~~~~~~

The host changes spi_mosi at most 20 ns after a falling edge of spi_sclk,
and the low time is at least 25 ns, so spi_mosi is settled 5 ns before each
rising edge at the pins. The three SPI pins each enter a two-stage
synchroniser in clk, and the core takes spi_mosi from its synchroniser at
the clk edge at which spi_sclk's synchroniser first shows 1. The earliest
such edge samples spi_sclk's rise within the first stage's hold time, so
spi_mosi must reach its own first stage one sampling window (setup plus hold,
0.35 ns at the slow corner) and the clk skew between the two stages ahead of
that edge. With d_sclk and d_mosi the delays from each pin to its first
stage, sampling is correct when

    d_mosi - d_sclk <= 5.0 - 0.35 - skew

A resolution one clk cycle late only moves the sample later into the 25 ns
for which spi_mosi stays stable. spi_cs_n has 25 ns on each side of the
frame and far more room, and it takes the same bound.

The constraints hold the spi_sclk path to at least 1.0 ns and the
spi_mosi and spi_cs_n paths to at most 5.35 ns, which allows 0.3 ns of skew.
Since every path is slower at the slow corner than at the fast one, the
difference stays within 4.35 ns at every corner. The test modes need about
1.7 ns on all three paths at the slow corner anyway (clk's insertion delay
at the first stages against pins with no minimum input delay), and the
bounds leave that room. Measured on the sign-off parasitics of run
modes-1 by scripts/report_spi_paths.tcl:

================  =========  =========  =========  ======  ================
Corner            spi_sclk   spi_mosi   spi_cs_n   Skew    spi_mosi lead at
                  min (ns)   max (ns)   max (ns)   (ns)    its stage (ns)
================  =========  =========  =========  ======  ================
slow_1p08V_125C   3.070      4.109      4.076      0.005   3.955
typ_1p20V_25C     1.899      2.824      2.828      0.004   4.070
fast_1p32V_m40C   1.256      2.090      2.105      0.004   4.162
================  =========  =========  =========  ======  ================

The lead is what is left of the 5 ns once the path difference and the skew
are taken off, against the 0.35 ns that the first stage needs.

An early clk branch at the three first stages would cut the delay that the
test modes need, but it would set their clock apart from the rest of the
tree, against which the synchronisers' second stages and the core are
timed. Since the joint repair fits the delay inside the bounds above, the
stages stay on the common tree, and a branch of it that brings a late
first stage in lands it no earlier than the earliest register (Clock
trees). rst_n is treated alike: in func it is
bounded only into the two reset synchronisers, and the test modes' delay on
its paths stays in place because every repair sees all three modes.

Floorplan
---------

The die is set by the pad ring and the core by 52% utilization of the L.
The figures below are from run place-w16-c (see runs/).

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         3180 x 2920 um
Core rectangle              (360.00, 627.48) to (2289.60, 2559.06), 1929.6 x
                            1931.6 um
Notch (free of cells,       From (1228.32, 1980.72) to the core's northeast
macros and grid)            corner, 1061.3 x 578.3 um, 55.0% by 29.9%, 16.5%
                            of the core rectangle
L area                      3.057 mm2
Cell area at placement      0.528 mm2, with scan flops and repair buffers
SRAMs                       1.031 mm2
Placed utilization of the   51.0% (53.6% with the 15% allowance for the tree,
L                           repair and spares)
==========================  ==================================================

Die size
~~~~~~~~

Pad cells are 80 um wide and 180 um deep, corners 180 um square, and the
bond pads and seal ring put the pad cells 140 um inside the die edge. A side
therefore loses 320 um at each end. The south segment holds 31 pads, and
each of its two core supply pads keeps a 10 um filler on either side,
because some supply pads break the kit's rules where they abut another pad.
The width is 2 x 320 + 31 x 80 + 6 x 10 = 3180 um, 60 um more than the first
estimate, which left the fillers out. The east segment holds 20 pads and six
fillers below the notch (1660 um). The core's top stands 360 um below the die
edge, the notch is 578 um tall and its ring segment needs 320 um, so the
height is 360 + 578 + 320 + 1660 = 2918 um, rounded up to 2920 um.

Core size
~~~~~~~~~

The synthesized cell area, with every flop counted as its scan twin, is
0.484 mm2. With 15% for the clock tree, repair and spare cells, plus 1.031
mm2 of SRAM, at 52% utilization the L needs 3.052 mm2. A square core
rectangle less a notch of 55% by 30% gives 1930 um a side. The core is
placed flush with the ring's north and west margins, and the spare width
and height of the pad-limited die become routing channels to the east and
south pads.

Release 2.0 keeps that outline: the core rectangle of 1928.16 by 1931.58 um
and the notch of 1060.32 by 578.34 um of releases 1.0 and 1.1. Its scan
netlist holds 0.464 mm2 of cells, which at 20% growth would need a core of
1930.08 um, and its routed L sits at 53.3% of the kept one, within the
target's 2 points. Its cells grow by about 30% from the scan netlist,
with 454 clock gates and 4.6% of decap, more than the 15% planned for
release 1.0.

Pads
~~~~

==========================  ======================  =============  ===========
Segment                     Signal pads             Core supply    IO supply
==========================  ======================  =============  ===========
West                        23 (host 19, SPI 4)     1 VDD, 1 VSS   none
North, west of the notch    6 (clk, rst_n, test)    2 VDD, 2 VSS   none
East, below the notch       16 (output port)        1 VDD, 1 VSS   1 and 1
South                       27 (output port)        1 VDD, 1 VSS   1 and 1
North and east, beside the  none                    none           2 and 2
notch
==========================  ======================  =============  ===========

clk and host_clk sit between core supply pads, away from switching output
pads. Only the ten core supply pads feed the grid, each with two straps of
18 um, 6 um apart, to the core ring: a top metal wire over 30 um wide would
need slits (Slt.c.TM1, Slt.c.TM2), and the gap keeps the wide TopMetal2
straps 5 um apart (Power grid). The straps meet the pads' supply tabs on
the tabs' own layers, and the grid lays no via inside a pad, a bond pad or
a pad filler, since those cells draw their own (TV1.a, TV1.b, TV2.a, TV2.b).
``make pad-ring-deck`` runs the kit's main deck and its extra rules on
windows around the core supply pads, since the sign-off's deck run takes
the pads as black boxes and leaves the extra rules out at this size.

Each segment is centred on the stretch of core that it faces. From release
2.0 on, that stretch is a fixed frame, the core rectangle (360.00, 627.48)
to (2288.16, 2559.06) and the notch corner (1227.84, 1980.72) of releases
1.0 and 1.1, so that a core sized for another netlist leaves every pad and
bond pad where release 1.1 put it. The pin list generated from the
database must equal the released one.

Macros
~~~~~~

=================  ==================================  ===========
Macro              Place                               Orientation
=================  ==================================  ===========
host_fifo_ram      Northwest corner, flush with the    R0
                   north and west core edges
shot_ram_0 to 3    West edge below the FIFO, two       MX, R0, MX,
                   back-to-back pairs                  R0
coeff_ram_0 to 2   East end of the south arm, under    R0, MX, R0
                   the notch, pins toward the
                   corrector
=================  ==================================  ===========

Every SRAM has its pins on one long edge, and every pin edge faces a
channel of at least 122 um, with a soft blockage at its mouth.

Power grid
~~~~~~~~~~

Metal1 follow-pins, Metal5 horizontal straps (2 um on a 75.6 um pitch,
which also cross the SRAMs' Metal4 supply pins), TopMetal1 vertical and
TopMetal2 horizontal straps (6 um on a 100 um pitch), and a core ring of
10 um TopMetal1 and TopMetal2 wires 8 um off the core, which follows the
L. The grid is cut back out of the notch. TopMetal2 lines wider than 5 um
keep 5 um apart wherever they run side by side for over 50 um, and the
floorplan check measures this. Signals route on Metal2 to Metal5, since
Metal1 carries the rails and the cells' pins.

The grid is judged at 1.25 times the power of the peak workload, with every
memory at the highest access rate that the design allows, so that it is
never judged at less than the chip can draw. From release 2.0 on the
workload reads the coefficient memories about once a field, while a stream of
fields that alternate between sets could read them once a shot. ``make
grid-basis`` therefore writes a copy of the sign-off configuration in which
each coefficient memory gets the access power of one read per shot at the
workload's shot rate (3.31 mW each at 7.5 ns) in place of its measured
addition, and
runs the sign-off's IR drop analysis on that copy alone. The own grid check
scales its drops and currents by 1.25 and holds them to the limits. The
sign-off's power figure keeps the measured rates.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan and placed.
One chain then runs from scan_in to scan_out through all of them, ordered
by clock domain and by location within each: the falling-edge registers
first (dac_clk and the output clock select), then host_clk, spi_sclk, clk
and its two gated branches, and dac_clk_data last. A lock-up latch
(sg13g2_dllrq_1) sits wherever the chain changes clock tree, clocked by the
launching tree. The chain ends on a plain register, never on a
synchroniser's first stage. scan_en reaches every flop through its own
buffer tree, and the clock gates take it as their test enable. The flops
behind a gate that synthesis added belong to the domain of the tree above
that gate, since scan_en holds the gate open in shift.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree, with leaves of at most 8 sinks, since the
kit's Liberty limits fanout to 8. From release 2.0 on, synthesis puts a
clock gate (sg13g2_slgcp_1) on each group of registers that share an
enable, 452 of them, and the tree drives the gates as leaves. Their test
pins are joined to scan_en at placement. The eight SRAM clock pins hang on
an early branch, aimed at 0.7 ns ahead of the median register (0.62 to
0.78 ns at the tree's estimate), which buys that much of the SRAM read
paths' setup. After the tree the constraints are
read again with the clock tree built, so the port paths take the tree's
propagated latency against each clock's edge at its pin, where the board's
budgets are given, and setup and hold are repaired
at the slow and fast corners together. A second repair then times func,
shift and capture as scenes of one session, at both corners, and the
repair at global route does the same, so that the delay which the test
modes need at the tester's inputs is never taken out again by func.

The clk tree of release 3.0 has these parts (first sign-off database,
signoff-13, from ``make clock-tree-report``):

=========================  ==================================================
Part                       Cells and sinks
=========================  ==================================================
Trunk, above the gates     about 160 buffers, sg13g2_buf_16 near the root
Inferred clock gates       452, each inside the box of its 4 to 7 registers
                           (median 8.4 um from their centroid)
RTL clock gates            window_clock_gate and pipeline_gate, with trees
                           of their own of about 50 and 80 buffers
Under the inferred gates   0, 1 or 2 buffers a gate, by the spread of its
                           registers
Memory branches            8 sg13g2_buf_8, one a memory clock pin
Sinks                      3,475 rising-edge and 2 falling-edge clk registers,
                           41 output registers behind the divider's mux, 8
                           memory clock pins
=========================  ==================================================

A sink is at most 8 cells from the clk pad. The tree builder aims at a
skew of 0.15 ns, and does not reach it: with placement estimates the
register arrivals spread over 0.22 to 0.38 ns in the runs of
clock-tree-1. The timing repair that follows works with the propagated
tree, so the skew costs slack and hold cells but no exception. With the
sign-off's parasitics the
register arrivals spread over 0.42 ns at the slow corner (1.80 to 2.22 ns
from the clk port), 0.25 ns at the typical and 0.17 ns at the fast corner,
and the spare flops, which the tree leaves for last, arrive first. The
memory pins arrive 0.75 ns ahead of the median register at the slow
corner.

The buffer count is set by the trunk, the two RTL gates' trees and the
buffers under the inferred gates. A gate drives its registers directly
where they lie close together (a half-perimeter of 43 um at the median)
and through a buffer where they spread wider (128 um). Placement decides
that, so the count moves a little with the floorplan: at seven core widths
within 3.84 um of the fixed one it stayed within 455 to 515 buffers, and
the trunk within 154 to 182 (runs/clock-tree-1). The signed-off tree keeps
the count of the tree stage, since no later repair adds clock buffers.
Every sign-off run records the tree at each corner.

Release 6.0 sets both parts' clk register skew at the slow corner, on the
sign-off parasitics, to at most 0.20 ns. No register may then arrive later
than in the part's release, the first stages of the SPI and host input
synchronisers may rise by at most 0.10 ns, and each memory pin keeps its
released lead within 0.1 ns. The released trees were broken down first
(run clock-tree-2), register by register, on the sign-off databases of 3.0
and 5.0:

=================================  =================  =================
Share of the arrival variance      Standard (3.0)     Large-field (5.0)
=================================  =================  =================
Clock gate kind                    7%                 16%
Buffers between gate and register  10%                8%
Place on the L                     12%                4%
Trunk branch (second level)        12%                0% (one branch)
=================================  =================  =================

None of these sets the spread. Registers on one leaf net arrive within
18 ps of each other, so the spread lies between the 631 leaf groups of the
standard part (702 on the large-field part). It is made in cell delay, not
in wire: the wire delay of a register's path spreads by 0.024 ns (one
standard deviation) and the cell delay by 0.069 ns (0.023 and 0.054 ns on
the large-field part). The latest 3% of the
registers lie 0.13 ns after the median, and their fifth stage below the
pad takes 0.39 ns where the average is 0.23 ns. The tree builder leaves
buffers in the middle levels that drive heavy nets, such as a sg13g2_buf_4
with 0.19 pF at 0.42 ns beside siblings at 0.15 to 0.2 ns, and it already
misses its own aim on its own estimate (0.33 ns on the standard part,
0.26 ns on the large-field part). Of the candidate causes, the buffers
under the gates point the other way (registers under one buffer arrive
0.025 ns earlier than those directly under a gate), the RTL gates' trees
lie inside the spread at sign-off, and the spare flops do not set it. The
estimate adds about 0.09 ns (standard) and 0.06 ns (large-field) on the
way to sign-off, and per register the tree stage and sign-off agree with a
correlation of 0.91, global route and sign-off with 0.96.

The estimate is set right first. From the built tree on, the layout tool's
placement and global-route estimates take the extraction rules, so that the
tree stage reads the released trees' skew within 0.03 ns of the sign-off
and their memory leads within 0.04 ns. The tree itself is still built on the
flow's own estimate: built on the rules, it came out better
balanced, but only because the early registers came later (in trial t11
the large-field part's synchroniser first stages by up to 0.21 ns), which
is the padding that C1 of the review rules out.

The fix then pulls the late branches in and leaves the early registers
alone. Right after the tree is built, again once the memory branches hang
on it, and on the global routes, the flow takes one step at a time on the
cells above the latest registers, ranked by how many late registers they
drive: a buffer one size up (sg13g2_buf_4 to _8, _8 to _16), or, before
routing, a buffer or clock gate moved onto an earlier tree net within
250 um that has room under the fanout limit and lies under exactly the
same clock gates, so that no register leaves its gate or its scan domain.
It keeps the step that most lowers the lateness of the registers within
0.05 ns of the latest, and only where it lowers the latest register or the
count of registers beyond the earliest plus the aim: a step that only eases
the tail costs clock power for nothing. A step that makes the earliest
register earlier or the latest later is refused, and on the routes a step
is legalized and routed before it is judged, and taken back where the
routes do not bear its trial out. The tree stage aims at 0.18 ns, 0.20 ns
less the gap of 0.015 ns between the tree stage and sign-off, and the
global routes at 0.19 ns. The median register may move by 0.03 ns once the
memory branches hang on the tree. The extraction rules serve the balance
and the memory branches only; every repair runs on the flow's own
estimate, as in the releases.

Each memory branch aims at its own released lead within 0.02 ns, and may
use a weaker branch buffer (down to sg13g2_buf_1) where a tree net lands it
too early, at most 0.45 ns of slew at the memory pin. On the extracted
wires, before the timing ECO, a branch more than 0.04 ns from its lead is
sized to bring it nearest, at most 0.55 ns of slew against the pins' limit
of 0.595 ns, and the tree is balanced once more by sizing. The slew limits
at the typical and fast corners are tighter (0.476 and 0.38 ns), and a
branch tap that holds a large lead can lie far from its memory: the
large-field part's host FIFO branch ran 2.34 mm and broke both limits from
sg13g2_buf_16 (run signoff-lf-10). A branch longer than 2,000 um, driver to
pin, therefore gets a second sg13g2_buf_16 halfway along, after the
sizing, which left that pin at 0.10 to 0.16 ns (run signoff-lf-11).
A branch whose tap holds it too early for any size, more than 0.05 ns
ahead of its lead after the sizing, gets a buffer between its tap and its
driver, sized to land it nearest its lead. The sign-off read the
large-field part's coeff_ram_0 0.053 ns ahead of the ECO's extraction
(1.106 against 1.053 ns, run signoff-lf-12, where sg13g2_buf_4 overshot to
0.922 ns), so a branch more than 0.05 ns ahead on the ECO's wires can
leave the clock tree targets' window of 0.10 ns at sign-off.
Where that branch feeds another memory's branch, as coeff_ram_0's feeds the
host FIFO's, the moved memory's branch is sized again, and the buffer stays
only if the worst lead error of the memories that it moves falls.

The tree builder keeps about 0.22 ns of its skew limit back for what cells,
legalizing and routing add to the tree, and says so. With the limit at
0.15 ns it had no room of its own and padded every branch towards the
latest, which was the corrector's coefficient registers behind
pipeline_gate and an inferred gate below it. The limit is therefore
0.29 ns, the share that the tree builder names, and the flow's own balance
holds the skew. Copies of the two RTL gates near their clusters were
tried too: the tree builder made them on one netlist of the standard part
and not on the next, and on the large-field part they made every register
later, so neither part copies them. Once the memory branches hang on the
tree, the first stages of each synchroniser that arrive after the median
register move to a branch buffer of their own, on a tree net within
200 um, tried as for the memories, that lands them at least 0.05 ns before
the median and no earlier than the earliest register, so that a late first
stage does not cut the time that its bit has to settle and the skew does
not grow.

The fix reaches 0.20 ns on neither part: the trials give 0.357 ns on the
standard part and 0.282 ns on the large-field part on their own
extraction, from 0.419 and 0.335 ns (run clock-tree-2, trial t20). Once the
late branches are in, the latest registers lie within 0.11 ns of the
median, and the spread is set by the earliest registers, which hang on
short branches of the trunk up to 0.25 ns before the median. Pulling the
rest of the tree in to them would take the trunk itself about 0.1 ns
faster, and delaying them is the padding that the rule above rules out.
The miss stands in the pending list with its figures.

The metal fill costs the large-field part's spi_mosi 0.253 ns at its bound
(+0.427 to +0.174 ns in release 5.0) and the standard part's 0.065 ns. The
part's first stages lie 443 um further east, so spi_mosi crosses 2,576 um
in three nets, two of them driven by the repair's sg13g2_inv_1 and _2, and
its pad net runs 702 um on Metal3 in the filled channel under shot_ram_3.
Those three nets take 63 fF of fill, against 20 fF on the standard part,
and lose 0.084, 0.088 and 0.082 ns (run review-5.0-findings). A keep-out
that clears the fill within 2 um of the SPI data nets, on their layers and
the layers next to them, took the large-field part to +0.376 ns with fill
on a copy of the released database, for 3,905 of 1.75 million fill
squares. Release 6.0 does not take it up: its masks change the clk tree
alone, and the keep-out has not yet been through the density rules and the
decks. Both parts keep their bound with fill, as the sign-off's fill timing
check shows on each release.

The large-field part's thinnest hold, +0.099 ns at the fast corner, lies
on the paths from ``core.decomposer.word_register`` into the banks'
``A_DIN``, which launch through inferred gates at 0.77 to 0.81 ns and are
captured at the banks' branches at 0.81 to 0.92 ns, since release 5.0 set
the banks at the median register with no lead. Hold repair stops at its
0.1 ns margin. Release 6.0 keeps the banks' leads, so these paths keep
their margin; the hold repair cells of each part are counted beside the
release's in the release runs.

Timing ECO
~~~~~~~~~~

The ECO stage starts from the routed checkpoint. It extracts the wires,
times every mode at both corners and, where a scene misses, repairs on the
extracted wires, legalizes the new cells, routes the nets that changed,
repairs antennas and fills the rows again, for up to three rounds. On the
standard part it then takes out the hold padding that the routed wires
leave in excess: the test modes' hold repair keeps 0.25 ns on placement
estimates, and each hold buffer whose least hold slack over every scene,
less its own delay, stays above 0.15 ns (the hold margin of 0.1 ns and
0.05 ns for the wire routed again) goes, one at a time, unless it drives a
memory pin, whose slew limit of 0.595 ns the flop before it would break
(run signoff-21). The changed nets are routed and extracted, and hold is
repaired again where an end falls under 0.1 ns. On release 7.0's first
layout with it this took 7,429 of 10,012 hold buffers out, kept 298, put
691 back and took 0.55 mW off the peak workload (62.67 to 62.12 mW, runs
signoff-20 and signoff-22); on the layout of signoff-24 it took 7,529 of
10,099 out, kept 298 and put none back. The large-field part meets its power bounds with
its padding and keeps it. Last, it repairs antennas with a margin of 15% below each limit, since the
router cures them only up to the limit, and routes the changed nets again,
so that the kit's deck finds every ratio on the GDS within 90% of its
limit. Its repairs take out only the plain fill cells, never the decap. It
writes the final database, DEF and netlist, which the GDS and the sign-off
database are made from.

Decap, spares and fill
~~~~~~~~~~~~~~~~~~~~~~

Decap cells of at least 4% of the standard-cell area go in before detailed
routing, where the rule that plain fill cells keep Metal1 clear cannot be
broken. Spare-cell groups of eight cells (a scan flop, a mux, NAND, NOR,
inverter and buffer, with their inputs tied) are placed before the clock
tree on a grid that leaves no point of the cell area more than 150 um from
a group. Metal fill is added in tiles after routing, on every layer up to
TopMetal2 and over the memories, and the seal ring is added in the GDS.

Metal-only change of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes release 1.1. Release 2.0 is a new mask set, laid
out afresh, and ``make release-1.1`` rebuilds 1.1 from its own commit.

Release 1.1 adds STATUS bit ``dropped`` without new masks below Metal1.
Its layout starts from the routed database of release 1.0, which
``make base`` rebuilds from the release commit with that commit's own
makefile, and whose final DEF must hash to the released one
(``make check-base``). The patch stage then rewires spare cells and routes
the touched nets again. It adds, removes, moves and resizes no cell.

The new logic is the flag register and its next state, and one term of
the SPI read value::

    dropped_next = ~clear & (dropped | primitive_dropped)
    primitive_dropped = take & ~(field_open & control) & ~start & ~open_take
    read value bit 5 = (SHOTS bit 5 terms) | (address is STATUS & dropped)

Each term on the right is a net of release 1.0. The nets were found by
simulating the 1.0 netlist and the resynthesized 1.1 netlist on the same
random register states and matching the nets of the new register's cone,
and the sign-off's equivalence check proves the result against the 1.1
netlist. The patch script checks each base net by its driver, so a
different base stops it. A mux whose A0 stays on its tie cell serves as an
AND gate.

=============  ==================  ==========================================
Spare group    Cells used          Function
=============  ==================  ==========================================
43             scan flop           ``dropped``
43             NAND2, mux, NOR2    field open and control, take and not
                                   closing, next state
44             mux, NAND2, inv,    not started and no open field, the drop
               NOR2                itself, flag or drop
68             NAND2, mux          STATUS read of bit 5
=============  ==================  ==========================================

The flag register is the spare flop of group 43, which stands on clock
leaf ``clknet_leaf_159`` with its scan-chain neighbours, so the clock tree
is unchanged. It joins the scan chain between
``core.decomposer.next_left[15]`` and ``core.decomposer.stripe_limit[4]``,
which lengthens the chain to 3,546 rising-edge flops. Its reset pin goes
to the decomposer's tie-high net, as every register's does. Group 68 lies
about 600 um from group 43, so ``dropped`` is the longest new net.

The router reroutes the 27 touched nets on Metal2 to Metal5. Metal fill
is drawn again by the same lattice, so it changes only where the new
wires' keep-out falls: 326 of 1,848,672 squares go and 240 come, all
between x = 1105 and 1831 um and y = 1659 and 1887 um, on Metal2 to
Metal5.

The change needs no buffer for timing. The patch times every mode at both
corners before and after it, on the flow's own extraction, and no scene's
worst slack moves by more than 1 ps:

==============  ==============  ==============  ==============
Scene           Setup before    Setup after     Hold, both
==============  ==============  ==============  ==============
func, slow      +0.609 ns       +0.609 ns       +0.449 ns
func, fast      +2.574 ns       +2.574 ns       +0.175 ns
shift, slow     +12.093 ns      +12.093 ns      +0.441 ns
shift, fast     +11.854 ns      +11.854 ns      +0.175 ns
capture, slow   +8.483 ns       +8.482 ns       +0.440 ns
capture, fast   +10.386 ns      +10.386 ns      +0.175 ns
==============  ==============  ==============  ==============

The new paths are far from these. The flag's scan link into
``core.decomposer.stripe_limit[4]`` holds by 0.35 ns in shift, and the
path from the flag through the STATUS read into ``read_shift[5]`` has
5.65 ns of setup slack in func at the slow corner.

Peak workload
~~~~~~~~~~~~~

The power grid is judged at 1.25 times the power of the peak workload, a
dense fill of minimum-size shots at full rate with every SRAM active. The
testbench's workload run is that case. Its eight fields hold 1,024 shots of
size 1 each, every field a 32 by 32 fill without gaps made of trapezoids of
16 shots on average, and it streams at 66.667 Mshots/s at 7.5 ns
(58.824 Mshots/s at 8.5 ns) with dac_ready held high. Every shot is written to the shot queue once, read from it once and
reads all three coefficient memories, and every primitive moves four words
through the host FIFO.

The run commits its eight coefficient sets over SPI before it sends the
primitives, which takes 178 us with every SRAM idle, and the host port sends
its last primitive about three fields before the stream ends. Power is
therefore counted over fields 2 and 3 alone, from the first word of field 2
to the first word of field 4 (201.5 to 232.2 us at 7.5 ns, 4,096 clk
cycles), which the
run prints as ``FIGURE power_from_ns`` and ``power_to_ns``. Over two fields
every bank of both queue halves takes the same writes and reads.

The accesses in that window, counted from the activity of run signoff-6,
are:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Role
     - Accesses per shot
     - Accesses per cycle
     - Power from accesses (mW)
     - Sign-off power (mW)
   * - host_fifo_ram
     - Host FIFO
     - 0.258 writes, 0.258 reads
     - 0.152 writes (host_clk), 0.129 reads (clk)
     - 1.19
     - 1.19
   * - shot_ram_0 to 3
     - Shot queue, two banks a half
     - 0.25 writes and 0.25 reads each
     - 0.125 writes and 0.125 reads each
     - 2.19 each
     - 2.19 each
   * - coeff_ram_0 to 2
     - Coefficients (c0 to c3, c4 to d1, d2 to d5)
     - 1 read each
     - 0.5 reads each
     - 2.92 each
     - 2.92 each
   * - Total
     -
     -
     -
     - 18.71
     - 18.70

The power from accesses is the typical corner's Liberty energy of one read or
write at the memory's clock pin, times the access rate. Note that the
sign-off's power analysis takes each memory's enable pins as independent, so
it counts that energy at the product of the enables' duties and gives only
6.90 mW for the eight memories in the same window. The sign-off configuration
therefore adds the difference to each instance (0.99 mW to the FIFO, 1.62 mW
to each shot queue bank and 1.44 mW to each coefficient memory), so that
its power, IR drop and the current density check are taken with the
memories at their access rates. The last column is the sign-off's figure
with that addition.

The power of run signoff-6 over fields 2 and 3, by group of instances:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share
   * - SRAM, at the access rates
     - 8
     - 18.70
     - 25.8%
   * - Core logic
     - 164,473
     - 28.65
     - 39.6%
   * - Clock tree
     - 672
     - 7.97
     - 11.0%
   * - Pads
     - 262
     - 17.01
     - 23.5%
   * - Total
     - 165,415
     - 72.33
     - 100.0%

The 41.07 mW of run signoff-4 was not the peak, because it averaged the
whole 333.9 us run and counted the memories by their enables' duties. The
report does not split the pads' share between the supplies, and the IR drop
analysis leaves the pads' own current out. Without that share the core grid
carries 55.32 mW at the peak.

Smaller primitives would raise the host FIFO's share. At five shots a
primitive, which still keeps the core busy, its accesses would take 3.7 mW
instead of 1.2 mW.

You can print the access and group tables of any sign-off run with
``python3 scripts/power_breakdown.py RUN``, where RUN is the run's folder
(build/signoff/pipsissewa by default).

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

Release 2.0 must draw at most 61.5 mW at the peak workload, 15% under the
72.33 mW of release 1.1 (run signoff-8), with the same die, pads, pins,
function, registers, rates and margins. The table gives release 1.1's power
over fields 2 and 3 by unit. Named cells go to their unit by name, clock
buffers, gates and muxes to the tree of the clock they carry, and unnamed
logic and buffers to the unit whose registers and pins they feed. You can
print it for any sign-off run with ``python3 scripts/power_breakdown.py RUN
--units NETLIST``, which also prints the rules in full.

.. list-table::
   :header-rows: 1

   * - Unit
     - Part
     - Power (mW)
   * - Host receiver
     - FIFO SRAM
     - 1.19
   * -
     - logic and registers
     - 2.30
   * - Decomposer
     -
     - 1.59
   * - Shot queue
     - four SRAMs
     - 8.75
   * -
     - logic and registers
     - 1.69
   * - Ordering window
     - slot registers (words, segments, valid bits, distances)
     - 5.16
   * -
     - distance units
     - 0.51
   * -
     - minimum tree (comparators, winner select)
     - 0.54
   * -
     - window update, shift and control
     - 3.15
   * - Corrector
     - coefficient reads (three SRAMs)
     - 8.81
   * -
     - multipliers
     - 3.34
   * -
     - pipeline registers and other logic
     - 6.84
   * - Output port
     -
     - 1.42
   * - SPI registers
     -
     - 1.57
   * - Resets, scan, spare cells
     -
     - 0.47
   * - Clock tree of clk
     - 623 buffers, 2 gates
     - 7.53
   * - Clock trees of host_clk, spi_sclk, dac_clk
     -
     - 0.45
   * - Pads
     - 262 pad cells
     - 17.01
   * - Total
     -
     - 72.33

Three things stand out. The pads' 17.0 mW are set by the pad cells and the
board's load, and the shot queue and the FIFO do one write and one read per
shot and primitive word, so those stay. The coefficient memories give three
64-bit reads for every shot (8.8 mW), although a field's set changes only on
a commit. And the 3,548 flops draw 18.7 mW, most of it clock energy: a flop
that holds its value still draws about 5 uW at 117.6 MHz, as the 192 SPI
staging registers show (0.97 mW while nothing is written). Every slot word
of the window is clocked in every cycle, yet a search moves only the slots
above the winner and refills one.

The measures were weighed on these figures:

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving
     - Taken
   * - Hold the set of the field in use in the corrector's coefficient
       register, and read the memories only for a shot of another set or
       after a commit to the held set
     - 8.8 mW of memory access and 0.8 mW of the coefficient register,
       which then loads about once a field
     - yes
   * - Clock gates on the registers that have an enable, one gate for each
       enable, inferred in synthesis (2,164 such flops drew 10.0 mW)
     - about 5 mW on the flops, less the gates' own clock power, and some
       of the clock tree's leaf load
     - yes
   * - Load the slot distance registers only when a search starts, every
       other cycle, so that they get a gate too (288 flops, 1.47 mW)
     - 0.7 mW
     - yes
   * - Operand isolation in the multipliers
     - none at the peak, where the multipliers work in every cycle
     - no
   * - Separate X and Y multipliers, so that each keeps its coefficients
       still for a field
     - 1 to 1.5 mW of the 3.3 mW, for five more 16 by 16 multipliers
     - no, not needed for the target
   * - Operand isolation in the distance units
     - under 0.5 mW: their inputs change only when slots shift or the beam
       moves
     - no
   * - Glitches in the multipliers and adders
     - not seen: the power analysis takes its activity from a run without
       cell delays
     - no
   * - Clock tree structure
     - the gates sit at the leaves, so gated flops no longer load the tree
       in every cycle; its trunk keeps running
     - with the gates

None of the measures changes what the pins show. The held set follows the
rule of the interface specification, section Staging and commit: a commit
to the set in use drops the held copy, so every shot that the corrector
takes after the commit's write uses the new set, shots taken before it use
the old one, and the next field of that set starts on the new one. A
commit still writes at the first clk edge without a read. That write
may fall between a read and the capture of its data, since a write leaves
the read data at the memory pins (the read enable is low). In shift mode scan_en opens every
clock gate, so the chain shifts through all flops as before.

The grid keeps its basis. The IR drop and current density checks take
every memory at the highest rate that the design allows, the coefficient
memories at one read per shot (2.92 mW each at 58.82 Mshots/s), although
the workload reads them once a field. See Power grid.

Both measures were judged on routed layouts before any full run (runs/power-1):
the held set alone took the workload from 72.33 to 63.07 mW, and the clock
gates took it to 54.88 mW. The signed-off chip draws 56.28 mW (run
signoff-12):

======================  ================  ================
Group                   1.1 (signoff-8)   2.0 (signoff-12)
======================  ================  ================
SRAM, at access rates   18.70 mW          9.94 mW
Core logic              28.65 mW          19.21 mW
Clock trees             7.97 mW           9.91 mW
Pads                    17.01 mW          17.24 mW
Total                   72.33 mW          56.28 mW
======================  ================  ================

The coefficient reads fell from 8.81 to 0.00 mW, the slot registers from
5.16 to 2.86 mW, the SPI registers from 1.57 to 0.44 mW and the output
port from 1.42 to 0.66 mW. The clock tree of clk grew from 7.53 to 9.45
mW, 2.46 mW of it in the 454 gates, which clock in every cycle. The
estimate of about 5 mW for the gates fell short: they saved about 9 mW,
since at the peak most enables are off, and the hold multiplexers went
with them.

Speed grade of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new mask set that closes clk at 7.5 ns (133.3 MHz). The
output port follows at clk / 2, 15 ns, so the chip issues one shot every
two cycles, 66.7 Mshots/s. The same masks run at 8.5 ns as the 117.6 MHz
grade of the specification. Die, pads, pin list, notch, function,
registers, ``WINDOW_ENTRIES``, the latency bounds in clk cycles and every
other clock, budget and margin stay as in release 2.0. The power bound of
69.7 mW is release 2.0's 61.5 mW kept per shot at the new rate.

Release 2.0 at 7.5 ns
^^^^^^^^^^^^^^^^^^^^^

Release 2.0's sign-off database, timed at 7.5 ns and 15 ns with the sign-off
parasitics and Liberty at the slow corner, 5% OCV and 0.25 ns of setup
uncertainty (run speed-1), misses by 0.155 ns, with 36 failing endpoints
and a TNS of -2.04 ns. ``scripts/path_classes.tcl`` writes the worst path
to each endpoint under a given slack and ``scripts/path_classes.py`` sorts
them by class. The table gives each class's failing endpoints and its worst
path, failing or not:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ns)
     - TNS (ns)
     - Worst path: stages, logic depth, cell and wire delay
   * - Ordering loop, cycle A: position broadcast and distance units
       (``issue_word`` to ``slot_distance``)
     - 0
     - +0.075
     - 0
     - 38 stages, depth 34, 6.65 ns in cells, 0.04 ns in wires
   * - Ordering loop, cycle B: minimum tree, winner select and slot update
       (``slot_distance`` to ``slot_word`` and ``issue_word``)
     - 6
     - -0.022
     - -0.08
     - 34 stages, depth 27, 6.80 ns in cells, 0.05 ns in wires
   * - Clock-gate enables, from the search's comparisons
     - 0
     - +0.112
     - 0
     - 31 stages, depth 25, 6.44 ns in cells, 0.04 ns in wires
   * - SRAM reads into the shot queue's capture registers
     - 30
     - -0.154
     - -1.96
     - 4 stages, 6.8 ns of it the memory's clock-to-output, 0.03 ns in
       wires
   * - Corrector multipliers
     - 0
     - +0.252
     - 0
     - 38 stages, depth 34, 6.58 ns in cells, 0.03 ns in wires
   * - Other (shot queue count to the decomposer's stripe state)
     - 0
     - +0.043
     - 0
     - 31 stages, depth 23, 6.68 ns in cells, 0.07 ns in wires
   * - SRAM inputs (``shot_ram_0``'s enable from ``datapath_clear``)
     - 0
     - +0.652
     - 0
     - 15 stages, depth 6, 5.57 ns in cells, 0.29 ns in wires
   * - Port paths and crossings (rst_n to the host_clk reset
       synchroniser, against its 7.5 ns bound)
     - 0
     - +0.278
     - 0
     - 31 stages, most of them the test modes' hold buffers

Wire delay here is the RC delay from pin to pin. The load of each wire
shows in its driver's delay, which counts as cell delay. The DAC port
passes by 2.04 ns of setup and 2.42 ns of hold at the pins, the host inputs
by 0.81 ns and host_ready by 1.28 ns.

Only the SRAM reads and cycle B of the ordering loop fail, and cycle A, the
clock-gate enables and the other units pass by under 0.12 ns, with cells
sized for 8.5 ns. Their paths are almost all cell delay. The SRAM reads are
different: their path is the memory's clock-to-output and one inverter
pair, and the memory clock pins of 2.0 see their edge only 0.36 to 0.60 ns
ahead of the median register (``shot_ram_2`` 0.05 ns after its own
capture registers).

The layout flow times with the kit's cell Liberty, which reads slower than
the flow platform's copy that the sign-off reads: on the same database it
gives -0.246 ns and 178 failing endpoints, in every class above but the
inputs and ports. The flow's margins below are judged in its own timing.

Measures
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Class
     - Measure
     - Estimated gain
     - Taken
   * - Every logic class
     - Synthesis and every repair at 7.5 ns. Synthesis estimated a miss of
       0.08 ns at 7.5 ns in its own timing, against the flow's 0.25 ns on
       2.0's cells.
     - 0.15 to 0.2 ns
     - yes
   * - SRAM reads
     - Memory clock branches 0.62 to 0.78 ns ahead of the median register
       (from 0.35 to 0.65), aiming at 0.7. The SRAM inputs lose as much,
       and had 0.65 ns or more.
     - 0.2 ns on the reads
     - yes
   * - Every class
     - Repair to a setup margin of 0.2 ns up to detailed routing and of
       0.1 ns in the ECO stage, from none. The layout's own timing read
       0.03 ns better than the sign-off's in release 2.0 (signoff-12), and
       the margin keeps that and the fill's effect inside the slack.
     - keeps 0.1 ns at sign-off
     - yes
   * - Every logic class
     - Synthesis at high effort for speed
     - none: synthesis rated that build 0.3% slower and kept the balanced
       one
     - no
   * - Ordering loop, cycle A
     - Distance units as sums of three operands: the four sums
       ``±dx ± dy`` in carry-save form, chosen by the signs of dx and dy,
       in place of a subtraction, a select and an addition
     - about 0.8 ns, one 17-bit carry chain, for about 48 more adders
       (some 1,500 cells and 1 mW)
     - no, not needed
   * - Ordering loop, cycle A
     - A copy of the beam position register for each group of four slots
     - 0.1 ns of buffering on a 16-way fan-out, which the repair adds anyway
     - no
   * - Ordering loop, cycle B
     - A tree of compare-and-select stages in place of the all-pairs
       comparison
     - a loss: four 18-bit compare-and-select levels (about 1.75 ns each)
       against one comparison and a 15-input AND (see Ordering loop)
     - no
   * - Ordering loop, both cycles
     - The window placed as one compact region
     - at most the 0.04 to 0.05 ns of wire delay on these paths, while a
       fence moves the repair's buffers out of it
     - no
   * - Corrector multipliers
     - Another pipeline stage
     - 1.5 ns, for one more cycle of latency within the bounds
     - no: the class closes with the logic classes
   * - SRAM reads
     - Macros or pins nearer their capture registers
     - none: 0.02 ns of wire after the memory pin
     - no

The ordering loop stays two cycles and nothing pipelines it. No RTL change
is needed for the speed grade, so the RTL stays as release 2.0's.

Judged at placement and clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each measure was judged on a layout built from synthesis at 7.5 ns with the
sign-off's timing setup (slow corner, OCV, uncertainty, propagated clocks
after the tree). The table gives the layout's own worst setup slack at each
stage (runs/speed-2):

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Clock tree, repaired
     - Global route
     - Detailed route
     - ECO
   * - Synthesis and repair at 7.5 ns
     - -0.39
     - -0.14
     - -0.06
     - -0.04
     - -0.006
   * - With the memory lead at 0.5 to 0.7 ns and a margin of 0.1 ns
     - -0.39
     - -0.09
     - +0.03
     - +0.05
     - +0.046
   * - The same with synthesis at high effort for speed
     - -0.39
     - -0.09
     - +0.03
     - +0.05
     - +0.046
   * - With the memory lead at 0.62 to 0.78 ns and a margin of 0.1 ns
     - -0.39
     - +0.04
     - +0.26
     - +0.30
     - +0.303
   * - With the memory lead at 0.62 to 0.78 ns and a margin of 0.2 ns
     - -0.39
     - +0.07
     - +0.27
     - +0.34
     - +0.343

Placement comes before the memory branches and the repair margins, so it
reads the same in every row. The last row is the flow of release 3.0.

The sign-off of release 3.0 (run signoff-15) measured +0.311 ns of setup
and +0.175 ns of hold at 7.5 ns, 0.03 ns under the layout's own figure, as
in release 2.0. Every class of clk paths kept at least +0.41 ns, and the
worst path is spi_mosi's bound to its synchroniser (see SPI sampling); the
README gives the classes one by one. At 8.5 ns the same database keeps the same
worst slacks, since they lie on bounds that do not follow the clock, and
draws 54.76 mW against 61.88 mW at 7.5 ns. The clk tree has 515 buffers
against release 2.0's 659, which takes 1.4 mW off its clock power at
8.5 ns.

Sizing
------

``WINDOW_ENTRIES`` (package ``pattern_pkg``) moves the size most. It could
be set from 8 to 16 to come nearest 31,000 instances at the first synthesis.
Logic cells are the synthesized standard cells, buffers and ties aside.

==============  ============  ================================================
Window entries  Logic cells   Run
==============  ============  ================================================
12              24,253        first synthesis (runs/place-w12)
16              28,494        runs/place-w16 (place-w16-a)
16              27,487        runs/place-w16 (place-w16-c, current RTL)
16              26,115        release 3.0, synthesis at 7.5 ns (signoff-15)
==============  ============  ================================================

The window is set at 16, the nearest, which leaves 3,513 cells (11%) below
the estimate. At 16 entries the ordering engine holds 120 comparators and
its second cycle still closes at placement. At the first synthesis the
corrector came to 7,143 cells against a planning share of 9,000 and the
decomposer to 2,287 against 4,000, while the smaller units were within
about 100 cells of theirs. The gap lies in those two estimates, and no logic
is added to close it.

Verification
------------

The testbench is written from the interface specification and checks every
deflection word at the pins against the reference model's. Its runs are
listed in the testbench's own README. The reference model computes the
decomposition, the segments, the window order and the corrector's
arithmetic bit for bit.

Large-field part
~~~~~~~~~~~~~~~~

Dense patterns for fine-pitch HDI boards have fields of more than 1,024
shots. The standard part cuts such a field into two segments and orders
each apart, and a field of 1,025 shots costs about 1,000 cycles. Release
4.0 adds a second part built from the same RTL, the large-field part, which
holds a whole field of up to 2,048 shots as one segment at full rate. It is
a second level of the design, ``pipsissewa_lf``, with its own design
description (designs/pipsissewa_lf.json), sign-off configuration, build
folder and rows in the run table. The standard part, ``pipsissewa``, stays
as released at 3.0.

=======================  ===========================  ===========================
Item                     Standard part (3.0)          Large-field part (4.0)
=======================  ===========================  ===========================
Level                    ``pipsissewa``               ``pipsissewa_lf``
``HALF_SHOTS``           1,024                        2,048
Shot queue banks         four 1P 512x64,              four 1P 1024x64,
                         ``sram_1p_512x64``           ``sram_1p_1024x64``
clk and dac_clk          7.5 and 15 ns (8.5 and 17    8.5 and 17 ns
                         ns as the 117.6 MHz grade)
Shot rate                66.7 Mshots/s                58.8 Mshots/s
Peak workload            fields of exactly 1,024      fields of exactly 2,048
                         shots                        shots
SRAM area                1.031 mm2                    1.486 mm2
ID register              0x5053                       0x5054
Die, pads, pin list      3180 x 2920 um, 90 pads      the same, pad for pad
=======================  ===========================  ===========================

Everything else is the standard part's: the units and their pipelines,
``WINDOW_ENTRIES`` = 16, the registers, the latency bounds in clk cycles,
the host, SPI and output port budgets, scan shift and capture at 25 MHz,
uncertainty, OCV, corners, and every target of the specification.

Queue geometry
^^^^^^^^^^^^^^

The level's design description sets ``HALF_SHOTS`` as a define of the
RTL, since the testbench may not override parameters, and 1,024 stands
where none is given. The package derives the rest from it:

=====================  ==============================  =========  =========
Parameter              Rule                            Standard   Large
=====================  ==============================  =========  =========
``BANK_WORDS``         ``HALF_SHOTS / 2``              512        1,024
``HALF_INDEX_BITS``    ``$clog2(HALF_SHOTS)``          10         11
``BANK_ADDRESS_BITS``  ``$clog2(BANK_WORDS)``          9          10
Bank wrapper           chosen by ``BANK_WORDS``        512x64     1024x64
``CHIP_ID``            ``16'h5050 + HALF_INDEX_BITS    0x5053     0x5054
                       - 7``
=====================  ==============================  =========  =========

An elaboration check stops the build if ``HALF_SHOTS`` is not a power of
two between 1,024 and 2,048, or if the widths disagree. Without the
derived widths, a large half would still pick its bank by address bit 9
and address it by bits 8 to 0, so shot 1,025 would overwrite shot 1 with
no error. The ID tells software which part it drives, since a 1,500-shot
field is one segment on the large-field part and two on the standard one.

The standard part's RTL at its own parameters is proved equal to release
3.0's RTL (``make rtl-equivalence``), so release 3.0's masks and figures
still stand for it.

Mixed field sizes
^^^^^^^^^^^^^^^^^

The halves stay ping-pong, and a segment is taken into the window only
once it is closed. A half is written at up to one shot a cycle but read at
one shot every two cycles. Segment k + 2 is written into the half that
segment k frees, from the cycle after segment k's last word has been read
into the window, and it closes no sooner than n(k + 2) cycles later. In the
meantime the window sends the rest of segment k (``WINDOW_ENTRIES`` shots,
or all of it if it is shorter) and all of segment k + 1, which takes
2 (n(k + 1) + min(n(k), 16)) cycles. With 14 cycles of pipeline from a
half's release to the first word of its next segment, the output waits

    max(0, n(k + 2) - 2 (n(k + 1) + min(n(k), 16)) + 14)

cycles before segment k + 2. Equal segments lose nothing, and neither does
a short segment after a long one. A long segment after a short one does,
and equal fields of 2,049 shots do too, since each leaves a 1-shot
segment:

====================================  ===========================  ===========================
Stream                                Standard part                Large-field part
====================================  ===========================  ===========================
2,048 and 500 shots alternating       segments 1,024, 1,024 and    segments 2,048 and 500,
                                      500: 6 cycles lost per pair  1,030 cycles lost per pair,
                                                                   48.9 Mshots/s
2,049 then 2,048 shots                segments 1,024, 1,024, 1,    segments 2,048, 1 and
                                      1,024 and 1,024: 1,004       2,048: 2,028 cycles lost
                                      cycles lost
2,049 shots each                      1,004 cycles lost per        2,028 cycles lost per field,
                                      field, 47.2 Mshots/s         39.3 Mshots/s
====================================  ===========================  ===========================

This is the cost of keeping the released queue, and the interface
specification states the rule for both parts. A circular queue of 4,096
words over the four banks would remove it, but it needs arbitration between
reads and writes on single-port banks and changes the queue that the
specification describes, so it is not planned.

Clock and memory timing
^^^^^^^^^^^^^^^^^^^^^^^

The 1024x64 bank's clock-to-output is 7.27 to 7.41 ns at the slow corner
(6.42 to 6.56 ns for 512x64), so one read does not fit a 7.5 ns cycle, and
the large-field part runs at the specification's 8.5 ns. With 5% late
derate on the bank (7.64 ns), 0.25 ns of uncertainty and about 0.1 ns of
setup at the capture register, 0.5 ns is left for the route, and the
memory clock branch, aimed 0.7 ns ahead of the registers as in release
3.0, brings that to about 1.2 ns, the margin that closed release 3.0's
512x64 reads at 7.5 ns. The banks' input setup tables are those of the
512x64 bank, and at 8.5 ns their inputs have a nanosecond more than in
release 3.0, which kept 1.07 ns there, so the lead stays 0.7 ns within the
window of 0.62 to 0.78 ns. Synthesis and every repair run at 8.5 ns.

Floorplan of the large-field part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die is pad-limited and stays 3180 x 2920 um, with every pad in its
place. Release 3.0's final cells take 0.602 mm2. With 1.486 mm2 of SRAM,
52% utilization needs an L of 4.01 mm2. The band of the core ring beside
the notch (33 um) holds no rows and does not count. The notch keeps its
578.34 um height, so the east segment's 20 pads, which end at y = 1980 um,
still face the L, and grows in width instead. The standard part's sizing
rule, a notch of fixed proportions, would make a taller notch and a 3 mm
die, so the outline is fixed from this derivation:

=========================  ==================================================
Item                       Value
=========================  ==================================================
Core rectangle             (360.00, 498.96) to (2739.84, 2559.06), 2379.84 x
                           2060.10 um (4,958 sites by 545 rows)
Notch                      from (1320.00, 1980.72) to the northeast corner,
                           1419.84 x 578.34 um, 59.7% by 28.1%, 16.7% of the
                           core rectangle
L area                     4.013 mm2 (core rectangle less the notch and its
                           ring band, 1452.96 x 612.36 um)
Planned utilization        52.0% at 0.602 mm2 of cells
To the east pad cells      120 um
To the south pad cells     179 um
=========================  ==================================================

The core's north edge stays at y = 2559.06 um and its west edge at x = 360
um, as in release 3.0, so the west and north pads face the same stretch of
core. The east and south pads gain routing room.

The FIFO and the four banks stay on the west arm, in release 3.0's order
and orientations: the FIFO flush with the northwest corner, a 120 um
channel that the FIFO's and shot_ram_0's pins share, shot_ram_0 and 1 back
to back, a 140 um channel that shot_ram_1's and shot_ram_2's pins share,
and shot_ram_2 and 3 back to back. The stack is 1,845.6 um tall and ends
214 um above the core's south edge, where shot_ram_3's pins face the south
arm. The west arm is 926.9 um wide, 142 um wider than a bank. Each bank's
read data goes straight into its capture register in the channel, and from
there one register stage carries the word to the window in the middle of
the south arm, about 1.2 mm away at the farthest bank, which a full 8.5 ns
cycle covers. The coefficient memories, the ordering engine, the corrector
and the output registers keep their places relative to the L.

Power and grid of the large-field part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 1024x64 bank takes 91.8 pJ a read and 110.9 pJ a write at the typical
corner, against 68.9 and 80.0 pJ for 512x64 (the Liberty's states with the
read enable alone and the write enable alone, as the wrapper drives them).
At the workload's rates (each bank a quarter of the writes and reads, 0.125
of each a cycle) and 117.6 MHz, a bank's accesses come to 2.98 mW against
2.19 mW, 3.17 mW more for the queue. Release 3.0 drew 54.76 mW at 8.5 ns,
so the large-field part is expected near 58 mW, with a little more leakage
and wire, within the bound of 61.5 mW. The sign-off's power analysis counts
only about 0.7 mW of a bank's accesses, so the configuration adds the rest
for the 1024x64 master, about 2.3 mW a bank, derived from the large-field
part's own workload run as for release 3.0. The peak workload of the
large-field part sends fields of exactly 2,048 shots, and power is counted
over its fields 2 and 3.

The grid is release 3.0's, drawn by the same script over the larger L, and
the supply pads feed it from the same places. It is judged, as in release
3.0, at 1.25 times the peak power with every memory at its highest access
rate. At about 59 mW against release 3.0's 61.9 mW, over a larger core,
the drop is expected below release 3.0's 0.58% and 0.92%.

Sign-off of the large-field part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The level is built in build/pipsissewa_lf from the same scripts, which
take the level as a setting (``LEVEL=pipsissewa_lf``) and find every object
by query. Its configuration, signoff/pipsissewa_lf.toml, includes the
locked limits of the level. The sign-off runs on its own chip GDS, with
its bench runs at 8.5 ns, its own mutants and coverage, and every own
check of the standard part: scan shift and four-state reset simulations,
the floorplan check against the outline above, the cycle test of
``dropped``, the test_mode proof, fill timing, port margins, decap,
spares, grid, antenna deck, clock tree report and the pin list against
release 3.0's, the clock periods aside.

The first layout of the part confirmed the outline: the core and notch are
exactly as planned, the stack ends 204 um above the core's south edge (the
rows round it down from 214 um), and the routed L holds 51.7% of cells and
memories. Its sign-off (run signoff-lf-1) gave +0.482 ns of setup slack, on
spi_mosi's 5.35 ns bound as in release 3.0, and +0.623 ns on the worst bank
read, +0.179 ns of hold, 55.98 mW at the peak workload and a static drop of
0.54% and 0.71% at 1.25 times that power with every memory at its highest
rate.

Speed grade of the large-field part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0 brings the large-field part to the standard part's grade: clk
at 7.5 ns and dac_clk at 15 ns, 66.7 Mshots/s on fields of 2,048 shots, on
a new large-field mask set with release 4.0's pins, die, outline and ID
(0x5054). The same masks must meet every target at 8.5 ns too and draw at
most 61.5 mW there, so that one part serves both grades, as release 3.0
does for the standard part. The power bound at 7.5 ns is 69.7 mW, release
2.0's 61.5 mW kept per shot. The bench and its cases stay as they are, and
the standard part stays as released at 3.0.

Release 4.0 at 7.5 ns
^^^^^^^^^^^^^^^^^^^^^

Release 4.0's sign-off database, timed in mode func at 7.5 and 15 ns with
its sign-off parasitics at the slow corner (run lf-speed-1), misses by
0.377 ns at 262 endpoints, with a TNS of -51.5 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ns)
     - TNS (ns)
   * - Bank reads into the shot queue's capture registers (``shot_ram_2``,
       0, 1 and 3: -0.377, -0.284, -0.264 and -0.175)
     - 192
     - -0.377
     - -45.65
   * - Ordering loop, cycle A (``issue_word`` to ``slot_distance``)
     - 37
     - -0.220
     - -3.72
   * - Ordering loop, cycle B (``slot_distance`` to ``issue_word``)
     - 30
     - -0.208
     - -1.90
   * - SRAM inputs (the host FIFO's ``B_MEN`` from ``read_pointer``)
     - 1
     - -0.152
     - -0.15
   * - Clock-gate enables from the search's comparisons
     - 2
     - -0.111
     - -0.12
   * - Corrector, other units, ports and crossings
     - 0
     - +0.014
     - 0

Every class but the bank reads was synthesized and repaired at 8.5 ns,
and the standard part closes the same logic at 7.5 ns with synthesis and
every repair at 7.5 ns and a setup margin of 0.2 ns (release 3.0,
+0.311 ns at sign-off). The large-field part takes those settings. Its
core is 452 um wider and 128 um taller, which lengthens two kinds of path
that the standard part does not have at this length: the words from the
capture registers to the window (+0.778 ns in lf-speed-1) and the queue's
count into the decomposer (+0.070 ns). Both are left to the repair, which
sees them at 7.5 ns.

The bank reads are different. The 1024x64 bank's clock-to-output is 7.27
to 7.58 ns at the slow corner over its load and clock slew (2.64 ns at the
fast corner), against 6.42 ns for the 512x64 bank. With the 5% late
derate, 0.25 ns of uncertainty and the capture register's setup, no clock
lead that the tree can give closes a one-cycle read. A half also keeps
its words 0 to 1,023 in one bank, so a segment read into an empty window,
and every field change, reads one bank on consecutive edges. At 7.5 ns
that is an access of 97 to 101% of the period, for which the kit's views
give no cycle time, and which no check would fail.

Interleaved banks and two-cycle reads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the large-field geometry each half's two banks are interleaved by word
parity. Bit 0 of the half index picks the bank, and the bits above it give
the bank address. Reads in order and writes at one shot a cycle then
alternate between a half's banks, and each bank is accessed at most on
every other edge, at most one access every 15 ns at 7.5 ns.

A bank read at edge t is captured at edge t + 2. Each bank's capture
register loads through an enable on that edge and holds otherwise, and
the bank is accessed on no edge in between. The path from a bank to its
own capture register is then a two-cycle path, and mode func declares it
so (setup 2, hold 1) for that path alone, from each bank to its own
capture register. Its budget is 15 ns against about 7.9 ns of derated
clock-to-output and setup, and its hold check stays at the launch edge,
where the bank's clock-to-output is 2.64 ns at the fast corner. An
assertion in the RTL checks both rules in every bench run: no bank is
accessed on the edge after an access, and each bank's capture register
loads from the bank exactly two edges after each read of it and at no
other edge. A copy of the queue with the banks split by the top index bit,
as in release 4.0, makes it fire.

Read-ahead and first-word copies
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The window must be offered every word in the same cycle as in release 4.0,
and a two-cycle read lands one cycle later. The queue therefore keeps
release 4.0's read sequence, which decides what the window sees and when,
and issues each bank read one word ahead of it: when the sequence reads
word i, the bank reads word i + 1, which is then in its capture register
by the cycle in which the sequence needs it.

A segment's first reads can't run ahead, since the sequence reads word 0
in the cycle after the half closes. Flops keep a copy of each half's first
words, written with them, and stand in for their reads. Two words are
copied, not one. A half that closes with its field-end shot writes its
last word n - 1 at edge w, and the sequence may read word 0 in the next
cycle. A bank read of word 1 at edge w + 1 would then hit the bank written
at edge w whenever n - 1 is odd. With words 0 and 1 in flops the bank
reads start at word 2, at least two edges after the closing write. The
copies take 256 flops, and their reads load the capture register of the
word's bank in one cycle, a path from flops that stays a one-cycle path.

A release of a half still reopens it one cycle after the sequence's last
read, and the last bank read of the half came a cycle before that, so the
first write of the next segment comes at least two edges after it.

A lockstep bench runs the new queue beside release 4.0's queue, fed with
the same writes, closes and takes, and compares their outputs cycle by
cycle: random traffic with clears, fields of 1 to 2,049 shots and stalls,
and the traffic of the chip bench's workload, startup, fields, alternate
and overflow runs. A changed copy of the queue makes it fail.

The standard part keeps its one-cycle reads and its RTL. The package sets
the two-cycle read from the bank depth, so the standard part elaborates
exactly as before, and its RTL stays proved equal to release 3.0's
(``make rtl-equivalence``).

Memory clock branches
^^^^^^^^^^^^^^^^^^^^^

With two cycles for their reads, the large-field banks need no clock lead.
Their branches stand at the registers' median, within 0.08 ns, and their
address, data and enable inputs get back the 0.7 ns that the lead took.
The host FIFO and the coefficient memories keep their 0.7 ns lead, which
closes their one-cycle reads at 7.5 ns on the standard part, and the
standard part's banks keep theirs.

A lead for the banks alone was weighed and rejected. A 1.3 ns lead would
leave the read about +0.2 ns at best, and about 0 to +0.15 ns once the
branch's clock slew, the lead window and the lost common clock path are
counted. The lower banks lie about 2.0 and 2.7 mm of routing from the clk
pad around the FIFO, and one branch buffer there arrives with a slew above
the banks' clock pin limit of 0.595 ns. Raising the registers' insertion
instead lengthens every input's test-mode hold path, costs the spi_mosi
bound (+0.482 ns, release 4.0's worst path) about 1.15 times the rise, and
leaves the consecutive accesses at 97 to 101% of the period. The
registers' insertion is therefore not raised, and any change to the tree
counts the bounded inputs among its costs.

The clock tree report gives, at each corner, each memory branch's
insertion against the registers' median and its clock slew, and the
registers' skew without the spare flops and memories beside the figure
over all sinks. The tree builder joins the spare flops near the root,
which made the figure over all sinks 0.42 ns on the standard part and
0.27 ns on the large-field part.

Power at both grades
^^^^^^^^^^^^^^^^^^^^

Release 3.0's power rose 13% from 8.5 ns to 7.5 ns on the same masks
(54.76 to 61.88 mW), so release 4.0's 55.98 mW becomes about 63 to 64 mW
at 7.5 ns, against 69.7 mW. The copies' 256 flops load only when words 0
and 1 of a half are written, behind clock gates, and the capture registers
now load only after their reads, so the queue's share changes by well
under 1 mW. Each word is still written and read once, so a bank's access
energy per shot is as in release 4.0, and the memories' entries in the
configuration scale with the rate: about 2.5 mW for each 1024x64 bank
and 1.1 mW for the FIFO at 7.5 ns, derived from the part's own workload
run and held by ``make check-macro-power``. The same masks draw about
56 mW at 8.5 ns, against 61.5 mW. IR drop and current density are judged
at 1.25 times the 7.5 ns power with every memory at its highest rate.

Run signoff-lf-4 measured 65.70 mW at 7.5 ns and 58.06 mW at 8.5 ns, 2 mW
above the estimate. Against release 3.0 at 7.5 ns (61.88 mW) the memories
draw 3.5 mW more and the clock tree 1.0 mW more, for 4% more registers
and a larger core, while the logic and the pads draw a little less.

The grid basis takes every 1024x64 bank at 0.5 writes a cycle. After each
release the decomposer refills that half at up to one shot a cycle for
about 2,048 cycles (15 us at 7.5 ns), which the grid sees as a steady
load, and each of the half's two banks is then written on every other
edge, the most that the interleave allows. At the kit's typical write
energy of 110.9 pJ this gives 7.39 mW for each bank at 7.5 ns, against
about 3.4 mW at the workload's average rates (2.98 mW at 8.5 ns in run
signoff-lf-2).

Sign-off at both grades
^^^^^^^^^^^^^^^^^^^^^^^

The level keeps its name, configuration and build folder. Its limits move
to 7.5 and 15 ns with the goals above, its bench runs at 7.5 ns, and the
flow synthesizes and repairs it at 7.5 ns, from the level alone. ``make
signoff-lf`` adds the lockstep bench and the assertions' bad case to the
part's own steps, and the sign-off's extra bench a counters run, which
carries the SHOTS count past 65,535 on this part too. The 8.5 ns grade of the same masks is measured by
the project's own checks on the sign-off database, as for the standard
part: timing of mode func at 8.5 ns, power at 8.5 ns, and the workload and
startup runs at 8.5 ns.
