================================================================
signoff-s9 : A0, A1 and the first B0, from a clean checkout
================================================================

1 Run
=====

Commit 4f09877 was cloned into a folder beside the lock, so that the
sign-off command's lock check could read it, and built with
``make signoff SIGNOFF_ARGS=--record`` (build folder on 15 cores). The
command built A0, A1 and B0, ran the sign-off command on the three levels
side by side on five cores each, and then the own checks. It ended with
exit 2: B0's own checks stopped the target at the spare-map check, so
B0's hand-off views and the pin comparison were not built.

2 A0 and A1
===========

A0's and A1's routed DEFs equal those of run signoff-s8 byte for byte:

::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def

Both levels gave SIGNOFF PASS with the lock check judged, which it was not
in release 1.0:

::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures equal those of signoff-s8 (setup +1.018 and +0.467 ns, hold
+0.126 ns, 105.5 and 105.6 mW), and every own check of A0 and A1 passed.

3 B0
====

B0 gave SIGNOFF FAIL: 27 checks passed, slack failed on one endpoint, and
the goals check is open on the two goals listed in ``signoff/pending``.

::

    FAIL  slack        44 of 45 items passed, 1067 s
          fail setup/func/ss_100C_1v60: -0.30899 ns (at least 0), ftl3_req_data[37] to u_tag3.u_macro/addr0[4]; 1 of 17401 endpoints miss, by 0.309 ns in all
    OPEN  goals        15 of 17 items passed, 0 s
    SIGNOFF FAIL mapcache_b0 (not signed off): 27 passed; failed: slack; open: goals

The own checks of B0 gave the results in the table below.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Scan shift             8 chains, shifted through
Four-state reset       RTL and routed netlist pass
Spare map              failed: 10,160 um2 of spares, 1.997% of 508,826 um2
Measurements           389 nets across the entry row, 638 across the tag row
Clock report           clk 3.545 to 4.000 ns at the slow corner (spread 0.455 ns),
                       flow's extraction
Victim loop            +1.111 ns of setup slack
Cell classes           79,631 cells placed; 1,406 tree cells, 428 delay cells,
                       1,271 hold buffers
Repair groups          11,700 repair cells, 95,644 um2, 13.28 mW
Bench on the netlist   passes; the A0 expectations fail it, as they must
Hand-off, pins         not run
=====================  ==========================================================

4 Causes and changes
====================

The one failing path runs from an FTL input of the north edge through ten
slew buffers to a tag macro's address in the south, and the flow's own
extraction met it: its final report gave +0.54 ns of worst setup slack.
The repair of the routed layout now works to 1 ns of setup margin, which
took the path to +0.540 ns in a scratch rebuild of the routed stage
(sign-off groups slack, electrical and power; 509,281 um2, 102.52 mW).

The spare tiles had been cut to 2.6% of the placed cell area, on the
expectation of a routed area near 500,000 um2, and came to 1.997%. They
are back at A0's 3%. Both changes are in commit 2f1509d.

5 Not checked
=============

* B0's hand-off views and the pin comparison were not built in this run.
* The A0 and A1 release runs were made on this build afterwards
  (the README gives their result).
