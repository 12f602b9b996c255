place-w12: first placement at 12 window entries
================================================

The first full synthesis, at ``WINDOW_ENTRIES = 12``, gave 25,753 cells:
24,253 logic cells once 1,400 buffers, 2 ties, 90 pads and 8 SRAMs are set
aside, against the planned 31,000. The ordering engine held 9,278 of them
and the corrector 7,143.

The first placement on this netlist read -2.79 ns at the slow corner. The
path was a single unbuffered net of 0.35 pF, because placement had buffered
nothing. Adding ``repair_design`` after global placement, before
legalisation, brought it to 0.00 ns with 414 repair buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without repair
     - With repair
   * - WNS at slow (ns)
     - -2.79
     - 0.00
   * - TNS at slow (ns)
     - not kept
     - 0.00
   * - Standard-cell area (um2)
     - not kept
     - 456,400
   * - Placed utilization of the L
     - not kept
     - 51.0%

The worst paths after repair were the ordering engine's distance unit
(``slot_word`` to ``slot_distance``, +0.01 to +0.39 ns), the shot queue's
SRAM reads into ``capture_word`` (+0.20 to +0.37 ns) and the host FIFO read
into ``read_word`` (+0.26 to +0.39 ns).

The window was then set to 16 entries (see place-w16) to come
nearer the planned size.
