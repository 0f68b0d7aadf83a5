=================================================================
route-r19 to route-r31 : victim loop reserve and the trial A1 ECO
=================================================================

1 Start
=======

Run signoff-s4 (commit b4d500f) left the victim loop 1.073 ns into the
at-quota flag ``u_victim.at_q[7]`` and 1.437 ns into the counters, against
the 1.5 ns of the Map Cache Specification, section 13.1. The same layout
was rebuilt from commit 0121d04 for the analysis below, with the same
figures.

The loop's registers had been placed in the south band, below the tag row
(counters at y 14 to 269 um, centre at 1,776 x 119 um), while stage C's
LPN register sat at y 884 um in the centre band. Every path of the loop
from stage C therefore crossed the tag row. The plan of the specification,
section 12.2, puts the victim logic and counters in the centre band. The
placer took them south because the 176 occupancy bits and the 176 quota
bits join them to the register port, whose storage spread across the south
band and the tag row's openings.

The clk pin sits in the middle of the south edge. The tree's trunk runs
north through nine inverters to y 1,069 um (1.5 ns at the slow corner),
and the flops sit 26 to 30 levels below the pin, 553 cells of which pad
short branches to the longest (runs/cells-1.rst). At the tree step, with
estimated wires, the counters' clock (4.68 to 4.77 ns) and the LPN
register's (4.64 to 4.77 ns) agreed. Routed and extracted, the LPN
register's clock arrived 0.44 ns after the counters'.

A trial of the A1 ECO on a copy of this database (``make a1-final``, then
the sign-off command's slack check with the A1 configuration) missed setup
by 6.153 ns on 259 endpoints. The or4 of change 1 drove eight nand4 gates
in four grid tiles up to 200 um apart and took 3.17 ns, and the path went
on through the masked eligibility into the eviction counter's clock-gate
enable. Equivalence of that A1 netlist with the resynthesized patched RTL
passed (sign-off command, ``--only equiv``).

2 Runs
======

Each run went from the floorplan to the GDS and was judged by the sign-off
command with ``--only slack`` (and ``electrical`` where named) and by
``make victim-loop`` on that run's extraction. The trial ECO ran
``make a1-final`` on a copy of the run's routed database, judged the same
way with the A1 configuration. The runs are given in the table below.

=========  ================================  ===================================
Run        Change                            Result
=========  ================================  ===================================
route-r19  the loop's registers held in a    loop 1.186 ns (stage C's forward
           region under stage C during       select to a counter); both clocks
           global placement, then released;  arrive together (means 5.74 and
           five spare tiles beside them      5.79 ns), but the derate counts
                                             the capture 0.58 ns early; setup
                                             +0.906 ns, hold +0.106 ns; entry
                                             row 381 nets; 54,569 cells
route-r20  route-r19 with a 1 ns delay       loop 1.317 ns (install flag to an
           cell ahead of the loop's          over-quota flag), 1.355 ns into
           registers' clock pins             the at-quota flags, 1.484 ns into
                                             the counters; hold buffers of
                                             0.66 ns on the flags' data pins;
                                             setup +0.631 ns, hold +0.078 ns;
                                             entry row 381; 55,005 cells. A1
                                             trial: -9.224 ns
route-r21  route-r20 with the ports' replay  entry row 450 nets, 24 pins over
           queues held under the entry row   the slew limit after the routed
           (an attempt on DR-10)             repair; taken back
route-r22  route-r20 with a 0.45 ns delay    setup -3.384 ns on the FTL request
           cell and 1.5 ns more setup        path to stage R; slew and
           uncertainty on every path into    capacitance fail; 42 pins over
           the loop's registers in the flow  the slew limit in the flow's own
                                             count; taken back
route-r23  route-r20 with the 0.45 ns cell,  loop 1.214 ns (over-quota flag to
           and the four tiles of change 1    itself), 1.934 ns into the
           at the centre of its nets, the    counters; setup +0.378 ns, hold
           fifth at the eviction strobe's    +0.066 ns; electrical fails on one
           driver                            output port's net, where a hold
                                             buffer stood 314 um from its
                                             driver (0.933 ns); entry row 402;
                                             53,414 cells. A1 trial: -3.652 ns
route-r24  signoff-s4's flow with the tiles  entry row 395; 51,523 cells; not
           of route-r23 alone                judged, superseded
route-r25  route-r23 with change 2's tile    setup +0.966 ns, hold +0.095 ns,
           at the event register, and its    electrical pass; loop 1.243 ns
           two far taps held at 4x and 8x    (LPN to a counter); entry row 432;
                                             52,640 cells. The tiles, placed
                                             after the first global placement,
                                             ended 560 um south of the logic
                                             they serve; A1 not judged
route-r26  route-r25 without the region and  setup +0.448 ns, hold +0.112 ns,
           the delay cell                    electrical pass; loop 1.098 ns;
                                             entry row 382; 49,493 cells
route-r27  route-r25 with the tiles placed   49 pins over the slew limit after
           after the last global placement   the routed repair's first round
                                             and 30 after its last; taken back
route-r28  route-r26 with the tiles placed   setup +0.441 ns, hold +0.118 ns,
           after the last global placement   electrical pass; loop 0.643 ns;
                                             entry row 394; 50,916 cells. A1
                                             trial: -3.297 ns, the and2_1 of
                                             change 1 reached a 2.6 ns slew
route-r29  route-r28 with stronger cells in  setup -0.090 ns on one FTL request
           the tiles beside the logic and a  path into a tag macro's address.
           fifth one for change 2's set      A1 trial: -0.433 ns and 66 pins
           term                              over the slew limit, on the held
                                             drivers of the tapped nets (1.0 to
                                             1.8 ns)
route-r30  route-r29 with every tapped       setup +1.187 ns, hold +0.126 ns,
           net's driver held at up to 4x,    electrical pass; loop 1.890 ns
           change 2's flop at the read       (MSHR valid flag to an at-quota
           path, and setup repair in the     flag), passing; entry row 374;
           routed repair's first round       50,067 cells. A1 trial: -1.664 ns
                                             and 122 pins over the slew limit:
                                             the eligibility nets run from
                                             their drivers above the tag row
                                             to loads below it, and the tiles
                                             at their centre fell below it
route-r31  route-r30 with the tiles of       setup +0.870 ns, hold +0.126 ns,
           change 1 at the eligibility       electrical pass; loop 1.445 ns
           nets' drivers (commit f412c1f;    (MSHR valid flag to a counter);
           the layout of run signoff-s5)     entry row 376; 48,799 cells. A1
                                             trials in section 3
=========  ================================  ===================================

3 Trial A1 ECO
==============

The trials showed where the A1 slack goes. On the grid tiles of run
signoff-s4, change 1's or4 reached its eight nand4 gates in 3.17 ns. On the
tiles beside the loop's registers (route-r20), 220 um from the logic that
change 1 taps, the or4 still took 2.41 ns and the and2 1.63 ns, and change
2's and2 hung about 0.7 mm of wire on the eviction strobe, whose held nor2_1
then took 4.56 ns. With the tiles at the centre of change 1's nets
(route-r23), every path through change 1 met timing with at least 1.1 ns,
but change 2 hung long wires on the event register's clear pulse (a held
nor2b_1, 5.04 ns) and on the install's quota flag (a held nand4_1, a 6.7 ns
slew). Change 2 joins nets from the victim logic, the miss logic and the
register port, which lie up to 1 mm apart.

Holding the drivers of the tapped nets at up to 4x (route-r30) shortened
the victim loop in A0 to 1.890 ns, but the owner and eligibility nets were
then large nets on held drivers close to their capacitance limits, and any
branch out to a tile broke them. The last three trials ran on the database
of run route-r31, which run signoff-s5 rebuilt byte for byte, and are given
in the table below.

===============================  ==========  ===================================
ECO                              Setup       Cause of the misses
===============================  ==========  ===================================
commit 81e07f0 (run              -2.783 ns   set term between the strobe and
signoff-s5's A1)                             quota-flag drivers, on either side
                                             of the tag row: the strobe's nor2_4
                                             at 245 fF against 155; owner nets
                                             over their limits; 281 pins over
                                             the slew limit
tap at the nearest point of the  -1.541 ns   owner nets at up to 309 fF against
buffer tree, set term at the                 227 on their held drivers; 279
strobe's driver (commit                      pins over the slew limit
bcef118)
each way's nor4 at its owner     -19.182 ns  the grid tiles' nor4_1 gates drove
bits' drivers, from any tile                 up to 317 fF to the nand4 gates
(not kept)                                   beside the eligibility drivers
===============================  ==========  ===================================

4 Result
========

The victim loop passed once, at 1.890 ns in run route-r30, with every
tapped net's driver held strong and without the registers' region and
delay cell, which cost cells, entry-row nets and routing margin in runs
route-r19 to route-r27. The layout signed off as A0 (run route-r31, rebuilt
by run signoff-s5) keeps 1.445 ns, 55 ps short, because moving change 1's
tiles to the eligibility drivers moved the loop's cells again. The A1 ECO on
it does not meet timing or the electrical limits. The cause is the spread
of the nets that the respin taps: the owner, eligibility, strobe and quota
nets come from held drivers up to 1 mm apart and across the tag row, at
sizes that leave little room for a new branch, and the spare cells that
must join them sit in one place. What was not tried: tiles spread along the
owner nets, with stronger nor4 gates; spare inverter pairs as repeaters,
which the specification's cell counts would have to allow; and holding the
tapped nets' loads near their drivers in A0.

5 Not checked
=============

Only slack, electrical limits and the loop were judged on the
experiments; DRC, LVS and the other checks ran on run signoff-s5 only.
Run route-r24 and the A1 level of route-r25 were not judged.
