==================================================================
signoff-s4 : full sign-off from a clean checkout, SIGNOFF PASS
==================================================================

1 Run
=====

A clean clone of commit b4d500f ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores: synthesis of the frozen RTL, the layout flow to GDS, the
sign-off command in both modes with flat timing, and the own checks on
the routed netlist. The routed-layout repair ran its first round with no
pin over the limit (21 cells added, 18 resized), and the hole fill filled
one met4 hole of 0.145 um2. The sign-off command took 49 minutes, 48 of
them in DRC. Its verdict was SIGNOFF PASS, with all 28 checks passed.
The report's check lines are kept in ``runs/signoff-s4-report.txt`` and
its recorded figures in ``runs/signoff.csv``.

2 Verdict
=========

The last lines of the report:

::

    PASS  lvs          11 of 11 items passed, 1607 s
    PASS  drc          3 of 3 items passed, 2902 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS mapcache: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The report notes what it did not judge: the insides of the SRAM macros in
DRC and LVS, metal density, glitch power, and the SRAM paths beyond their
typical-corner views.

3 Own checks
============

Every own check passed but the victim loop's margin.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Scan shift                  8 chains of 1,056 flops, 0.00% apart, each shifted
                            through and read back in order
Four-state reset            no control output unknown after reset, on the RTL
                            and on the routed netlist
Spare cells                 70 tiles, 1,610 cells, 2.31% of the standard-cell
                            area, one in every grid cell with room
Kept nets                   11 of 11 with a driver
Utilization                 50.43% of the core, 51.39% with taps
Macro-row crossings         405 signal nets across the entry row, 853 across
                            the tag row
Clock insertion (slow)      clk 4.514 to 4.943 ns, SRAM clock pins 4.514 to
                            4.943 ns; pclk 4.427 to 4.647 ns; dclk 4.803 to
                            4.912 ns
Victim loop                 **fail**: 1.073 ns into the at-quota flag
                            ``u_victim.at_q[7]``, 1.437 ns into the counters,
                            at least 1.5 ns
==========================  ====================================================

4 Victim loop
=============

The tightest paths of the loop start at stage C's LPN register, run
through the tag compare, the eligibility of each way and the victim
choice, and end at the occupancy counters and their at-quota flags. The
estimate of the specification (section 13.1) starts at the loop's own
registers, where the slack is 6.3 ns. The launching register's clock also
arrives 0.44 ns after the capturing counter's. Timing the counters with
1.5 ns more setup uncertainty in the flow (commit af57ef6) made repair
crowd the victim logic, and global routing of that build stopped on
congestion (run route-r18), so the change was taken back. The margin is
listed as open.

5 Figures
=========

The figures below are those of the sign-off command's report.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Setup, worst                    +0.953 ns
Hold, worst                     +0.118 ns
Clock slew, worst               75.3 ps; port skew at most 0.244 ns
Power                           108.0 mW, 67.1 mW of it in the SRAMs
IR drop                         0.42% (7.6 mV), fed at 88 points per rail
Placed cells                    50,522 (550,616 um2)
Die                             2,916.82 x 1,830.51 um
Router violations               0
==============================  ==========================================
