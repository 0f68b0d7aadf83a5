==================================================================
cells-1 : cells added by each flow step, by class
==================================================================

1 Run
=====

The layout is run signoff-s4 rebuilt from commit 0121d04. Its five stage
databases were read one at a time by ``scripts/cell_classes.tcl``, since a
run of the place-and-route tool loads only one database, and the cell lists
were then compared stage by stage. The databases are ``3_place.odb`` after
placement, ``4_cts.odb`` after the tree and its repair (the same file as
``4_1_cts.odb``), ``5_1_grt.odb`` after global routing, ``5_2_route.odb``
after detailed routing and the routed-layout repair, and ``6_final.odb``.
The whole run took 8 s on 2 threads.

::

    make cell-classes CELL_RESULTS=/var/cache/ref-a0/results/sky130hd/mapcache/base
    make cell-classes-bad CELL_RESULTS=/var/cache/ref-a0/results/sky130hd/mapcache/base

The tables, the CSV files and the cell lists are written to
``build/checks/cell_classes``. The run ended with the line below. No cell
was left unclassified, and the classes add up to the placed and the final
database exactly, in cells and in area, after every step.

::

    cell_classes: PASS placed 80740 cells, final 407942, totals add up in 16 classes and 4 steps; 0 unclassified

The -bad target gave a missing tree database, and then the final database
in place of the placed one. Both runs failed on the check's own line, as
below, so the target passed.

::

    cell_classes: FAIL cts: no database build/checks/cell_classes/bad/missing/4_cts.odb
    cell_classes: FAIL place: clk has a clock tree in /var/cache/ref-a0/results/sky130hd/mapcache/base/6_final.odb, which is not a placed database

2 Cell count
============

Without taps, fill and the nine macros, placement holds 40,659 standard
cells (465,315.0 um2) and the final layout 50,522 (550,615.6 um2), which is
24.3% more cells and 18.3% more area. The placed count is the one that the
estimate of about 39,000 placed cells (Map Cache Specification, section 1)
is read against, and it lies 4.3% above it.

The steps changed the databases as the table below shows, counting every
instance. A resized cell is counted once in each step that changes its
master.

==============  =======  ===========  =======  ========  =======  ==========  =======  ===========
Step            Added    Added        Removed  Removed   Resized  Resized     Cells    Area after
                         um2                   um2                um2 change  after    um2
==============  =======  ===========  =======  ========  =======  ==========  =======  ===========
Placement                                                                     80,740   2,607,169.8
Tree            12,055   105,755.2    3,227    30,769.5  7,824    -1,627.8    89,568   2,680,527.6
Global route    863      6,421.2      0        0.0       1,630    +4,682.0    90,431   2,691,630.8
Detailed route  172      894.6        0        0.0       18       -55.1       90,603   2,692,470.3
Final (fill)    317,339  2,368,650.5  0        0.0       0        0.0         407,942  5,061,120.8
==============  =======  ===========  =======  ========  =======  ==========  =======  ===========

3 Classes
=========

Each cell is classed by the name that its step gives it, by its master, and
by the stage in which it first appears. The cells added (+) and removed (-)
by each step are given by class in the table below.

=============================  ======  ==============  ======  ========  ========  =======  ===========
Class                          Placed  Tree            Global  Detailed  Final     Final    Final
                                                       route   route     step      cells    um2
=============================  ======  ==============  ======  ========  ========  =======  ===========
Netlist logic                  29,494  -421                                        29,073   375,209.9
Tie cells                      113                                                 113      424.2
Macros                         9                                                   9        2,091,716.6
Spare cells                    1,610                                               1,610    12,699.7
Taps                           40,072                                              40,072   50,138.1
Fill and decap                 0                                         +317,339  317,339  2,368,650.5
Port buffers                   1,094   -37                                         1,057    8,044.0
Slew and capacitance repair    8,117   -2,627          +294                        5,784    42,236.8
Setup repair                   231     +6,961 -142                                 7,050    50,034.2
Hold buffers, shift mode       0       +1,213          +189                        1,402    6,414.9
Hold buffers, functional       0       +137            +171                        308      1,401.3
Clock tree buffers, inverters  0       +3,741                                      3,741    51,359.3
Clock delay cells              0       +3                                          3        33.8
Antenna repair                 0                       +209    +151                360      2,502.4
Routed-layout repair           0                               +21                 21       255.2
Others (unclassified)          0                                                   0        0.0
Total                          80,740  +12,055 -3,227  +863    +172      +317,339  407,942  5,061,120.8
=============================  ======  ==============  ======  ========  ========  =======  ===========

The area of each class changed as the next table shows, in um2. Resized
cells are included, so that each row adds up to the final area of the
table above. Tie cells, macros, spare cells and taps did not change.

=============================  ===========  =========  =========  ========  ============
Class                          Placed       Tree       Global     Detailed  Final
                                                       route      route     step
=============================  ===========  =========  =========  ========  ============
Netlist logic                  371,382.4    +726.9     +3,098.0   +2.5
Port buffers                   6,492.5      +1,417.6   +131.4     +2.5
Slew and capacitance repair    72,614.6     -33,417.0  +3,089.2   -50.0
Setup repair                   1,701.6      +47,151.5  +1,191.1   -10.0
Hold buffers, shift mode       0.0          +5,509.0   +905.9
Hold buffers, functional       0.0          +576.8     +824.5
Clock tree buffers, inverters  0.0          +51,359.3
Clock delay cells              0.0          +33.8
Antenna repair                 0.0                     +1,863.0   +639.4
Routed-layout repair           0.0                                +255.2
Fill and decap                 0.0                                          +2,368,650.5
Total                          2,607,169.8  +73,357.9  +11,103.1  +839.6    +2,368,650.5
=============================  ===========  =========  =========  ========  ============

The tree step grew the layout most. Its setup repair added 6,961 cells
(6,510 ``rebuffer`` buffers, and 451 ``remap`` cells for 296 rebuilt logic
cones) and took out 2,627 of the placement's slew buffers and 421 logic
cells, while the trees took 3,741 cells. The same repair resized 4,148
logic cells (+3,490.8 um2) and 3,052 slew buffers (-6,772.7 um2). Hold
repair added 1,710 cells in all, four in five of them for shift mode.

4 Names and their steps
=======================

The names were checked against the stage logs. The table below gives the
step that makes each name, with the count of its log in parentheses, and
the cells that the databases show.

=====================================  =====================================  ================================
Names                                  Step that makes them                   Cells in the databases
=====================================  =====================================  ================================
``rebuffer``                           setup repair of the floorplan step     231 left at placement
                                       (315 buffers)
``rebuffer``, ``remap``                setup repair of the tree step          +6,510 and +451
                                       (7,074 buffers, 296 cones rebuilt)
``load_slew``, ``max_cap``             design repair of placement             7,680 and 437 at placement;
                                       (8,117 buffers)                        the tree step adds none and
                                                                              removes 2,352 and 275
``load_slew``                          design repair of global routing        +143 (``load_slew102090`` to
                                       (143 buffers)                          ``load_slew102232``)
``load_slew``                          setup repair of global routing         +134 (``load_slew102439`` to
                                       (134 buffers)                          ``load_slew102572``)
``load_slew``, ``wire``                design repair of the antenna hook      +16 and +1
                                       (17 buffers)
``load_slew``                          routed-layout repair                   +21 (``load_slew103508`` to
                                       (21 cells added, 18 resized)           ``load_slew103528``), 18 resized
``input``, ``output``                  port buffering of placement            1,094
                                       (588 and 506)
``hold``                               hold repair of the tree step (1,350)   +1,350 and +360
                                       and of global routing (360)
``clkbuf_``                            tree builder (2,967 on clk, 661 on     +3,741
                                       pclk, 113 on dclk)
``pclk_delay``, ``dclk_delay``         tree balance hook (FLW-0961: 2 and 1)  +3
``antbuf``, ``antload``, ``ANTENNA_``  antenna repair of global routing, in   +152, +1 and +56
                                       the flow and in its hook (152
                                       repeaters, 1 gate, 209 diodes)
``antbuf``, ``antload``, ``ANTENNA_``  antenna repair of the detailed router  +30, +25 and +96
                                       (30 repeaters, 25 gates, 151 diodes)
``FILLER_``                            fill                                   +317,339
=====================================  =====================================  ================================

The ``load_slew`` buffers thus come from placement, from global routing and
from the routed-layout repair, and never from the tree step. At global
routing 134 of the 294 are the setup repair's and not the design repair's,
which the name does not tell. They are counted as slew repair, and only
their separate block of numbers marks them.

The 151 antenna cells that first appear in ``5_2_route.odb`` come from the
detailed router, before the hook ``flow/route_eco.tcl`` runs, so they are
counted as antenna repair. The routed-layout repair is the 21 other cells
that first appear there, which is the count that the hook reports.

5 Hold buffers by mode
======================

A hold buffer serves shift mode when its fan-out, followed through buffers,
reaches only scan data pins (SCD) or the data pin of a lockup latch. Those
that reach both kinds of pin are counted as functional. The split is given
in the table below.

============  ==========  ==========  =======================
Step          Shift mode  Functional  Of these, reaching both
============  ==========  ==========  =======================
Tree          1,213       137         4
Global route  189         171         4
Total         1,402       308         8
============  ==========  ==========  =======================

6 Clock trees
=============

The clock trees of the final database hold the buffers and inverters given
by master in the table below. The ``clkdlybuf4s50_2`` cells are the flow's
delay cells at the pclk and dclk roots.

==============================  ===  ====  ====
Master (``sky130_fd_sc_hd__``)  clk  pclk  dclk
==============================  ===  ====  ====
``buf_1``                       22   5     3
``buf_2``                       89   29    1
``buf_4``                       121  35
``buf_6``                       592  73    5
``buf_8``                       245  62    1
``buf_12``                      313  80    27
``buf_16``                      27   6     14
``bufbuf_8``                    60   4     9
``bufbuf_16``                   54
``bufinv_8``                    4
``clkbuf_1``                    135  3     1
``clkbuf_2``                    15   7
``clkbuf_4``                    63   6     1
``clkbuf_8``                    90   14
``clkbuf_16``                   19   3     1
``clkdlybuf4s50_2``                  2     1
``clkinv_1``                    5    3     1
``clkinv_2``                    14   10    1
``clkinv_4``                    132  33    1
``clkinv_8``                    230  66    3
``clkinv_16``                   122  56    27
``clkinvlp_2``                  2    2     3
``clkinvlp_4``                       1     1
``inv_1``                       19   9     2
``inv_2``                       31   9     3
``inv_4``                       159  22    1
``inv_6``                       86   24
``inv_8``                       193  43    2
``inv_12``                      30   24    3
``inv_16``                      95   32    2
==============================  ===  ====  ====

The make-up of each tree and its levels are given in the table below. A
level is a cell on the way from the clock port to a flop, clock gates
included. The tree builder uses a builder inverter that drives one builder
inverter alone as a buffer, so such a pair counts as one stage. Padding is
every stage with a single load below the first branching of the tree, and
consecutive padding stages form a chain.

=============================================  ========  =====  ====
Figure                                         clk       pclk   dclk
=============================================  ========  =====  ====
Builder buffers                                1,845     327    63
Builder inverters                              1,122     334    50
Flow delay cells                               0         2      1
Clock gates                                    104       18     2
Cells above the first branching                10        8      9
Cells with one load below the first branching  862       188    67
Heads of inverter pairs among them             309       75     7
Padding cells                                  553       113    60
Padding buffers                                410       40     38
Padding inverters                              143       73     22
Padding cells within 25 um of their load       352       60     49
Padding chains                                 349       77     13
Longest padding chain, cells                   10        5      11
Flops                                          6,912     1,244  292
Levels to flops, min                           26        16     24
Levels to flops, median                        29        20     24
Levels to flops, max                           30        21     27
Macro clock pins                               18        0      0
Levels to macro clock pins                     26 to 28
Latch clock pins                               1         0      1
=============================================  ========  =====  ====

The level ranges agree with the path depths that the tree builder reported
(26 to 30 on clk, 14 to 19 on pclk and 23 to 26 on dclk), to which the flow
added two delay cells on pclk and one on dclk. About 19% of the clk tree's
cells are padding, and about half of the dclk tree's, whose 292 flops sit
almost as deep as those of clk.

7 Open points
=============

The padding count follows the definition of section 6. The tree builder's
own fan-out figures count differently (83 cells with one load on clk), so
the two were not matched. The 134 setup buffers named ``load_slew`` at
global routing are classed by their name only. The logs count more antenna
diodes than the databases hold (209 against 56 at global routing, 151
against 96 at detailed routing), and the tables give the databases' counts.
Resized cells are counted between databases, so that a cell resized several
times within one step counts once, and the logs' counts are higher. The
flow inserts no decap cells, so that class holds fill alone. No timing was
read.
