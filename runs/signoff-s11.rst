================================================================
signoff-s11 : the three levels from one make signoff
================================================================

1 Run
=====

Commit ce5f880 was cloned beside the lock and built with one ``make
signoff SIGNOFF_ARGS=--record`` (empty HOME, 15 cores). It rebuilt A0 and
A1 from the RTL, synthesized B0's RTL and laid it out, ran the sign-off
command on the three levels side by side and then every own check. The
command ended with exit 2, on one own check of B0 (section 4). The layouts'
checksums are given below.

::

    11af9011e95eb223d4bc59f08e445528  mapcache_final.def      (A0, as run signoff-s8)
    69312c2d792721447a321ff9578f7256  mapcache_a1_final.def   (A1, as run signoff-s8)
    e267377e32c8b0c1d4ecd538430eaee1  mapcache_final.def      (B0)

2 Verdicts
==========

::

    SIGNOFF PASS mapcache: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mapcache_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because the run recorded its figures
(``runs/signoff.csv``). B0's main figures are given in the table below.

=======================  ==========================================  ===============
Figure                   B0                                          Limit
=======================  ==========================================  ===============
power_mw                 89.372                                      at most 100
cell_area_um2            469,624                                     at most 500,000
setup, func, slow        +0.633 ns, ftl0_req_data[35] to
                         u_age.u_macro/csb1
hold, func, fast         +0.073 ns, ftl2_req_data[23] to
                         u_lookup.r_ppa[23]
clock-pin slew, typical  141.37 ps                                   at most 150 ps
port skew                0.111 ns                                    at most 0.5 ns
IR drop                  0.40%                                       at most 3%
mutants                  96.7% of 30, 100% of 20 in control logic
coverage                 lines 100% (1,063 of 1,063), branches
                         99.49% (394 of 396)
=======================  ==========================================  ===============

The sign-off holds the SRAM address and mask pins to the constraints'
design-wide 1.5 ns; their worst slew is 0.440 ns (``u_tag3.u_macro/addr0[6]``),
under the 0.75 ns to which B0's flow holds them. The setup slack of the
eight entry bank clock gates' enables, on the
sign-off's extraction at the slow corner, lies between 5.35 ns
(``u_ent3.u_clk1_gate``) and 7.35 ns (``u_ent1.u_clk0_gate``), read with
the sign-off's own timer on its database and constraints.

3 Own checks
============

The own checks of A0 and A1 passed: scan shift, four-state reset, spare
map, kept nets, measurements, clock report, victim loop (A0 1.601 ns),
cell classes, row crossings, the base-layer XOR, the ECO cell count, the
gate-level bench and the hand-off views, each with its failing input where
it has one. Those of B0 gave the results in the table below.

=======================  ========================================================
Check                    Result
=======================  ========================================================
Scan shift               chains shifted through (SCAN SHIFT PASS), but the run
                         failed: see section 4
Four-state reset         RTL and routed netlist pass
Spare map                70 tiles, 12,700 um2, 2.70% of 469,624 um2
Measurements             386 nets across the entry row, 670 across the tag row
Victim loop              +0.951 ns of setup slack
Cell classes             36,351 cells placed, 39,662 routed; 1,459 tree cells,
                         520 delay cells, 217 hold buffers
Repair groups            6,804 repair cells, 53,302 um2, 11.22 mW
Bench on the netlist     passes; the A0 expectations fail it, as they must
Hand-off views           18 of 18 checks
Pin comparison           1,162 pins and 1,424 shapes equal to A0's; the bad copy
                         fails on its moved and its removed pin
Macro clocks             11 runs pass on the RTL and on the routed netlist; the
                         three bad copies fail on their own rules, and the bench
                         alone fails two of them and passes the third
Equivalence with A1      both jobs EQUIVALENT (548 outputs, 521 SRAM pins); the
                         bad copy NOT-EQUIVALENT at u_ent1's addr1[0]
=======================  ========================================================

4 Failure
=========

B0's scan shift check shifted every chain through and printed SCAN SHIFT
PASS, but the simulator ended with exit 1, so the check failed. The SRAM
models had stopped on 101 same-row reads and writes of ``u_tag0``,
``u_tag1`` and ``u_tag3``, which the shifting flops drove::

    ERROR: tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v:95: scan_shift_tb.dut.u_tag0.u_macro: port 1 read of row 128 during its port 0 write

No chain passes through an SRAM, and the tester reads none while the
chains shift. In A0's and A1's chain order no such access had come up;
B0's new order (specification, section 16.6) drives other values. Commit
1cb4136 gives the shift check SRAM stand-ins with their outputs held low
(``tests/scan_shift_srams.v``) and states what the SRAMs hold after a
scan test (specification, section 16.4). Run again on this build, the
check passed on B0, A0 and A1, and the broken chain of ``scan-shift-bad``
still failed. Run signoff-s12 repeats the whole command on that commit.

5 Release runs
==============

``signoff run signoff/NAME.toml --release -j 4`` judged the three levels on
this build afterwards, each with its own output folder, with the lock in
place::

    SIGNOFF PASS mapcache: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mapcache_a1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mapcache_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and record checks passed on each. At a release the mutant check
counts the design's own bench alone: 28 of 30 caught (93.3%) and 20 of 20
in control logic on each level.

6 Not checked
=============

* The power figure counts the SRAMs at 4 mW each by the limits on top of
  their Liberty power, and the activity comes from a run without cell
  delays.
* The clock gates' enable slack of section 2 was read with a script of
  this run, not by an own check.
