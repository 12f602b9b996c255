clock-tree-3: the latest register and the late first stages of release 7.0
==========================================================================

Release 7.0's record runs missed the clock tree targets at the latest clk
register on both parts (2.301 ns against release 3.0's 2.222 ns on the
standard part, run signoff-19; 2.314 ns against release 5.0's 2.211 ns on
the large-field part, run signoff-lf-11), and at 15 synchroniser first
stages of the standard part (2.138 to 2.160 ns against limits of 1.997 to
2.137 ns). The trials below were laid out from the RTL of commit 7d22601
on, with the scan_out gate of bfa698f, in build folders of their own, and
judged at the tree stage (the layout tool's estimate on the extraction
rules, line "tree balanced with the memory branches" of cts.log) and at
the ECO stage (the design's own extraction, eco.spef, read by
``scripts/clock_breakdown.tcl``). Each trial ran on 8 threads.

Cause
-----

On both record layouts the latest registers are the corrector's
coefficient registers. They hang behind pipeline_gate, whose tree has four
buffer levels for its 480 sinks, and behind an inferred gate below it::

    clkbuf_0 0.628, clkbuf_2_0__f 0.778, clkbuf_leaf_1 0.924,
    pipeline_gate 1.175, clkbuf_0__00533_ 1.361, clkbuf_2_0_0__00533_ 1.630,
    clkbuf_3_1__f__00533_ 1.790, clkbuf_leaf_4__00533_ 2.008,
    clockgate$_440 2.300 ns          (signoff-19, slow corner)

The tree builder pads the other branches towards the latest. The standard
part's answer_sync first stages hang under five leaf buffers in series
(clkbuf_leaf_3, 8, 21, 51 and 110). The tree builder's own report names
the cause of the padding (tree stage of signoff-19):

    The tree is balanced: 233 ps are kept back for what cells, legalizing
    and routing may add to a tree with skew on purpose (they mostly add
    less), which takes up the limit of 150 ps. A limit of about 300 ps
    leaves room.

With the limit of 0.15 ns that the flow gave, it had no room of its own.

Trials
------

Registers at the tree stage (least, median, latest), in ns:

=====  ===========  ===============================================  ===================
Trial  Part         Change                                           Registers
=====  ===========  ===============================================  ===================
a      standard     release 7.0's flow                               1.821 2.008 2.108
b      standard     the tree builder may copy gates                  the same database
c      standard     b, with the gate cell free of dont_use           1.604 1.857 1.969
d      standard     c, with synthesis's gates dont_touch             1.721 1.857 2.024
e      large-field  d                                                2.046 2.150 2.288
f      large-field  e, window gate dont_touch too                    1.941 2.071 2.188
g      both         a buffer every 400 um                            2.855 3.003 3.099,
                                                                     3.257 3.399 3.504
h      standard     d, on the netlist of 0213dc7                     1.830 1.978 2.071
i      standard     h without copies                                 1.620 1.788 1.959
j      standard     i with a skew limit of 0.29 ns                   1.710 1.839 1.957
k      large-field  h without copies                                 1.870 2.026 2.146
l      large-field  k with a skew limit of 0.29 ns                   1.768 1.961 2.070
=====  ===========  ===============================================  ===================

- b: the option alone changed nothing, since the flow keeps the gate cell
  out of repair.
- c: 1,510 copies of gates. The clock power rose from 9.48 to 14.6 mW (the
  layout tool's power report on eco.spef at the typical corner, inputs at
  an activity of 0.1), so copies of synthesis's gates, which lie beside
  their registers, were ruled out.
- d: 4 copies of the two RTL gates; clock power 9.16 mW. On the large-field
  part (e) 7 copies spread the trunk over 11 levels and made every register
  later, and copies of pipeline_gate alone (f) did too.
- g: 24 and 26 levels; dropped.
- h: the netlist changed with the port gate's exception (commit 0213dc7),
  and the tree builder made no copies at all, while the gates held
  dont_touch left it 736 buffers and 12 levels. Without the hold (i) it
  built 532 buffers and 9 levels. Gate copies were then taken out again.
- j and l are the flow of commit 0213dc7.

First-stage moves were tried on trial d first. Moving each late first stage
to the nearest leaf that arrives before the median took them to 1.21 to
1.59 ns and the skew to 0.913 ns; leaves between the earliest register and
the median were mostly full. A branch buffer of its own for each
synchroniser's late stages, hung on a tree net with room as the memory
branches are, landed them between 1.73 and 1.78 ns.

ECO stage of j and l
--------------------

The design's own extraction at the ECO stage, shifted by the gap that the
record layouts of release 7.0 show between it and the sign-off's
parasitics (0.151 ns at the standard part's latest register, 0.156 ns at
the large-field part's), gives these figures. They are estimates, not
sign-off figures:

===========================  ================  ================
Figure                       Standard (j)      Large-field (l)
===========================  ================  ================
Registers, own extraction    1.715-1.913 ns    1.761-2.050 ns
Latest register, estimated   2.064 ns          2.207 ns
Its limit                    2.222 ns          2.211 ns
First stages, estimated      1.917-1.955 ns    1.956-2.093 ns
Least margin to a limit      0.042 ns          0.054 ns
===========================  ================  ================

The layouts of j and l are the ones that the record runs of commit 0213dc7
rebuilt, with the same final DEF. Their sign-off figures are in the record
runs signoff-20 and signoff-lf-12.

Not done
--------

No trial was signed off. The estimates rest on a shift measured on the
previous layouts. The large-field part's latest register is estimated
0.004 ns inside its limit, which is within the estimate's error.
