================================================================
signoff-s16 : the three levels with B0's clock finish
================================================================

1 Run
=====

Commit 09c35fc was cloned beside the lock and built with one ``make
signoff SIGNOFF_ARGS=--record`` (15 cores, 57 minutes, four sign-off jobs
per level). It rebuilt A0 and A1 from the RTL, synthesized B0's RTL and
laid it out with the clock finish on the routed layout
(``runs/clock-4.rst``), ran the sign-off command on the three levels side
by side and then every own check. The command ended with exit 0. The
layouts' checksums are given below; B0's equals layout c4 of
``runs/clock-4.rst``.

::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def      (A0, as run signoff-s8)
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def   (A1, as run signoff-s8)
    4525b158286eb906f5c6ddc0e623b0c4  mapcache_final.def      (B0)

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0's and A1's recorded figures are unchanged. B0's four changed rows
(cell area, power, setup slack, wire length) were copied from the clone's
``runs/signoff.csv``. ``runs/signoff-s16-report.txt`` holds B0's check
lines. B0's main figures are given in the table below.

=======================  ==========================================  ===============
Figure                   B0                                          Limit
=======================  ==========================================  ===============
power_mw                 89.842                                      at most 100
cell_area_um2            477,021                                     at most 500,000
setup, func, slow        +0.098 ns
hold, func, fast         +0.060 ns
clock-pin slew, typical  119.33 ps                                   at most 150 ps
port skew                0.247 ns                                    at most 0.5 ns
IR drop                  0.40%                                       at most 3%
mutants                  96.7% of 30, 100% of 20 in control logic;
                         93.3% by the design's own bench
coverage                 lines 100%, branches 99.27%
=======================  ==========================================  ===============

3 Own checks
============

The own checks of A0 and A1 passed, each with its failing input where it
has one, with the figures of run signoff-s13. Those of B0 gave the results
in the table below.

=======================  ========================================================
Check                    Result
=======================  ========================================================
Scan shift               8 chains of 1,058 and 1,059 flops shift through; the
                         chain-end copy fails
Four-state reset         RTL and routed netlist pass
Spare map                70 tiles, 12,700 um2, 2.66% of 477,021 um2
Measurements             392 nets across the entry row
Clock report             clk 3.741 to 4.292 ns at the slow corner on the
                         sign-off's extraction, spread 0.551 ns within
                         0.551 ns; the layout before the finish fails at
                         0.772 ns
Victim loop              +1.498 ns of setup slack
Cell classes             36,635 cells placed, 39,963 routed; 1,693 tree cells,
                         498 delay cells, 149 hold buffers (40 in shift mode)
Repair groups            6,443 repair cells
Bench on the netlist     passes; the A0 expectations fail it, as they must
Hand-off views           18 checks pass
Pin comparison           1,162 pins equal and ``pt_rst_n`` as B0's own pin;
                         the failing copies fail
Gated macro clocks       11 runs pass on the RTL and the routed netlist, and
                         the three broken copies fail
Repair tests             6 of 6 pass; all fail on release 1.1's RTL
Reset tests              4 of 4 pass; all bad runs fail
SRAM pin slew            188 pins on 9 macros, worst 0.427 ns
                         (u_tag0.u_macro/addr0[2]); the 0.2 ns copy fails
Equivalence              B0's RTL and A1's repaired RTL EQUIVALENT on 548
                         outputs and 521 SRAM pins; the changed address is
                         found; the sign-off's own equivalence of the routed
                         netlist passes (6 of 6)
=======================  ========================================================

4 Not checked
=============

* No release run was made on this build.
