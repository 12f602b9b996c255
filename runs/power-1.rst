power-1: the measures of release 2.0 judged at routing
======================================================

Each measure of the plan's section Power of release 2.0 was judged on a
routed layout before any full run: the flow's own stages from synthesis to
the ECO stage, a sign-off database exported without metal fill (the
sign-off's extraction does not see fill), and ``signoff run --only power``
on it, with the workload run's activity over fields 2 and 3. The scratch
configurations differed from signoff/pipsissewa.toml only in the database,
in the netlist for est-A, and in leaving out the frozen table. Both still
gave each coefficient memory release 1.1's addition of 1.44 mW, which the
new reads no longer earn, so the figures below take 4.32 mW off the
sign-off's total. The commits of that day's working tree are named where
the change landed.

====================  ==========================================  ===========  ==========
Run                   Layout                                      power_mw     Corrected
====================  ==========================================  ===========  ==========
signoff-8             release 1.1                                 72.33        72.33
est-A                 held coefficient set and slot distances     67.39        63.07
                      with an enable, no inferred clock gates
est-B                 the same with a clock gate on every enable  59.20        54.88
====================  ==========================================  ===========  ==========

The held set alone took 9.3 mW off release 1.1. The coefficient memories
went from 0.5 reads a cycle each to 0.0005 (three reads a field), so their
access power fell from 8.76 mW to 0.01 mW, as the plan estimated. The
clock gates took a further 8.2 mW, more than the plan's estimate of about
5 mW, because at the peak most enables are off most of the time, and
because the gates replaced the hold multiplexers of 2,555 register bits
(29,372 logic cells became 25,037).

est-B's groups, with its power_breakdown.py table::

    SRAM        8          14.255      24.1%     (9.94 mW with the coefficient entries corrected)
    Core logic  156081     19.221      32.5%
    Clock tree  970        8.716       14.7%
    Pads        266        17.005      28.7%

The clock tree rose from 7.97 to 8.72 mW: it now counts 452 gates, which
clock in every cycle, while its buffers drive fewer loads. Both measures
went in, since each met a large share of the 10.8 mW that the target asks
for, and together they leave about 6.6 mW of margin. The slot distances'
enable is part of both runs, so its own share was not measured.

Setup slack at the ECO stage was +0.93 ns (est-A) and +0.65 ns (est-B),
hold +0.16 and +0.08 ns. The router's antenna repair with a 15% margin,
added between the two runs, left no gate above 85% of a limit on its own
count in est-A.

Not run on these layouts: the GDS and fill, and every sign-off check but
power.
