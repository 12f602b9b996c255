grid-basis-1: release 3.0's grid with the queue at its peak
===========================================================

The standard part's grid basis took the shot-queue banks at the workload's
average, 0.125 writes and 0.125 reads a clk cycle each, over fields 2 and
3. A refill writes one bank of a half at one shot a cycle while the window
reads one bank of the other half at one word a cycle, which that average
hides. The queue makes at most one write and one read a cycle, and never
two accesses in one half, so the new basis takes one bank of each half at
one access a cycle with its partner idle. Each half holds its 1,024 shots
in two banks (``shot_ram_0`` words 0 to 511 and ``shot_ram_1`` words 512
to 1,023 of half 0, ``shot_ram_2`` and ``shot_ram_3`` of half 1), which
gives four pairs. The FIFO stays at the peak workload's rate and the
coefficient memories at one read per shot, as before. The two banks carry
twice release 3.0's queue accesses, 2 a cycle against 1.

The old basis ran first, before any script changed, and the new basis ran
after it on the same database. The large-field part's basis was not
changed.

Database and inputs
-------------------

Every run read copies, in build/grid_c3/db, of the sign-off database,
chip GDS and synthesized netlist of run std-5.0. Its final DEF holds
exactly the lines of release 3.0's DEF once the banks' scope
(``core.queue.banks.``) is read as ``core.queue.`` and the lines are
sorted, as run std-5.0 showed, and this was checked again against the
rebuild of release 3.0 in build/release-3.0, whose DEF has signoff-15's
hash (6c623997...). The memories' activity came from std-5.0's power run,
which gives 61.88 mW, the figure of signoff-15. A copy of
signoff/pipsissewa.toml in build/grid_c3 pointed ``[files]`` at those
copies. The own grid check read the rebuilt release 3.0 DEF itself::

    make grid-basis LEVEL=pipsissewa SIGNOFF_OUT=.../rel54/main/build/signoff/pipsissewa \
        MACRO_POWER_CONFIG=build/grid_c3/pipsissewa.toml GRID_CONFIG=build/grid_c3/new/grid.toml \
        GRID_OUT=build/grid_c3/new/signoff FINAL_DEF=build/release-3.0/build/layout/final.def

The old basis ran the same way into build/grid_c3/old, with the own check
run by hand afterwards. The rebuild of release 3.0 stops at the final DEF,
with no sign-off database or power run, and release 3.0 names the banks
``core.queue.shot_ram_*``, which the present scripts and testbench do not
take, so std-5.0's database stood in for it in the IR drop.

Old basis
---------

The sign-off's IR drop passed in 497 s, with 5.61 mV on VDD and 8.85 mV
on VSS. The own check gave signoff-15's figures to the digit::

    worst drop                   5.61 mV, 7.01 mV at 1.25x (0.58%), at _31862_ ...
    worst drop                   8.85 mV, 11.06 mV at 1.25x (0.92%), at FILLER_155_2741 ...
    TopVia1 worst                0.557 mA per cut of 0.980 mA allowed (39.8% of the LEF limit), at (995.11 2602.51), 2 cuts
    check_power_grid: PASS

A master for each bank
----------------------

The sign-off's ``power.macro_mw`` adds its power to every instance of a
master, so it cannot load one bank and leave its partner idle.
``scripts/grid_banks.py`` therefore writes a copy of the sign-off database
in which each bank is placed on a renamed copy of the 512x64 master
(``..._bank0`` to ``..._bank3``), with copies of its LEF, Liberty and
model, and each pair's configuration adds the peak power to its two
banks' masters alone. Each bank keeps its place, pins and supply
connections.

The old basis was run again on that copy, with each bank's master given
the 1.84 mW that the shared master had. Every node voltage and every
segment current in the VDD and VSS files equals the first run's, bit for
bit (157,648 pins on VDD and 157,640 on VSS).

New basis
---------

An active bank takes 80.0 pJ an access (the write energy, the larger of
the two, against 68.9 pJ a read) at 133.33 MHz, 10.669 mW, against its
2.482 mW in the workload. The sign-off's analysis gives each bank 0.642 mW
of its own, so the configuration adds 10.03 mW to each active bank. An idle
bank keeps that 0.642 mW, which includes part of its workload accesses, so
the idle banks are taken slightly high.
The queue's banks take 22.62 mW in all, against 9.93 mW.

``make grid-basis`` ran the four pairs in 39 minutes, each IR drop in 514
to 544 s and then the four own checks side by side::

    grid-basis: banks 0,2, VDD 6.19 mV (0.52%) static and 0.64% at 1.25x, VSS 10.26 mV (0.85%) static and 1.07% at 1.25x; current density at most 52.5% of the LEF limit (TopVia1, VSS), PASS
    grid-basis: banks 0,3, VDD 6.33 mV (0.53%) static and 0.66% at 1.25x, VSS 10.32 mV (0.86%) static and 1.08% at 1.25x; current density at most 51.8% of the LEF limit (TopVia1, VSS), PASS
    grid-basis: banks 1,2, VDD 6.31 mV (0.53%) static and 0.66% at 1.25x, VSS 10.43 mV (0.87%) static and 1.09% at 1.25x; current density at most 51.3% of the LEF limit (TopVia1, VSS), PASS
    grid-basis: banks 1,3, VDD 6.44 mV (0.54%) static and 0.67% at 1.25x, VSS 10.49 mV (0.87%) static and 1.09% at 1.25x; current density at most 50.6% of the LEF limit (TopVia1, VSS), PASS
    grid-basis: PASS, every pair of banks

Release 3.0's grid passes the new basis in every pair, so there is no
finding on release 3.0. The worst drops stay in the logic near (1760,
1085) um on VDD and at FILLER_155_2741 (1677.6, 1217.2) on VSS, far from
the banks at x 360 um. The worst current density stays on the same two
TopVia1 cuts on VSS at (995.11, 2602.51) and rises from 39.8% to 52.5% of
the LEF limit. On VDD the worst TopVia1 cut lies on the strap at x 382.9 um
over the banks, and rises from 20.3% to 28.3% with bank 0 active and 37.2%
with bank 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old basis
     - New basis, worst of four pairs
     - Bar
   * - Queue banks
     - 0.25 accesses a cycle each
     - one of each half at one access a cycle
     -
   * - VDD drop, static
     - 5.61 mV (0.47%)
     - 6.44 mV (0.54%), banks 1 and 3
     - 1.6% (sign-off)
   * - VSS drop, static
     - 8.85 mV (0.74%)
     - 10.49 mV (0.87%), banks 1 and 3
     - 1.6% (sign-off)
   * - VDD drop at 1.25x
     - 0.58%
     - 0.67%, banks 1 and 3
     - 2%
   * - VSS drop at 1.25x
     - 0.92%
     - 1.09%, banks 1 and 2, and 1 and 3
     - 2%
   * - Current density at 1.25x
     - 39.8% (TopVia1, VSS)
     - 52.5% (TopVia1, VSS), banks 0 and 2
     - 70% of the LEF limit

Checks of the change
--------------------

``make grid-basis-bad`` refused banks 0 and 1 (both of half 0), all four
banks at one access a cycle, and the banks' masters on the large-field
master. It then judged four pairs made from the small hand-made grid in
tests/cases, good for the first and third, overloaded three times for the
second and without currents for the fourth::

    power_breakdown: error: banks 0 and 1 both hold half 0, which is either written or read in a clk cycle, never both
    power_breakdown: error: 4 banks at 1 access a clk cycle make 4, over the queue's one write and one read
    grid_banks: FAIL core.queue.banks.shot_ram_0.memory is a RM_IHPSG13_1P_512x64_c2_bm_bist, not a RM_IHPSG13_1P_1024x64_c2_bm_bist
    grid-basis: banks 0,3, VDD 36.00 mV (3.00%) static and 3.75% at 1.25x, ...; current density at most 140.6% of the LEF limit (Metal5, VDD), FAIL
    grid-basis: banks 1,3, check_power_grid: FAIL, cannot run: missing .../banks_1_3/ir/VDD.voltage.csv, FAIL
    grid-basis-bad: every bad input failed as it should

On the large-field part ``make grid-basis-bad`` refuses all four 1024x64
banks at one access a cycle in the same way, and its basis of 0.5 accesses
a cycle (2 in all) is still taken.

The power grid case of ``make own-checks-bad`` was run by hand on the
overloaded hand-made grid with the changed check, and still ends in
``check_power_grid: FAIL``. On the large-field part the grid configuration
that the changed script writes from signoff-lf-6's power run is byte-equal
to the one of the unchanged script, and equal to signoff-lf-6's own but for
the first comment line, which names the run's folder. Each 1024x64 bank
gets 6.54 mW in both.

Not run: ``make own-checks``, whose power grid entries on the standard part
are now one for each pair with the same command as the judgement above (15
minutes in series), and ``make grid-basis`` on the large-field part. The
tapeout checklist still reads one grid configuration and one own check log
for the standard part, and was not run.
