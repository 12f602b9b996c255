reset-repair-2: the large-field part's setup miss through hold padding, and the ECO step that mends it
=====================================================================================================

The first record runs of the repaired RTL (commit 6b2513f), started with
``scripts/release_run.sh --record`` in fresh clones on 8 threads, gave the
standard part +0.254 ns of setup and +0.166 ns of hold after the ECO stage.
The large-field part's ECO stage ended with setup missed::

    eco: routed, worst setup -0.478 ns, worst hold 0.087 ns
    eco: round 1, 13 cells added, worst setup -0.478 ns, worst hold 0.167 ns
    eco: round 2, 0 cells added, worst setup -0.478 ns, worst hold 0.167 ns

so its run was stopped before its sign-off could fail.

Cause
-----

The eight endpoints that missed were bank 2's address and read enable
pins. The worst path, from ``core.queue.write_segment[0]`` to
``shot_ram_2.memory/A_ADDR[9]``, took 8.4 ns from the register's clock pin,
most of it in three chains of about 60 hold buffers in all; the last chain
(``hold13275`` to ``hold13304``) fed that pin alone. On the routed wires
the least hold slack through those buffers, over every mode and corner,
was +1.19 ns, so most of the padding was no longer needed. Hold repair had
put it in on placement and global-route estimates, with the test modes'
wider margin of 0.25 ns. The path had +0.264 ns at the route stage on the
global routes, -0.26 ns on the extracted wires, and -0.48 ns after the
ECO's clock steps. The ECO's setup repair changed nothing on it.

=======================  =====================  ==========
Stage                    Worst setup (ns)       Source
=======================  =====================  ==========
route, global routes     +0.264                 route.log
ECO, extracted wires     -0.26                  eco.log
ECO, after clock steps   -0.478                 eco.log
=======================  =====================  ==========

Fix
---

Two fixes were tried on the same RTL:

======  =============================================================  ==================================
Trial   Change                                                         Large-field ECO, setup / hold (ns)
======  =============================================================  ==================================
t9      every hold repair keeps the stage's setup margin               -0.246 routed, +0.211 / +0.166 after
                                                                       one round
eco     the ECO takes out hold buffers on paths that miss setup where  -0.478 routed, +0.175 after one
rerun   the least hold slack through each, less its own delay, stays   round, +0.202 / +0.166 after two
        0.05 ns above the ECO's hold margin (8 buffers taken out)
======  =============================================================  ==================================

t9 changes every layout, the standard part's too (t10: +0.257 ns after its
ECO against +0.254), while the ECO step acts only where setup misses, so
the standard part's layout stays as it was. The ECO step was taken (commit
286982f), and the large-field part's record run was started again there.

Not run here: the sign-off on t9, t10 and the ECO rerun.
