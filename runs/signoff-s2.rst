==================================================================
signoff-s2 : second full sign-off from a clean checkout
==================================================================

1 Run
=====

A clean clone of commit 6f069a4 ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores. Its layout is that of run route-r16, made again from the
committed files. The sign-off command took 45 minutes, and its verdict was
SIGNOFF FAIL, with 26 checks passed and two failed.

2 Verdict
=========

Every check that failed in run signoff-s1 passed, the clocks among them
(16 of 16 items, clock slew 77.7 ps at worst). The two failures are given
below as the report gives them.

::

    FAIL  drc          3 of 4 items passed, 2721 s
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um2'
            at (1378.98, 1808.74) in mapcache
    FAIL  goals        11 of 13 items passed, 0 s
            fail die_width_um/max: 2917.1 (at most 2916.8)
            fail die_height_um/max: 1830.7 (at most 1830.5)

Of the own checks, the clock report stopped on the pclk tree, whose port
now drives a delay cell that the report did not count as a tree cell.
The others passed, the kept-net check among them (11 of 11).

3 Causes and fixes
==================

Outline. The flow derived the core from the synthesized cell area at each
run, and once it kept the 56 unloaded cells that it used to drop, the die
grew by 0.3 um in width and 0.2 um in height past the frozen outline. The
flow now takes the die and core of the RTL freeze outright (commit
73d2b11), and route-r17 has the frozen die again.

Metal hole. One met4 hole of 0.32 x 0.30 um near the top of the core is
smaller than the rule's 0.2 um2. The router's own check does not apply
this rule, so the hole is a matter of where the wires fall. The next run
is routed anew and is judged on its own.

Clock report. The report now counts delay buffers as tree cells.

4 Figures
=========

The figures below are those of the sign-off command's report.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Setup, worst                    +0.689 ns (func mode, slow corner)
Hold, worst                     +0.071 ns (func mode, fast corner)
Clock slew, worst               77.7 ps; port skew at most 0.486 ns
clk insertion, slow corner      3.882 to 4.378 ns (0.496 ns spread)
Power                           106.6 mW, 67.1 mW of it in the SRAMs
IR drop                         0.42% (7.6 mV)
Placed cells                    52,156 (554,313 um2)
==============================  ==========================================
