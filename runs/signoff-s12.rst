==================================================================
signoff-s12 : make signoff again, with the scan shift check mended
==================================================================

1 Run
=====

Commit 1cb4136, which gives the scan shift check its SRAM stand-ins, was
cloned beside the lock and built with one ``make signoff
SIGNOFF_ARGS=--record``, as in run signoff-s11. Its three layouts equal
those of run signoff-s11 byte for byte::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def      (A0)
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def   (A1)
    e267377e32c8b0c1d4ecd538430eaee1  mapcache_final.def      (B0)

and the recorded figures equal run signoff-s11's (``runs/signoff.csv``).

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL mapcache_a1 (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A1's routing check could not run: the kernel stopped one of its router
processes for lack of memory, while a CI run on the same machine shared
its 47 GB with the three sign-off runs::

    ERROR routing      5 of 6 items passed, 716 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 276 STEP 6614 ;;
    Out of memory: Killed process 20898 (openroad.bin) total-vm:8096864kB, anon-rss:7711124kB

The command therefore ended with exit 2. Every own check of the three
levels passed in it, B0's scan shift among them (8 chains of 1,057 and
1,058 flops shifted through, simulator exit 0). A1's sign-off was then run
again alone on the same build, with 8 jobs and nothing else running:

::

    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record

with the routing check passing its 6 items.

3 Not checked
=============

* The release runs were not repeated on this build. They ran on the build
  of run signoff-s11, whose layouts this run equals byte for byte.
