==================================================================
repair-1 : repair buffers by group and step, and the tree repair
==================================================================

1 Run
=====

The databases are those of run signoff-s8, a clean checkout of commit
8540d74 whose layouts equal those of release 1.0 byte for byte. The placed,
tree and final databases were read one at a time by
``scripts/repair_groups.tcl``, in that order and into one folder, with the
cell lists of the run's cell-classes check, which give the class of each
cell and the step that added it, and with the per-instance power table of
its sign-off (typical corner, workload activity). The tree and final runs
were also timed at the slow corner: the tree database with the flow's wire
estimates and the constraints that the tree step wrote, the final database
with the flow's extraction of the routed layout. The three runs took 12 s
on 4 threads and ended with the lines below.

::

    repair_groups: PASS place: 9245 repair cells in 7 classes and 8 groups, 77419.3 um2, 6.739 mW, 1819 without a power row
    repair_groups: PASS cts: 12886 repair cells in 7 classes and 8 groups, 93542.2 um2, 12.170 mW, 0 without a power row
    repair_groups: PASS final: 13671 repair cells in 7 classes and 8 groups, 100521.4 um2, 12.606 mW, 0 without a power row

The power table belongs to the routed layout, so the 1,819 placed cells
without a row are those that later steps removed. Every repair cell of the
final database has a row. Two bad inputs were given on the final database.
A rule set of two groups (``REPAIR_GROUPS="scan passthru"``) and a power
table that does not exist both failed on the script's own line, as below.

::

    repair_groups: FAIL group rules {scan passthru} leave 11374 repair cells unassigned
    repair_groups: FAIL missing input /var/cache/h1/repair/checks/repair_groups/bad/instances.tsv

A copy of the class counts with one setup-repair cell too many failed
with ``totals do not add up``, and the cell lists of another build failed
as lists of another database.

2 Groups
========

The classes are those of ``scripts/cell_classes.tcl``, whose rules the
script reads from that file: port buffers, slew and capacitance repair,
setup repair, hold buffers in shift and functional mode, antenna repair
and the routed-layout repair. Each buffer, inverter and diode of these
classes is followed upstream through repair cells to the driver that the
netlist or an input port gives, and downstream through repair cells to the
pins and ports that end the net. The first rule in the table below that
holds gives its group. Cells of these classes that are no buffer, inverter
or diode (206 gates of rebuilt logic in the setup repair) are counted
apart as logic.

===========  =================================  =============================================
Group        Name                               Rule
===========  =================================  =============================================
scan         Scan enable                        driven from ``scan_en`` or ``scan_mode``
pass         Pass-through bus                   driven from ``pt_in_*`` or ``u_passthru``,
                                                or reaching ``pt_out_*`` or ``u_passthru``
dout         SRAM data-out (capture)            driven from a macro's ``dout0`` or ``dout1``
addr         SRAM address and control           reaching ``addr0``, ``addr1``, ``wmask0``,
                                                ``csb0``, ``web0`` or ``csb1``
din          SRAM data-in                       reaching ``din0``
fanout       High fan-out enables and selects   original net with 32 loads or more
port         Port nets                          driven from another input port, or reaching
                                                an output port (scan ports excluded)
others       Others                             a driver was found
===========  =================================  =============================================

The fan-out group depends on its threshold: at 16 loads it would hold
3,083 cells and at 64 loads 783, against 1,983 at 32. The shift-mode hold
buffers sit on scan data links, which no group names, and so fall to
others.

3 Breakdown
===========

3.1 Classes and groups
----------------------

The repair cells of the final database of run signoff-s8 are given by
class and group in the table below.

===========================  =====  =====  =====  =====  =====  ======  =====  ======  =====  ======
Class                        scan   pass   dout   addr   din    fanout  port   others  logic  Total
===========================  =====  =====  =====  =====  =====  ======  =====  ======  =====  ======
Port buffers                 1      282    0      0      0      0       758    15      0      1,056
Slew and capacitance repair  619    322    225    156    258    1,139   468    3,376   0      6,563
Setup repair                 396    459    316    203    291    824     270    1,860   206    4,825
Hold buffers, shift mode     0      1      0      0      0      0       0      855     0      856
Hold buffers, functional     0      2      0      0      0      2       23     56      0      83
Antenna repair               1      1      29     19     13     18      51     135     0      267
Routed-layout repair         7      0      3      2      0      0       0      9       0      21
Total                        1,024  1,067  573    380    562    1,983   1,570  6,306   206    13,671
===========================  =====  =====  =====  =====  =====  ======  =====  ======  =====  ======

3.2 Area and power
------------------

The 13,671 repair cells take 100,521.4 um2, which is 18.3% of the
549,929.9 um2 of standard cells in the final layout (taps, fill and macros
left out), and 12.606 mW. The power table sums to 69.458 mW, of which the
nine macros take 31.105 mW, so the repair cells draw 32.9% of the rest.
The table below gives both by group.

==================================  ======  ==========  =======
Group                               Cells   um2         mW
==================================  ======  ==========  =======
Scan enable                         1,024   7,155.6     0.000
Pass-through bus                    1,067   10,308.6    3.627
SRAM data-out (capture)             573     4,403.0     0.346
SRAM address and control            380     3,696.0     1.168
SRAM data-in                        562     4,952.2     1.261
High fan-out enables and selects    1,983   15,812.7    1.764
Port nets                           1,570   13,030.0    0.974
Others                              6,306   39,693.1    3.436
Logic of the setup repair           206     1,470.2     0.030
Total                               13,671  100,521.4   12.606
==================================  ======  ==========  =======

The scan enable is held in the workload, so its 1,024 cells draw
leakage alone. The pass-through bus draws 3.4 uW a cell against 0.9 uW on
average, since its lines cross the 2.95 mm corridor. The hold buffers take
3,703.6 um2 and 0.022 mW.

3.3 Steps
---------

The step that added each cell is the first stage whose database holds
it. The table below gives the repair cells of the final layout of run
signoff-s8 by step. The final step adds fill only.

===========================  ===============  ================  ===============  ===============
Class                        Placement        Tree              Global route     Detailed route
                             cells, um2, mW   cells, um2, mW    cells, um2, mW   cells, um2, mW
===========================  ===============  ================  ===============  ===============
Port buffers                 1,056            -                 -                -
                             7,976.4, 1.153
Slew and capacitance repair  6,200            -                 363              -
                             49,157.1, 5.555                    3,547.2, 0.353
Setup repair                 170              4,655             -                -
                             1,599.0, 0.031   32,486.2, 5.413
Hold buffers, shift mode     -                756               100              -
                                              2,967.8, 0.007    376.6, 0.001
Hold buffers, functional     -                49                34               -
                                              230.2, 0.011      128.9, 0.004
Antenna repair               -                -                 150              117
                                                                1,365.1, 0.043   519.2, 0.012
Routed-layout repair         -                -                 -                21
                                                                                 167.7, 0.023
Total                        7,426            5,460             647              138
                             58,732.6, 6.739  35,684.2, 5.432   5,417.7, 0.401   686.9, 0.035
===========================  ===============  ================  ===============  ===============

By group, the tree step's 4,655 setup-repair cells are 396 on the scan
enable, 459 on the pass-through bus, 316 on SRAM reads, 203 on SRAM
address and control, 291 on SRAM data-in, 694 on high fan-out nets, 270
on port nets, 1,820 others and the 206 logic gates.

3.4 Largest nets
----------------

The ten original nets of run signoff-s8 with the most repair cells are
given in the table below. The fan-out counts the pins and ports that end the net once its
repair cells are passed through.

=================================================  =======  =====  ======  ====================
Driver (net)                                       Fan-out  Cells  Group   Classes
=================================================  =======  =====  ======  ====================
``scan_en``                                        8,572    1,016  scan    618 slew, 396 setup,
                                                                           1 port, 1 antenna
``_21870_/Y`` (``_00701_``), pclk reset select     1,221    239    fanout  175 slew, 62 setup,
                                                                           2 antenna
``_28587_/Y`` (``_07350_``), clk reset select      871      214    fanout  176 slew, 38 setup
``_23048_/Y`` (``_01831_``)                        108      24     fanout  15 slew, 9 setup
``_43033_/X`` (``_21828_``), dclk reset select     2        23     pass    23 slew
``_26492_/Y`` (``_05255_``)                        136      21     fanout  12 slew, 9 setup
``rst_n``                                          9        21     port    20 slew, 1 port
``_31044_/Y`` (``_09811_``)                        171      21     fanout  15 setup, 6 slew
``_25728_/X`` (``_04489_``)                        114      19     fanout  11 slew, 8 setup
``_24211_/Y`` (``_02995_``)                        90       18     fanout  10 setup, 8 slew
=================================================  =======  =====  ======  ====================

The three reset selects are the muxes that ``scan_mode`` switches between
``rst_n`` and each domain's synchronizer. The dclk one crosses the
pass-through corridor to its two loads.

4 Cause
=======

4.1 Setup repair at the tree step
---------------------------------

The tree step of run signoff-s8 added 4,655 setup-repair cells that stay
in the final layout: 4,449 buffers and inverters, and 206 other gates of
the 187 cones of logic that the repair rebuilt. The figure of about 6,800
is that of run signoff-s5 (6,801, runs/cells-2.rst). The same step removed
1,717 of the placement's slew-repair buffers and 64 of its setup-repair
cells.

The repair's table in ``4_1_cts.log`` is given below, cut to its first rows.

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
              | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            | Endpts |  Endpt
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.176 |      -26.9 |     55 | u_regs.g_counter\[1\].u_gate.u_cell/GATE
           1s |       0 |    7740 |        0 |      0 |     7 |    +0.7% |    0.150 |        0.0 |      0 | u_regs.g_counter\[1\].u_gate.u_cell/GATE
           2b |    1773 |   12816 |     4425 |      0 |    17 |    +0.6% |    0.150 |        0.0 |      0 | u_fill.m_axi_awaddr\[28\]$_DFFE_PP_/D
        final |    1773 |   12816 |     4425 |      0 |    17 |    +0.6% |    0.386 |        0.0 |      0 | u_fill.m_axi_awaddr\[28\]$_DFFE_PP_/D

Sizing alone (row 1s, 7,740 cells resized) met all 55 failing endpoints.
The buffering row 2b then removed 1,773 buffers, inserted 4,425 and
resized 12,816 cells while no endpoint failed. The note that the repair
prints after its table gives the reason: until detailed routing it works
on the whole design for slack and area, not on the failing paths alone, so
most of its changes fall on paths that had already met. The repair's own
option to change failing paths alone is not set by the flow.

The cells therefore do not follow the failing paths. Of the 4,655, 64 sit
on the nets into clock gate enables (GATE pins of the 124 sdlclkp cells),
559 elsewhere in the enable cones (the logic between a GATE pin and the
registers that start its paths, 3,382 of the 20,730 placed logic cells),
and 4,032 (86.6%) outside them. The table below gives the worst setup
slack through each of them in the tree database, after the repair.

=========================  =====  ======  ======  ======  ======  ======
Place                      Cells  <0.5    0.5-1   1-2     2-5     >=5 ns
=========================  =====  ======  ======  ======  ======  ======
On an enable net           64     0       3       25      12      24
In an enable cone          559    0       100     224     227     8
Elsewhere                  4,032  10      154     157     1,614   2,097
=========================  =====  ======  ======  ======  ======  ======

At the tree step the setup-repair class grew by 31,490.2 um2 and the
slew-repair class shrank by 20,181.9 um2, counting resized cells, so the
buffering row largely exchanged the placement's buffers for its own
(cell-classes check of run signoff-s8).

4.2 What failed before the repair
---------------------------------

The clock gates run early. The table below gives the clock arrival at the
slow corner at the gates' CLK pins, at the registers behind them, at the
registers that start their enable paths, and at the last register of
each clock, in the tree database (flow's wire estimates) of run
signoff-s8.

=====  =====  ==============  =========  ==========  ========  ==========  ===========
Clock  Gates  Gate CLK        Gated      Enable      Last      Last less   Same, routed
              mean (range)    registers  launch      register  first gate  (flow's
              ns              mean ns    mean ns     ns        ns          extraction)
=====  =====  ==============  =========  ==========  ========  ==========  ===========
clk    104    2.704           3.941      3.918       4.054     1.678       1.669
              (2.376-3.042)
dclk   2      2.627           4.046      4.013       4.057     1.673       1.642
              (2.385-2.870)
pclk   18     2.431           3.993      3.988       4.030     2.076       2.055
              (1.954-3.140)
=====  =====  ==============  =========  ==========  ========  ==========  ===========

An enable path thus starts about 1.2 ns after the edge that its gate
samples, and up to 1.7 ns (clk) and 2.1 ns (pclk) after it. This agrees
with the tree builder's own figures of 1.58, 1.60 and 1.99 ns.

The tree step also moved the gates. Between the placed and the tree
database of run signoff-s8, 55 of the 124 clock gates moved more than
50 um, the farthest 1,070 um (``u_regs.g_counter[1]``'s gate, whose centre
went from (1408.8, 754.8) to (1880.5, 156.4) um). The median distance from a gate to the driver of its
enable grew from 15.4 um to 66.2 um, and 44 gates ended more than 200 um
from it, against 3 at placement. The tree step's report of run
signoff-s8 (``4_cts_final.rpt``), written before its repair, gives 40 enable pins over
the 0.75 ns slew limit, up to 9.76 ns, and 39 of them belong to moved
gates. Its worst path ends in an o21ai_0 that drives 0.19 pF of wire to
that gate in 7.67 ns, for -5.18 ns.

The tree step was rebuilt from the placed database of run signoff-s8
with the flow files of commit 8540d74, in a scratch copy (run repair-t0),
and its ``4_1_cts.odb`` came out equal to that of run signoff-s8 byte for
byte. Plainly timed, its state before the repair fails at 35 endpoints
(-5.48 ns worst, -24.5 ns in all): 11 enables of gates moved 200 to
1,069 um, 14 issue-stage registers, 7 AXI4 write-address registers, the
csb1 pins of two entry macros and one MSHR counter.

4.3 Changes tried
-----------------

The tree step was run three more times from the same placed database,
with one change each to the hook after the tree (runs repair-t1 to -t3,
scratch copies). Their figures at the tree step, with the flow's wire
estimates, are given in the table below against run repair-t0. The
failing endpoints are the repair's own count.

=========  ===============================  ========  =========  =======  =======  =======  =======  =======
Run        Change                           Slew      Setup      Setup    Setup    Worst    Failing  Hold
                                            repair    repair     repair   repair   setup    ends     buffers
                                            inserted  inserted   removed  resized  ns
=========  ===============================  ========  =========  =======  =======  =======  =======  =======
repair-t0  none (as signed off)             -         4,425      1,773    12,816   +0.46    0        805
repair-t1  the repair's own option to       -         0          0        0        -5.07    49       918
           change failing paths alone
repair-t2  slew and capacitance repair      149       0          0        0        -0.72    38       921
           first, then repair-t1's option
repair-t3  slew and capacitance repair      149       239        0        10,163   +1.45    0        900
           first, then the usual repair
=========  ===============================  ========  =========  =======  =======  =======  =======  =======

The slew and capacitance repair inserted 149 buffers and resized 82
cells. By buffering the stretched enable nets it took the worst setup
slack from -5.176 ns to -0.722 ns, by the setup repair's own count. With
its option set, the setup repair changed nothing: in repair-t1 it judged
the worst ends out of reach, and in repair-t2 it stopped at -0.72 ns
without a reason given. In repair-t3
sizing met every end, the buffering row was taken back, and the repair
inserted 239 buffers in its later rows. Run repair-t3 was taken through
routing with the same flow. The table below compares it with run
signoff-s8, by the flow's own reports and the cell-classes check, not by
the sign-off.

==================================  ======================  ======================
Figure                              signoff-s8              repair-t3, routed
==================================  ======================  ======================
Setup-repair cells, final           4,825                   427
Slew-repair cells, final            6,563                   8,643
Hold buffers, final                 939                     1,061
Standard cells, final               47,939                  46,071
Standard-cell area, final           549,929.9 um2           553,995.1 um2
Worst setup slack, flow's report    +1.22 ns                +1.23 ns
Victim loop, flow's extraction      1.708 ns                1.783 ns
==================================  ======================  ======================

4.4 Result
----------

The tree step's repair adds its cells in the buffering row that follows
sizing, after every endpoint has met, because before detailed routing it
works on the whole design for slack and area. Only 623 of the 4,655 cells
lie on or behind a clock gate enable, and most of the rest sit on paths
with 2 ns of slack or more. The worst endpoints before the repair, and 11
of the 35 that plain timing finds, are enables of clock gates that the
tree builder moved away from their enable logic, and the gates sample
them 1.2 to 2.1 ns before the registers that launch their paths. The rest
are issue-stage and AXI4 write-address registers, two SRAM chip selects
and one MSHR counter. Of the tree step's cells, 396 buffer the scan
enable, which the flow times from the clk edge at the functional period
(constraints/flow.sdc) although it changes only while the clocks are
stopped.

The cell count overstates the cost. The same row removed 1,773 buffers of
the placement, and run repair-t3, which kept the buffering row out, ends
with 1,868 fewer cells but 4,065.2 um2 more standard-cell area and 122
more hold buffers. No change of the flow is made here.

5 Not checked
=============

* The repair counts its 55 failing endpoints with its own margin and
  wires taken a little worse. Plain timing of the same state gives 35,
  and the repair's own list was not recovered, so it is not known how
  many of the 55 are clock gate enables.
* The slack through each repair cell was measured after the repair. The
  slack that each path had when its cell was inserted is not recorded.
* Why the tree builder moves clock gates, and whether a setting keeps them
  by their enable logic, was not checked.
* Run repair-t3 was not signed off: no DRC, LVS, antenna, sign-off
  extraction, fast-corner hold or power run. Its power is unknown.
* The power table's 69.458 mW differs from the 105.5 mW of the sign-off
  figure in the README (67.1 mW in the macros against 31.105 mW here). The
  difference was not traced.
* The groups rest on the pins that each cell reaches, and a cell goes to
  the first rule that holds, so the split between groups follows the rule
  order and the fan-out threshold.
