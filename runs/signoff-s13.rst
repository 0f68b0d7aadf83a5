================================================================
signoff-s13 : the three levels with B0's repairs
================================================================

1 Run
=====

Commit ab48267 was cloned beside the lock and built with one ``make
signoff SIGNOFF_ARGS=--record`` (15 cores, 52 minutes). It rebuilt A0 and
A1 from the RTL, synthesized B0's repaired RTL and laid it out, ran the
sign-off command on the three levels side by side and then every own
check. The command ended with exit 2, on one own check of B0 (section 4).
The layouts' checksums are given below. B0's layout equals that of
layout b2-3 (``runs/b0-repairs.rst``).

::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def      (A0, as run signoff-s8)
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def   (A1, as run signoff-s8)
    3c162fa705043b0ebce608b3d138a0a6  mapcache_final.def      (B0)

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check read the locked bench whose install run ends with hits
answered into drained queues, and the bench passed on all three levels.
The record check was not applicable because the run recorded its figures.
A0's and A1's recorded figures are unchanged. The clone's
``runs/signoff.csv`` was reverted by a checkout before it was copied, so
B0's 17 rows were copied from the file as the run had written it (read
out beforehand) and checked against the run's ``report.json``. B0's main
figures are given in the table below.

=======================  ==========================================  ===============
Figure                   B0                                          Limit
=======================  ==========================================  ===============
power_mw                 90.204                                      at most 100
cell_area_um2            477,041                                     at most 500,000
setup, func, slow        +0.665 ns
hold, func, fast         +0.127 ns
clock-pin slew, typical  121.37 ps                                   at most 150 ps
port skew                0.290 ns                                    at most 0.5 ns
IR drop                  0.40%                                       at most 3%
mutants                  96.7% of 30, 100% of 20 in control logic;
                         93.3% by the design's own bench
coverage                 lines 100%, branches 99.51%
=======================  ==========================================  ===============

3 Own checks
============

The own checks of A0 and A1 passed, as in run signoff-s11, each with its
failing input where it has one. Those of B0 gave the results in the table
below.

=======================  ========================================================
Check                    Result
=======================  ========================================================
Scan shift               failed on the chain-end rule (section 4); passed on the
                         same build with commit 1c138c9
Four-state reset         RTL and routed netlist pass
Spare map                70 tiles, 12,700 um2, 2.66% of 477,041 um2
Measurements             420 nets across the entry row
Victim loop              +1.067 ns of setup slack
Cell classes             36,532 cells placed, 40,471 routed; 1,739 tree cells,
                         591 delay cells, 235 hold buffers (55 in shift mode)
Repair groups            7,169 repair cells, 55,771 um2, 11.32 mW
Bench on the netlist     passes; the A0 expectations fail it, as they must
Hand-off views           pass, written from constraints/b0
Pin comparison           1,162 pins equal (1,424 shapes), and the cut-down
                         abstract fails
Gated macro clocks       11 runs pass on the RTL and the routed netlist, and
                         the three broken copies fail
Repair tests             6 of 6 runs pass; all 6 fail on release 1.1's RTL
SRAM pin slew            188 pins on 9 macros, worst 0.422 ns
                         (u_tag1.u_macro/addr0[3]); the 0.2 ns copy fails
Equivalence              both jobs EQUIVALENT on 548 outputs and 521 SRAM pins;
                         the changed address is found
=======================  ========================================================

The clock report on the sign-off's extraction gave the figures below at
the slow corner::

    slow  clk       6953     3.928     4.135     4.525     0.597
    slow  clk         18     4.032               4.258   SRAM clock pins
    slow  pclk      1244     3.946     4.251     4.449     0.503
    slow  dclk       293     4.098     4.136     4.224     0.126

4 Scan chain end
================

::

    FAIL  chains/ends          chain 0 ends on u_lookup.c_tag_raw[7][26]$_DFF_P_
    scan_shift: 1 failed: chains/ends

The register captures a tag read straight from the SRAM pin. The check's
netlist reader takes pin directions from the cell library only, so the
macro's output net had no driver, and the rule took it for a constant
input as a synchronizer's first stage has. Nets on macro pins and input
ports now count as driven (commit 1c138c9). Run again on this build, the
rules passed and every chain shifted through (``SCAN SHIFT PASS``), and
the new failing input (``make b0-check-scan-ends-bad``, chain 3's last
flop tied to a constant) fails the rule.

5 Not checked
=============

* No release run was made on this build.
* The scan shift check of B0 was run again by hand after the fix, not by
  the whole command.
