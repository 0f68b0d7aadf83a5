================================================================
signoff-s14 : the whole command again after the chain-end fix
================================================================

1 Run
=====

Commit ea6926f, which holds the chain-end rule's fix (1c138c9) and the
same design files as run signoff-s13, was cloned beside the lock and
built with one ``make signoff SIGNOFF_ARGS=--record`` (15 cores, 60
minutes). The three layouts equal those of run signoff-s13 byte for byte::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def      (A0)
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def   (A1)
    3c162fa705043b0ebce608b3d138a0a6  mapcache_final.def      (B0)

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL mapcache_b0 (not signed off): 28 passed; failed: routing; ...
    ERROR routing      5 of 6 items passed, 521 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 276 STEP 6614 ;; ...

B0's routing check was stopped by the kernel for memory while the three
levels ran side by side, five jobs each, as A1's was in run signoff-s12.
B0's sign-off run again alone on that build (``signoff run
signoff/mapcache_b0.toml -j 8 --record``, 20 minutes) gave::

    SIGNOFF PASS mapcache_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures of all three levels equal those that run
signoff-s13 wrote, so ``runs/signoff.csv`` is unchanged. ``make signoff``
now runs four jobs per level (commit 92112e5).

3 Own checks
============

Every own check of the three levels passed, among them B0's scan shift
(chain rules passed, ``SCAN SHIFT PASS`` through the 8 chains of 1,058 and
1,059 flops) and the chain-end rule's failing input. The command ended
with exit 2 only because of B0's verdict above.

4 Not checked
=============

* ``make signoff`` with four jobs per level has not been run yet.
* No release run was made.
