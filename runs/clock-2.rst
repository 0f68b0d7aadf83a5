==============================================================
clock-2 : the B0 clock trees, from the plan to the layout
==============================================================

1 Runs
======

Every run below built B0's layout from A1's netlist (commit 2172216 and
the working changes that followed it) in a scratch layout folder, to the
tree step or through routing. Figures at the tree step and at global
routing are the flow's, at the slow corner, with the worst-case extraction
rules on placement or global-route wires. Figures of whole layouts come from
``signoff run signoff/mapcache_b0.toml --only`` with the groups named.
Release 1.0 is run signoff-s8 (A1: 105.6 mW, 549,930 um2, 939 hold
buffers, 2,568 clk tree cells).

2 The plan against the tree builder
===================================

The first runs kept the tree builder for the leaves, on the nets below the
designed top (each clock gate's output and each tap). The table below
gives what each run changed and what followed at the tree step.

=========  ==================================================  ==========================================
Run        Change                                              Result
=========  ==================================================  ==========================================
tree-b1    clkbuf_16 top at 500 um, builder's leaves           region inputs 2.5 to 4.9 ns; subtrees of
                                                               0.6 to 1.5 ns; delay cells ran away
tree-b2    clkinv_16 top                                       the step before the builder cloned each
                                                               inverter next to its load, and the hub
                                                               net reached 0.71 ns of slew
tree-b3    top held through that step; gates sdlclkp_4 and     register pins 2.48 to 4.24 ns; the moved
           moved to their registers at the tree step           enables failed setup by 4.4 ns
tree-b4    gates moved at placement, before design repair      builder's subtrees 0.6 to 1.2 ns and 3,225
           instead; builder's leaves kept                      buffers for 144 nets: the builder pads
                                                               each net to the others
=========  ==================================================  ==========================================

The builder's leaves were padded to each other's latency and took more
cells than release 1.0's whole tree, so the leaves are built by the flow's
own script from tree-b5 on, and the builder only keeps the tree
(``CTS_KEEP_TREE``).

3 Own leaves
============

=========  ==================================================  ==========================================
Run        Change                                              Result at the tree step
=========  ==================================================  ==========================================
tree-b5    two inverter levels under each gate and tap         a gate drove three clkinv_16 inputs in
                                                               1.45 ns: the gate is weak, and a clock
                                                               inverter's input is 38 fF
tree-b6    gates copied per band; region drivers carry at      register pins 2.28 to 4.10 ns; south band
           most six gates; a clkbuf_16 beside each gate        latest, by way of the centre
tree-b7    pin's band branches off at the root                 1.74 to 3.70 ns before balancing
tree-b8    one leaf buffer level (clkbuf input 2 to 7 fF)      1,402 tree cells; balancing by delay cells
                                                               at each unit took 631 cells
tree-b9    delay cells shared as high in the tree as the       262, then 232 cells with a first round at
           units allow; first round fills half the gap         half the gap; spread 0.49 ns
tree-b10   gates copied per leaf cluster (32 registers in      units 3.06 to 3.42 ns after balancing; 351
           200 um), taps per cluster                           hold buffers; 1,360 tree cells, 554 delay
                                                               cells, 657 gate copies
=========  ==================================================  ==========================================

Balanced on placement estimates, the trees of tree-b10 came out apart once
routed: the placement estimate puts the top's long wires at up to 1.5
times their routed delay, and the sign-off extraction read a clk mean
arrival of 2.21 ns where the flow had balanced at 3.39 ns. From then on the
trees are balanced on global routes, and the tree step repairs nothing.

4 Power and area
================

Whole layouts, by the sign-off command, are given in the table below.

=========  ======================================  ========  =========  =========  ==========  ================
Run        Change                                  Power     Cell area  Clock and  Hold        Clock slew at
                                                   (mW)      (um2)      gates      buffers     typical (ps)
                                                                        (mW)
=========  ======================================  ========  =========  =========  ==========  ================
b-s2       tree-b10 balanced on global routes      107.95    526,618    16.17      367         not run
b-s3       region drivers clkbuf_8, taps clkbuf_2,  101.29    502,736    9.44       1,185       not run
           leaves by count, copies only past
           400 um
b-s5       copies past 300 um or 64 registers      102.09    500,897    10.29      458         307.7, failed
b-s6       one buffer beside each gate, no         101.14    499,490    9.22       1,004       203.2, failed
           copies but per band; delay cells
           after gates
b-s7       delay cells clkbuf_2, branches          101.19    499,417    9.32       1,170       211.0, failed
           clkinv_8
b-s8       leaves split until their estimated      102.50    508,051    10.44      1,271       135.3, passed
           load is at most 120 fF
=========  ======================================  ========  =========  =========  ==========  ================

The clock and its gates drew 13.96 mW in release 1.0 and 9.2 to 10.3 mW in
these runs. The always-on part (trunk, branches, region drivers, taps and
the delay cells ahead of the gates) drew 5.3 to 9.8 mW of it; each delay
cell ahead of a gate toggles on every cycle, so from b-s6 on they go after
the gates. The leaves that failed the 150 ps limit drove up to 197 fF
(27 registers over 200 um) from a clkbuf_16 and gave 208 ps. In b-s8 a
cluster is split until its estimated load (its clock pins, and a Steiner
wire of the half perimeter times the root of the pin count over 1.6, at
0.16 fF/um) is at most 120 fF. The slew then passed at 135.3 ps, and the
smaller leaves took 7,700 um2 and 1.1 mW more than in b-s7. Run b-s8 also
had two pins on one input net 2.5% over the 0.75 ns limit, so the repair
of the routed layout went back to A0's 20% margin.

5 Not checked
=============

* Runs b-s2 to b-s7 were judged on the groups named only. DRC, LVS,
  antenna, IR drop and the bench on their netlists were not run.
* The delay of each tree level was read on the flow's estimates; only the
  whole-tree figures come from the sign-off extraction.
