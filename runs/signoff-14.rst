signoff-14: release 3.0's make signoff, one step failed on a missing folder
===========================================================================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran in a clean clone
of commit 34cbfc4 next to the locked limits and took 69 minutes. Its final
DEF has the hash of signoff-13's (6c623997...), since no input of the flow
changed. The sign-off gave SIGNOFF PASS with 29 checks, its lock check
applied::

    PASS  lock         3 of 3 items passed, 0 s
    figures: bench_shot_rate_msps=66.667 ... power_mw=61.883 period_ns=7.5 setup_slack_ns=0.31069 hold_slack_ns=0.17536 ...
    SIGNOFF PASS pipsissewa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every later step passed but one::

    test-mode-proof: select '1'b1 | reset_clocking' in build/test_mode_proof/mutant/output_port_mutant.sv
    test-mode-proof: DONE (PASS, rc=0)
    make[1]: *** [scripts/checks.mk:422: test-mode-proof] Error 1
    signoff: failed: test-mode-proof

The proof itself passed. The target then wrote its log into
build/test_mode_proof, which a clean build does not have until the bad case
makes it, so tee failed and took the target with it. The target was tried
before only with a folder that existed. Commit f5dc81c makes the folder
first, and signoff-15 ran the whole of make signoff again from a clean
clone.
