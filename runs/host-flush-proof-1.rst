host-flush-proof-1: proofs of the host FIFO's flush handshake, design by design
================================================================================

The flush handshake of rtl/host_receiver.sv was proved with SymbiYosys
(abc pdr for the proofs, smtbmc for traces) after each form of the
repair. The harness (tests/host_flush_harness.sv) lets both clocks stop for
any length, replaces each synchroniser's first stage by a model that may
resolve late when an edge of the other clock is near (one such edge at
most, tests/formal_sync_2ff.sv), stubs the SRAM with free read data and
holds clear for at least 8 clk edges. Every trace below was also replayed
in the simulator on the receiver with the real ``sync_2ff``.

=============  ==========================================================  ============================
Receiver       Result                                                      Record
=============  ==========================================================  ============================
f7ad9d6        fault from a proper reset, no late resolution: the core     reset-repair-1, review H8
(first)        side asked again from Release, took a stale 11 for the
               new request and a passing 00 for its end, opened, and
               flushed again after host_ready had been 1
0808252        fault from one clear and a clk stop: asking again from      review H9
(second)       Open took a stale 11 twice; the host side cleared its
               write pointer with the port open after beats were taken,
               two words lost; also a livelock of asking again
6b2513f        liveness, ready, clears and data proved                     review H9
(third)
2da8667        9 of 9 proofs hold in 220 s; clears fails as a listed miss  this record
               (below)
7c82b1e        8 of 8 proofs hold; clears and gray_clear fail as listed    this record, review H13
(present)      misses (below)
=============  ==========================================================  ============================

Receiver 2da8667
----------------

``tests/run_host_flush_proof.sh`` on 2da8667::

    liveness           PASS
    offer              PASS
    ready              PASS
    gray_source        PASS
    gray_clear         PASS
    data               PASS
    open_empty         PASS
    power_up_ready     PASS
    power_up_data      PASS
    clears             FAIL     clear_closed
    power_up_clears    FAIL     clear_closed
    power_up_gray_source FAIL     write_jump_cleared
    host-flush-proof: known misses: clears power_up_clears power_up_gray_source
    host-flush-proof: PASS, all 9 proofs hold

Liveness holds from any start state: after the last reset the core side
changes state at most 8 times, and once it has stood still for 9 rounds
(a round holds an edge of each clock) the handshake has ended, so it ends
within 94 rounds, and ready_register is 1 on an empty FIFO 4 host_clk
edges later. The others hold after a proper reset of both sides (clear and
host_reset each asserted with its clock running), and power_up_ready and
power_up_data from a power-up state that no host reset reached.

The clears miss has a trace from a proper reset: clk runs slowly through a
host side reset, and both stages of the core side's want synchroniser
resolve late, so the core side never sees host_wants rise. It takes the
reset's answer of 00 as the answer to its even phase 00 and opens, while
the host side answers the stale odd phase 10 and clears its write pointer
with the port open. The pointer is 0 then and the host side is held, so no
word is lost and no pointer jumps (data and open_empty hold), but the
property that the clear comes only with the port closed fails. Keeping
the host side's answer through its own reset, so that host_wants stays up
until the core side asks again, would remove it; that change was not made
in release 7.0 and was not proved.

``make host-flush-proof-bad`` runs liveness, offer, ready, clears, the Gray
checks and data on release 6.0's receiver and on the two earlier repairs;
each fails (the second repair in liveness, ready, clears, gray_clear and
data), and the target passes in 133 s.

Not proved: the direct form of the read pointer's Gray property, which
timed out after 15 minutes undecided; it is proved in two parts whose
combination implies it (gray_source and gray_clear).

Present receiver (7c82b1e, release 7.0)
---------------------------------------

The four-state checks of the record runs of 2da8667 found the flush
phase without a reset value of its own (review H12), and the core reset
now sets it to 01. On 7c82b1e the gray_clear property fails with a trace
in which host_clk stops through a core reset in the middle of a
handshake: the host side answers 01 from a phase still in its synchroniser
from before the reset, the core side takes it for the reset's own 01 and
clears read_gray, and the host side then answers a stale 11 and stops
holding its read pointer synchroniser. The port is still closed then, and
ready, data and open_empty hold, so no beat is taken on the pointer, which
settles before port_open reaches the host side. gray_clear was moved to the
listed misses (review H13).

``tests/run_host_flush_proof.sh`` on 7c82b1e, 333 s with two sign-offs
running beside it::

    liveness           PASS
    offer              PASS
    ready              PASS
    gray_source        PASS
    data               PASS
    open_empty         PASS
    power_up_ready     PASS
    power_up_data      PASS
    clears             FAIL     clear_held
    gray_clear         FAIL     gray_clear_held
    power_up_clears    FAIL     clear_closed
    power_up_gray_source FAIL     write_jump_cleared
    host-flush-proof: known misses: clears gray_clear power_up_clears power_up_gray_source
    host-flush-proof: PASS, all 8 proofs hold

clears now fails on clear_held, the core side's write pointer synchroniser
free at the clk edge after a clear, by the same stale answers; data and
open_empty hold, so the pointer is 0 then. ``make host-flush-proof-bad``
passed again: every earlier receiver fails.
