==================================================================
signoff-s1 : first full sign-off from a clean checkout
==================================================================

1 Run
=====

A clean clone of commit b1122c4 ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores: synthesis, the layout flow to GDS (flow of route-r10), the
sign-off command in both modes with flat timing, and then the own checks on
the routed netlist. The sign-off command took 43 minutes, 42 of them in
DRC. Its verdict was SIGNOFF FAIL, with 27 checks passed and one failed.

2 Verdict
=========

The table below gives the sign-off command's checks.

==================  ===========  ===============================================
Check               Result       Remark
==================  ===========  ===============================================
design, size        pass         29,767 synthesized cells
structure, rtl      pass
bench, coverage,    pass         17 of 17 bench items; mutants above both bars
mutants, gatesim
crossings, equiv    pass         compared with scan_en held at 0
placement, macros   pass
antenna, routing    pass
parasitics          pass
electrical          pass         19 of 19 items, both modes, three corners
slack, corners      pass         45 of 45 items
clocks              **fail**     9 of 8,442 register clock pins over 150 ps
                                 at the typical corner, 152.88 ps at worst
exceptions,         pass
constrained, sdc
power, grid, ir     pass         101.9 mW; fed at 88 points per rail
lvs                 pass         11 of 11 items
drc                 pass         3 of 3 items; the SRAMs are the kit's black
                                 boxes, and density was not checked
goals               pass         13 of 13
==================  ===========  ===============================================

The failing items, as the report gives them:

::

    FAIL  clocks       14 of 16 items passed, 581 s
            fail slew/func/tt_025C_1v80: 152.88 ps (at most 150),
            u_port3.g_replay[1].entry_r[57]$_DFF_P_/CLK; 9 of 8442 pins over
            fail slew/shift/tt_025C_1v80: (the same)
    SIGNOFF FAIL mapcache (not signed off): 27 passed; failed: clocks

The report also notes two mutant survivors of the kinds listed in
``runs/mutants-1.rst`` (the clock of one replay entry inverted, and the
park-order shift held at one entry). Their case rests on reading the RTL,
as before.

3 Own checks
============

Each own check of ``make signoff`` passed on the routed netlist.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Scan shift                  8 chains of 1,055 flops, 0.00% apart, each shifted
                            through and read back in order
Four-state reset            no control output unknown after reset, on the RTL
                            and on the routed netlist
Spare cells                 70 tiles, 1,610 cells, 2.41% of the standard-cell
                            area, one in every grid cell with room
Utilization                 49.98% of the core, 50.93% with taps
Macro-row crossings         461 signal nets across the entry row, 778 across
                            the tag row
clk insertion (slow)        3.314 to 4.252 ns at 6,923 pins; SRAM clock pins
                            3.314 to 4.093 ns
==========================  ====================================================

4 Cause and fix
===============

Sign-off holds register clock pins to 150 ps at the typical corner, a
limit that the flow did not know. The nine pins sit on one leaf of a gated
clock, 13 registers of a port 3 replay entry behind a ``clkinv_16`` with
0.17 pF of wire. The flow constraints now ask the tree and its repair for
0.15 ns at the slow corner (run route-r11 and later).
