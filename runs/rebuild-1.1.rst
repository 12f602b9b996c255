rebuild-1.1: release 1.1 rebuilt from its commit
================================================

``make check-release-1.1 FLOW_THREADS=4`` ran in a clean clone of commit
45c6595 ("Rebuild release 1.1 from its commit and name the net that its
patch moved beyond the 27 it routed"), with an empty build folder.

The target cloned the repository at release 1.1's commit e6617e2 into
build/release-1.1 and ran ``make patch`` there with that commit's own
makefile, scripts and RTL. That makefile unpacked release 1.0's commit
a241ff7 into its build/base, built 1.0 from synthesis to the sign-off
database with fill, and ran the patch stage on 1.0's routed database. No
GDS of 1.1 was written and no sign-off ran. The call took 10 minutes 31
seconds on 4 threads::

    release-1.1: checking out e6617e2775c62b50a285bd4187cb1ca2da27953e into build/release-1.1
    release-1.1: building release 1.1 in build/release-1.1, log in build/release-1.1/build/release.log
    base: unpacking a241ff7627c2827436d4da01d2e622ff3d7dd8f1 into build/base
    base: building release 1.0 in build/base, log in build/base/layout.log
    flow: floorplan
    ...
    flow: export
    flow: patch
    ...
    patch: 27 nets to route: _03352_ _08614_ _10075_ ...
    ...
    patch: done

The comparison then held the rebuilt final DEF to the hash in
flow/release-1.1.sha256, which is the hash of the final DEF of run
signoff-8, the DEF that its sign-off read::

    final.def: OK
    check-release-1.1: the final DEF equals release 1.1's

The patch stage's slacks before and after, its 27 nets and its ten spares
are those of run patch-1, line for line. Run signoff-8 built on 8 threads
and this run on 4, so the thread count did not change the routes of 1.0 or
of the change.

The rest ran earlier, in a clone of commit 9d84a81 with the target's files
copied in before they were committed. There the 1.0 base built inside the
clone equalled release 1.0 as well: sha256sum of its final DEF gave the
hash in flow/base.sha256 (cd58f340...). A second call took 0.4 seconds,
since no stage's inputs had changed.

The comparison fails when it should. ``make check-release-1.1-bad`` gave
it a scratch copy of the hash file with the first digit changed, and then
the right hash file with a folder that holds no DEF::

    final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    check-release-1.1-bad: a wrong sum fails as it should
    sha256sum: final.def: No such file or directory
    final.def: FAILED open or read
    sha256sum: WARNING: 1 listed file could not be read
    check-release-1.1-bad: a missing DEF fails as it should

An untracked file put into the clone stopped the next build before it
started::

    release-1.1: build/release-1.1 differs from its commit:
    ?? stray.txt

``make check-release-1.0`` in the same clone, the alias of ``make
check-base``, built 1.0 in build/base and gave ``final.def: OK``. Its
first call was ended by a termination signal from outside the run during
the finish stage; the second call reran finish and export only, in 8
minutes 2 seconds, and passed.

Not run: the GDS, the sign-off and the mask checks of 1.1, which only
``make signoff`` at commit e6617e2 makes. The clone shares this
repository's objects, so it needs a clone of the repository with its full
history; a shallow clone stops with a message that the commit is not in
its history, as a shallow clone of commit 9d84a81 with the target's files
copied in showed::

    release-1.1: commit e6617e2775c62b50a285bd4187cb1ca2da27953e is not in this clone's history
