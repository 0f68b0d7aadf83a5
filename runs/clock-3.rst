================================================================
clock-3 : where B0's clock spread comes from
================================================================

1 Run
=====

The clk arrival of every register clock pin of layout b1-base (the
rebuilt baseline of run signoff-s10) was read at the slow corner twice on
the final database: once on the sign-off's extraction, and once on a
global route of the same layout with the flow's estimate, as the tree
balance reads it. Each pin's path was walked back to the port, and the
difference between the two readings was split by the level of the tree
that each stage belongs to. The scratch scripts that did this are not part
of the repository.

2 Results
=========

The sinks' spread is 0.408 ns on the global-route estimate and 0.386 ns at
sign-off, so it does not grow between the balance and the sign-off. The
sign-off reads every pin later, by 0.111 ns on average (0.031 to 0.176 ns
from the 5th to the 95th percentile). The change at each level, over the
pins below it, is given in the table below (sign-off less estimate, ns).

==========================  ======  ======  ======  ===========
Stage                       Mean    P5      P95     P95 - P5
==========================  ======  ======  ======  ===========
root and trunk              +0.017  +0.006  +0.029  0.024
branches                    +0.014  -0.003  +0.040  0.043
region drivers              +0.004  -0.006  +0.014  0.020
gates                       -0.003  -0.007  +0.002  0.008
buffers after gates         +0.014  -0.004  +0.056  0.060
taps                        0.000   -0.005  +0.006  0.010
leaves                      0.000   -0.014  +0.027  0.041
delay cells                 +0.001  -0.003  +0.012  0.016
==========================  ======  ======  ======  ===========

The spread is left by the balance itself. The units of balance (gates and
taps) end with mid arrivals 0.292 ns apart on the estimate (0.280 ns at
sign-off), since the balance stops once every gap is under one delay cell
of about 0.25 ns, and the registers below one unit spread up to 0.153 ns
(0.089 ns at the 90th percentile).

A finishing round that adds a cell wherever a gap is over half a cell was
tried in layout b1-3. It moved the units from 3.975 to 4.242 ns to 4.047
to 4.332 ns, a wider spread, with 133 more delay cells, because each cell
also slows the net that it loads by more than its own measured delay. It
was taken out again.

3 Against the targets
=====================

The figures of the flow of run signoff-s11 (layout b1-6) against the
targets of the Map Cache Specification, section 16.2, are given in the
table below.

=========================  ===========  ===================================
Figure                     Target       b1-6
=========================  ===========  ===================================
insertion, slow            2.5 ns       3.941 to 4.278 ns
spread, slow               0.25 ns      0.337 ns
tree and delay cells       1,284        1,459 and 520
hold buffers               469          198
=========================  ===========  ===================================

Only the hold target is met. The insertion comes from the tree's depth
(root at the south edge, a 1,600 um trunk, up to 19 levels to a register),
and the spread from the size of the balance's step.

4 Not checked
=============

* The split by level was made on layout b1-base only.
* A finer step (a weaker delay cell, or resizing the units' own cells)
  was not tried.
