Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is
a case that they worked through and showed to fail. The table gives the
fix now in the plan and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A scan flush through a reset synchroniser resets its whole domain,
       and spi_cs_n idling high clears the SPI flops, so the chain unloads
       zeros.
     - high
     - Every register has a synchronous reset, test mode takes the domain
       resets from rst_n (1 in shift), and spi_cs_n clears no register.
     - Scan shift simulation through the whole chain (not yet built; the
       chain is inserted with the first full layout pass).
   * - R2
     - Two later fields in the queue both carry the "next" tag and are
       issued interleaved.
     - high
     - 2-bit segment number per slot; the queue serves only the current and
       the next segment.
     - ``segments``: a full field, then fields of 5, 4, 1 and 0 shots, then
       1,024 and 1,025; every word checked in order.
   * - R3
     - The first SPI transfer after reset is lost while an spi_sclk reset
       synchroniser waits for two edges.
     - high
     - spi_sclk, spi_cs_n and spi_mosi are sampled in the clk domain; only
       the MISO register runs on spi_sclk.
     - ``spi``: a write and a read as the first frame after each reset, at
       the minimum reset length.
   * - R4
     - An 18-bit minimum tree over 12 entries needs 8.84 ns against 8.25.
     - medium
     - All-pairs comparison and one-hot winner in the second cycle.
     - Placed timing of the ordering loop at the slow corner (runs/).
   * - R5
     - Output words launched on clk edges leave 0.28 ns of setup or fail
       hold by 0.55 to 0.70 ns at the DAC.
     - high
     - Output registers on dac_clk_data; dac_clk on the falling edge of clk,
       rising 12.75 ns after the word changes.
     - Port slack of dac_* in both modes at every corner; bench assertion
       on the pin phase in every run.
   * - R6
     - MISO changed on the falling edge leaves -1.35 ns at the slow corner.
     - high
     - MISO changes after a rising edge and is sampled on the next.
     - Slack of spi_miso; bench assertion on MISO's change edge in every
       run.
   * - R7
     - Refilling only the slot that issued leaves the window empty after
       reset, so nothing ever issues.
     - medium
     - Any empty slot is loaded whenever a queue word is ready.
     - ``startup``: start-up and a host pause that empties the window.
   * - R8
     - A field of exactly 1,024 shots opens an empty half and the window
       idles about 1,000 cycles a field.
     - medium
     - A half is opened only when the field's next shot exists.
     - ``workload``: fields of 1,024 shots, FIGURE shot_rate_msps.
   * - R9
     - Five or six words follow dac_ready's fall and a four-word skid
       buffer loses one.
     - medium
     - The window and corrector stall through their clock gates; the skid
       buffer holds every word in flight; at most 3 words follow at the
       pins.
     - ``stalls``: dac_ready falling at each phase of the issue pattern.
   * - R10
     - datapath_reset with host_clk stopped never completes, or restarts
       against a stale write pointer.
     - medium
     - The core side clears at once and waits for the host side's answer
       without waiting for host_clk.
     - ``clock_stops``: datapath_reset with host_clk stopped, then restarted.
   * - R11
     - A set rewritten by three separate SPI writes mixes old and new
       coefficients in about 140 shots.
     - medium
     - Twelve staged coefficients committed to the three memories in one
       cycle.
     - ``rewrite``: each shot matches the whole old or the whole new map.
   * - R12
     - 3.1 mm gives 30 south slots for 31 pads; 2.85 mm gives 19 east slots
       for 20.
     - medium
     - Die at least 3.12 mm wide and 2.87 mm tall (now 3.18 by 2.92,
       see D4).
     - Floorplan check script: every pad on its planned segment.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Both output dividers stop in reset, so the output registers never
       take their reset and a stale word is shown valid when dac_clk
       restarts.
     - high
     - The dividers restart only in the first cycles of each reset, then
       run, so the output registers clear before it ends. dac_clk is held
       low in reset and starts in its fixed phase.
     - ``resets``: rst_n in mid-traffic; dac_valid is 0 in reset and no
       word is taken that the model does not expect.
   * - S2
     - host_ready stays 1 around a datapath_reset while the request crosses
       into host_clk, so beats are taken and lost and every later primitive
       is misframed.
     - high
     - The host holds host_valid low from the SPI frame until host_ready
       has fallen and risen, then starts at beat 0. The request is held
       until the host side answers.
     - ``clock_stops``: datapath_reset set and cleared with host_clk
       stopped, then the first beat as soon as host_ready returns.
   * - S3
     - The scan capture cycle is timed in neither mode, so same-clock paths
       between the host, SPI and output domains in test mode have no hold
       check.
     - medium
     - A third mode, ``capture``, times those paths on clk at 40 ns with no
       crossing exceptions, setup and hold, at every corner.
     - Sign-off timing in mode capture at 40 ns: setup met at every
       corner; hold still misses by up to 0.539 ns on the SPI and rst_n
       inputs (signoff-4, listed as open). Early check in CI.

Findings during design
----------------------

These were found while the specification, the reference model and the
testbench were written, and were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the plan's lowest-empty-slot loading and lowest-index ties, the
       slot of a shot depends on when it arrived, so the order of a dense
       grid of shots changed with the host port's timing. The model found
       the order departing at word 9 of the workload.
     - medium
     - The window is compacted oldest first and a search starts only with a
       full window or a fully loaded segment.
     - ``ties`` and every other run: each word in the model's exact order.
   * - D2
     - A reset of the host side alone while clk is stopped cleared the write
       pointer and answered the flush before the core could see it, so the
       core read on from its old pointer and sent words the host never sent.
     - high
     - The host side stays flushed until it has seen the core's request rise
       and fall, and an answer the core did not ask for raises the request.
     - ``clock_stops``: host side reset alone with clk stopped, half a
       primitive sent.
   * - D3
     - The first SPI frame allowed 4 cycles after reset fell inside the
       8-cycle stretch of the core reset and was lost.
     - medium
     - The SPI registers take the unstretched reset.
     - ``spi``: first frame 4 cycles after each reset.
   * - D4
     - The die estimate left out the fillers that the kit needs beside
       supply pads, so the south segment needs 3180 um, not 3120.
     - low
     - Die 3180 x 2920 um.
     - Floorplan check script: every pad on its planned segment.
