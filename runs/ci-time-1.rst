ci-time-1: the landing checks in lanes
======================================

The landing checks of the last landing took 31.5 minutes on this machine
(run ci50, the CI of commit acb68b3 in a clean clone, 46 passed) and 1,705 s
on the CI machine, against an aim of about 20 minutes. Each part's list ran
its checks one after another, and the standard part's list set the wall
time. Its coefficient bench (93 s), its 117.6 MHz bench (881 s), its
sign-off function checks (800 s) and its layout checks (108 s) added up to
1,886 s of the 1,890 s. The large-field part's list had ended 13 minutes
earlier, after 1,094 s. The four CI runs of that landing took 28.5 to 32.7
minutes and used 100 to 110 minutes of CPU, so about 3.5 of the 15 cores
were busy on average.

Cause
-----

Both long checks compile the main bench, whose main block Verilator writes
as one C++ file that the compiler takes on one core. That file grew from
8.0 MB in run ci32, the last CI of the standard part alone, to 9.5 MB. Its
compile alone, taken from ci50's build folders, lasted 326 s at -O1, which
the sign-off uses, and 681 s at -Os, which tb/run_bench.sh leaves to
Verilator. In ci32 the 117.6 MHz bench had taken 260 s and the sign-off
function checks 305 s.

The standard part's sign-off configuration also gained a second extra bench
on the main bench's top (the field-size and mixed-stream runs), so the
sign-off's function checks build five large benches and two small ones
(the coefficient bench) for each part. The sign-off books four cores for
each build and by default takes as many cores as the machine has, so it
started four builds at a time. In ci50 the standard part's large builds ran
in two waves, the second from 361 s to 712 s, and the mutant runs followed
until 800 s.

No check repeats another's work outright. The 117.6 MHz bench builds the
standard part's bench a second time beside the sign-off's build, which it
cannot share because the sign-off builds with its own models and probe in
its own folder. The large-field part's 8.5 ns runs were already left to
``make signoff-lf``.

Change
------

scripts/run_checks.sh now runs each part's checks in three lanes side by
side:

==================  ===================================  ===================================
Lane                Standard part                        Large-field part
==================  ===================================  ===================================
Function            signoff-function                     signoff-function
Benches             bench-117mhz, then the coefficient   queue-lockstep, its bad case, then
                    bench's faults                       the queue assertion's bad case
Sources and layout  model, cases, dropped-timing and     dropped-timing, then synthesis to
                    its bad case, then synthesis to      the early sign-off
                    the early sign-off
==================  ===================================  ===================================

The layout checks stay one after another in their lane, since they share
files. The sign-off's function checks run with ``-j 28``, four cores for
each of the seven builds, so that every build starts at once. The 117.6 MHz
bench is compiled at -O0 (``CXXFLAGS=-O0``, which Verilator's makefile
places after its own -Os), as tb/run_lockstep.sh does for its build of the
main bench. Its build took 35 s in a trial in ci60's clone, and its two
logs equal those of the -Os build in ci60 but for Verilator's wall-time
lines. The runs take 1.2 and 1.5 s instead of 0.2 s.

Every check keeps its name, log and bad cases, and its command but for
these two settings. Each check writes its outcome to
build/checks/LEVEL/NAME.result, and a lane that stops early counts as a
failure. A copy of the script whose lanes held a passing check, a failing
one and a lane that exits halfway gave ``2 passed, 2 failed`` for the part,
with ``checks: lane sources_and_layout of pipsissewa stopped early``. No
make target was changed.

At the peak both parts compile ten large benches at once, about 1.9 GB
each at -O1, while synthesis, equivalence and the layout steps run on 8
threads for the first few minutes. The mutant runs then take up to 28 runs
a part for one to two minutes.

Measurements
------------

Each run is ``env HOME=$(mktemp -d) bash .ci/run`` in a fresh clone of
commit 2a5765f with the new scripts/run_checks.sh copied in, and the rest
of the machine's environment kept. Run ci60 had the lanes and ``-j 28``
with the 117.6 MHz bench still at -Os, and run ci61 is the script as it
stands. Other work ran on the machine throughout, and the load average was
sampled every 30 s. The old script was not run again beside these, so
ci50's figures come from another load, which was not recorded.

=========================================  ========  ========  ========
Check (s)                                  ci50      ci60      ci61
=========================================  ========  ========  ========
bench-117mhz                               881       1,046     148
signoff-function, standard part            800       654       761
signoff-function, large-field part         856       657       764
coefficient-bench-fails-on-faults          93        158       240
queue-lockstep                             71        141       237
queue-assertion-fires-without-interleave   41        59        97
scan-shift, standard part                  37        59        88
Whole CI run (.ci/run)                     1,890     1,049     768
CPU time (user, minutes)                   107       108       96
Load average, 1 min (median, highest)      not kept  20.6, 37  24.4, 52
Checks passed                              46 of 46  46 of 46  46 of 46
=========================================  ========  ========  ========

In ci61 every large build of the sign-off started within 41 s of the
sign-off's start and took 609 to 670 s, against 326 s for one such compile
alone. The other work on the machine (two layout runs on 8 threads, another
sign-off and several single-threaded runs) held each compile to about 43%
of a core when sampled 6 minutes in. The sign-off's mutant file and figures equal ci50's for both
parts: the same 53 mutants with the same verdicts, 93.3% of all mutants and
90.0% of control mutants caught, and 100% of lines and branches.

Not checked
-----------

The new script was not run on the CI machine, nor on a quiet machine,
where the function checks should take about one compile plus the mutant
runs. ``make bench-117``, which ``make signoff`` runs for the tapeout
checklist, still builds at -Os, since only the landing checks set
``CXXFLAGS``. Memory was not sampled during the runs, and the 1.9 GB per
compile comes from the trial.
