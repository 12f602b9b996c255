reset-repair-1: trial layouts of the repaired host port and the first handshake proof
=====================================================================================

The repairs of the host port's reset and flush handshake and of the
coefficient commit (commit f7ad9d6) were laid out on both parts from fresh
clones, with ``make layout`` on 8 threads, and the sign-off was run on the
trial databases with ``--only crossings,exceptions,constrained,slack,clocks,electrical,sdc``.
Each layout took about 15 minutes from synthesis to the sign-off database.

Trials
------

=====  ==========  ================================================  ==================  ======================================
Trial  Part        Constraint of port_open to host_ready             Setup / hold (ns)   Sign-off checks run
=====  ==========  ================================================  ==================  ======================================
t1     standard    false path                                        +0.229 / +0.152     crossings failed, the rest passed
t2     large-field false path                                        +0.384 / +0.177     all passed, with the crossing listed
t3     standard    set_max_delay clk period + 2.0 ns                 +0.287 / +0.178     sdc failed, the rest passed
t4     large-field set_max_delay clk period + 2.0 ns                 +0.424 / +0.115     sdc failed, the rest passed
=====  ==========  ================================================  ==================  ======================================

Release 6.0 signed off at +0.234 / +0.167 ns (standard) and +0.426 /
+0.114 ns (large-field).

t1's crossings check found the new gate of host_ready unlisted::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: core.receiver.port_open (clk) to host_ready (host_clk)

It is listed as scheme other with its reason in both configurations, and
the check then passed 14 of 14 on t1 and t2.

A review of the plan found host_ready's fall at a reset unchecked, so t3
and t4 bounded the gate's path with a set_max_delay of one clk period plus
the pin's 2.0 ns output delay. The sign-off's limits allow no bound above
the period::

    fail limits/func: set_max_delay: 9.5 (at most 7.5)

and a bound of 7.5 ns less the output delay leaves 5.5 ns for a path whose
pad alone takes 4.82 ns at the slow corner. On t1, unrepaired behind the
false path, the path took 6.90 ns from port_open's clock pin (own timing
on the flow's extraction). The false path stays, and
``scripts/check_port_gate.tcl`` holds the path to one clk period at every
corner instead: on t3 it read 5.375, 3.286 and 2.279 ns (slow, typical,
fast) and failed, as it should, with a bound of 1.0 ns.

Handshake proof
---------------

A formal proof of the handshake (SymbiYosys, abc pdr, both clocks free,
synchronisers resolving either way) was started on f7ad9d6 and found a
fault from a proper reset with no metastability, in under 2 minutes of a
bounded search:

======  ==========================================================================
Step    Event
======  ==========================================================================
15-17   host_reset for one host_clk edge; the host side goes to 10
20      the core side reads the host side's earlier 11 and moves to Release
23      the host side answers the still-raised old request: 10 to 11
24      the core side, in Release, reads 10 and asks again
28      the core side takes the stale 11 as the answer to the new request
32      the core side takes a passing 00 as the end and opens at step 34
42-48   host_ready rises and two words are written, then a flush that nobody
        asked for starts
58-59   the host side clears its write pointer (write_gray 3 to 0), and the open
        core side samples the jump
======  ==========================================================================

The same edge sequence replayed in the simulator on the receiver showed
the same events. The fix (commit 0808252): the core side never asks
again from Release, and a host side waiting in 10 answers on seeing the
port closed through a new synchroniser, ``gate_sync``. The replay on the
fixed receiver opens the port once, with the host side in 00, after which
host_ready rises, words are written and no flush follows. The proof of the
fixed receiver is in its own record.

Not run on the trials: the function checks, equivalence, power, IR drop,
DRC and LVS, and the own checks other than the port gate's.
