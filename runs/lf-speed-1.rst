lf-speed-1: release 4.0's large-field database timed at 7.5 ns
==============================================================

The sign-off database of release 4.0's large-field part (the layout that
signoff-lf-1 and signoff-lf-2 read) was timed in mode func with clk at
7.5 ns and dac_clk at 15 ns, every bound at 7.5 ns, with that run's
slow-corner parasitics, 5% OCV and 0.25 ns of setup uncertainty.
``scripts/path_classes.tcl`` wrote the worst path to each endpoint under a
slack (``LEVEL=pipsissewa_lf``, ``CHECK_DESIGN`` the part's signoff.odb,
``SPEF`` the sign-off's slow_1p08V_125C.spef, in the open timer at 4
threads), and ``scripts/path_classes.py --period 7.5`` sorted them. With the
failing endpoints alone::

    path_classes: .../signoff.odb with constraints/func.sdc, worst slack -0.377 ns, TNS -51.547 ns
    path_classes: 262 endpoints under +0.000 ns at clk 7.5 ns, slow corner
    clock-gate enables                                                   2   -0.111    -0.119
    SRAM read paths                                                    192   -0.377   -45.651
    SRAM address, data and enable inputs                                 1   -0.152    -0.152
    ordering loop: position broadcast and distance units                37   -0.220    -3.722
    ordering loop: minimum tree, winner select and slot update          30   -0.208    -1.904

Every failing SRAM read ends at a shot-queue capture register, 48 from each
bank: ``shot_ram_2`` -0.377 ns, ``shot_ram_0`` -0.284, ``shot_ram_1``
-0.264 and ``shot_ram_3`` -0.175. The FIFO's and the coefficient
memories' reads pass. The failing input is the host FIFO's ``B_MEN``
from ``core.receiver.read_pointer[3]``.

With every endpoint under +1.5 ns (1,866 endpoints), the classes that
pass::

    port paths                                                          23   +0.018
    clock-domain crossings                                               1   +1.020
    ordering engine, other                                               2   +0.778
    corrector multipliers and sums                                     137   +0.014
    other units                                                         74   +0.070

The worst bank read::

    from core.queue.banks.shot_ram_2.memory/A_DOUT[55]
    to   core.queue.capture_word[2][55]$_DFF_P_/D
    slack -0.377 ns, 2 stages, logic depth 2
    data path 7.855 ns: cells 7.854 ns (100%), wires 0.001 ns (0%)

The port class's worst path is rst_n into the core reset synchroniser
(+0.018 ns against its 7.5 ns bound, 29 stages, most of them the test
modes' hold buffers). "Ordering engine, other" is the capture registers'
words and segment into the window's slots, across the wider core.

Every class but the bank reads was synthesized and repaired at 8.5 ns, and
the same logic closes at 7.5 ns on the standard part with synthesis and
repair at 7.5 ns. The bank reads miss by 0.18 to 0.38 ns with their
branches already 0.7 ns ahead of the registers, since the bank's clock to
output takes 7.86 ns of the 7.5 ns period with its derate. This run
decided the plan's section Speed grade of the large-field part: two-cycle
bank reads on interleaved banks, and synthesis and repair at 7.5 ns.

Not run: hold, the fast corner and the other modes, which this question
does not need.
