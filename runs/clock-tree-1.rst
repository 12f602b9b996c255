clock-tree-1: the clk tree's size across nearby floorplans
==========================================================

Release 2.0's clk tree had 537 buffers in signoff-10 and 658 in signoff-11,
whose core was 1.92 um wider. To see what moves the count, the flow was run
up to the clock tree (``make cts FLOW_THREADS=4``) in a scratch checkout of
commit 84d798a, with the width of ``fixed_core_size`` in
flow/settings.tcl changed by whole sites. The tree comes before the memory
branches and the repair margins, so these runs build the tree of release
3.0. The counts are read from each run's tree database with placement
estimates.

================  ===========  ===========  ===========  ====================  ======
Width change      clk tree     Above the    Under the    Gates with 0, 1, 2    Levels
(um)              buffers      gates        gates        buffers under them
================  ===========  ===========  ===========  ====================  ======
-3.84             514          154          360          246, 190, 14          8
-1.92             498          155          343          269, 176, 0           11
-0.96             500          182          318          278, 168, 1           10
0                 515          159          356          267, 152, 30          8
0, again          515          159          356          267, 152, 30          8
+0.96             455          154          301          288, 161, 2           10
+1.92             476          155          321          267, 180, 2           10
+3.84             510          161          349          269, 176, 1           9
================  ===========  ===========  ===========  ====================  ======

The same inputs gave the same tree twice. The part above the gates stays
between 154 and 182 buffers, and the two RTL gates' trees between 46 and
57 and between 74 and 85. The rest of the spread lies under the 452 gates
that synthesis infers: each drives 4 to 7 registers, and it drives them
directly or through one or two buffers. On the first sign-off database of
release 3.0 (signoff-13), the 267 gates without a buffer have their
registers within a half-perimeter of 43 um (median, 85 um at most), and the
152 with one buffer within 128 um (median, 52 um at least). A gate gets a
buffer where its registers lie too far apart for its own drive, and a few
um of core width moves global placement enough to change that for some 30
to 60 gates.

The count in signoff-13 (515, by ``make clock-tree-report``) equals the
count after the tree was built in that flow, so no later stage adds clock
buffers. A try that let the small gates drive their registers directly, by
building the tree on the other clock nets alone, broke the balance of the
trees (worst setup -1.49 ns and hold -1.65 ns after the tree) and was
dropped.
