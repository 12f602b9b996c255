release-4: release sign-off of release 3.0
==========================================

``signoff run signoff/pipsissewa.toml --release --out build/signoff/release``
ran on the database of signoff-15, in its clone of commit f5dc81c next to
the locked limits and bench, and took 15 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pipsissewa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held the run's figures to runs/signoff.csv as signoff-15
wrote it. Nothing stands open in tb/pending under a sign-off check: its
rows are the locked row and the project's two rows with a reason of the
tool.
