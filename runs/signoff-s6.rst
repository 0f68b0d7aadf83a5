===================================================================
signoff-s6 : both revisions from a clean checkout, both signed off
===================================================================

1 Run
=====

A clean clone of commit 556614a ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores: synthesis of the frozen RTL, the layout flow to A0's GDS, the
A1 ECO on a copy of A0's routed database and A1's GDS, synthesis of the
patched RTL, the sign-off command on both levels side by side (seven jobs
each), and the own checks of both. The A0 and A1 layouts equal those of
run route-r35 (runs/route-r32.rst) byte for byte. The two sign-off runs
took 43 and 46 minutes, most of it in DRC; the whole run took 1 hour 19
minutes. The report's check lines are kept in
``runs/signoff-s6-report.txt`` and the recorded figures in
``runs/signoff.csv``.

2 Verdicts
==========

The last lines of the two reports are given below.

::

    SIGNOFF PASS mapcache: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS mapcache_a1: 29 passed; not applicable: lock, rebuilt,
    levels, faults, record

A1 passed equivalence with the resynthesized patched RTL, the comparison
with its RTL, the frozen-layout check (placement, base layers, clock tree,
pins, outline and ports kept; no cell added, moved or resized), the bench,
slack and the electrical limits, DRC, LVS, antenna, routing and the goals.
The frozen check's figures count one cell removed, while the two DEFs hold
the same 405,568 components; the ECO takes the output of one tie cell (the
A0 driver of ``event_reserved``) off its net, which may be what is counted,
but that was not traced further.

``make signoff`` itself ended with exit 2, on one own check: the A1 victim
loop was judged against A0's 1.5 ns reserve and kept 0.478 ns. The
specification sets that reserve for A0 (section 13.1), to leave room for
change 1; A1's loop, with change 1 in it, must meet setup. The A1 check
now judges against 0 ns (``A1_VICTIM_MARGIN`` in the Makefile, after this
run), and on this run's extraction it passes at 0.478 ns. Every other own
check passed.

3 Figures
=========

The main figures of both levels are given in the table below, at the slow
corner for setup and the fast corner for hold.

==============================  ======================  ======================
Figure                          A0                      A1
==============================  ======================  ======================
Setup, worst                    +1.018 ns               +0.467 ns
Hold, worst                     +0.126 ns               +0.126 ns
Clock slew, port skew           67.9 ps, 0.135 ns       67.9 ps, 0.135 ns
Power                           105.5 mW (67.1 in the   105.6 mW
                                SRAMs)
IR drop                         0.41%                   0.42%
Routed cells, area              47,939, 549,930 um2     47,939, 549,930 um2
Placed cells (before the tree)  40,527                  the same cells
DRC, LVS                        3 of 3, 11 of 11        3 of 3, 11 of 11
Mutants, all and control        93.3%, 100%             93.3%, 100%
Nets rerouted                   -                       434
==============================  ======================  ======================

The placed count is the placement database's 80,608 instances less 40,072
taps and nine macros, as in runs/cells-2.rst; the routed cells grew 18.3%
from it. The mutant draws of both levels left survivors 5 and 18, as
before (runs/mutants-2.rst).

4 Own checks
============

The own checks gave the results in the table below.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Scan shift                  A0 and A1: 8 chains of 1,056 flops, 0.00% apart,
                            70 spare flops on clk and on the chains
Four-state reset            A0 and A1: RTL and routed netlist pass
Spare cells                 70 grid tiles and 6 beside the victim logic,
                            1,676 cells, 2.42% of the cell area; map passes
Kept nets                   A0 and A1: 11 of 11 with a driver
Utilization                 50.42% of the core, 51.38% with taps
Macro-row crossings         entry row 375 nets, tag row 653
Clock insertion (slow)      clk 3.739 to 3.991 ns (SRAM clock pins 3.811 to
                            3.945), pclk 3.864 to 3.981, dclk 3.865 to 3.946
Victim loop, A0             pass: 1.601 ns, at least 1.5 ns
Cell classes                pass: placed 80,608, final 405,568 instances
Base-layer XOR, A0 to A1    pass: diff, poly, licon1 and li1 identical; the
                            copy with one cell moved failed on all four
ECO cell count              pass: change 1 25 cells, change 2 6 cells and one
                            tie-off, 1,569 of 1,600 spare cells left free;
                            the bad copies failed as they must
Victim loop, A1             **fail** against 1.5 ns (section 2): 0.478 ns
A1 bench on the A1 netlist  pass: the basic run and every A1 case; with A0's
                            expectations, case 1 failed as it must
Hand-off views              pass: the views of both revisions built and passed
                            their 18 checks each; a fast model written with
                            the slow library failed as it must
==========================  ====================================================

5 Release run
=============

``signoff run --release`` ran on both levels of the same build (commit
556614a with the recorded ``runs/signoff.csv``), each on seven jobs side
by side, in 47 minutes. A0 ended ``SIGNOFF PASS mapcache: 29 passed`` and
A1 ``SIGNOFF PASS mapcache_a1: 30 passed``, the record check among them
on both; lock, rebuilt, levels and faults were not applicable (and frozen
on A0). Release 1.0 was made from this build.

6 Run signoff-s7
================

A clean clone of the release commit (tag ``v1.0``, commit bce6c1b, whose
A1 victim-loop check judges against setup) ran ``make signoff
SIGNOFF_ARGS=--record`` in 1 hour 22 minutes and ended with exit 0:
SIGNOFF PASS on ``mapcache`` (28 checks) and ``mapcache_a1`` (29 checks),
and every own check passed, the A1 victim loop at 0.478 ns against 0 ns.
Its A0 and A1 DEFs equal those of this run byte for byte, and the
figures that it recorded equal ``runs/signoff.csv`` of this run.

7 Not checked
=============

DRC and LVS take the SRAM macros as the kit's black boxes, DRC does not
check metal density, and SRAM timing rests on typical-corner views.
