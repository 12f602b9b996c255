Runs
====

Each row is one run of the flow from the committed files at the commit
named. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates and
0.25 ns of uncertainty, in mode ``func`` unless a note says otherwise. Hold,
global-route overflow and DRC are not measured before the clock tree and
routing, so they read "not run".

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-w12-norepair
     - placement
     - -2.79
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - place-w12
   * - place-w12
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 456,400
     - place-w12
   * - place-w16-a
     - placement
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 522,021
     - place-w16
   * - place-w16-b
     - placement
     - -0.07
     - -0.10
     - not run
     - not run
     - not run
     - 523,794
     - place-w16
   * - place-w16-c
     - placement
     - -0.12
     - -0.99
     - not run
     - not run
     - not run
     - 527,647
     - place-w16
   * - route-c
     - GDS
     - +0.637 (sign-off)
     - 0.00
     - +0.054
     - not kept
     - not run
     - not kept
     - route-first
   * - route-d
     - GDS
     - +0.741 (sign-off)
     - 0.00
     - +0.033
     - not kept
     - 0 router, deck not run
     - not kept
     - route-first
   * - route-e
     - GDS
     - +0.803 (sign-off)
     - 0.00
     - +0.055
     - none
     - 0 router, deck not run
     - 567,985
     - route-first
   * - signoff-1
     - whole sign-off
     - +0.803 (sign-off)
     - 0.00
     - +0.055
     - none
     - 0 router, 31,424 deck markers (GDS without pads)
     - 567,985
     - signoff-1
   * - signoff-2
     - whole sign-off
     - +0.718 (sign-off)
     - 0.00
     - -1.289 (test modes)
     - none
     - 0 router, 1 deck rule (GFil.g)
     - 567,780
     - signoff-2
   * - signoff-3
     - whole sign-off, stopped before DRC
     - -0.678 (SPI bound, func)
     - -0.678
     - -0.045 (test modes)
     - none
     - not run
     - not kept
     - signoff-3
   * - signoff-4
     - whole sign-off
     - +0.752 (sign-off)
     - 0.00
     - -0.539 (test modes), +0.146 (func)
     - none
     - 0 router, 0 deck markers
     - 606,053
     - signoff-4
   * - modes-1
     - ECO stage, timing checks only
     - +0.728 (sign-off)
     - 0.00
     - +0.175 (every mode)
     - none (354 gcell edges over the adjusted capacity, within the real one)
     - 0 router, deck not run
     - 610,678
     - modes-1
   * - signoff-5
     - whole sign-off
     - +0.671 (sign-off)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router, 0 deck markers
     - 608,648
     - signoff-5
   * - signoff-6
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.671 (sign-off)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router, 0 deck markers
     - 608,648
     - signoff-6
   * - release-1
     - release sign-off on signoff-6's database, SIGNOFF PASS
     - +0.671 (sign-off)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router, 0 deck markers
     - 608,648
     - release-1
   * - base-1
     - release 1.0 rebuilt from commit a241ff7, final DEF equal to the release's
     - +0.671 (release-1)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router
     - 608,648
     - base-1
   * - antenna-1
     - the kit's antenna deck, strict, on release 1.0's GDS: 0 markers
     - not run
     - not run
     - not run
     - not run
     - 0 antenna markers
     - 608,648
     - antenna-1
   * - signoff-7
     - first sign-off of release 1.1, failed electrical (a fanout of 9) and record
     - +0.671 (sign-off)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router, 0 deck markers
     - 608,648
     - signoff-7
   * - patch-1
     - metal-only change of 1.1 on 1.0's routed database, 10 spares rewired, 27 nets routed
     - +0.609 (flow)
     - 0.00
     - +0.175 (every mode)
     - none
     - 0 router
     - 608,648
     - patch-1
   * - signoff-8
     - release 1.1 from a clean checkout, SIGNOFF PASS, every step of make signoff passed
     - +0.671 (sign-off)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router, 0 deck markers, 0 antenna markers
     - 608,648
     - signoff-8
   * - release-2
     - release sign-off of 1.1 on signoff-8's database, lock applied, SIGNOFF PASS
     - +0.671 (sign-off)
     - 0.00
     - +0.176 (every mode)
     - none
     - 0 router, 0 deck markers
     - 608,648
     - release-2
   * - rebuild-1.1
     - release 1.1 rebuilt from commit e6617e2 up to the patch stage, final DEF equal to the release's
     - +0.609 (flow)
     - 0.00
     - +0.175 (every mode)
     - not reported
     - 0 router
     - 608,648 (signoff-8)
     - rebuild-1.1
   * - est-A
     - ECO stage, power only: held coefficient set, no inferred gates
     - +0.934 (flow)
     - 0.00
     - +0.157 (flow)
     - not reported
     - 0 router
     - not kept
     - power-1
   * - est-B
     - ECO stage, power only: held set and inferred clock gates
     - +0.652 (flow)
     - 0.00
     - +0.081 (flow)
     - not reported
     - 0 router
     - not kept
     - power-1
   * - signoff-9
     - first sign-off of release 2.0; power and ir not run (configuration), decap, pads and utilization missed
     - +0.884
     - 0.00
     - +0.100
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 601,980
     - signoff-9
   * - signoff-10
     - sign-off PASS at commit 22a09c4; the pin list's notch lines missed
     - +0.913
     - 0.00
     - +0.138
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 607,700
     - signoff-10
   * - signoff-11
     - sign-off PASS at commit 477870b in release 1.1's outline; the pin list's fill count in the notch missed
     - +0.617
     - 0.00
     - +0.133
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 599,090
     - signoff-11
   * - signoff-12
     - release 2.0 signed off at commit 6fb8523; every step of make signoff passed
     - +0.617
     - 0.00
     - +0.133
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 599,091
     - signoff-12
   * - release-3
     - release sign-off of signoff-12's database, lock applied to limits and bench
     - +0.617
     - 0.00
     - +0.133
     - none
     - 0 DRC
     - 599,091
     - release-3
   * - rebuild-2.0
     - release 2.0 rebuilt from commit 6fb8523 up to the ECO stage, final DEF equal to the release's
     - +0.65 (flow)
     - 0.00
     - +0.12 (every mode)
     - not reported
     - 0 router
     - 599,091 (signoff-12)
     - rebuild-2.0
   * - speed-1
     - release 2.0's sign-off database timed at 7.5 ns (slow corner)
     - -0.155
     - -2.04
     - not run
     - not run
     - not run
     - 599,091 (signoff-12)
     - speed-1
   * - speed-2a
     - ECO stage (flow's timing), synthesis and repair at 7.5 ns
     - -0.006
     - 0.00 (ECO), -0.08 (detailed route)
     - +0.168
     - not reported
     - 0 router
     - 596,948
     - speed-2
   * - speed-2b
     - ECO stage (flow's timing), memory lead 0.6, setup margin 0.1
     - +0.046
     - 0.00
     - +0.165
     - not reported
     - 0 router
     - 597,304
     - speed-2
   * - speed-2c
     - ECO stage (flow's timing), b with synthesis at high effort for speed
     - +0.046
     - 0.00
     - +0.165
     - not reported
     - 0 router
     - 597,304
     - speed-2
   * - speed-2d
     - ECO stage (flow's timing), memory lead 0.7, setup margin 0.1
     - +0.303
     - 0.00
     - +0.165
     - not reported
     - 0 router
     - 601,316
     - speed-2
   * - speed-2e
     - ECO stage (flow's timing), memory lead 0.7, setup margin 0.2
     - +0.343
     - 0.00
     - +0.167
     - not reported
     - 0 router
     - 600,612
     - speed-2
   * - signoff-13
     - first sign-off of release 3.0's layout (speed-2e); every check passed but the record, which held 2.0's figures
     - +0.311
     - 0.00
     - +0.175
     - none
     - 0 router, 0 DRC
     - 600,617
     - signoff-13
   * - clock-tree-1
     - clock tree stage at seven core widths within 3.84 um; 455 to 515 clk tree buffers
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - clock-tree-1
   * - signoff-14
     - make signoff at commit 34cbfc4; SIGNOFF PASS, every step passed but test-mode-proof, whose log folder was missing
     - +0.311
     - 0.00
     - +0.175
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 600,617
     - signoff-14
   * - signoff-15
     - release 3.0 signed off at commit f5dc81c; every step of make signoff passed
     - +0.311
     - 0.00
     - +0.175
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 600,617
     - signoff-15
   * - release-4
     - release sign-off of signoff-15's database, lock applied to limits and bench
     - +0.311
     - 0.00
     - +0.175
     - none
     - 0 DRC
     - 600,617
     - release-4
   * - rebuild-3.0
     - release 3.0 rebuilt from commit f5dc81c up to the ECO stage, final DEF equal to the release's
     - +0.34 (flow)
     - 0.00
     - +0.17 (every mode)
     - not reported
     - 0 router
     - 600,617 (signoff-15)
     - rebuild-3.0
   * - lf-1
     - first layout and sign-off of the large-field part (commit d5242fb); every check passed but the standard part's bench runs, the record and DRC's AFil.g (Activ 34.6%)
     - +0.482
     - 0.00
     - +0.179
     - none
     - 0 router, 1 DRC
     - 589,502
     - lf-1
   * - signoff-lf-1
     - release 4.0: the large-field part signed off at 8.5 ns at commit e1334d7; every step of make signoff-lf passed
     - +0.482
     - 0.00
     - +0.179
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 589,502
     - signoff-lf-1
   * - std-4.0
     - the standard part's make signoff with the release bars in a clean checkout of commit 6c41501; SIGNOFF PASS, every step passed but grade-timing, whose script failed on the period's variable and passed once mended; final DEF equal to release 3.0's but for the banks' names
     - +0.311
     - 0.00
     - +0.175
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 600,617
     - std-4.0
   * - signoff-lf-2
     - release 4.0: make signoff-lf with the release bars in a clean checkout of commit af5f1ed; SIGNOFF PASS and every step passed
     - +0.482
     - 0.00
     - +0.179
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 589,502
     - signoff-lf-2
   * - lf-speed-1
     - release 4.0's large-field sign-off database timed at 7.5 ns (slow
       corner)
     - -0.377
     - -51.55
     - not run
     - not run
     - not run
     - 589,502 (signoff-lf-2)
     - lf-speed-1
   * - rebuild-4.0
     - release 4.0 rebuilt from commit af5f1ed up to the ECO stage, final DEF equal to the release's
     - +0.441 (flow)
     - 0.00 (flow)
     - +0.179 (flow)
     - not reported
     - not run
     - 589,502 (signoff-lf-2)
     - rebuild-4.0
   * - signoff-lf-3
     - large-field part at 7.5 ns, first layout with two-cycle bank reads: SIGNOFF PASS; check-macro-power failed by 0.01 mW, CI's placed timing failed on dropped multicycle paths
     - +0.274
     - 0.00
     - +0.080
     - none
     - 0 DRC
     - 634,158
     - signoff-lf-3
   * - signoff-lf-4
     - large-field part at 7.5 ns, placement reading its constraints after the scan swap: SIGNOFF PASS with --record; the pin list failed on the multicycle lines
     - +0.405
     - 0.00
     - +0.099
     - none
     - 0 DRC
     - 633,290
     - signoff-lf-4
   * - signoff-lf-5
     - release 5.0 attempts at commits b69b3ff (SIGNOFF PASS with the release bars, stopped during its steps once the pin list's failure was known) and e83a782 (stopped during its sign-off once the hand-off's failure was known)
     - +0.405
     - 0.00
     - +0.099
     - none
     - 0 DRC
     - 633,290
     - signoff-lf-6
   * - signoff-lf-6
     - release 5.0 of the large-field part: scripts/release_run.sh signoff-lf in a clean clone of commit acb68b3; SIGNOFF PASS with the release bars, every step passed, make exited 0
     - +0.405
     - 0.00
     - +0.099
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 633,290
     - signoff-lf-6
   * - std-5.0
     - the standard part at release 5.0's commit: scripts/release_run.sh signoff in a clean clone of acb68b3; SIGNOFF PASS with the release bars, every step passed, make exited 0; final DEF equal to std-4.0's
     - +0.311
     - 0.00
     - +0.175
     - none
     - 0 DRC, 0 deck markers
     - 600,617
     - std-5.0
   * - rebuild-5.0
     - release 5.0's large-field part rebuilt from commit acb68b3 up to the ECO stage, final DEF equal to the release's; its RTL proved equal to acb68b3's
     - +0.428 (flow)
     - 0.00 (flow)
     - +0.118 (flow)
     - not reported
     - not run
     - 633,290 (signoff-lf-6)
     - rebuild-5.0
   * - ci61
     - landing checks only (.ci/run in a clean clone of commit 2a5765f with each part's checks in lanes): 46 passed, 0 failed in 768 s against ci50's 1,890 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ci-time-1
   * - review-5.0
     - review of release 5.0's sign-off databases: the SPI bounds under the metal fill, a fill keep-out and two other changes tried on copies, and the large-field part's worst hold paths and hold cells
     - +0.405 (large-field), +0.174 with the fill; +0.376 with the keep-out (copy)
     - not run
     - +0.099 (large-field, fast)
     - not run
     - 0 router on the routed copies, deck not run
     - 633,290 (signoff-lf-6), 600,617 (std-5.0)
     - review-5.0-findings
   * - grid-basis-1
     - release 3.0's grid (std-5.0's sign-off database) at 1.25 times the peak with one bank of each queue half at one access a cycle, four pairs: worst drop 0.67% (VDD) and 1.09% (VSS), current density 52.5%, every pair passed; the old basis gave 0.58%, 0.92% and 39.8%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 600,617 (std-5.0)
     - grid-basis-1
   * - clock-tree-2
     - breakdown of the released clk trees at every stage, and trials t1 to t20 of release 6.0's balance laid out from the released scan stage to the ECO; best register skew on the flow's own extraction 0.357 (standard) and 0.282 ns (large-field) in t20, the flow of the release
     - per trial in the record
     - not kept
     - per trial in the record
     - not kept
     - not run
     - not kept
     - clock-tree-2
   * - signoff-16
     - the standard part's layout of release 6.0 at commit 8542830, signed off with --record; SIGNOFF PASS, the rows of runs/signoff.csv
     - +0.234
     - 0.00
     - +0.167
     - none
     - 0 router, 0 DRC
     - 600,690
     - signoff-16
   * - signoff-lf-7
     - the large-field part's layout of release 6.0 at commit 8e776bf (the same as at a3c61b4), signed off with --record; SIGNOFF PASS, the rows of runs/signoff.csv
     - +0.426
     - 0.00
     - +0.114
     - none
     - 0 router, 0 DRC
     - 634,142
     - signoff-lf-7
   * - signoff-17
     - release 6.0 of the standard part: make signoff with --release in a clean clone of a3c61b4, SIGNOFF PASS, every own step passed, make exit 0 after 6,431 s; clk register skew 0.359 ns (pending)
     - +0.234
     - 0.00
     - +0.167
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 600,690
     - signoff-17
   * - signoff-lf-8
     - release 6.0 of the large-field part: make signoff-lf with --release in a clean clone of a3c61b4, SIGNOFF PASS, every own step passed, make exit 0 after 5,991 s; clk register skew 0.317 ns (pending)
     - +0.426
     - 0.00
     - +0.114
     - none
     - 0 router, 0 DRC, 0 deck markers
     - 634,142
     - signoff-lf-8
   * - reset-repair-1
     - trial layouts t1 to t4 of the repaired host port on both parts, with the port gate's path cut or bounded; the crossing of the gate listed, the bound refused by the sign-off's limits and replaced by an own check; a proof of the first repair's handshake found a fault, fixed in 0808252
     - +0.229 to +0.424 (sign-off extraction, per trial in the record)
     - not kept
     - +0.115 to +0.178
     - not kept
     - not run
     - not kept
     - reset-repair-1
   * - reset-repair-2
     - the large-field part's first record layout of the repaired RTL missed setup at bank 2's address through hold padding; trial t9 (hold repair with the setup margin) and an ECO step that takes out unneeded hold buffers on paths that miss setup; the ECO step taken
     - -0.478 before; +0.202 with the ECO step, +0.211 in t9 (flow's extraction)
     - not kept
     - +0.166
     - not kept
     - not run
     - not kept
     - reset-repair-2
   * - host-flush-proof-1
     - proofs of the host FIFO's flush handshake on each form of the repair: faults in the first and second repairs; 9 of 9 proofs on the receiver of release 7.0 (2da8667), with the clears property a listed miss
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - host-flush-proof-1
   * - signoff-18
     - release 7.0 of the standard part: make signoff with --record in a clean clone of 7c82b1e, SIGNOFF PASS with 28 checks; release-power failed (63.50 mW against 62.38), own steps from grid-basis on not ended at the record; clk register skew 0.244 ns (pending)
     - +0.223
     - 0.00
     - +0.173
     - none
     - 0 router, 0 DRC
     - 609,237
     - signoff-18
   * - signoff-lf-9
     - release 7.0 of the large-field part: make signoff-lf with --record in a clean clone of 7c82b1e; the sign-off was killed by memory exhaustion and run again on the same layout: SIGNOFF FAIL, 27 checks passed and DRC failed on one Metal2 density window (M2Fil.h); not signed off
     - +0.452
     - 0.00
     - +0.176
     - none
     - 0 router, 1 DRC (density)
     - 654,215
     - signoff-lf-9
   * - signoff-19
     - release 7.0 of the standard part with port_gate: make signoff with --record in a clean clone of 3050d29, SIGNOFF PASS with 29 checks; release-power and grade-power failed (65.09 and 57.59 mW, scan_out on dac_x[0]) and the clock tree report failed on its latest register (2.301 ns); clk register skew 0.351 ns (pending)
     - +0.191
     - 0.00
     - +0.145
     - none
     - 0 router, 0 DRC
     - 603,948
     - signoff-19
   * - signoff-lf-10
     - release 7.0 of the large-field part with port_gate and the third fill lattice: make signoff-lf with --record in a clean clone of a81988c; SIGNOFF FAIL, 28 checks passed and electrical failed on the host FIFO's B_CLK slew at the typical and fast corners (a 2.34 mm memory branch); stopped during grid-basis
     - +0.329
     - 0.00
     - +0.175
     - none
     - 0 router, 0 DRC
     - 660,917
     - signoff-lf-10
   * - signoff-lf-11
     - release 7.0 of the large-field part with the memory branch repeater: make signoff-lf with --record in a clean clone of ded1084 on signoff-lf-10's routed stages, SIGNOFF PASS with 29 checks; release-power passed (66.14 mW); the clock tree report failed on its latest register (2.314 ns) and the port gate check (7.848 ns against 7.5); later steps run by hand side by side in the same clone
     - +0.248
     - 0.00
     - +0.175
     - none
     - 0 router, 0 DRC
     - 657,715
     - signoff-lf-11
   * - clock-tree-3
     - the latest clk register and the late first stages of release 7.0: gate copies, skew limits and first-stage branches tried from 7d22601 on, judged at the tree stage and on the ECO stage's own extraction; the skew limit of 0.29 ns and the first-stage branches kept (commit 0213dc7)
     - not run
     - not run
     - not run
     - none
     - not run
     - not run
     - clock-tree-3
   * - signoff-20
     - release 7.0 of the standard part, new layout with the pointers' reset values, scan_out gated by test_mode, the port gate bounded for the layout and the tree's new skew limit: make signoff with --record in a clean clone of 5f8a27e, SIGNOFF PASS with 29 checks; release-power and grade-power failed (62.67 and 55.45 mW); latest clk register 2.056 ns and every first stage met; clk register skew 0.255 ns (pending); later steps run by hand side by side in the same clone
     - +0.288
     - 0.00
     - +0.141
     - none
     - 0 router, 0 DRC
     - 617,224
     - signoff-20
   * - signoff-lf-12
     - release 7.0 of the large-field part, the same commit and flow: make signoff-lf with --record in a clean clone of 5f8a27e, SIGNOFF PASS with 29 checks; release-power and grade-power passed (65.41 and 57.81 mW); the clock tree report failed on coeff_ram_0's memory lead (1.106 ns against 0.893 to 1.093); latest clk register 2.184 ns; port gate 5.280 ns; later steps run by hand side by side in the same clone
     - +0.426
     - 0.00
     - +0.148
     - none
     - 0 router, 0 DRC
     - 642,797
     - signoff-lf-12
   * - signoff-lf-13
     - release 7.0 of the large-field part with coeff_ram_0's branch delayed by a buffer in front of its driver and host_fifo_ram's branch sized again: make signoff-lf with --record in a fresh clone of 28f014c, SIGNOFF PASS with 29 checks; every own step passed; memory leads 8 of 8 (coeff_ram_0 0.998 ns against 0.993), latest clk register 2.184 ns, clk register skew 0.279 ns (pending), 65.43 and 57.83 mW; later steps run by hand side by side in the same clone
     - +0.369
     - 0.00
     - +0.148
     - none
     - 0 router, 0 DRC
     - 642,842
     - signoff-lf-13
   * - power-2
     - the standard part's power of release 7.0 judged at the ECO stage on signoff-20's routed database: power recovery by sizing (0.07 mW, dropped) and the excess hold padding taken out (0.56 mW on the workload's activity), kept in 6b18db1 and, keeping the buffers that drive memory pins, in 0efc41d
     - +0.266
     - not kept
     - +0.149
     - none
     - 0 router
     - not kept
     - power-2
   * - signoff-21
     - release 7.0 of the standard part with the excess hold padding taken out: make signoff with --record in a fresh clone of 6b18db1, SIGNOFF FAIL on the electrical check, 12 memory inputs beyond their slew limit (coeff_ram_2's A_DIN[2] at 1.359 ns) where the hold buffers that drove them were taken out; power 62.119 mW; no later step counts
     - +0.287
     - 0.00
     - +0.136
     - none
     - 0 router, 0 DRC
     - 562,380
     - signoff-21
   * - signoff-22
     - release 7.0 of the standard part, the hold buffers that drive memory pins kept: make signoff with --record in signoff-21's clone reset to 0efc41d, laid out again from the ECO, SIGNOFF PASS with 29 checks; every own step passed; release-power and grade-power met (62.12 and 54.97 mW); latest clk register 2.055 ns and every first stage met; clk register skew 0.254 ns (pending); later steps run by hand side by side in the same clone
     - +0.287
     - 0.00
     - +0.150
     - none
     - 0 router, 0 DRC
     - 563,921
     - signoff-22
   * - pad-ring-1
     - both parts laid out again with the grid repaired at the core supply pads (no grid via inside the pad ring's cells, two 18 um straps a pad), at 35ca6bb (straps 4 um apart, which failed the floorplan check's TopMetal2 spacing) and at 97c47e3 (6 um, passed), to the chip GDS; make pad-ring-deck found the old grid's TV1.a, TV1.b, TV2.a, TV2.b, Slt.c.TM1 and Slt.c.TM2 markers and passes on all four new layouts; not signed off (signoff-23 on the 4 um layout stopped with no verdict); figures of the standard part, ECO stage (large-field part +0.297 / +0.138 ns)
     - +0.381
     - not kept
     - +0.108
     - not kept
     - 0 in the pad ring's windows (own check)
     - not kept
     - pad-ring-1
   * - signoff-24
     - release 7.0 of the standard part with the pad ring's grid repaired (no grid via inside the pad ring's cells, two 18 um straps 6 um apart a core supply pad): make signoff with --record in a fresh clone of fac1c6d, SIGNOFF PASS with 29 checks; every own step passed in the make, pad-ring-deck with 0 markers; hold +0.055 ns (capture, fast), +0.003 ns with the fill; 62.12 and 54.96 mW; clk register skew 0.253 ns (pending)
     - +0.427
     - 0.00
     - +0.055
     - none
     - 0 router, 0 DRC
     - 559,367
     - signoff-24
   * - signoff-lf-14
     - release 7.0 of the large-field part with the pad ring's grid repaired: make signoff-lf with --record in a fresh clone of fac1c6d, SIGNOFF PASS with 29 checks; later steps by hand side by side in the same clone; every own step passed but clock-tree-report, which fails on seven synchroniser first stages late by up to 0.031 ns; clk register skew 0.289 ns (pending); pad-ring-deck 0 markers; 65.56 and 57.95 mW
     - +0.358
     - 0.00
     - +0.155
     - none
     - 0 router, 0 DRC
     - 643,635
     - signoff-lf-14
