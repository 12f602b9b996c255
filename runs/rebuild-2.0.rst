rebuild-2.0: release 2.0 rebuilt from its commit
================================================

``make release-2.0 check-release-2.0 FLOW_THREADS=8`` ran in a checkout of
commit 176f177 ("Take release 3.0's locked limits: clk at 7.5 ns in func,
dac_clk at 15 ns, shot rate 66.6 and power 69.7 goals") with the target's
files added before they were committed. build/release-2.0 did not exist
beforehand.

The target cloned the repository at release 2.0's commit 6fb8523 into
build/release-2.0 and ran ``make eco FLOW_THREADS=8`` there with that
commit's own makefile, scripts and RTL. That call runs synthesis and every
layout stage from the floorplan to the ECO stage, which writes the final
DEF. No GDS was written and no sign-off ran. The call took 1 minute 20
seconds on 8 threads, of which synthesis took 6 seconds::

    release-2.0: checking out 6fb8523efc16ed80ec9e19f7c6d965169844d916 into build/release-2.0
    release-2.0: building release 2.0 in build/release-2.0, log in build/release-2.0/build/release.log
    synthesis: 20 RTL files, log in build/synth/synthesis.log
    synthesis: 25312 logic cells
    flow: floorplan
    ...
    flow: eco
    eco: routed, worst setup 0.648 ns, worst hold 0.118 ns
    ...
    eco: done

The comparison then held the rebuilt final DEF to the hash in
flow/release-2.0.sha256, which is the hash of the final DEF that the
sign-off of run signoff-12 read (28a7419f...)::

    final.def: OK
    check-release-2.0: the final DEF equals release 2.0's

The rebuild ran on the same thread count as signoff-12 and with the same
synthesis and layout tool versions, and its synthesis stamp, which hashes
the RTL, the constraints, the sign-off SDC helper, the kit path and the
synthesis tool's version, equals that of signoff-12. Every intermediate
file that was compared is equal as well.

.. list-table::
   :header-rows: 1

   * - File
     - signoff-12 (sha256)
     - rebuild-2.0 (sha256)
   * - build/synth/pipsissewa.v
     - 3fa7d55e3eac
     - 3fa7d55e3eac
   * - build/layout/place.def
     - 12c10357f4c0
     - 12c10357f4c0
   * - build/layout/scan.v
     - d9c6a0320ac9
     - d9c6a0320ac9
   * - build/layout/final.v
     - 5121a1ca0297
     - 5121a1ca0297
   * - build/layout/final.def
     - 28a7419f8178
     - 28a7419f8178

A second call took 0.6 seconds, since no stage's inputs had changed, and
passed again.

The comparison fails when it should. ``make check-release-2.0-bad`` gave it
a scratch copy of the hash file with the first digit changed, and then the
right hash file with a folder that holds no DEF::

    final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    check-release-2.0-bad: a wrong sum fails as it should
    sha256sum: final.def: No such file or directory
    final.def: FAILED open or read
    sha256sum: WARNING: 1 listed file could not be read
    check-release-2.0-bad: a missing DEF fails as it should

``make -o release-2.0 check-release-2.0`` with RELEASE_20_DIR pointing at
a folder that holds release 1.1's final DEF failed with exit status 2::

    final.def: FAILED
    check-release-2.0: the rebuilt DEF differs from release 2.0's

An untracked file put into the clone stopped the next build before it
started::

    release-2.0: build/release-2.0 differs from its commit:
    ?? stray.txt

The rules of releases 1.1 and 2.0 now share their make functions. With the
inner make replaced by ``echo``, ``make -n`` printed the same commands for
every 1.0 and 1.1 target as before the change, once line continuations are
joined. ``make -o release-1.1 check-release-1.1`` and ``make -o
release-1.1 check-release-1.1-bad``, on a folder that holds a final DEF
with release 1.1's hash, gave ``final.def: OK`` for the committed hash and
both failures of the bad check.

Not run: a rebuild on another thread count, the GDS, the sign-off and a
full rebuild of release 1.1 through the new functions. At commit 6fb8523
the layout stages' stamps hash the commit's scripts and the stage before,
and the synthesis stamp hashes the kit's path but not its files. An
existing clone therefore does not rerun a stage when the layout tool, the
kit's views or the flow's platform views change, and only a fresh clone
rebuilds against the installed tools.
