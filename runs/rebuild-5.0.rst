rebuild-5.0: release 5.0 rebuilt from its commit
================================================

``make check-release-5.0 FLOW_THREADS=8`` ran in a working tree at commit
2a5765f, with the new rules not yet committed, and ``make
check-release-5.0-bad`` after it. build/release-5.0 did not exist
beforehand.

The target cloned the repository at release 5.0's commit acb68b3, the
commit that run signoff-lf-6 signed off, into build/release-5.0 and ran
``make eco LEVEL=pipsissewa_lf FLOW_THREADS=8`` there with that commit's
own makefile, scripts, RTL and design description. The call runs synthesis
of the large-field part at 7.5 ns and every layout stage from the
floorplan to the ECO stage, which writes the final DEF to the clone's
build/pipsissewa_lf/layout. No GDS, sign-off database or sign-off was
made. Release 5.0's standard part keeps the final DEF of release 3.0 (run
std-5.0), so ``make check-release-3.0`` covers it and 5.0 has no target of
its own for it.

At acb68b3 the layout stages take their thread count from
``FLOW_THREADS``, whose default is 8, and synthesis runs on 8 threads of
its own. Run signoff-lf-6 was started with ``FLOW_THREADS=8``, so the
target pins the build to 8 threads as it does for 3.0 and 4.0. Clone,
build and check took 84 s of wall time (373 s of user time)::

    release-5.0: checking out acb68b3273a9af069e11d9e04c8bb9863df13de6 into build/release-5.0
    release-5.0: building release 5.0 in build/release-5.0, log in build/release-5.0/build/release.log
    synthesis: 21 RTL files, log in build/pipsissewa_lf/synth/synthesis.log
    synthesis: define HALF_SHOTS=2048
    synthesis: 27186 logic cells
    flow: floorplan
    ...
    flow: eco
    eco: routed, worst setup 0.428 ns, worst hold 0.118 ns
    eco: done

``make check-release-5.0`` then held the rebuilt final DEF to the hash in
flow/release-5.0.sha256. That hash was taken from the final DEF in
signoff-lf-6's clean clone, which the ECO log of that run also prints
when the DEF is written, and its first digits (385867a9...) are the ones
that run signoff-lf-6 records. The hashes matched::

    final.def: OK
    check-release-5.0: the final DEF equals release 5.0's

The stage logs of the clone print the versions that the Tools page lists
under Versions (synthesis 0.19.0, source 058d8684d804, and the layout tool
0.25.0, source a6fef608b6be). Every intermediate file that was compared
with signoff-lf-6's clone is equal, and both ECO logs and ECO summaries
are the same.

.. list-table::
   :header-rows: 1

   * - File
     - signoff-lf-6 (sha256)
     - rebuild-5.0 (sha256)
   * - synth/inputs.sha256
     - 012c5667daa9
     - 012c5667daa9
   * - synth/pipsissewa.v
     - 8da7c17c293c
     - 8da7c17c293c
   * - layout/place.def
     - d1a083e8bb7a
     - d1a083e8bb7a
   * - layout/scan.v
     - 5a3f9099631e
     - 5a3f9099631e
   * - layout/final.v
     - 0d67d0c64206
     - 0d67d0c64206
   * - layout/final.def
     - 385867a96156
     - 385867a96156

``make check-release-5.0 FLOW_THREADS=4`` passed again in 1.4 s. It built
on 8 threads, as its first line said, and no stage reran::

    release-5.0: building on 8 threads and not on FLOW_THREADS=4

The comparison fails when it should. ``make check-release-5.0-bad`` (1.4 s)
gave it a scratch copy of the hash file with the first digit changed, and
then the right hash file with a folder that holds no DEF::

    final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    check-release-5.0-bad: a wrong sum fails as it should
    sha256sum: final.def: No such file or directory
    final.def: FAILED open or read
    sha256sum: WARNING: 1 listed file could not be read
    check-release-5.0-bad: a missing DEF fails as it should

``make -o release-5.0 check-release-5.0`` with RELEASE_50_DIR pointing at a
scratch folder that held a copy of the rebuilt DEF with one placement
changed (ANTENNA_1 moved from x 468000 to 4680000) failed with exit
status 2::

    final.def: FAILED
    check-release-5.0: the rebuilt DEF differs from release 5.0's

RTL equivalence with release 5.0
--------------------------------

In the same working tree ``make rtl-equivalence LEVEL=pipsissewa_lf``
proved the large-field RTL, with ``HALF_SHOTS=2048``, equal to the
large-field RTL of acb68b3 read with that commit's own design description.
The RTL has not changed since acb68b3, and both references came out
byte for byte the same. ``make rtl-equivalence-bad LEVEL=pipsissewa_lf``
failed the proof on the changed shot queue, as it should. The standard
part's proof against release 3.0 gave the same job, apart from its
comments, and the same verdict as before. The equivalence checker ran on
4 threads, and the times are wall times of the whole make call.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Verdict
     - Register bits paired (unpaired a side)
     - Time
   * - rtl-equivalence
     - pipsissewa
     - EQUIVALENT (exit 0)
     - 3,624 (301)
     - 3.8 s
   * - rtl-equivalence-bad
     - pipsissewa
     - NOT-EQUIVALENT (exit 1), bank 0's read enable after 4 frames
     - not reported
     - 4.6 s
   * - rtl-equivalence
     - pipsissewa_lf
     - EQUIVALENT (exit 0)
     - 3,896 (301)
     - 3.8 s
   * - rtl-equivalence-bad
     - pipsissewa_lf
     - NOT-EQUIVALENT (exit 1), ``core.corrector.coeff_ram_0``'s read
       enable after 14 frames
     - not reported
     - 5.1 s

The make calls print their own lines around the verdict, which the Tools
page quotes::

    rtl-equivalence: writing the reference of release 5.0 (acb68b3273a9af069e11d9e04c8bb9863df13de6)
    rtl-equivalence: writing the reference of 21 RTL files in /work/main with HALF_SHOTS=2048
    rtl-equivalence-bad: the proof fails on the changed copy, as it should

Not run: a rebuild on another thread count, the GDS, the sign-off
database, the sign-off, the views and ``make signoff-lf`` with the two new
equivalence steps. ``make check-release-4.0-bad`` was not run again,
because the rules of releases 1.0 to 4.0 were not changed. The second call
rewrote build/release.log with an empty log, as at 4.0, so the first
build's output is kept only in the stage logs of the clone and in the
lines above. The stamps do not hash the kit's files, so only a fresh clone
rebuilds against the installed tools and kit.
