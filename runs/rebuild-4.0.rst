rebuild-4.0: release 4.0 rebuilt from its commit
================================================

``make check-release-4.0 FLOW_THREADS=8`` ran in a working tree of
release 5.0's development, with the new rules not yet committed, and
``make check-release-4.0-bad`` after it. build/release-4.0 did not exist
beforehand.

The target cloned the repository at release 4.0's commit af5f1ed, the
commit that run signoff-lf-2 signed off and that the README's release
table names, into build/release-4.0, and ran ``make eco
LEVEL=pipsissewa_lf FLOW_THREADS=8`` there with that commit's own
makefile, scripts, RTL and design description. That call runs synthesis
of the large-field part and every layout stage from the floorplan to the
ECO stage, which writes the final DEF to the clone's
build/pipsissewa_lf/layout. No GDS, sign-off database or sign-off was
made. Clone, build and check took 86 seconds on 8 threads::

    release-4.0: building release 4.0 in build/release-4.0, log in build/release-4.0/build/release.log
    synthesis: 21 RTL files, log in build/pipsissewa_lf/synth/synthesis.log
    synthesis: define HALF_SHOTS=2048
    synthesis: 25110 logic cells
    flow: floorplan
    ...
    flow: eco
    eco: routed, worst setup 0.441 ns, worst hold 0.179 ns
    eco: done

A first build of the same rules from commit 0ff1b85, which adds only
signoff-lf-2's record, the checklist, the README and two sign-off scripts
that no stage reads, gave the same DEF in 68 seconds. The target now names
af5f1ed.

``make check-release-4.0`` then held the rebuilt final DEF to the hash in
flow/release-4.0.sha256, which is the hash of the final DEF that the
sign-off of run signoff-lf-2 read (0edddbf8...). The hash was taken from
the present build of the large-field part in build/pipsissewa_lf, whose
DEF equals the one of signoff-lf-1 and signoff-lf-2. The hashes matched::

    final.def: OK
    check-release-4.0: the final DEF equals release 4.0's

The rebuild used the same thread count as signoff-lf-2. The installed tools
print the versions that the Tools page lists under Versions (synthesis
0.19.0, source 058d8684d804, and the layout tool 0.25.0, source
a6fef608b6be), and the headers of the clone's stage logs give the same.
Every intermediate file that was compared with the present build in
build/pipsissewa_lf is equal, and both ECO logs give the same worst setup
and hold.

.. list-table::
   :header-rows: 1

   * - File
     - build/pipsissewa_lf (sha256)
     - rebuild-4.0 (sha256)
   * - synth/inputs.sha256
     - 626bdf68916e
     - 626bdf68916e
   * - synth/pipsissewa.v
     - e8f03542a65e
     - e8f03542a65e
   * - layout/place.def
     - ca6be550f5c8
     - ca6be550f5c8
   * - layout/scan.v
     - 455fdbc34180
     - 455fdbc34180
   * - layout/final.v
     - ee8e81426594
     - ee8e81426594
   * - layout/final.def
     - 0edddbf8a76a
     - 0edddbf8a76a

``make check-release-4.0 FLOW_THREADS=4`` passed again. It built on 8 threads, as its first line said, and no stage reran::

    release-4.0: building on 8 threads and not on FLOW_THREADS=4

The comparison fails when it should. ``make check-release-4.0-bad`` gave it
a scratch copy of the hash file with the first digit changed, and then the
right hash file with a folder that holds no DEF::

    final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    check-release-4.0-bad: a wrong sum fails as it should
    sha256sum: final.def: No such file or directory
    final.def: FAILED open or read
    sha256sum: WARNING: 1 listed file could not be read
    check-release-4.0-bad: a missing DEF fails as it should

``make -o release-4.0 check-release-4.0`` with RELEASE_40_DIR pointing at a
scratch folder that held a copy of the rebuilt DEF with one placement
changed (ANTENNA_1 moved from x 528000 to 5280000) failed with exit
status 2::

    final.def: FAILED
    check-release-4.0: the rebuilt DEF differs from release 4.0's

``make check-release-3.0-bad`` still passes with the existing clone in
build/release-3.0. Its inner make found every stamp unchanged and rebuilt
nothing, and the clone's final DEF kept its hash (6c623997...)::

    check-release-3.0-bad: a wrong sum fails as it should
    check-release-3.0-bad: a missing DEF fails as it should

The rules of releases 1.0 to 3.0 were not changed. The new rules only add
release 4.0's variables and targets and call the existing functions.

Not run: a rebuild on another thread count, the GDS, the sign-off database,
the sign-off and the views. The second call rewrote build/release.log with
an empty log, because the inner make had nothing to do, so the first
build's output is kept only in the stage logs of the clone and in the lines
above. As at 3.0, the stamps hash the scripts and the stage before but not
the kit's files, so an existing clone does not rerun a stage when the
layout tool or the kit's views change, and only a fresh clone rebuilds
against the installed tools.
