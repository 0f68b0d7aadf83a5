================================================================
signoff-s10 : B0 from a clean checkout, and the release runs
================================================================

1 Run
=====

Commit 2f1509d was cloned beside the lock and built with ``make b0-final
power-sources-b0``; then ``signoff run signoff/mapcache_b0.toml -j 7
--record`` judged B0, and B0's own checks, its hand-off views and the pin
comparison were run one by one (``make b0-check-NAME``, ``make
handoff-b0``, ``make pins-compare pins-compare-bad`` with A0's abstract
of run signoff-s9 as the reference). At the same time ``signoff run
--release`` judged A0 and A1 on the build of run signoff-s9, with the lock
in place.

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mapcache_a1: 31 passed; not applicable: rebuilt, levels, faults
    OPEN  goals        15 of 17 items passed, 0 s
          fail power_mw: 102.75 (at most 100) [open: ...]
          fail cell_area_um2: 5.1042e+05 (at most 5e+05) [open: ...]
    SIGNOFF OPEN mapcache_b0 (not signed off): 28 passed; open: goals

B0's setup slack is +0.482 ns and hold +0.097 ns; the FTL path that
missed in run signoff-s9 meets. No release run was made on B0: with its
goals open it cannot pass.

3 Own checks of B0
==================

The own checks of B0 gave the results in the table below.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Scan shift             8 chains, shifted through
Four-state reset       RTL and routed netlist pass
Spare map              70 tiles, 12,700 um2, 2.49% of 510,422 um2
Measurements           384 nets across the entry row, 652 across the tag row
Clock report           clk 3.543 to 3.932 ns at the slow corner (spread 0.388 ns);
                       pclk 3.661 to 3.958 ns, dclk 3.699 to 3.905 ns
Victim loop            +1.243 ns of setup slack
Cell classes           39,881 cells placed (79,962 with taps and macros); 1,472 tree
                       cells, 487 delay cells, 1,173 hold buffers
Repair groups          11,404 repair cells, 93,498 um2, 13.05 mW
Bench on the netlist   passes; the A0 expectations fail it, as they must
Hand-off views         18 of 18 checks
Pin comparison         1,162 pins and 1,424 shapes equal to A0's; the bad copy
                       fails on its moved and its removed pin
=====================  ==========================================================

4 Not checked
=============

* B0's own checks ran outside ``make signoff``, one by one, on this
  build; the full ``make signoff`` of commit 2f1509d was not run.
* The power figure counts the SRAMs at 4 mW each by the limits, and the
  activity comes from a run without cell delays.
