rebuild-3.0: release 3.0 rebuilt from its commit
================================================

``make release-3.0 check-release-3.0 check-release-3.0-bad FLOW_THREADS=8``
ran in a checkout of commit ca70fb7 ("Take release 4.0's locked limits for
the large-field part, and drop the bench's lock row from the open items")
with the target's files added before they were committed. build/release-3.0
did not exist beforehand.

The target cloned the repository at release 3.0's commit f5dc81c into
build/release-3.0 and ran ``make eco FLOW_THREADS=8`` there with that
commit's own makefile, scripts and RTL. That call runs synthesis and every
layout stage from the floorplan to the ECO stage, which writes the final
DEF. No GDS was written and no sign-off ran. The three targets took 82
seconds on 8 threads, of which synthesis took 4 seconds and the ECO stage
6::

    release-3.0: checking out f5dc81c4c1f6f21b1a15d6c79fd14edbc4e808ba into build/release-3.0
    release-3.0: building release 3.0 in build/release-3.0, log in build/release-3.0/build/release.log
    synthesis: 20 RTL files, log in build/synth/synthesis.log
    synthesis: 8 clock gates and clock and reset muxes kept
    synthesis: 26115 logic cells
    synthesis: done
    flow: floorplan
    ...
    flow: eco
    eco: routed, worst setup 0.343 ns, worst hold 0.167 ns
    ...
    eco: done

The comparison then held the rebuilt final DEF to the hash in
flow/release-3.0.sha256, which is the hash of the final DEF that the
sign-off of run signoff-15 read (6c623997...)::

    final.def: OK
    check-release-3.0: the final DEF equals release 3.0's

The rebuild used the same thread count as signoff-15 and the same tool
versions (synthesis 0.19.0, source 058d8684d804, and the layout tool
0.25.0, source a6fef608b6be, as the headers of both runs' logs give them).
Its synthesis stamp (build/synth/inputs.sha256), which hashes the RTL, the
constraints, the sign-off SDC helper, the synthesis script, the kit path
and the synthesis tool's version, equals that of signoff-15. Every
intermediate file that was compared with signoff-15's build is equal as
well. The ECO stage's log gives the same worst setup and hold as
signoff-15's.

.. list-table::
   :header-rows: 1

   * - File
     - signoff-15 (sha256)
     - rebuild-3.0 (sha256)
   * - build/synth/inputs.sha256
     - b06f70071926
     - b06f70071926
   * - build/synth/pipsissewa.v
     - 3eab19f94413
     - 3eab19f94413
   * - build/layout/place.def
     - befa74776667
     - befa74776667
   * - build/layout/scan.v
     - 90f2752d9b7f
     - 90f2752d9b7f
   * - build/layout/final.v
     - 0b65db7f590e
     - 0b65db7f590e
   * - build/layout/final.def
     - 6c6239979b70
     - 6c6239979b70

A second call, ``make check-release-3.0 FLOW_THREADS=4``, took 0.5 seconds
and passed again. It built on 8 threads, as its first line said, and no
stage reran because none of their inputs had changed::

    release-3.0: building on 8 threads and not on FLOW_THREADS=4

The comparison fails when it should. ``make check-release-3.0-bad`` gave it
a scratch copy of the hash file with the first digit changed, and then the
right hash file with a folder that holds no DEF::

    final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    check-release-3.0-bad: a wrong sum fails as it should
    sha256sum: final.def: No such file or directory
    final.def: FAILED open or read
    sha256sum: WARNING: 1 listed file could not be read
    check-release-3.0-bad: a missing DEF fails as it should

``make -o release-3.0 check-release-3.0`` with RELEASE_30_DIR pointing at
a scratch folder that held release 2.0's final DEF (28a7419f...) failed
with exit status 2::

    final.def: FAILED
    check-release-3.0: the rebuilt DEF differs from release 3.0's

An untracked file put into the clone stopped the next build before it
started, and the file was then removed::

    release-3.0: build/release-3.0 differs from its commit:
    ?? stray.txt

The rules of releases 1.0, 1.1 and 2.0 were not changed. The new rules only
add release 3.0's variables and targets and call the existing functions.

Not run: a rebuild on another thread count, the GDS and the sign-off. The
second call rewrote build/release.log with an empty log, because the inner
make had nothing to do, so the first build's log is kept only in the stage
logs under build/layout and in the lines above. At commit f5dc81c, as at
6fb8523, the layout stages' stamps hash the commit's scripts and the stage
before, and the synthesis stamp hashes the kit's path but not its files. An
existing clone therefore does not rerun a stage when the layout tool, the
kit's views or the flow's platform views change, and only a fresh clone
rebuilds against the installed tools.
