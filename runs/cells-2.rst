===========================================================
cells-2 : cells added after placement, signoff-s4 and -s5
===========================================================

1 Run
=====

``make cell-classes`` was run on the stage databases of run signoff-s5
(a clean checkout of commit 81e07f0, whose layout equals run route-r31 byte
for byte) and compared with its run on signoff-s4 (runs/cells-1.rst). The
check ended ``cell_classes: PASS placed 80554 cells, final 407929, totals
add up in 16 classes and 4 steps; 0 unclassified``.

2 Counts
========

The standard cells that the requirements' "about 39,000 as placed" is read
against, and the routed count, are given in the table below (taps, fill and
macros left out).

==========================  ============  ============
Figure                      signoff-s4    signoff-s5
==========================  ============  ============
Placed                      40,659        40,473
Routed                      50,522        48,799
Growth                      24.3%         20.6%
==========================  ============  ============

The classes added after placement are given in the table below, as counts
in the final database.

=============================  ============  ============
Class                          signoff-s4    signoff-s5
=============================  ============  ============
Setup repair                   7,050         6,938
Slew and capacitance repair    5,784         5,338
Clock tree buffers, inverters  3,741         3,328
Clock delay cells              3             2
Hold buffers, shift mode       1,402         838
Hold buffers, functional       308           64
Antenna repair                 360           240
Routed-layout repair           21            101
=============================  ============  ============

3 Cause and changes
===================

Setup repair at the tree step is the largest class in both runs (6,961 and
6,801 cells added there). Slew repair comes mostly from placement and is
partly taken back at the tree step. The routed-layout repair grew because
it now also repairs setup in its first round (commit 5b5b347).

The clk tree has 21 to 26 levels from the port to the flops in signoff-s5,
against 26 to 30 in signoff-s4, and 358 padding cells in 241 chains,
against 553 in 349 (counted as in cells-1). The clk pin sits in the middle of the south edge,
and the trunk alone runs through nine inverters to the middle of the core
(runs/route-r19.rst, section 1). Hold buffers fell from 1,710 to 902,
most of them on scan paths. These changes came with the new placement of
signoff-s5 (the strong drivers of the tapped nets and the tiles beside the
victim logic); no change aimed at the tree was made, so the fall in hold
buffers is measured, not explained. The insertion delay was not cut on
purpose: the tree's levels, its padding and the trunk from the south edge
were found, but no run changed the tree builder's settings.

4 Not checked
=============

The split of hold buffers by mode rests on the pins that each buffer
reaches (SCD or other), not on timing in each mode.
