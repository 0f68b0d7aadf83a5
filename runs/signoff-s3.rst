==================================================================
signoff-s3 : third full sign-off from a clean checkout
==================================================================

1 Run
=====

A clean clone of commit 9bd095c ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores, with the frozen outline given to the flow, the clock delay
cells at the tree roots and the metal hole fill (route-r17 and the two
commits after it). The hole fill filled one met4 hole of 0.145 um2 at
(1386.98, 1793.30). The sign-off command took 47 minutes, and its verdict
was SIGNOFF FAIL, with 27 checks passed and one failed.

2 Verdict
=========

DRC (3 of 3 items), LVS (11 of 11), goals (13 of 13) and clocks (16 of 16)
passed. The failure, as the report gives it:

::

    FAIL  electrical   17 of 19 items passed, 278 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst
            load_slew88739/A 0.7974 ns (at most 0.75), output1529/X
            0.7972 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: (the same)

Every own check of ``make signoff`` passed. The victim-loop check, added
after this run and run on its outputs afterwards, failed:

::

    victim_loop: FAIL 1.434 ns from u_lookup.c_lpn[3]$_DFF_P_/Q to
    u_victim.count[5][5]$_DFFE_PP0P_/D, at least 1.500 ns

3 Causes and fixes
==================

Slew. The routed-layout repair aims at the slew limit less the 20% margin,
but it ran a round only when its own count found a pin over the bare
limit. Its count was 0, so no round ran, and the two pins of one output
buffer's net came out 6% over in the sign-off extraction. The first round
now always runs (commit b4d500f).

Victim loop. The flow timed the paths into the occupancy counters with
the ordinary margins, so repair left one of them 66 ps inside the A1
reserve. The flow constraints now time them with 1.5 ns more setup
uncertainty (commit af57ef6).

4 Figures
=========

The figures below are those of the sign-off command's report and of the
own checks.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Setup, worst                    +0.952 ns
Hold, worst                     +0.118 ns
Clock slew, worst               75.3 ps; port skew at most 0.245 ns
clk insertion, slow corner      4.515 to 4.944 ns; pclk 4.427 to 4.647 ns;
                                dclk 4.803 to 4.913 ns
Power                           108.0 mW, 67.1 mW of it in the SRAMs
IR drop                         0.42% (7.6 mV)
Placed cells                    50,501 (550,415 um2)
Utilization                     50.43% of the core, 51.39% with taps
Spare cells                     70 tiles, 2.31% of the standard-cell area
Nets across the macro rows      405 (entry row), 851 (tag row)
Scan chains                     8 chains of 1,056 flops, 0.00% apart
==============================  ==========================================
