Pipsissewa interface
====================

Pipsissewa takes fill primitives from the host FPGA, cuts them into shots,
orders the shots of each field to shorten beam travel, corrects each shot for
the field's deflection distortion, and sends one deflection word every two
core cycles to the DAC board. This page gives everything that can be seen at
the pins and in the registers. You can write a testbench from it without
reading the RTL. Sizes, budgets and the floorplan are derived in the plan.

The chip comes as two parts from the same design. The standard part
``pipsissewa`` has shot queue halves of 1,024 shots. The large-field part
``pipsissewa_lf`` has halves of 2,048 shots. Everything on this page holds
for both, with ``HALF_SHOTS`` standing for the half size (1,024 or 2,048),
except where a part is named. Both parts run clk at 7.5 or 8.5 ns. Note
that large-field parts of release 4.0 run at 8.5 ns only and read the same
ID as later ones, so software can't tell them apart: their package carries
the 117.6 MHz grade, and you must keep them at 8.5 ns.

Ports
-----

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

================  =====  =====  ==========================================
Port              Dir    Width  Function
================  =====  =====  ==========================================
clk               in     1      Core clock, 133.3 MHz (7.5 ns), or 117.6 MHz
                                (8.5 ns)
rst_n             in     1      Chip reset, active low, asynchronous
test_mode         in     1      1 selects scan test; 0 in normal operation
scan_en           in     1      Scan shift enable; 0 in normal operation
scan_in           in     1      Scan chain input
scan_out          out    1      Scan chain output
host_clk          in     1      Host port clock, 100 MHz, asynchronous
host_valid        in     1      Host beat valid
host_data         in     16     Host beat
host_ready        out    1      Host port can take a beat
spi_sclk          in     1      SPI clock, at most 20 MHz
spi_cs_n          in     1      SPI chip select, active low
spi_mosi          in     1      SPI data in
spi_miso          out    1      SPI data out
dac_clk           out    1      Forwarded output clock, clk / 2
dac_valid         out    1      Deflection word valid
dac_x             out    16     X deflection code
dac_y             out    16     Y deflection code
dac_dwell         out    8      Dwell
dac_ready         in     1      DAC board can take words, asynchronous
================  =====  =====  ==========================================

test_mode and scan_en are 0 in every case on this page but one. Scan is
described in the plan.

With test_mode at 1 and scan_en at 0, rst_n resets the registers directly,
without the synchronisers. Hold it low for at least 32 clk cycles. If
test_mode then returns to 0 with rst_n high and no further reset, the chip
is in its state after reset: once the host FIFO's flush has completed,
every register reads its reset value, the host FIFO and the data path are
empty, host_ready rises within 2 us, and
dac_clk runs at clk / 2 again within 16 clk cycles.

Resets
------

rst_n resets the whole chip. It is sampled by a two-stage synchroniser in
the clk domain and by another in the host_clk domain, so its assertion and
its release both take effect two to three edges of each clock later. Hold
rst_n low for at least 32 clk cycles and 32 host_clk cycles with both
clocks running (at the nominal clocks, 320 ns). This covers the
synchronisers, the reset stretch of the core side (8 cycles) and the
restart of the output clock dividers. The flush handshake of the host port
runs after the release: with both clocks running, host_ready rises within
24 host_clk cycles after rst_n rises.

While the chip is in reset:

- host_ready is 0. The core side closes the port within 8 clk cycles after
  rst_n falls, whether or not host_clk runs, so this fall is not aligned to
  host_clk. host_ready rises only at a rising edge of host_clk.
- dac_clk stays low, and dac_valid is 0 from at most 6 clk cycles after
  the reset takes effect, whatever state the chip was in. The output
  registers run on clk while the output clock divider stands still in
  reset, so they clear even from an unknown state.
- Every register takes its reset value at the next edge of its clock. The
  SRAMs keep their contents, which are undefined after power-up.

After rst_n is released, the first SPI frame may start at once (its first
spi_cs_n fall at least 4 clk cycles after the release), and the host may
send its first beat at the first rising edge of host_clk at which it sees
host_ready = 1. dac_clk first rises between 9.5 and 10.5 clk cycles after
rst_n rises.

If rst_n falls and rises while host_clk is stopped, the host side does not
see the reset. host_ready stays 0, and once host_clk runs the host side is
flushed as after a reset of the core side alone. The core side treats the
host FIFO as empty until the host side has answered its flush request (see
Datapath reset), so it never waits for host_clk.

clk and host_clk may each stop and restart outside a reset, and nothing is
lost. clk must run throughout an SPI frame, from 4 clk cycles before
spi_cs_n falls until it rises.

A reset of one domain alone acts as follows.

============================  ==================================================
Reset                         Effect
============================  ==================================================
Core side alone (rst_n while  Every clk register is reset, and host_ready is 0
host_clk is stopped)          from at most 8 clk cycles after rst_n falls. The
                              flush request is raised, so the host side is
                              flushed once host_clk runs, and the FIFO's
                              contents are dropped.
Host side alone (its reset    Every host_clk register is reset, and the host
synchroniser asserted while   side asks the core side for a flush. Once clk
clk is stopped)               runs, the core side clears its read pointer and
                              its copy of the write pointer, drops a primitive
                              it has partly read, and flushes the FIFO. The
                              host side keeps host_ready at 0 until the flush
                              has completed, so it waits for clk.
datapath_reset                See Datapath reset.
============================  ==================================================

Datapath reset
~~~~~~~~~~~~~~

Bit ``datapath_reset`` of the CONTROL register clears the decomposer, the
shot queue, the ordering window, the beam position, the corrector pipeline,
the output port and the host FIFO, while the registers, the coefficient
staging set and the coefficient memories keep their contents. It acts for
as long as the bit is 1. The output clock keeps running, and dac_valid is 0
from at most 4 clk cycles after the SPI frame that sets the bit ends.

The host side of the FIFO runs on host_clk, so it is cleared by a
handshake. The core side clears its read pointer and its copy of the write
pointer at once, raises a flush request, and treats the FIFO as empty until
the host side has seen the request, cleared its write pointer and beat
counter, and answered. host_ready falls within 8 clk cycles of rising edge
23 of the SPI frame that sets the bit, whether or not host_clk runs, and
stays 0 until the bit is cleared and the handshake has completed. The request is held until the host side
answers, so a datapath_reset that is set and cleared while host_clk is
stopped still completes once host_clk runs again.

The host must hold host_valid low from the SPI frame that sets
datapath_reset until it has seen host_ready fall and rise again, and must
then start with beat 0 of a new primitive. Beats taken between the SPI frame
and the fall of host_ready are discarded, and so is every word that was in
the FIFO. STATUS bit ``host_flush`` reads 1 while the handshake is under
way: from the end of the SPI frame that sets datapath_reset until the
handshake has completed after the bit is cleared.

Host port
---------

A beat is taken at a rising edge of host_clk at which host_valid and
host_ready are both 1. A beat offered at an edge with host_ready at 0 is
not taken. Hold it until an edge with host_ready at 1. host_ready comes from
a host_clk register, which the core side can hold at 0 (see Resets). It is
1 when the FIFO can take at least two more beats after the current edge.
host_ready falls when the FIFO holds fewer than 4 free words and rises again
when the core side has read from it.

Eight beats form a primitive of 128 bits. Beat 0 carries bits 15:0, beat 1
bits 31:16, and so on. The host FIFO holds 512 words of 32 bits (128
primitives). The core side reads four words for each primitive, one a
cycle. The port moves one beat every 10 ns, 12.5 M primitives a second.

The port has no start marker. Framing is by count from the first beat after
reset, so the host must always send whole primitives.

Primitive format
~~~~~~~~~~~~~~~~

Bits 127:124 give the type. Types other than those below are read and
dropped.

========  =====  ================================================
Bits      Type   Content
========  =====  ================================================
127:124   0      Trapezoid, fields below
127:124   1      Open field. Bits 7:0 give the field index, which
                 is also the coefficient set (0 to 255). Other
                 bits are ignored.
127:124   2      Close field. Other bits are ignored.
========  =====  ================================================

Trapezoid fields (type 0):

========  ==========  ================================================
Bits      Name        Meaning
========  ==========  ================================================
15:0      y_bottom    Y of the bottom edge, grid units, unsigned
31:16     y_top       Y of the top edge (exclusive), unsigned
47:32     x_left      X of the left edge at y_bottom, unsigned
63:48     x_right     X of the right edge at y_bottom (exclusive)
79:64     dx_left     Left edge step per stripe, signed, 1/256 unit
95:80     dx_right    Right edge step per stripe, signed, 1/256 unit
103:96    size        Shot size (height of a stripe), grid units
111:104   dwell       Dwell code, passed to dac_dwell unchanged
123:112   reserved    Write 0; ignored
========  ==========  ================================================

A trapezoid outside an open field, or with size 0, is dropped. An open
field while a field is open closes the open one first. A close field with
no open field is dropped.

Shots
~~~~~

The decomposer cuts a trapezoid into stripes of height ``size`` from the
bottom up, and each stripe into shots from left to right. For stripe
``j = 0, 1, ...`` with ``y_j = y_bottom + j * size`` and ``y_j < y_top``
(computed without wrapping, so stripes end at 65,535):

- ``L_j = x_left * 256 + j * dx_left`` and ``R_j = x_right * 256 + j *
  dx_right`` (exact integers, dx sign-extended).
- ``xl_j = clamp(floor(L_j / 256), 0, 65535)`` and ``xr_j =
  clamp(floor(R_j / 256), 0, 65535)``.
- The stripe's shots have ``X = xl_j + i * size`` for ``i = 0, 1, ...``
  while ``X < xr_j``, with ``Y = y_j``. A stripe with ``xl_j >= xr_j`` has
  none.

Each shot becomes a 64-bit shot word:

========  ==========  ================================================
Bits      Name        Meaning
========  ==========  ================================================
15:0      x           X, grid units
31:16     y           Y, grid units
39:32     size        Shot size
47:40     dwell       Dwell code
55:48     field       Field index
56        field_end   Last shot of its field in decomposer order
63:57     reserved    0
========  ==========  ================================================

Fields and segments
~~~~~~~~~~~~~~~~~~~

A field is the shots between an open field and its close, in the order the
decomposer makes them. The shot queue has two halves of ``HALF_SHOTS``
shots. Each half holds one segment: a whole field of at most
``HALF_SHOTS`` shots, or a run of ``HALF_SHOTS`` shots of a longer field.
On the standard part a field of 1,025 shots therefore makes two segments
(1,024 and 1), and a field of exactly 1,024 shots makes one. On the
large-field part fields of 1,024, 1,500 and 2,048 shots make one segment
each, and a field of 2,049 shots makes two (2,048 and 1). A field with no
shots makes no segment and nothing is sent for it.

Segments are ordered and sent strictly one after another, in the order the
decomposer made them. Shots of two segments are never interleaved, even
when they belong to the same field.

Ordering
~~~~~~~~

The ordering window holds ``WINDOW_ENTRIES`` shots (16 in this design). The
window is kept in the order in which shots came from the queue, oldest
first. Within a segment the order of the shots sent is exactly that of this
procedure:

1. At reset and at datapath_reset the beam position is (0, 0). It carries
   over from one segment and field to the next.
2. When a segment starts, the window takes the segment's first
   ``min(WINDOW_ENTRIES, n)`` shots in queue order, where ``n`` is the
   segment's number of shots.
3. The shot sent next is the one in the window with the smallest Manhattan
   distance ``|x - px| + |y - py|`` from the beam position ``(px, py)``.
   Among equal distances the oldest shot in the window wins.
4. That shot leaves the window and becomes the beam position, and the next
   shot of the segment in queue order, if one is left, joins the window as
   its youngest entry. Repeat from step 3 until the window is empty.

The order does not depend on the timing of the host port, the SPI port or
dac_ready. It depends on the primitives, ``WINDOW_ENTRIES`` and the
position left by the previous segment.

Throughput
~~~~~~~~~~

The core sends one shot every two clk cycles (66.7 Mshots/s at 7.5 ns,
58.8 Mshots/s at 8.5 ns) as long as
the shots are there: the current segment is closed in the queue, dac_ready
is 1, and the next segment is closed before the current one runs out of
queue words. A segment change then costs no cycle. The decomposer holds
each shot back until it has made the next one or the field has closed, so
that it can mark the field's last shot. A segment is closed when its half
is full and the next shot of the field has reached the queue, or when the
field's last shot has been written. The window takes no shot from a segment
before it is closed, so the first shot of a field is sent only after its
close field primitive, or in a field of more than ``HALF_SHOTS`` shots
its shot number ``HALF_SHOTS + 2``, has been decomposed. The queue never reads a segment
that is two ahead of the one being sent: it waits until the window has sent
every shot of the current segment.

With the window empty, dac_ready at 1 and every shot before a field's close
field primitive decomposed, the board takes the first word of a field of
at most ``HALF_SHOTS`` shots at most 50 clk cycles (375 ns at 7.5 ns) after the
rising edge of host_clk that takes the last beat of that close field
primitive. A field of fewer shots than the window holds starts sooner.

A long segment after a short one costs cycles. Segment k + 2 is written
into the half that segment k frees, and that half is free only once the
last word of segment k has been read into the window. The decomposer
writes at most one shot a cycle, so segment k + 2, of n(k + 2) shots, is
closed no sooner than n(k + 2) cycles later. Meanwhile the window sends the
last ``min(n(k), WINDOW_ENTRIES)`` shots of segment k and the n(k + 1)
shots of segment k + 1, two cycles each. The output therefore pauses before
segment k + 2 for

    L = max(0, n(k + 2) - 2 (n(k + 1) + min(n(k), WINDOW_ENTRIES)) + 14)

clk cycles, within 2 cycles, where 14 cycles are the pipeline from a
half's release to the first word of its next segment. Equal segments lose
nothing, and neither does a short segment after a long one.

A stream starts with a segment that is closed while the queue and the
window are empty, such as the first segment after a reset or a
datapath_reset. L assumes that segment k + 1 has closed by the time the
half of segment k is freed. At a stream's start that is not so: the pause
before the second segment, and before the third where the second closes
after the first segment's half is freed, is not specified. L holds from
there on.

L holds where the decomposer cuts segment k + 2 at one shot a cycle, as it
does for fields of wide stripes. Where segment k + 2 is built from small
trapezoids, such as tiles of 16 shots, the pause may be up to 8 cycles
longer than L. A host port that delivers the shots of segment k + 2 more
slowly than one a cycle adds to L as well.

L does not apply to a segment k + 2 that is short enough to be closed
before the window sends the last shot of segment k. The queue does not read
such a segment before segment k has been sent, so when segment k + 1 holds
fewer than ``WINDOW_ENTRIES / 2`` (8) shots, the window cannot refill in
time, and at most ``18 - 2 n(k + 1)`` cycles are lost at the change to
segment k + 2. From 8 shots on nothing is lost, within 2 cycles.

Examples of L, with fields in the order given and repeated:

==============================  ===============================  ===============================
Stream of fields                Standard part                    Large-field part
==============================  ===============================  ===============================
1,025 shots each                segments 1,024 and 1; 1,004      one segment each; nothing lost
                                cycles lost per field
2,048 and 500 alternating       segments 1,024, 1,024 and 500;   segments 2,048 and 500; 1,030
                                6 cycles lost per pair           cycles lost per pair, 55.5
                                                                 Mshots/s at 7.5 ns and 48.9
                                                                 at 8.5 ns
2,049 then 2,048                segments 1,024, 1,024, 1, 1,024  segments 2,048, 1 and 2,048;
                                and 1,024; 1,004 cycles lost     2,028 cycles lost
2,049 shots each                1,004 cycles lost per field      2,028 cycles lost per field
==============================  ===============================  ===============================

None of these cases occurs in the peak workload, whose fields hold exactly
``HALF_SHOTS`` shots.

Coefficients and correction
---------------------------

Each field index selects a coefficient set of twelve signed 16-bit numbers,
``c0`` to ``c5`` for X and ``d0`` to ``d5`` for Y. Coefficient memories are
not reset; a field must not use a set that has not been committed since
power-up.

Arithmetic
~~~~~~~~~~

Shot coordinates are taken as signed offsets from the field centre:
``u = x - 32768`` and ``v = y - 32768``. For an axis with coefficients
``k0`` to ``k5``, primary coordinate ``p`` and secondary coordinate ``s``:

::

    t1 = sat16(k1 + ((k3 * p) >> 14) + ((k4 * s) >> 14))
    t2 = sat16(k2 + ((k5 * s) >> 14))
    r  = sat16(k0 + ((t1 * p) >> 14) + ((t2 * s) >> 14))
    code = r + 32768

``>>`` is an arithmetic shift right (it rounds towards minus infinity),
products are exact 32-bit signed products, sums are exact, and ``sat16``
clamps to -32,768 .. 32,767. ``code`` is an unsigned 16-bit DAC code. X uses
``k = c``, ``p = u``, ``s = v``; Y uses ``k = d``, ``p = v``, ``s = u``.
Coefficients ``k1`` to ``k5`` are in units of 1/16,384, so the identity
map is ``k1 = 16384`` with the others 0, and gives ``code = x``. ``k0`` is
in DAC codes.

The deflection word of a shot is ``dac_x = code`` of X, ``dac_y = code`` of
Y and ``dac_dwell = dwell``.

Staging and commit
~~~~~~~~~~~~~~~~~~

The twelve coefficients are written to staging registers COEFF_0 to
COEFF_11 (``c0`` to ``c5`` then ``d0`` to ``d5``), then committed to a set by
writing its number to COMMIT. The commit writes all twelve to the
coefficient memories in one clk cycle, within 4 clk cycles of the end of
the SPI frame. Every shot is corrected with the whole set as it stood before
the commit or the whole set after it, never a mix. Which shots of a field
that is being sent at the moment of a commit get the new set is not
specified beyond this: once a shot of the field has been sent with the new
set, every later shot of that set is sent with it too. A field whose first
primitive is sent after the COMMIT frame has ended uses the new set for
every shot. A new commit may be
written once STATUS bit ``commit_busy`` reads 0; a COMMIT written while it
is 1 is dropped. Since a commit ends within 4 clk cycles and an SPI frame
takes 1.6 us, no frame can reach that case. Staging registers may be rewritten at any time after the
COMMIT frame has ended.

Output port
-----------

The output port sends one 40-bit deflection word (dac_x, dac_y, dac_dwell)
with dac_valid at each rising edge of dac_clk. dac_clk runs at clk / 2
(15 ns at a clk of 7.5 ns) whenever the chip is out of reset, whether or
not words are sent.
The DAC board takes a word at each rising edge of dac_clk at which dac_valid
is 1. The word at the pins changes about 1.5 clk periods before and half a
clk period after each rising edge of dac_clk at its pin (11.25 ns and
3.75 ns at 7.5 ns), which meets the board's 7.5 ns of
setup and 0 ns of hold with room for pad and board skew.

dac_ready is asynchronous. While it is 1 the chip sends words as they come.
When it falls, at most 3 further words with dac_valid = 1 reach the pins,
counted from the first rising edge of dac_clk at which dac_ready is 0 at the
pin, that edge's word included. The board must take those words. No word is lost or repeated across a
stop: when dac_ready rises again, sending resumes with the next word in
order within 4 dac_clk periods.

SPI port
--------

The SPI port is a slave at up to 20 MHz with clock polarity 0. The host
changes spi_mosi on the falling edge of spi_sclk, and the chip samples it
on the rising edge. spi_miso changes just after a rising edge, and the host
samples it at the next rising edge. spi_sclk, spi_cs_n and spi_mosi are
oversampled in the clk domain, so:

- spi_sclk high and low times are each at least 25 ns.
- spi_cs_n falls at least 25 ns before the first rising edge of spi_sclk,
  and rises at least 25 ns after the last falling edge. It stays high for
  at least 50 ns between frames.
- spi_mosi is stable from 20 ns after a falling edge until the next falling
  edge.

Frames
~~~~~~

A frame starts when spi_cs_n falls and ends when it rises. spi_sclk and
spi_mosi are ignored while spi_cs_n is high, and a frame with no rising edge
of spi_sclk does nothing. Number the rising edges of spi_sclk in a frame
from 0. The host sends 32 bits, most
significant first, one at each rising edge:

========  ==========  ================================================
Bits      Name        Meaning
========  ==========  ================================================
31        read        1 for a read, 0 for a write
30:24     address     Register address
23:8      data        Write data; ignored in a read
7:0       padding     Ignored
========  ==========  ================================================

A write takes effect when bit 8 (rising edge 23) has been sampled, and is
dropped if spi_cs_n rises before that. In a read, the host samples the
register's bits 15 down to 0 on spi_miso at rising edges 9 to 24. The value
read is the register as it stood when bit 24 (edge 7) was sampled. spi_miso
is 0 at the other edges of a frame. A read frame may end at any edge. After
one that ends before edge 24, spi_miso keeps its last bit until the next
rising edge of spi_sclk, in a frame or not. Before the first rising edge of
spi_sclk after a reset, spi_miso is undefined.

A frame may have more than 32 rising edges. The port ignores every edge
after edge 31, so such a frame acts as its first 32 edges would, and a
write in it takes effect once.

Registers
~~~~~~~~~

All registers are 16 bits. Reads of an unused address, of COMMIT and of
bits that the table does not list return 0; writes to a read-only or unused
address are dropped. Bits that the table does not list are ignored in a
write.

=========  ==========  ======  =======  ==============================
Address    Name        Access  Reset    Content
=========  ==========  ======  =======  ==============================
0x00       ID          R       \-       0x5053 on the standard part,
                                        0x5054 on the large-field part
0x01       CONTROL     R/W     0x0000   Bit 0: datapath_reset
0x02       STATUS      R       \-       See below
0x03       SHOTS_LO    R       0x0000   Words sent, bits 15:0
0x04       SHOTS_HI    R       0x0000   Words sent, bits 31:16
0x05       COMMITTED   R       0x0000   Last set committed, bits 7:0
0x10-0x1B  COEFF_0-11  R/W     0x0000   Coefficient staging
0x1C       COMMIT      W       \-       Bits 7:0: set to commit
=========  ==========  ======  =======  ==============================

STATUS bits: 0 ``host_flush`` (a flush handshake of the host FIFO under
way, after a reset or a datapath_reset),
1 ``fifo_empty`` (the core side sees the host FIFO empty), 2 ``idle``
(decomposer, queue, window, corrector and output port hold no shot),
3 ``commit_busy``, 4 ``dac_stopped`` (the synchronised dac_ready is 0),
5 ``dropped`` (the decomposer has dropped a primitive).
``dropped`` reads 1 from the clk cycle after the decomposer drops a
primitive, in each case that Primitive format calls dropped: a type other
than 0, 1 and 2, a trapezoid outside an open field or with size 0, and a
close field with no open field. It stays 1 until the next core reset or
datapath_reset. A read does not clear it, and it is 0 after reset.

SHOTS_LO and SHOTS_HI count the words sent with dac_valid = 1 since the
last reset or datapath_reset; reading SHOTS_LO takes a copy of SHOTS_HI, and
a read of SHOTS_HI returns that copy, so a pair of reads is consistent. A
reset and a datapath_reset also clear the copy.

Concurrent requests
-------------------

=================================  ===========================================
Case                               Outcome
=================================  ===========================================
Host FIFO full                     host_ready is 0; the host waits. No beat
                                   is lost.
Shot queue half full, next shot    The half closes as a segment and the field
                                   continues in the other half once it is
                                   free. The decomposer and the host port
                                   wait meanwhile.
Both halves hold segments          The decomposer waits until the window has
                                   read the older one out.
Third segment behind the next one  Not read until the current segment has
                                   been sent in full.
Fields of 0, 1, ``HALF_SHOTS``,    0: nothing sent. 1: one word.
``HALF_SHOTS + 1`` shots           ``HALF_SHOTS``: one segment.
                                   ``HALF_SHOTS + 1``: segments of
                                   ``HALF_SHOTS`` and 1.
Ties in the nearest-shot search    The oldest shot in the window wins.
Commit while its field is sent     Each shot gets the whole old set or the
                                   whole new set (see Staging and commit).
Commit while commit_busy           Dropped.
datapath_reset during traffic      Everything in flight is dropped; see
                                   Datapath reset.
datapath_reset with host_clk       The handshake completes once host_clk
stopped                            runs; host_ready stays 0 until then.
rst_n during an SPI frame          The frame is dropped; the host starts a
                                   new frame after the reset. A write whose
                                   rising edge 23 came before rst_n fell
                                   either takes effect or is dropped. A
                                   COMMIT then leaves the whole old set or
                                   writes the whole new one.
SPI frame during datapath_reset    Served normally.
dac_ready falls                    At most 3 more words; see Output port.
=================================  ===========================================
