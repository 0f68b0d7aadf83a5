===================================================================
signoff-s5 : both revisions from a clean checkout, A0 signed off
===================================================================

1 Run
=====

A clean clone of commit 81e07f0 ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores: synthesis of the frozen RTL, the layout flow to A0's GDS, the
A1 ECO on a copy of A0's routed database and A1's GDS, synthesis of the
patched RTL, the sign-off command on both levels side by side (seven jobs
each), and the own checks of both. The A0 layout equals that of run
route-r31 byte for byte. The two sign-off runs took 49 and 51 minutes, most
of it in DRC. The report's check lines are kept in
``runs/signoff-s5-report.txt`` and the recorded figures in
``runs/signoff.csv``.

2 Verdicts
==========

The last lines of the two reports are given below.

::

    SIGNOFF PASS mapcache: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    SIGNOFF FAIL mapcache_a1 (not signed off): 27 passed; failed: slack,
    electrical; not applicable: lock, rebuilt, levels, faults, record

A1 passed equivalence with the resynthesized patched RTL, the comparison
with its RTL, the frozen-layout check (placement, base layers, clock tree,
pins, outline and ports kept; no cell added, moved or resized), the bench
on its twelve runs, DRC, LVS, antenna, routing and the goals. It missed
setup by 2.783 ns on 233 endpoints and the slew and capacitance limits
(runs/route-r19.rst, section 4, gives the cause). The frozen check's figures
count one cell removed, while the two DEFs hold the same 407,929 components;
that count was not traced further.

3 Figures
=========

The main figures of both levels are given in the table below, at the slow
corner for setup and the fast corner for hold.

==============================  ======================  ======================
Figure                          A0                      A1
==============================  ======================  ======================
Setup, worst                    +0.870 ns               -2.784 ns
Hold, worst                     +0.126 ns               +0.126 ns
Clock slew, port skew           74.8 ps, 0.251 ns       74.8 ps, 0.263 ns
Power                           105.6 mW (67.1 in the   106.1 mW
                                SRAMs)
IR drop                         0.42%                   0.42%
Placed cells, area              48,799, 537,085 um2     48,799, 537,085 um2
DRC, LVS                        3 of 3, 11 of 11        3 of 3, 11 of 11
Mutants, all and control        93.3%, 100%             90.0%, 100%
Nets rerouted                   -                       1,267
==============================  ======================  ======================

4 Own checks
============

The own checks gave the results in the table below.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Scan shift                  A0 and A1: 8 chains of 1,056 flops, 0.00% apart,
                            70 spare flops on clk and on the chains
Four-state reset            A0 and A1: RTL and routed netlist pass
Spare cells                 70 grid tiles and 5 beside the victim logic,
                            spare map passes
Kept nets                   A0 and A1: 11 of 11 with a driver
Utilization                 50.17% of the core, 51.13% with taps
Macro-row crossings         entry row 376 nets, tag row 650
Clock insertion (slow)      clk 3.872 to 4.155 ns (SRAM clock pins 3.872 to
                            4.031), pclk 4.274 to 4.364, dclk 3.732 to 3.824
Victim loop, A0             **fail**: 1.445 ns, at least 1.5 ns
Cell classes                pass, runs/cells-2.rst
Base-layer XOR, A0 to A1    pass: diff, poly, licon1 and li1 identical
ECO cell count              pass: change 1 25 cells, change 2 5 cells and one
                            tie-off, 1,555 spare cells left free; the bad
                            copy with one more and2 failed as it must
Victim loop, A1             **fail**: -0.722 ns (a tag register of stage C
                            into a counter)
A1 bench on the A1 netlist  pass: the basic run and every A1 case; with A0's
                            expectations, case 1 failed as it must
Hand-off views              pass: the views of both revisions built and passed
                            their 18 checks each; a fast model written with
                            the slow library failed as it must
==========================  ====================================================

5 Release run
=============

``signoff run --release`` ran on both levels of the same build (commit
81e07f0 with the recorded ``runs/signoff.csv``), each on five jobs. A0 ended
``SIGNOFF PASS mapcache: 29 passed``, the record check among them. A1 ended
``SIGNOFF FAIL mapcache_a1 (not signed off): 28 passed; failed: slack,
electrical``: the setup miss and the slew and capacitance limits of section
2 keep it, and with it release 1.0, from passing.

6 Not checked
=============

DRC and LVS take the SRAM macros as the kit's black boxes, DRC does not
check metal density, and SRAM timing rests on typical-corner views. The
mutant draw of A1 left a third survivor, ``request_function == 4'(f)``
stuck at 1 in the at-quota select of ``mc_victim`` (survivor 20), which no
A1 case of this commit catches. Case 9 of the A1 run, added afterwards
(runs/bench-a1.rst, section 7), catches it: the A1 mutant check then
caught 28 of 30 (run by hand with ``--only lock,design,bench,mutants``).
