Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is
a case that they worked through and showed to fail. The table gives the
fix now in the plan and the test or run that covers it. Bench runs are
named by their ``+test`` argument. Every bench run passed at 7.5 ns in run
signoff-15, on the RTL and, in the sign-off's gate-level check, on the
synthesized and the final netlist of release 3.0 from four start states. Figures of rows
R1 to F3 are from signoff-6, on release 1.0. Own checks are named by their
make target.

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
     - Scan shift simulation (``make scan-sim``) of the final netlist with
       rst_n at 1 and spi_cs_n high: 0011 and random bits through the
       3,546-cycle chain, 7,220 bits with no mismatch (signoff-6). The
       landing checks run it on the stitched netlist and show that it fails
       on a cut link.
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
     - Sign-off setup in func at the slow corner with extracted parasitics:
       the loop's second cycle (slot_distance to slot_word) is the chip's
       worst path and meets with +0.671 ns (signoff-6).
   * - R5
     - Output words launched on clk edges leave 0.28 ns of setup or fail
       hold by 0.55 to 0.70 ns at the DAC.
     - high
     - Output registers on dac_clk_data; dac_clk on the falling edge of clk,
       rising 12.75 ns after the word changes.
     - Sign-off output slack of dac_* in func, shift and capture at every
       corner, and the output port check (``make own-checks``) at the pins:
       3.973 ns of setup and 2.536 ns of hold margin left at the slow
       corner (signoff-6). Bench check of the pin phase in every run.
   * - R6
     - MISO changed on the falling edge leaves -1.35 ns at the slow corner.
     - high
     - MISO changes after a rising edge and is sampled on the next.
     - Sign-off output slack of spi_miso against the host's 20 ns in func:
       +22.42 ns at the slow corner, met at every corner (signoff-6). Bench
       check of MISO's change edge in every run.
   * - R7
     - Refilling only the slot that issued leaves the window empty after
       reset, so nothing ever issues.
     - medium
     - Any empty slot is loaded whenever a queue word is ready.
     - ``startup``: start-up after reset, and each field's close held back
       until the window has emptied.
   * - R8
     - A field of exactly 1,024 shots opens an empty half and the window
       idles about 1,000 cycles a field.
     - medium
     - A half is opened only when the field's next shot exists.
     - ``workload``: fields of 1,024 shots at 58.824 Mshots/s, against the
       sign-off's goal of 58.8 (signoff-6).
   * - R9
     - Five or six words follow dac_ready's fall and a four-word skid
       buffer loses one.
     - medium
     - The window and corrector stall through their clock gates; the skid
       buffer holds every word in flight; at most 3 words follow at the
       pins.
     - ``stalls``: dac_ready falling at 16 phases of a dac_clk period, with
       the board model counting at most 3 words after each stop.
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
     - Floorplan check (``make check-floorplan``): every pad on its planned
       segment, on the final DEF with a die of 3180 x 2920 um in signoff-6
       and on the placed design in the landing checks.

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
     - The output clock divider stands at 0 through the core reset, and the
       output registers take clk through their clock mux meanwhile, so they
       clear from any state. dac_clk is held low in reset and restarts in
       its fixed phase.
     - ``resets``: rst_n in mid-traffic; dac_valid is 0 in reset and no
       word is taken that the model does not expect. Four-state reset
       simulation (``make xcheck``) of the final netlist from an unknown
       state: host_ready, dac_valid and dac_clk known and 0 in reset, 795
       checks with no fault (signoff-6).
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
     - Sign-off timing in mode capture at 40 ns: setup and hold met at
       every corner, setup with +8.48 ns at the slow corner and hold with
       the margins that F1 gives (signoff-6). Early check in the landing
       checks.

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
     - ``spi``: first frame 4 cycles after each reset; ``clock_stops``: the
       same after rst_n with host_clk stopped and after a core side reset.
   * - D4
     - The die estimate left out the fillers that the kit needs beside
       supply pads, so the south segment needs 3180 um, not 3120.
     - low
     - Die 3180 x 2920 um.
     - Floorplan check (``make check-floorplan``): every pad on its planned
       segment, on the final DEF with a die of 3180 x 2920 um in signoff-6
       and on the placed design in the landing checks.

Findings at sign-off
--------------------

These concern the sign-off of the routed chip, and were found by reading the
reports of runs signoff-4 and modes-1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In shift and capture, hold misses by up to 0.539 ns at the SPI and
       rst_n inputs (signoff-4). Their first synchroniser stages see clk
       after about 1.87 ns of insertion at the slow corner, while the
       tester's inputs have no minimum input delay. The func bound of 5 ns
       from each SPI pin to its stage, and func's bound on false rst_n
       paths through the test-mode reset select, made the repairs of the
       modes work against each other.
     - high
     - The test-mode reset selects are kept mux cells, so func no longer
       times rst_n into the registers. The func constraint bounds the skew
       between the spi_sclk path and the spi_mosi and spi_cs_n paths, with
       a 1.0 ns minimum on the spi_sclk path and a 5.35 ns maximum on the
       other two (the plan, SPI sampling). The repair after the tree and
       the repair at global route see func, shift and capture together.
     - Sign-off hold in shift and capture at every corner, +0.472 /
       +0.291 / +0.176 ns at slow / typical / fast (signoff-6); the SPI
       paths' delays and margins at every corner by
       scripts/report_spi_paths.tcl (modes-1).
   * - F2
     - Metal fill is drawn only into the GDS, so the parasitics that the
       sign-off extracts and times leave it out.
     - medium
     - The fill goes into the database before the sign-off export. The
       sign-off's extraction does not see fill in the database, so that
       item stays open with a reason of the tool, and an own check
       extracts the database with its fill as grounded wires and times
       every mode at every corner.
     - Own fill timing check (``make own-checks``): setup +0.563 ns and
       hold +0.176 ns with fill over every mode and corner, against +0.671
       and +0.176 ns without (signoff-6).
   * - F3
     - IR drop and current density are judged at 1.25 times the power of
       the workload run, which is the peak only if it exercises every SRAM,
       as the specification defines peak. The power was averaged over the
       whole run, half of which commits coefficients with every SRAM idle,
       and the power analysis counted each memory access at the product of
       the enables' duties.
     - medium
     - The power is taken over fields 2 and 3 of the workload, where every
       SRAM is in steady use, and each memory instance gets the rest of
       its access energy (the plan, Peak workload).
     - Sign-off power 72.33 mW and IR drop 0.76%, and the own IR and
       current density check at 1.25 times: 0.95% drop and at most 41.6% of
       the LEF limit, on a TopVia1 cut of VSS (signoff-6).
       scripts/power_breakdown.py gives the accesses of each SRAM.

Findings on release 1.0
-----------------------

These were found by building and reading release 1.0 from a clean
checkout, and are closed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F4
     - The sign-off's antenna check reads the routed wires and leaves the
       inputs of the output pads and bond pads unchecked, since the LEF
       gives them no gate area. The nets into the 45 output pads cross the
       channels for up to about 600 um and were never held to the antenna
       rule, which the specification applies to the final GDS.
     - high
     - The kit's antenna deck, in its stricter form, runs on the whole GDS
       in make signoff, and signoff/pending lists the gap with a reason of
       the tool.
     - Antenna deck (``make antenna-deck``): 0 markers on release 1.0's
       GDS, worst ratio 199.7 against 200 in the core, none in a pad
       (antenna-1), and 0 markers on release 1.1's GDS (signoff-8).
   * - F5
     - A mutant with rst_n stuck off at the test-mode input of the
       register reset's mux survives: no run resets in test mode and then
       reads the registers in func.
     - medium
     - The interface specification gives the state after a reset in test
       mode, and the resets run resets twice in test mode after
       traffic and reads every register back.
     - Mutant check: the resets run catches it (signoff-8).
   * - F6
     - A shot queue that counts its skid register as always full delays a
       field's first word by about 14 clk cycles, and the specification
       gave no latency for the bench to hold.
     - medium
     - The interface specification bounds the latency from a field's close
       to its first word at 50 clk cycles with the window empty, and the
       startup run holds every field to it.
     - Bench: 44.1 to 46.0 cycles for fields of 16 to 1,024 shots at
       8.5 ns; the startup run catches the mutant
       (signoff-8).
   * - F7
     - The hand-off Liberty models have no arcs for dac_x, dac_y,
       dac_dwell and dac_valid, which leave on a clock generated inside
       the chip.
     - medium
     - The liberty session writes a second model with that clock also
       defined at the clk port and copies its arcs of those pins into the
       model, after comparing them with the session's clock-to-output.
     - Hand-off check (``make handoff``): every DAC output has its rising
       arc from clk at each corner, within 5 ps of the session (release-2).
   * - F8
     - The tapeout checklist said that 90 of 12,979 compare points were
       checked by random simulation, where the sign-off proved 12,889 and
       compared the other 90 over random runs.
     - low
     - The checklist takes the proved count, the random runs and the
       registers from the sign-off's rtl check.
     - doc/tapeout_checklist.rst, generated from release-2.


Findings on release 1.1
-----------------------

These were found by reading release 1.1's runs, and are closed or stand
open in release 2.0 as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F9
     - The frozen check counted 29 nets rerouted by the metal-only change,
       and the patch routed 27. Nets that the router moves without being
       asked are not reported, so a change can touch more wires than its
       list says.
     - low
     - scripts/compare_routes.py compares the nets of two DEFs. Release 1.0
       and 1.1 differ in 28 nets: the 27 routed and net9756, a tie net that
       the router moved to clear a short beside a rewired spare. The 29th
       net was not found in either DEF or database; it stays open.
     - runs/patch-1 (section Nets rerouted beyond the patch).
   * - F10
     - The antenna deck's worst ratio was 199.7 against the limit of 200 on
       releases 1.0 and 1.1, because the router cures antennas only up to
       the limit. Any later reroute can tip such a net over.
     - medium
     - After the last detailed route the ECO stage repairs antennas with a
       15% margin, and make antenna-deck marks every ratio above 90% of
       its limit.
     - Antenna deck on release 2.0's GDS (signoff-12); the check fails on
       two gates at 95.5% of the limit (``make mask-checks-bad``).
   * - F11
     - The bench reads STATUS bit ``dropped`` about 875 ns after a drop, so
       the specification's "from the clk cycle after" is not checked.
     - low
     - A directed test probes the STATUS value in every clk cycle around
       each kind of drop and sweeps SPI reads across it.
     - ``make dropped-timing`` in the landing checks; it fails when it
       expects the bit a cycle early or late (``make dropped-timing-bad``).
   * - F12
     - make signoff's floorplan check built a placement of the 1.1 netlist
       that nothing else read.
     - low
     - Release 2.0 is laid out afresh, and the floorplan check depends on
       the design it reads (the final DEF in make signoff). Every step of
       make signoff reads the layout that the flow built once.
     - make signoff (signoff-12).

Findings on the power plan of release 2.0
-----------------------------------------

These were found while the power measures were written and run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A first draft of the held coefficient set made a commit wait while
       read data was on its way to the coefficient register. With
       dac_ready low that can last any number of cycles, against the
       specification's 4 clk cycles from the end of the COMMIT frame.
     - high
     - A commit writes at the first edge without a read, as before. The
       write has the read enable low, which leaves the read data at the
       memory pins, so the capture is not disturbed.
     - Coefficient bench, commit run (a commit with dac_ready low at a
       field boundary) and stalls run (commits during long stops).
   * - P2
     - The held set must be dropped when its own set is committed. A
       mutant that never drops it survived the main bench alone
       (survivor 93 of signoff-9).
     - high
     - The coefficient bench commits to the set in use mid-field and
       between two fields of one set, and requires the new set where the
       specification leaves no doubt.
     - Coefficient bench, commit run; mutant check (signoff-12).
   * - P3
     - The sign-off takes a memory's added access power only above zero,
       so release 1.1's entry for the coefficient memories could not be
       set to the 0.003 mW that the new reads earn.
     - low
     - The coefficient memories have no entry, and the check of the
       entries requires none where the addition rounds to zero.
     - ``make check-macro-power`` in make signoff; ``make
       check-macro-power-bad`` fails on four wrong copies.
   * - P4
     - With the coefficient memories read once a field in the workload,
       the grid would be judged at less than the chip can draw.
     - medium
     - ``make grid-basis`` reruns the IR drop analysis on a generated copy
       of the configuration with the coefficient memories at one read per
       shot, and the own grid check judges that at 1.25 times.
     - Own grid check (signoff-12).

Findings of the release 2.0 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F13
     - The clk tree had 537 buffers in signoff-10 and 658 in signoff-11,
       for a core 1.92 um wider, at a cost of 1.2 mW. No run reported the
       tree's skew or insertion delay.
     - medium
     - ``make clock-tree-report`` records the tree's cells, levels,
       insertion delay and skew at each corner in every sign-off run. The
       plan's section Clock trees explains the count: the trunk and the
       two RTL gates' trees vary little, and a small gate gets a buffer
       where its registers spread wide. At seven core widths within 3.84
       um the count stayed within 455 to 515.
     - ``make clock-tree-report`` and ``clock-tree-report-bad`` in make
       signoff (signoff-15); runs/clock-tree-1.
   * - F14
     - ``test_mode`` stuck at 1 in the output registers' clock select
       survived release 1.1's bench and had no test.
     - low
     - No sequence at the pins tells the mutant apart. tb/README.rst, section
       Mutants, writes down why, and the planted mutant passed every run
       of both benches at 7.5 and 8.5 ns.
     - The written argument; the bench runs of the planted mutant.
   * - F15
     - The hand-off Liberty held late delays only, so the board's hold at
       the DAC port could not be timed from the model.
     - medium
     - Each clocked output arc has an early and a late arc at each
       corner, written in a session of its own a corner and read back
       against the flat design's arrivals.
     - ``make handoff`` (the read-back at 44 pins, every corner); ``make
       check-handoff-bad``.
   * - F16
     - Release 2.0 could be rebuilt only by hand.
     - low
     - ``make release-2.0`` and ``make check-release-2.0``, in the way of
       release 1.1's.
     - Run rebuild-2.0: the final DEF equals signoff-12's.

Findings on the speed grade of release 3.0
------------------------------------------

These were found while the speed grade was planned and first signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The memory clock branches of release 2.0 arrive 0.36 to 0.60 ns
       ahead of the registers, and at 7.5 ns the SRAM reads miss by
       0.154 ns.
     - high
     - The branches aim at 0.7 ns ahead, within 0.62 to 0.78 ns. The
       SRAM inputs, which lose as much, had 0.65 ns or more.
     - Sign-off slack check (signoff-15); runs/speed-2.
   * - S2
     - At 66.7 Mshots/s a field of primitives of five shots needs 13.3 M
       primitives a second, more than the host port's 12.5 M.
     - low
     - The plan's section Throughput states the bound: primitives of under
       5.3 shots on average leave the core waiting at 7.5 ns. The
       workload's primitives average 16 shots.
     - Workload run at 7.5 ns (66.667 Mshots/s) and at 8.5 ns (58.824).
   * - S3
     - The memories' added access power of release 2.0 was derived at
       8.5 ns, and at 7.5 ns the FIFO and the shot queue are read and
       written more often.
     - medium
     - The entries are derived again from the 7.5 ns run (1.11 and
       1.84 mW), and the copy of the configuration at 8.5 ns keeps those
       of 8.5 ns.
     - ``make check-macro-power`` (signoff-15) and on the 8.5 ns run.
   * - S4
     - The sign-off names a bench run by all its plusargs, so the power
       workload test=workload matched no run once the runs carried
       +period_ns=7.5.
     - low
     - The workload is named test=workload,period_ns=7.5.
     - Sign-off power check (signoff-15).

Findings on the large-field part
--------------------------------

The plan's section on the large-field derivative was reviewed before the
plan's own section Large-field part was written (R13 to R16). That section
was then reviewed again, against the requirements, the interface
specification, the RTL and the kit's memory views, by a reviewer who had
not written it (L1 to L4). The reviewer worked the streams through a
simulation of the decomposer, queue and window with behavioural banks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Fields of 2,048 and 500 shots alternating: the third field is
       written into half A for about 2,048 cycles while the window has
       about 1,032 cycles of work, so about 1,035 cycles are lost per pair;
       a 2,049-shot field followed by a 2,048-shot field loses about 2,030.
     - high
     - The ping-pong halves stay. The interface specification states the
       rule for mixed field sizes on both parts; a circular queue was
       weighed and not planned.
     - Bench runs ``alternate`` and ``overflow`` of both parts, each
       pause held to the rule within 2 cycles (signoff-lf-1; the standard
       part's in CI).
   * - R14
     - Only ``HALF_SHOTS`` changed: the bank is still picked by address
       bit 9 and addressed by bits 8 to 0, so shot 1,025 overwrites shot
       1 and a 2,048-shot field sends only its last 1,024 shots.
     - high
     - ``HALF_SHOTS`` comes from the level's design description, and bank
       words, index and address bits and the bank wrapper follow from it
       with ``$clog2``, behind an elaboration check.
     - Bench run of the large-field part with fields of 1,024, 1,500,
       2,048 and 2,049 shots, word by word against the model;
       ``make rtl-equivalence`` proves the standard part's RTL equal to
       release 3.0's, and ``make rtl-equivalence-bad`` fails on a changed
       copy.
   * - R15
     - An SPI read of the ID gives 0x5053 on both parts, so software
       cannot tell whether a 1,500-shot field is one segment or two.
     - medium
     - The ID follows from ``HALF_SHOTS``: 0x5053 on the standard part and
       0x5054 on the large-field part.
     - Each part's bench reads its ID (runs ``spi`` and, on the
       large-field part, ``id``).
   * - R16
     - The first outline (2330 x 2025 um) counts the ring band beside the
       notch as rows, and the standard part's sizing rule would make a
       658 um notch and a 3,000 um die.
     - low
     - A fixed outline of 2379.84 x 2060.10 um with a 1419.84 x 578.34 um
       notch, derived in the plan.
     - ``make check-floorplan LEVEL=pipsissewa_lf``: utilization, notch
       height and share, the outline as planned, and every pad on its
       segment; ``check-floorplan-outline`` fails on the other part's
       outline.
   * - L1
     - The derivation from ``HALF_SHOTS`` stops at the RTL. The bench, the
       model and the cases still assume halves of 1,024: on the
       large-field part the ID read expects 0x5053, the rewrite case splits
       a 2,600-shot field into the wrong segments, and the workload's
       1,024-shot fields never touch shot_ram_1 and shot_ram_3, so power
       and grid would be judged without the part's peak workload.
     - high
     - The bench takes the define too, the model and the case generator
       take the half size, and the large-field part's cases, with a
       workload of exactly 2,048-shot fields, sit in tests/cases/lf.
     - The large-field part's bench in signoff-lf-1 (12 of 12 runs);
       ``make cases``; the power breakdown of signoff-lf-1, with each of
       the four banks at 0.125 writes and 0.125 reads a cycle.
   * - L2
     - The plan took the read energies from the Liberty state with both
       enables high, which the wrapper never drives (118.1 and 91.4 pJ in
       place of 91.8 and 68.9 pJ), and the sign-off's power analysis
       counts only about 0.7 mW of a 1024x64 bank's accesses, so without
       an entry for that master the power would read about 9 mW low.
     - medium
     - Corrected energies in the plan (3.17 mW more for the queue), and a
       ``macro_mw`` entry for the 1024x64 master derived from the
       large-field part's own workload.
     - ``make check-macro-power LEVEL=pipsissewa_lf`` on signoff-lf-1
       (2.23 mW a bank, 0.97 mW for the FIFO; 55.98 mW in all).
   * - L3
     - The rule for mixed streams as first written fails on equal fields
       of 2,049 shots (2,029 cycles lost per field, not none), on a
       segment shorter than the window (the rest of segment k is n(k),
       not 16), and gives the bench no bound for the pipeline.
     - low
     - The rule is max(0, n(k + 2) - 2 (n(k + 1) + min(n(k), 16)) + 14)
       within 2 cycles, in the plan and the interface specification.
     - The mixed-stream bench runs on both parts.
   * - L4
     - Both design descriptions already list twelve bench runs, the
       sign-off's limit, so the new stream runs cannot be added as runs.
     - low
     - The large-field part's list of twelve holds the streams. The
       standard part keeps its twelve runs, and a second extra bench of
       its configuration runs the fields, alternate and overflow cases at
       7.5 ns in the mutant and coverage checks.
     - ``signoff run ... --only design`` on both configurations; the
       standard part's extra runs in CI.

The reviewer's recomputed figures that held: 1.486 mm2 of SRAM; the
1024x64 read at 8.5 ns with the 0.7 ns memory lead (about 1.21 ns for the
route against 1.11 ns in release 3.0 at 7.5 ns); the banks' input setup
tables equal to the 512x64 bank's; the read bus of about 1.5 to 1.9 mm
within about 4 ns of the 8.5 ns cycle; the outline (4,958 sites by 545
rows, a notch of 16.7% of the core rectangle, 52.0% utilization at release
3.0's cells) and the die; the west arm 142 um wider than a bank; the power
(about 57.9 mW against 61.5 mW); and the widths and IDs.

Findings on the large-field part's speed grade
----------------------------------------------

The plan's approach to the large-field part at 7.5 ns was reviewed before
its section Speed grade of the large-field part was written (R17 to R21),
and a flow-only route was ruled out there. The section was then reviewed
against the requirements and the interface specification, with release
4.0's queue, by a reviewer who had not written it (L5 to L8). The
reviewer worked the read sequence cycle by cycle for segments of 1, 2, 3
and 2,048 shots, closes by count and by field-end shot, a stalled window,
releases and clears.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A half keeps words 0 to 1,023 in one bank, so a segment read into an
       empty window reads that bank on 16 consecutive edges, and a
       two-cycle path from the bank to its capture register would be false
       while the timer passes it.
     - high
     - Banks interleaved by word parity; each capture register loads
       through an enable on the second edge after its read; the two-cycle
       path runs from a bank to its own capture register only; reads one
       word ahead, with copies of each half's words 0 and 1 in flops.
     - The assertions ``bank_access_spacing``, ``capture_load_after_read``
       and ``bank_read_captured`` in every bench run, and ``make
       queue-assertion-bad``, where they fire on a queue without the
       interleave. ``make queue-lockstep`` against release 4.0's queue,
       with ``queue-lockstep-bad``. The held bench at 7.5 ns in the
       sign-off.
   * - R18
     - A 1.3 ns lead for the lower banks, about 2.0 and 2.7 mm of routing
       from the clk pad, comes through one branch buffer with a slew of
       0.8 ns or more, over the banks' 0.595 ns clock pin limit, and the
       read would still miss by about 0.1 to 0.25 ns.
     - high
     - No flow route: with two-cycle reads the banks' branches stand at
       the registers' median (window of 0.08 ns either side).
     - The clock tree report's memory branch lines (insertion and slew at
       each corner) and the sign-off's slew check.
   * - R19
     - Raising the registers' insertion to make a lead adds about 1.1 times
       the rise to every input's test-mode hold path, so the spi_mosi
       bound (+0.482 ns, release 4.0's worst) falls to about 0 to
       +0.15 ns.
     - medium
     - The registers' insertion is not raised; the plan names the bounded
       inputs among the costs of any change to the tree.
     - The SPI path report and the path classes on the sign-off database,
       with the fill timing check.
   * - R20
     - The flow route's +0.2 ns read margin counts the clock-to-output at
       the smallest clock slew; over 0.19 to 0.35 ns of slew and the lead
       window it is about 0 to +0.15 ns.
     - medium
     - Moot with the two-cycle read; the plan states the clock-to-output
       over its slew range (7.27 to 7.58 ns).
     - The SRAM read class of the path classes at 7.5 ns, with and without
       fill.
   * - R21
     - Reads on consecutive edges take 97 to 101% of the period at 7.5 ns,
       and the kit's views give no cycle time, so no check would fail.
     - medium
     - The interleave halves each bank's access rate, to at most one
       access every 15 ns.
     - The assertions of R17, and each bank's accesses per cycle in the
       power run.
   * - L5
     - The interface specification still says that the large-field part
       runs at 8.5 ns only, and its stream rates are given at 8.5 ns. A
       release 4.0 part reads the same ID (0x5054) and misses 7.5 ns by
       0.377 ns (lf-speed-1), so software can't refuse it.
     - medium
     - The specification gives both grades for both parts and the stream
       rate at 7.5 ns, and says that release 4.0's large-field parts carry
       the 117.6 MHz grade on the package and must stay at 8.5 ns. The ID
       stays, since the bench and the function are held.
     - The interface specification, Ports and Throughput.
   * - L6
     - The grid is judged with every memory at its highest rate, but the
       banks enter at the workload's average. A refill after each release
       writes the half's two banks at 0.5 accesses a cycle for about
       2,048 cycles: 7.39 mW a bank at 7.5 ns, against 3.38 mW.
     - low
     - The grid basis takes every 1024x64 bank at 0.5 accesses a cycle at
       the write energy. The 8.5 ns power check keeps entries of its own.
     - ``make grid-basis LEVEL=pipsissewa_lf`` in the sign-off.
   * - L7
     - At 7.5 ns release 4.0 loses more than release 2.0 did in the same
       timing (cycle A -0.220 against +0.075 ns, the host FIFO's
       ``B_MEN`` -0.152 against +0.652 ns), and the FIFO keeps the lead
       that its failing input pays for.
     - low
     - Both parts' figures in lf-speed-1 and speed-1 come from logic
       synthesized and repaired at 8.5 ns; the section judges them on the
       first layout synthesized and repaired at 7.5 ns, with the lead as
       the tree gives it, before any measure.
     - The path classes on the release's sign-off database.
   * - L8
     - A bank read followed by a clear on the next edges cancels the
       capture, which a rule of "exactly two edges after each read" would
       fail, and a one-cycle clear is missed by a disable term that sees
       only the current value of clear.
     - low
     - The assertions count a read as cancelled when clear is sampled on
       either of the two edges after it.
     - ``make queue-lockstep``: random traffic with clears in mid-read, in
       both simulators, with the assertions in force.

The reviewer's recomputed figures that held: the two-cycle budget
(7.58 ns times 1.05 plus 0.35 ns against 15 ns) and its hold at the launch
edge (about +2.4 ns at the fast corner), the 8.5 ns grade on the same
masks, the power of about 63.3 mW at 7.5 ns, and the lost cycles of mixed
field sizes, which do not change.

Findings on the clock tree of release 6.0
-----------------------------------------

The plan's approach to release 6.0's clk trees was reviewed before any
setting changed (C1 to C3). Its section Clock trees was then extended with
the cause that run clock-tree-2 found and with the fix, and reviewed
against the requirements and the interface specification by a reviewer who
had not written it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Balancing by padding every sink up to the latest register (2.222 ns)
       raises the ungated SPI first stages from the early end by at least
       0.219 ns for 0.20 ns of skew. At R19's ratio spi_mosi then loses
       about 0.25 ns, which leaves its bound at about 0 ns with fill on the
       standard part and about +0.07 ns on the large-field part.
     - high
     - The skew is closed by pulling late branches in: buffers above the
       latest registers are sized up or moved onto earlier tree nets, and a
       step that makes the earliest register earlier or the latest later is
       refused. The tree is built on the flow's own estimate, since built
       on the extraction rules it delayed the early registers. No clk
       register may come later than the release's latest, and the
       synchronisers' first stages may rise by 0.10 ns at most.
     - ``make clock-tree-report``, which holds the latest register, the
       first stages and the memory leads against the release at the slow
       corner and lists them at each corner, with ``make
       clock-tree-report-bad``. The SPI path report and the fill timing
       check at both grades in the sign-off. Each trial of run
       clock-tree-2.
   * - C2
     - The tree stage cannot judge a 0.20 ns target set on sign-off
       parasitics: the released standard tree was estimated at 0.22 to
       0.38 ns and signed off at 0.42 ns, the large-field memory branches
       set inside their tree-stage windows signed off at 0.993 and
       -0.169 ns, and the tree stage estimates clock wires with Metal4 and
       Metal5 RC while clocks route on Metal2 to Metal5.
     - medium
     - The gap was measured on the released trees first (run
       clock-tree-2). From the built tree on, the layout tool's estimates
       take the extraction rules, which read the released trees within
       0.03 ns of the sign-off's skew and 0.04 ns of its leads; the flow's
       own clock wire estimate takes each layer by its share of the routed
       clock wire. Each memory branch aims at its released lead, and the
       branch buffers are sized to it on the extracted wires.
     - Run clock-tree-2, with the tree stage, global route, extraction and
       sign-off of the released trees and of each trial. The clock tree
       report's memory lead targets on the sign-off database.
   * - C3
     - The first draft's grid basis took all four standard banks at one
       access a cycle, four accesses a cycle that the queue cannot make
       (one write and one read a cycle, each half in its own two banks),
       about 40 mW for the queue against about 20 mW it can draw; scaled
       from 39.8% the current density would land at 63 to 71% against the
       70% limit.
     - low
     - One bank of each half at one access a cycle with its partner idle,
       over all four pairings, every other memory at its highest rate.
       The sign-off's IR check runs once for each pairing, on a copy of
       the database in which each bank has a master of its own.
     - ``make grid-basis`` and ``make grid-basis-bad`` in the sign-off (run
       grid-basis-1 on release 3.0's database: 1.09% at 1.25 times peak
       and 52.5% current density in the worst pairing, where the old basis
       gave 0.92% and 39.8%).
   * - C4
     - Neither part reaches 0.20 ns in the trials (0.299 and 0.272 ns in
       t17), and the reviewer counts 107 registers on the standard part
       and 193 on the large-field part, on 22 and 44 leaf nets, that lie
       more than 0.20 ns before the latest. None is an SPI first stage,
       and each would need at most 0.099 ns of delay, within the limits
       on the latest register and the first stages.
     - high
     - Not taken: the plan's rule for release 6.0 and C1's fix close the
       skew by pulling late branches in and never pad the early sinks, and
       those registers are early sinks. The miss stands in the pending list
       (``clock_register_skew``) with its best figures and this cause, and
       the README says so.
     - ``make clock-tree-report`` with the pending row; its bad case
       ``unlisted_skew`` fails on a skew miss that the list does not name.
   * - C5
     - A move across clock gates breaks function: in trial t13 a buffer
       under pipeline_gate was moved onto the ungated trunk, taking 726
       registers out of that gate, and the placed equivalence reads the
       netlist from before the tree.
     - high
     - Moves stay on nets under exactly the same clock gates, which the
       plan states. In t16 and t17 no register's chain of clock gates
       changed (0 of 3,645 and 0 of 3,863).
     - The sign-off's ``equiv`` check proves the final netlist equal to
       the synthesised one with each register's clock, and its ``rtl``
       check proves it against the RTL, in every release run.
   * - C6
     - The sizing of the memory branches on the extracted wires ignored
       the slew: it chose sg13g2_buf_2 with up to 0.43 ns at a standard
       memory pin and 0.52 to 0.58 ns on the large-field coeff_ram_0, and
       moved the large-field FIFO's lead 0.129 ns short of its release.
     - high
     - A branch within 0.04 ns of its lead is left as it is, and a size is
       taken only with at most 0.55 ns of slew at the pin on the extracted
       wires (the pins' limit is 0.595 ns) and no later latest register;
       the tree stage holds its branches to 0.45 ns. The plan gives both.
     - The clock tree report's memory lead targets and slews at each
       corner, and the sign-off's slew check.
   * - C7
     - The upsized clock buffers cost power that is not budgeted: about 30
       more sg13g2_buf_16 a part, +0.37 mW in the tree buffers by a
       vectorless estimate against the +0.5 mW bound, and many kept steps
       gained no skew.
     - medium
     - A step is kept only where it lowers the latest register or the
       count of registers beyond the earliest plus the aim, judged
       against the current latest. Each part's power is held to its
       release plus 0.5 mW at both grades.
     - ``make release-power`` and ``make grade-power`` in the sign-off,
       with their bad cases.
   * - C8
     - With the extraction rules in the repair stages, the repair dropped
       the buffer behind the forwarded dac_clk register, whose output slew
       rose from 0.055 to 0.955 ns, and dac_clk came 0.41 ns later at its
       pin (output hold at slow 2.14 to 1.68 ns).
     - medium
     - The extraction rules serve only the balance and the memory
       branches; every repair runs on the flow's own estimate, as in the
       releases.
     - The sign-off's slew and output port checks, and the dac output
       classes of the path report.
   * - C9
     - Claims of the first draft of the section were not borne out by the
       runs: that only the standard part misses, the count and spread of
       the early registers, the 0.35 ns slew, and the same-gate rule left
       unstated.
     - medium
     - The section was written again from the trials of clock-tree-2.
     - Run clock-tree-2.
   * - C10
     - The tree stage's aim of 0.18 ns rests on the gap measured on the
       unbalanced release trees.
     - low
     - Kept: the aim is not met at the tree stage, so it does not stop the
       balance early; the gap on the released databases of 6.0 is given
       in clock-tree-2.
     - The release runs' clock tree reports.
   * - C11
     - The ECO's clock steps come after the last hold repair, which runs
       only on a negative slack, so the hold margin of 0.1 ns is not
       restored (standard hold at fast 0.17 to 0.12 ns in a trial).
     - low
     - Kept: hold stays met at every corner, and the sign-off holds it.
     - The sign-off's hold with and without fill at both grades.
   * - C12
     - The plan said that the port budgets count from the mean clock
       arrival at the port registers; the constraints count them from each
       clock's edge at its pin, with the tree's propagated latency.
     - low
     - The plan's sentence was corrected.
     - The constraints, Port budgets.

Findings on the reset repairs of release 7.0
--------------------------------------------

The plan's sections Host FIFO flush and Coefficient commit at reset were
reviewed against the requirements and the interface specification by a
reviewer who had not written them, with a cycle model of both clocks,
synchronisers that resolve either way and random power-up states. No
deadlock, livelock or off-edge rise of host_ready was found in a case that
starts after a proper reset.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset from power-up with host_clk stopped: a host side in
       state 11 or 01 with a random write pointer, beat count and
       ``open_sync`` could open the FIFO on old words or a repeated beat,
       where the plan left open when the pointers clear and which stages
       are held.
     - high
     - The plan now states the rules that the RTL keeps: the host side
       clears its write pointer only at its own reset and as it answers an
       odd flush phase, and holds its read pointer synchroniser, capture
       and packing registers, ``open_sync`` and ``ready_register`` until it
       has answered the even phase after it; the core side holds both
       stages of its write pointer synchroniser and its copy while the port
       is closed, and acts only on an answer that names its own phase.
     - The startup run (random start state, host_clk stopped through the
       reset); the handshake proof from any start state.
   * - H2
     - host_ready's fall within 5 clk cycles of rst_n is false (the pad
       alone takes about 5 ns), and the false path left it unchecked.
     - medium
     - The figure is 8 clk cycles, derived in the plan. A set_max_delay is
       not allowed above the clk period in the sign-off's constraints, which
       leaves no room for the pad, so an own check holds the path to one
       clk period, and the layout's constraints bound it to that for
       placement and repair.
     - scripts/check_port_gate.tcl in make own-checks, and its bad case.
   * - H3
     - The rise time of host_ready after rst_n was left as a placeholder.
     - medium
     - Derived in the plan and measured by the bench; the interface
       specification gives the bound.
     - The resets run (24 releases across a host_clk period).
   * - H4
     - The Gray read pointer is kept through the core reset and the write
       pointer through the host reset, against the coding rule's reset
       value and the specification's "every register takes its reset
       value".
     - medium
     - Repaired in the RTL: ``write_pointer`` and ``write_gray`` take 0 at
       every host_clk edge that samples the host side's reset, and
       ``read_gray`` at every clk edge that samples the core reset. The
       core side issues no read and reports the FIFO empty while it sees
       ``host_wants``, and the host side gives no room while it sees the
       port closed, so neither side acts on a pointer that a reset of the
       other side alone has cleared (the plan, Host FIFO flush).
     - The handshake proof; the four-state reset test ``make
       reset-state``, with each side reset alone and the other clock
       stopped, and its bad case on release 7.0's receiver.
   * - H5
     - The plan's "reads 00 or 11 for one cycle at most" rests on a skew
       between the two answer bits that the constraints do not bound.
     - low
     - The core side now takes an answer only once it has held for two clk
       cycles, and only when it names the core side's own phase.
     - The handshake proof, whose synchronisers resolve either way.
   * - H6
     - Stale wording: host_ready "comes from a host_clk register", and it
       "falls within 3 host_clk edges of the end of the frame" after a
       datapath_reset.
     - low
     - The interface specification and the integration notes were
       corrected: host_ready falls within 8 clk cycles of rising edge 23,
       whether or not host_clk runs.
     - The bench's datapath_reset checks.
   * - H7
     - The plan did not say whether a datapath_reset cancels a pending
       commit.
     - low
     - Stated: only the register reset cancels one; a datapath_reset
       writes it at once.
     - No bench run commits during a datapath_reset; the gap is listed
       in tb/README.rst.
   * - H8
     - Found by the handshake proof on the first repair, from a proper
       reset with no metastability: a host side reset alone while the core
       side waits in Release. The core side asked again on reading 10,
       took the host side's answer to the earlier request (11) for the new
       one and a passing 00 for its end, opened while the host side was
       still flushing, and flushed again after host_ready had risen, with a
       write_gray jump sampled by the open core side.
     - high
     - A second repair stopped the core side asking again from Release
       (H9 shows that it did not suffice).
     - The handshake proof, which fails on release 6.0's receiver and on
       both earlier repairs.
   * - H9
     - Found by the handshake proof on the second repair, from a proper
       reset and one clear: a clear that cut the release to one cycle, a
       stale 11 that the core side read as an answer twice (first after
       opening, to ask again, then one edge later as the answer), and a
       clk stop while the port was open. The host side then cleared its
       write pointer while the port was open, after host_ready had been 1,
       and two words were lost. Asking again from Open has the same hazard
       as asking again from Release: nothing ties an answer to the request
       it answers.
     - high
     - The handshake was redesigned: the core side counts a two-bit Gray
       flush phase, the host side answers by copying it, the core side acts
       only on an answer that names its own phase and has held for two
       cycles, and a host side reset asks for a flush through
       ``host_wants`` (the plan, Host FIFO flush).
     - The handshake proof; the resets and clock_stops runs.
   * - H10
     - Found by the sign-off's gate-level check of the third design's
       record run, on the synthesized netlist from a random start state:
       a host side that missed the core reset (host_clk stopped) held the
       odd phase that the core side then asked for as its power-up answer,
       so it never answered it and never cleared its write pointer; the
       port opened on the power-up pointer, host_ready stayed 0 and a
       garbage primitive was dropped.
     - high
     - The host side clears its write pointer at every edge while its
       answer is odd.
     - The gate-level check of the clock_stops run; the handshake proof.
   * - H11
     - Found by the handshake proof on release 7.0's receiver: with clk
       slow through a host side reset and both stages of the core side's
       want synchroniser resolving late, the core side misses host_wants,
       takes the reset's answer of 00 for its even phase 00 and opens,
       while the host side answers a stale odd phase and clears its write
       pointer with the port open.
     - low
     - Not fixed in release 7.0: the pointer is 0 and the host side is
       held then, so no word is lost (the proof's data and open_empty
       properties hold). Keeping the host side's answer through its own
       reset would remove it.
     - The proof's clears property, run as a listed miss (run
       host-flush-proof-1).
   * - H12
     - Found by the own steps of the record runs of the present receiver's
       first form: the core side's flush phase had no reset value of its
       own, since a clear stepped it from its previous value, so from an
       unknown state the four-state reset check read host_ready and
       dac_valid unknown, and the four-state test of STATUS bit dropped
       never saw host_ready rise after a datapath_reset.
     - high
     - The core reset sets the phase to 01, the first odd phase; a
       datapath_reset still steps it.
     - make xcheck and make dropped-timing, in make signoff and CI.
   * - H13
     - Found by the handshake proof on the receiver with the phase's reset
       value: with host_clk stopped through a core reset in the middle of a
       handshake, the host side answers 01 from a phase still in its
       synchroniser from before the reset; the core side takes it for the
       reset's own phase 01, clears read_gray and steps on, while the host
       side answers a stale 11 and stops holding its read pointer
       synchroniser.
     - low
     - Not fixed in release 7.0: the port is still closed then and the
       pointer settles before port_open reaches the host side, so no beat
       is taken on it (the proof's ready, data and open_empty properties
       hold). Stepping the phase at a core reset instead of setting it
       avoids the stale match but leaves the phase unknown in the
       four-state checks (H12).
     - The proof's gray_clear property, run as a listed miss (run
       host-flush-proof-1).
