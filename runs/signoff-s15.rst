================================================================
signoff-s15 : the three levels with B0's pass-through reset
================================================================

1 Run
=====

Commit 8029538 was cloned beside the lock and built with one ``make
signoff SIGNOFF_ARGS=--record`` (15 cores, 54 minutes, four sign-off jobs
per level). It rebuilt A0 and A1 from the RTL, synthesized B0's RTL with
its pass-through reset and laid it out, ran the sign-off command on the
three levels side by side and then every own check. The command ended
with exit 0. The layouts' checksums are given below. B0's layout equals
layout p2 (``runs/b0-pt-reset.rst``).

::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def      (A0, as run signoff-s8)
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def   (A1, as run signoff-s8)
    2f6809f22b763e4926a9c32107b64fc4  mapcache_final.def      (B0)

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check read the locked bench that connects ``pt_rst_n`` under
``MC_TB_PT_RESET``. No level's routing check was stopped for memory with
four jobs per level. A0's and A1's recorded figures are unchanged, and B0's
eight changed rows were copied from the clone's ``runs/signoff.csv``.
``runs/signoff-s15-report.txt`` holds B0's check lines. B0's main figures
are given in the table below.

=======================  ==========================================  ===============
Figure                   B0                                          Limit
=======================  ==========================================  ===============
power_mw                 89.843                                      at most 100
cell_area_um2            477,041                                     at most 500,000
setup, func, slow        +0.099 ns
hold, func, fast         +0.060 ns
clock-pin slew, typical  119.33 ps                                   at most 150 ps
port skew                0.321 ns                                    at most 0.5 ns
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
Scan shift               8 chains of 1,058 and 1,059 flops shift through with
                         ``pt_rst_n`` held low; the chain-end copy fails
Four-state reset         RTL and routed netlist pass, ``pt_rst_n`` driven with
                         ``rst_n``
Spare map                70 tiles, 12,700 um2, 2.66% of 477,041 um2
Measurements             392 nets across the entry row
Victim loop              +1.498 ns of setup slack
Cell classes             36,635 cells placed, 39,963 routed; 1,693 tree cells,
                         498 delay cells, 149 hold buffers (40 in shift mode)
Repair groups            6,443 repair cells, 51,311 um2, 11.16 mW
Bench on the netlist     passes; the A0 expectations fail it, as they must
Hand-off views           18 checks pass, ``pt_rst_n`` with a dclk arc and
                         ``rst_n`` with clk and pclk arcs
Pin comparison           1,162 pins equal (1,424 shapes) and ``pt_rst_n`` as
                         B0's own pin; the cut-down copy fails on its two pins
                         and B0 compared without ``--own`` fails on
                         ``pt_rst_n``
Gated macro clocks       11 runs pass on the RTL and the routed netlist, and
                         the three broken copies fail
Repair tests             6 of 6 pass; all 6 fail on release 1.1's RTL
Reset tests              4 of 4 pass; all 6 bad runs fail
SRAM pin slew            188 pins on 9 macros, worst 0.427 ns
                         (u_tag0.u_macro/addr0[2]); the 0.2 ns copy fails
Equivalence              both jobs EQUIVALENT on 548 outputs and 521 SRAM pins;
                         the changed address is found
=======================  ========================================================

The clock report on the sign-off's extraction, run by hand on this build
(``make b0-check-clock-report`` with ``CLOCK_SPEF_slow`` and
``CLOCK_SPEF_fast`` set to the sign-off's parasitics), gave the figures
below at the slow corner::

    slow  clk       6953     3.619     3.966     4.392     0.772
    slow  clk         18     3.867               4.051   SRAM clock pins
    slow  pclk      1244     3.719     3.902     4.109     0.390
    slow  dclk       293     3.825     3.958     4.245     0.421

The clk spread grew from 0.597 ns in run signoff-s13 to 0.772 ns, with the
same flow on the new placement. It was not worked down.

4 Not checked
=============

* No release run was made on this build.
* The clock report on the sign-off's extraction is not part of ``make
  signoff``, which reads the flow's extraction (0.757 ns of clk spread).
