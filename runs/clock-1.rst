==============================================================
clock-1 : what sets the clk tree's insertion delay
==============================================================

1 Tree of the signed-off layout
===============================

The clk tree of run signoff-s6 (and of signoff-s7, whose layout is the
same) has 2,568 cells for 6,931 sinks, 1,285 of them leaf cells, and a
path depth of 20 to 24 cells. The routed insertion delay is 3.739 to
3.991 ns at the slow corner and 1.526 to 1.648 ns at the fast corner
(``make clock-report``). The tree step inserted 805 hold buffers.

Two clock paths were traced on the routed database with the sign-off
extraction at the slow corner. The table below gives where their time
goes.

==============================  =================================  ==================================
Part of the path                Far sink (``spare_8_13_23``,       Gated sink (``u_mshr.g_entry[4]``
                                top right corner)                  ``.fill_r[52]``, core centre)
==============================  =================================  ==================================
Port and root buffer            0.33 ns                            0.33 ns
Trunk, clkinv_16 stages         2.12 ns in 13 stages, by way of    2.00 ns in 12 stages, by way of
                                the core centre to (2470, 1654)    (1406, 1327) and back to the gate
Clock gate                      none                               0.35 ns (sdlclkp_4)
Levels below the trunk          1.43 ns in 6 cells, two of them    1.07 ns in 7 cells, five of them
                                clkbuf_1 side by side              inverters with a single load
Insertion                       3.88 ns                            3.74 ns
==============================  =================================  ==================================

Every sink reaches the trunk's end through the core centre, so a sink
beside the clk pin gets the same 3.7 to 4.0 ns as one in a far corner.
The victim counters, 220 um from the pin, are clocked at 3.93 ns by way of
(532, 666) and (542, 702). The trunk covers about 400 um a stage at
0.15 ns. Below the trunk, the tree keeps the slew at every register at or
under the aim of the builder, 115.5 ps at the slow corner (the flow's
``set_max_transition 0.15 -clock_path`` with the worst-case extraction),
and it does so with small leaf clusters: 5.6 sinks and 83 um on average.
Short branches are padded to the longest, partly with clkbuf_1 and
clkbuf_2 cells and single-load inverters.

2 Runs
======

Each run below rebuilt the tree and the tree step's repair from the
placed database of release 1.0 in a scratch copy, with one change of the
tree builder's options and the rest of the flow of commit 0101476. The
table gives the builder's own figures for clk at the tree step (placement
parasitics, slow corner) and the hold buffers that the step then inserted.

=========  =============================================  ===============  =======  =======  ======  =========
Run        Options added to the tree builder's            clk latency      Depth    Cells    Leaf    Hold
                                                          (ns)                                       buffers
=========  =============================================  ===============  =======  =======  ======  =========
baseline   none (as signed off)                           3.700 - 3.871    20-24    2,568    1,285   805
cts-t1     ``-sink_clustering_size 20``                   4.094 - 4.374    23-28    3,167    1,630   942
           ``-sink_clustering_max_diameter 100``
cts-t2     cts-t1 and ``-distance_between_buffers 500``   4.980 - 5.302    27-33    3,206    1,665   1,064
cts-t3     skew limit 0 in place of 0.25                  3.700 - 3.872    20-24    2,568    1,285   811
cts-t4     cts-t3, cluster size 24, diameter 150          4.062 - 4.311    26-30    2,961    1,376   1,021
cts-t5     ``-buf_list`` clkinv_2, _4, _8, _16            2.755 - 2.988    9-11     555      380     344
cts-t6     ``-buf_list`` clkbuf_8, _16, clkinv_8, _16     3.804 - 4.034    23-26    2,371    1,111   1,068
cts-t7     slew aim 0.2 ns (0.25 gave the same tree)      4.376 - 4.579    23-27    2,635    1,330   823
cts-t8     cts-t5's inverters (_4 to _16) with            3.527 - 3.941    8-12     798      526     650
           clkbuf_16 leaves (``-sink_clustering_buffer``)
cts-t9     clkinv_4, _8, _16 with clkbuf_8, _16           3.829 - 4.077    22-26    2,634    1,296   990
=========  =============================================  ===============  =======  =======  ======  =========

Only the inverter trees (cts-t5 and cts-t8) cut the depth. The builder
warned on both that it could not keep the limits on slew or load in a
tree of fair size, and built them for 2.6 and 8 times those limits. The
largest slew at a register was 272.8 ps and 291.7 ps at the slow corner,
against 117.0 ps in the baseline. The sign-off limit is 150 ps at the
typical corner, and the routed leaves of run signoff-s1, built without the
flow's clock-path limit, already reached 152.9 ps there. Neither tree can
be signed off as built. Every tree that kept the slew aim had at least
the baseline's insertion.

2.1 The inverter tree, routed
-----------------------------

cts-t5 was taken through routing and the routed repair (flow of commit
89a75b2, which equals 0101476 in the flow's files), and judged with
``signoff run ... --only clocks,slack,electrical`` on its own build. The
table below compares it with run signoff-s8.

==============================  ======================  ======================
Figure                          signoff-s8              cts-t5, routed
==============================  ======================  ======================
Setup, worst                    +1.018 ns               +1.690 ns
Hold, worst                     +0.126 ns               +0.114 ns
Clock slew at typical           67.9 ps                 262.0 ps, 73 of 8,450
                                                        pins over 150 ps
Electrical limits               19 of 19                17 of 19, two output
                                                        pins at 0.766 ns
==============================  ======================  ======================

Timed with the flow's own extraction at the typical corner, 84 pins over
the limit hang on twelve leaves. Most are clkinv_16 cells with two to
five sinks far apart, up to 262 ps, and one leaf drives 43 sinks at up to
165 ps. Three more runs tried to mend them from the tree
step.

=========  ============================================  ===================================
Run        Change to cts-t5                              Result at the tree step
=========  ============================================  ===================================
cts-t10    ``repair_clock_nets -max_wire_length 200``    778 buffers in 258 clock nets, then
           after the tree                                3,176 hold buffers; stopped
cts-t11    the same at 120 um                            1,905 buffers in 429 clock nets,
                                                         then 6,660 hold buffers; stopped
cts-t12    ``-sink_clustering_size 12``                  the tree builder stopped with
                                                         CTS-0900 (the pclk tree does not
                                                         reach its root)
=========  ============================================  ===================================

The buffers of the clock-net repair unbalanced the tree, and the hold
repair then needed four to eight times the baseline's buffers, so
neither run was routed.

3 Result
========

The insertion is set by the trunk through the core centre (2.0 to 2.1 ns)
and by the slew aim below it (1.1 to 1.4 ns), and no setting of the tree
builder that the flow may use shortened it within the slew limit. The one
tree with 0.9 ns less insertion, cts-t5, needed 344 hold buffers against
805 and gained 0.67 ns of routed setup slack, which shows that the
insertion drives the hold buffering and the setup margin through the
derates on the part of the tree that launch and capture do not share. That
tree broke the clock slew limit at twelve leaves, and the clock-net repair
that was tried on them unbalanced it, so the signed-off tree was kept. The loop's launch and capture
registers, which sat 0.44 ns apart on the tree in run signoff-s4, are
held to the victim-loop reserve by the routed repair instead
(runs/route-r32.rst, sections 2 and 4).

The skew limit of the tree builder is now set as ``CTS_MAX_SKEW`` and
passed by the router's hook, with no change to the layout: a rebuild from
the placed database gave a routed DEF equal byte for byte to that of run
signoff-s7.

4 Not checked
=============

* The trees of cts-t1 to cts-t4 and cts-t6 to cts-t12 were judged at the
  tree step only. Only cts-t5 was routed, and it was judged on slack,
  electrical limits and clocks only.
* Splitting or moving the twelve failing leaves of cts-t5 by hand, one net
  at a time, was not tried.
* The share of the 805 hold buffers that the derates cause was not
  measured path by path.
* A hand-built trunk from the clk pin to the sink regions, which the
  builder would then extend (``-clk_nets``), was not tried.
