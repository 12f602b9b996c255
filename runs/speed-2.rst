speed-2: the measures of release 3.0 judged at placement and clock tree
=======================================================================

Each measure of the plan's section Speed grade of release 3.0 was judged on
a layout of its own, from synthesis at 7.5 ns to the ECO stage, with the
flow's timing (slow corner, 5% OCV, 0.25 ns of setup uncertainty,
propagated clocks after the tree). Runs b to e used scratch checkouts of
commit 176f177 with flow/settings.tcl (and, in c, the synthesis script)
changed as the table says, on 6 threads; run a is that commit as it stood,
on 8 threads. Each run took under two minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Tree, repaired
     - Global route
     - Detailed route
     - ECO
     - Cell area (um2)
   * - a
     - none (synthesis and repair at 7.5 ns)
     - -0.39
     - -0.14
     - -0.06
     - -0.04
     - -0.006
     - 596,948
   * - b
     - memory lead 0.6 (window 0.5 to 0.7), setup margin 0.1 (ECO 0.05)
     - -0.39
     - -0.09
     - +0.03
     - +0.05
     - +0.046
     - 597,304
   * - c
     - b with synthesis at high effort for speed
     - -0.39
     - -0.09
     - +0.03
     - +0.05
     - +0.046
     - 597,304
   * - d
     - memory lead 0.7 (window 0.62 to 0.78), setup margin 0.1 (ECO 0.05)
     - -0.39
     - +0.04
     - +0.26
     - +0.30
     - +0.303
     - 601,316
   * - e
     - d with setup margin 0.2 (ECO 0.1)
     - -0.39
     - +0.07
     - +0.27
     - +0.34
     - +0.343
     - 600,612

Hold stayed at +0.165 to +0.168 ns after the ECO stage in every run, and no
run left a router violation. The area is the standard cells' at the decap
step.

Run a's worst endpoints after the ECO stage were SRAM reads of
``shot_ram_0`` (-0.01 ns), cycle B of the ordering loop (0.00 ns) and the
FIFO's read (+0.03 ns). Run a's memory clock pins stood 0.35 to 0.55 ns
ahead of the median register. In run b, ``shot_ram_2`` at 0.517 ns ahead
bounded the design at +0.05 ns, with cycle B next at +0.15 ns. The window of
run d put every memory but ``shot_ram_3`` (0.559 ns, the nearest branch
outside the window) between 0.634 and 0.749 ns ahead, and the reads
then passed by 0.35 ns; run d's worst paths were the shot queue's count
into the decomposer (+0.30 ns) and cycle A of the ordering loop (+0.34 ns).

Synthesis at high effort for speed (run c) gave the same netlist: synthesis
rated the faster build 0.3% slower at 7.5 ns and kept its balanced one.

Run e became the flow of release 3.0. Its sign-off is recorded in the runs
that follow.
