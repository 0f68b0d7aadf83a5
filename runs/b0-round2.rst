================================================================
b0-round2 : B0 power and area, second round
================================================================

1 Runs
======

Run signoff-s10 (commit 2f1509d) is the baseline. It was rebuilt on this
machine from commit 9265646 (layout b1-base) with the same sign-off figures:
102.75 mW, 510,422 um2 of cells, setup +0.482 ns and hold +0.097 ns. The
layouts of this round were built by ``make b0-final`` into scratch folders
and judged by ``signoff run signoff/mapcache_b0.toml -D layout=FOLDER
--only timing,power,placement,goals``. Their changes are listed in the table
below, each on top of the one above.

=======  ===========================================================  ==============================================
Layout   Change                                                       Result
=======  ===========================================================  ==============================================
b1-base  commit 9265646, A1's netlist                                 the baseline
b1-1     B0's netlist with the gated entry bank clocks; gates         global routing overflowed at the entry row's
         beside their pins                                            middle opening (up to 191% of capacity)
b1-3     region for the fill response staging at the row's halo; a    91.19 mW, 523,430 um2, setup +0.080 ns;
         finishing round of delay cells in the tree balance           2 pins over the 0.75 ns slew limit
b1-4     b1-3 with the router's power recovery after global routing   stopped: the recovery asks for one scene of
                                                                      the two corners (STA-0103)
b1-5     region 60 um below the halo, finishing round taken out,      89.53 mW, 485,830 um2, setup +0.529 ns;
         library slew limit outside the SRAM pins, margins of         one input buffer 4% over its slew and 5%
         run gap-1 on the router's extraction                         over its load limit
b1-6     scan chains by clock leaf, routed repair on OpenROAD's       89.46 mW, 471,626 um2, setup +0.620 ns,
         extraction, margins 0.10 ns, 5%, 5%, hold 0.15 ns            hold +0.083 ns; every item of the groups
                                                                      passes
=======  ===========================================================  ==============================================

Layout b1-6 ran an earlier state of the chain-ordering script than the
one committed (c239249). Run signoff-s11 judges the committed flow in full,
and its layout differs from b1-6 in the order of the chains and what
follows from it (runs/signoff-s11.rst).

2 Gated entry bank clocks
=========================

The clock power of each SRAM port, from the sign-off's activity of its
clock pin and the pin's energy per edge in the macros' Liberty
(``scripts/macro_port_power.py``), is given in the table below.

==========  ======================  ======================
Port        b1-base (mW)            b1-6 (mW)
==========  ======================  ======================
u_tag0-3,   1.438 each, 14.38 in    1.438 each, 14.38 in
u_age       all ten ports           all ten ports
u_ent0      2.071 and 2.071         0.271 and 0.843
u_ent1      2.071 and 2.071         0.280 and 0.861
u_ent2      2.071 and 2.071         0.250 and 0.841
u_ent3      2.071 and 2.071         0.234 and 0.830
total       30.95                   18.79
==========  ======================  ======================

Port 0 (write) of an entry bank now sees 11 to 14% of the clock's edges
and port 1 (read) about 41%, in the workload run. The eight gates draw
0.025 mW.

3 Power and area by class
=========================

The sign-off's power by instance class (``scripts/power_classes.py`` on
power/instances.tsv) is given in the table below, in mW. The limits add
4 mW for each SRAM on top (36 mW).

=============================  =======  =======  =======
Class                          b1-base  b1-3     b1-6
=============================  =======  =======  =======
SRAM macros (Liberty)          31.10    18.94    18.93
clock tree                     10.71    10.77    10.70
clock gates                    0.29     0.31     0.32
registers and latches          9.55     9.61     9.83
hold buffers                   0.10     0.22     0.01
slew, load and setup repair    11.62    12.13    10.24
port buffers                   1.23     1.05     0.99
antenna repair                 0.09     0.08     0.10
logic                          2.06     2.07     2.35
total with the SRAMs' 36 mW    102.75   91.19    89.46
=============================  =======  =======  =======

The cell area by class (``make b0-check-cell-classes``, final database) is
given in the table below, in um2.

================================  ========  ========  ========
Class                             b1-base   b1-3      b1-6
================================  ========  ========  ========
netlist logic                     373,153   371,835   372,292
slew and capacitance repair       73,026    76,298    38,449
setup repair                      1,385     10,246    5,244
hold buffers (shift, functional)  5,539     7,650     860
clock tree cells                  28,047    27,438    28,358
clock delay cells                 2,608     3,548     2,740
antenna repair                    3,473     3,487     3,969
routed-layout repair              2,600     3,054     614
port buffers                      7,475     6,760     5,980
================================  ========  ========  ========

The sign-off counts 510,422, 523,430 and 471,626 um2 of cells for the
three layouts. B0's own netlist (b1-3) cost area at first: its entry bank
read select came out 1.2 ns worse after the tree, and the repair on global
routes resized 4,139 cells and added 1,887 buffers for it. The library's
slew limit then took half of the slew repair away (b1-5), and the chains
ordered by leaf took most of the hold buffers (b1-6).

4 Setup, hold and clocks
========================

The sign-off's slacks and the project's clock report on the sign-off's
extraction (``make b0-check-clock-report``) are given in the table below.

===============================  =========================  =========================
Figure                           b1-base                    b1-6
===============================  =========================  =========================
setup, func, slow                +0.482 ns                  +0.620 ns
hold, func, fast                 +0.097 ns                  +0.083 ns
clk at the slow corner           3.807 to 4.192 ns (0.386)  3.941 to 4.278 ns (0.337)
pclk, dclk spread                0.267, 0.240 ns            0.324, 0.115 ns
clock-pin slew, typical          133.6 ps                   147.6 ps
tree and delay cells             1,472 and 487              1,459 and 520
hold buffers                     1,173                      198
===============================  =========================  =========================

The hold buffers by mode, from the cell-class check, are given in the
table below. Run signoff-s11 judged the committed chain order.

=======================  ========  ========  ==============
Hold buffers             b1-base   b1-3      signoff-s11
=======================  ========  ========  ==============
on scan links (shift)    976       1,020     77
functional               197       363       140
=======================  ========  ========  ==============

5 Not checked
=============

* These layouts were judged on four groups only. DRC, LVS, antenna, IR
  drop, the benches on their netlists and the own checks ran in run
  signoff-s11, on the flow of b1-6.
* b1-4 was not run again: the router's power recovery after global
  routing needs a way to name one of the flow's two corners.
* The clock-pin slew of b1-6 is 2.4 ps under its limit, on a pclk leaf
  (``u_regs.g_function[12].table_base[26]``); the leaves were not resized
  for more room.
