============================
Map Cache Integration Notes
============================

1 Block
=======

The map cache ``mapcache`` is a hard block for sky130hd with nine SRAM macros
and about 39,000 placed cells (estimate). Its die is 2,916.82 x 1,830.51 um,
fixed at RTL freeze (Map Cache Specification, section 12.1), and it routes
signals and its power grid on met1 to met5, so nothing of the SoC may be
routed over it. It is delivered in two revisions, A0 and A1, and A1 differs
from A0 only in the layers from mcon up. B0, an all-layer stepping with
A1's function, is described in section 11. The port-level behaviour is given in
the Map Cache Interface, and the design in the Map Cache Specification.

2 Clocks
========

The block takes three clocks at pins on its south edge, as given in the table
below.

=======  =========  ===========  ==============================================
Clock    Frequency  Uncertainty  Source at the SoC
=======  =========  ===========  ==============================================
clk      75 MHz     0.4 ns       controller clock
pclk     37.5 MHz   0.8 ns       clk's source divided by 2, rising edges
                                 aligned with every second clk edge
dclk     100 MHz    0.3 ns       NVMe front end clock, asynchronous to both
=======  =========  ===========  ==============================================

The block times paths between clk and pclk as synchronous, with one clk period
in each direction and no synchronizer. The SoC must create pclk as a clock
generated from clk's source (divide by 2) and deliver it with its rising edges
aligned to clk's at the block's pins. Any offset between the two at the pins
reduces the setup and hold margin of those paths and must be timed at the SoC
with the block's views. The AXI4-Lite bus must be driven and captured on pclk,
the clock it is timed against at the boundary. dclk touches only the
pass-through and needs no relation to the other two. Hold uncertainty is
50 ps on all clocks.

In the block's constraints pclk is a clock generated from the ``clk`` pin,
divided by 2, at the ``pclk`` pin. Its rising edges fall on every second
rising edge of clk and its falling edges on the clk rising edges between
them. The division takes place in the SoC, so inside the block there is no
path from the ``clk`` pin to the ``pclk`` pin, and a timing tool that reads
the functional constraints warns of this once. The warning is expected.

The block has two timing modes, selected by ``scan_en`` and ``scan_mode``
(Map Cache Specification, section 2.4), with one constraint file each, as
given in the table below.

=====  =======  =========  ====================================  ======================
Mode   scan_en  scan_mode  Clocks                                Constraints
=====  =======  =========  ====================================  ======================
func   0        0          clk, pclk and dclk as above           ``mapcache_func.sdc``
shift  1        1          the tester's 20 MHz clock on all      ``mapcache_shift.sdc``
                           three pins, in phase, as one clock
                           named clk
=====  =======  =========  ====================================  ======================

In shift mode the tester holds the functional inputs and masks the
functional outputs, so those ports are not timed, and only the scan ports
and ``rst_n`` carry budgets (section 6).

3 Reset
=======

``rst_n`` is active low, asserted asynchronously and released inside the block
through a two-flop synchronizer in each domain that it resets: clk, pclk and
dclk in A0 and A1, clk and pclk in B0. The SoC can release it at any time,
and each clock must run for two edges before its domain leaves reset. A domain
whose clock is stopped stays in reset. After the clk domain leaves reset, the
block initializes its tags for 256 clk cycles, and firmware must program the
registers again, because the registers return to their reset values and all
requests are range errors until then.

A reset drops all cached lines. Firmware must flush (CTRL.FLUSH, then wait
for STATUS.FLUSH_BUSY to fall) before it resets the block, and the SoC must
reset the AXI4 path to DRAM together with the block, or hold ``rst_n`` until
no transaction is outstanding. With ``scan_mode`` high the synchronizers are
bypassed and ``rst_n`` acts directly on every domain, dclk included.

In A0 and A1 the pass-through has no reset of its own, so a reset of the block
stops it too. Its valid flops clear when ``rst_n`` falls, which can drop the
two beats in its stages, and a beat offered before the second dclk edge after
the release, or the third when the release falls within the synchronizer's
recovery time before an edge, is ignored. The front end must therefore hold
``pt_in_valid`` low from two dclk cycles before ``rst_n`` falls until the
third dclk edge after it rises.

In B0 the pass-through has its own reset, ``pt_rst_n``, and a reset of the
block does not reach it, so the front end need not hold ``pt_in_valid`` low
around ``rst_n``. ``pt_rst_n`` is driven by the NVMe front end. It is active
low and asserted asynchronously, and the front end can release it at any
time. dclk must run for two edges after the release before the pass-through
leaves reset, or three when the release falls within the synchronizer's
recovery time before an edge. A front end that releases ``pt_rst_n``
without regard to dclk must therefore offer its first beat no sooner than
the third dclk edge after the release. The beats in the two stages when
``pt_rst_n`` falls are dropped (Map Cache Interface, section 6), and
``pt_out_valid`` can fall between dclk edges, so the flash side must ignore
the pass-through outputs in the dclk cycle in which ``pt_rst_n`` falls. In
scan mode ``pt_rst_n`` reaches no flop, and its value does not matter.

4 Pins
======

Pins are placed by edge, following the neighbours, as given in the table
below.

=====  =====================================  ============  ===================
Edge   Ports                                  Pins          Layer
=====  =====================================  ============  ===================
North  FTL ports 0 to 3, west to east         464           met2, 4.6 um pitch
South  AXI4 write channels, clocks and reset  406           met2
       at the middle, AXI4 read channels,
       AXI4-Lite, scan
West   ``pt_in_valid``, ``pt_in_data``, and   145 (B0 146)  met3, 1.36 um pitch
       in B0 ``pt_rst_n`` one pitch below
       ``pt_in_valid``
East   ``pt_out_valid``, ``pt_out_data``      145           met3, 1.36 um pitch
=====  =====================================  ============  ===================

The FTL controllers are near neighbours on the north side, and DRAM fabric and
firmware bus on the south. The pass-through pins lie in a 200 um window at the
height of the block's centre band (y 852.5 to 1,052.5 um from the die's lower
edge), so the front end's bus can cross straight through.

5 Power
=======

The supply nets are ``VDD`` (1.8 V) and ``VSS``. The block's grid has met4
straps in its cell areas and met5 straps 1.6 um wide at a pitch of 40.8 um
for each net across its full width, which end in pins on the west and east
edges. The SoC grid must join each met5 strap at both edges, because the
block's IR budget assumes that each strap is fed from both ends. There are
no other supply pins.

The connection points are the met5 pins given in the table below, in um
from the die's lower left corner. Each pin is 1.6 x 1.6 um at the end of
its strap, and sign-off feeds the grid at one point inside each pin
(x = 1.0 um on the west edge, 2,915.82 um on the east edge).

=====  ====================  ==============================  ===========
Net    x                     Strap centre y                  Pins
=====  ====================  ==============================  ===========
VDD    0 to 1.6,             51.68 + 40.8 k, k = 0 to 43     44 per edge
       2,915.22 to 2,916.82
VSS    0 to 1.6,             31.28 + 40.8 k, k = 0 to 43     44 per edge
       2,915.22 to 2,916.82
=====  ====================  ==============================  ===========

The block's share of the chip's IR-drop limit is a static drop of 3% of the
supply, 54 mV per rail, measured from these pins with 4 mW counted for each
SRAM macro (Map Cache Specification, section 12.6). The SoC's drop up to the
pins adds to it and must come out of the SoC's share of the chip's budget.
The block draws about 61 mW, 34 mA per rail, of which 36 mW is the macros
(estimate, replaced by the power check's figure at sign-off).

6 Timing
========

The block is delivered with Liberty timing views at the slow (ss, 1.60 V,
100 C), typical (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners, each
with the parasitics of the matching RC corner (maximum, nominal and minimum).
Each view is written from the routed layout in a session of its own with
only its corner loaded, from the functional constraints without their
driving cell, because a driver would be counted into every input arc. The
clocks are propagated, so the clock pins carry the tree's insertion delay and
every arc includes it. The SRAM macros have typical-corner models only, so
the slow and fast views carry the macros' typical timing with a 10% derate
(section 10). A flat timing run with the block's netlist, parasitics and mode
constraints is preferred where the SoC can afford it.

The views leave out exceptions that end on named pins, which in this block
are the bound on the scan data pins and the scan outputs in functional mode.
The scan ports' functional arcs are therefore tighter than the constraints,
and the SoC can ignore them in functional mode. Outputs that the block ties
to a constant (for example the AXI4 burst fields) and inputs that it never
reads (for example ``s_axil_wstrb``) have no arcs.

The port budgets are counted from the mean clock arrival at the block's port
registers, and they are given in the table below. The input budget is the time
the SoC may take from its clock edge to the block's pin, and the output budget
the time it may take from the pin to its capture register, setup included.

=================  ======  ==========  ==========
Interface          Clock   Input ns    Output ns
=================  ======  ==========  ==========
FTL ports          clk     5.3         5.3
AXI4 master        clk     6.7         6.7
AXI4-Lite slave    pclk    12.0        12.0
Pass-through       dclk    5.5         5.5
Scan (shift)       20 MHz  10.0        10.0
=================  ======  ==========  ==========

In functional mode ``rst_n`` and B0's ``pt_rst_n`` are asynchronous and reach
only the reset synchronizers, within 10 ns of the pin. In shift mode
``scan_mode`` bypasses the synchronizers, and the tester drives every reset
pin through ``rst_n``. It must change ``rst_n`` only while the shift clock is
stopped and start the clock no sooner than 25 ns later; the block's reset
paths settle within that bound. B0's ``pt_rst_n`` is not timed in shift mode
(section 3).

All FTL and AXI4 outputs leave registers, and inputs are driven by a
sky130_fd_sc_hd__buf_4 in the block's constraints, with 15 fF of load on each
output (40 fF on the pass-through). The pass-through takes two dclk cycles
from pin to pin, because the flash side counts on it.

7 Scan
======

The block has 8 scan chains, one from each ``scan_in[i]`` to ``scan_out[i]``,
balanced within 1%, at 1,055 flops each in run route-r3 (the exact lengths
come with the hand-off, section 8). Shift runs at 20 MHz with ``scan_en`` and ``scan_mode``
high and the three clocks in phase. ``scan_mode`` is held high through test,
so that the tester controls reset, while ``scan_en`` selects shift or capture.
In functional mode both are held at 0. Six chains end in a clk flop and two
in a pclk flop, and none ends in a dclk flop (Map Cache Specification,
section 10.1). Where the SoC joins a chain to one on another clock tree it
must add a lockup latch, as the block does inside.

8 Hand-off Views
================

``make handoff`` builds the views of both revisions into
``build/handoff/a0`` and ``build/handoff/a1``, and ``make handoff-a0`` or
``make handoff-a1`` builds one. The views are written from the routed
database of each revision, which ``make final`` (A0) and ``make a1-final``
(A1) leave in the layout folder with the GDS. The spare map of A0 is made
by ``make spare-map`` and that of A1 by ``make eco-count``, which the
target runs first. No built file is kept in the repository. In run
signoff-s6 (commit 556614a) the views of both revisions were built from
layouts that both passed sign-off, and each set passed its 18 checks. The
files of each revision are given in the table below.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``mapcache.gds``               full layout with the SRAM macros merged, pin
                               shapes also on the drawing datatype, small
                               metal holes filled
``mapcache.lef``               abstract with signal pins, supply pins at the
                               met5 strap ends and every layer in use
                               (met1 to met5) obstructed over the die
``mapcache.v``                 routed netlist without supply pins
``mapcache_pg.v``              routed netlist with ``VDD`` and ``VSS``
``mapcache_ss_100C_1v60.lib``  timing view at the slow corner, maximum RC
``mapcache_tt_025C_1v80.lib``  timing view at the typical corner, nominal RC
``mapcache_ff_n40C_1v95.lib``  timing view at the fast corner, minimum RC
``mapcache_min.spef``,         parasitics extracted with the kit's minimum,
``mapcache_nom.spef``,         nominal and maximum RC rules
``mapcache_max.spef``
``mapcache_func.sdc``,         each mode's constraints written out whole, with
``mapcache_shift.sdc``         propagated clocks and the port budgets referred
                               to a register clock pin at the mean clock
                               arrival, so that no other file is needed
``scan_chains.rpt``            length, lockup latches and clock domains of
                               each scan chain, the same in both revisions
``spare_map/``                 spare cells with their tiles, places and use
                               (section 9)
``eco_a1.tcl``                 A1 only: the script that makes A1 from A0's
                               routed layout
=============================  ===============================================

The top cell is ``mapcache`` in both revisions, and the two folders hold the
same file names, so that the SoC can change revision by changing folder.
The mode constraints name leaf pins of the routed netlist, so they serve a
flat run with the netlist of the same revision.

Each revision's views are checked as they are built, and the target fails
on any of the checks in the table below. ``make handoff-bad`` writes a fast
view with the slow corner's cells and must see the clock-to-output check
fail. The logs are kept in ``build/handoff/logs``.

=====================  ========================================================
Check                  Passes when
=====================  ========================================================
Files                  every file of the table above is there and not empty
Ports                  both netlists, the LEF and the three views list the same
                       ports with the same directions, and only the netlist
                       with supplies and the LEF add ``VDD`` and ``VSS``
GDS outline            the top cell is ``mapcache`` with the LEF's size
Views                  each view's library and cell names, voltage and
                       temperature match its corner
Arcs                   every port has the arcs of its interface at every
                       corner: setup and hold to its clock on inputs, clock to
                       output on outputs, none on tied outputs, unread inputs,
                       ``scan_en`` and ``scan_mode``
Clock to output        fast below typical below slow on every output arc, and
                       fast under 0.75 of slow
Parasitics             the three files hold the same nets, with total
                       capacitance rising from minimum to maximum
Constraints            each mode's file, read alone at the slow corner, gives
                       its clocks and no warning beyond the one of section 2
=====================  ========================================================

9 Spare Cells
=============

A0 carries spare tiles spread over the core for later metal-only changes
(Map Cache Specification, section 10.2). The inputs of each spare are tied
low to the tile's tie cell, except the flop's ``RESET_B``, which is tied
high, and its outputs are open. The grid tile's flop is a leaf of the clk
tree and sits on a scan chain. Six more tiles of stronger cells and no flop
(``spare_v_N``) sit beside the victim logic for the respin. A1 takes 31
spare cells and one tie-off for its two changes: change 1 from the four
tiles beside the victim priority, change 2's set term from the tile at the
eviction strobe's driver, its buf_8 repeater from the tile at the install's
quota flag, and the rest of change 2 from the grid tile nearest the
register read path (Map Cache Specification, sections 10.2, 11.3 and
11.4). The cells of each kind of tile and those that A1 uses in run
signoff-s6 are given in the table below.

============  =========  ==========  ===========  ===========
Cell          Grid tile  Tile ``v``  Change 1     Change 2
============  =========  ==========  ===========  ===========
inv_2         2          2                        1
nand2_1       2                                   1
nor2_1        2
and2_1        2
and2_4                   2           8            1
nand4_1       2
nand4_2                  2           8
nor4_1        2
nor4_2                   2           8
or2_1         1
and4_1        1
or4_1         1
or4_4                    1           1
buf_8                    1                        1
a21oi_1       1                                   1
o21ai_1       1
a22oi_1       1
xor2_1        1
mux2_1        1
mux4_1        1
sdfrtp_1      1                                   1
conb_1        1          1           tie cell     tie cell
============  =========  ==========  ===========  ===========

The A1 map (``spare_map/spare_map_a1.csv``) lists each spare cell of A1
with its tile and whether it is free or used by a change, and
``spare_map_a1.txt`` counts the free cells by cell type. A later change
should start from that map.

10 Estimates and Limits
=======================

The figures and checks in the table below rest on estimates or leave
something to the SoC.

=========================  ====================================================
Item                       Basis
=========================  ====================================================
SRAM timing                the macros have typical-corner views only, used at
                           every corner with a 10% derate (twice that of the
                           cells), so paths through the macros at the slow and
                           fast corners are estimates
SRAM layout                the macros are black boxes in the block's DRC and
                           LVS, which check their placement and wiring but not
                           their insides
Metal density              not filled or checked in the block, and left to the
                           chip's fill
Power and IR drop          the 61 mW of section 5 is an estimate until the
                           power check replaces it
Placed cells               about 39,000 (section 1)
=========================  ====================================================

11 B0 Stepping
==============

B0 carries A1's function on a new layout of every layer (Map Cache
Specification, section 16). At the boundary it adds one input, the
pass-through's reset ``pt_rst_n`` (sections 3 and 4), so that a reset of the
block no longer stops the pass-through. The die, every other pin's name,
direction, layer and position, and the met5 strap ends of the supply are
those of A0, which ``make pins-compare`` checks on the abstracts, listing
``pt_rst_n`` as B0's own pin. A B0 block drops into the place that holds A0
or A1, with the same clocks, port budgets and scan chains' ports, once the
front end drives ``pt_rst_n``.

What changes is inside. The clock trees are the flow's own (specification,
section 16.2), so the insertion delay and the registers' arrival at the
ports differ from A0's: the SoC's clock balancing must use B0's timing
models, not A0's. The entry banks' SRAM clocks are gated by their ports
(section 16.4), so B0's power depends on how often the banks are read and
written, and is lower when the block is idle. The scan chains keep their
ports, lengths, domains and lockup latches, but the flops inside each
segment are in a new order (section 16.6), so the test patterns of A0 do
not serve B0 and must be generated from B0's netlist. B0 also has the
repairs of the specification's section 16.7: installs rotate among the
MSHRs, and FLUSH_BUSY falls without waiting for writebacks that started
after the walk's last step, so with traffic running a writeback can still
be outstanding when it falls. The views are built by ``make handoff-b0``
into ``build/handoff/b0``, from B0's routed database and B0's own
constraints, and are checked in the same way as those of A0 and A1
(section 8). The
figures of run signoff-s16, which signed off the B0 layout that is
delivered, are given in the table below.

============================  ======================  ======================
Figure                        A1 (release 1.0)        B0 (run signoff-s16)
============================  ======================  ======================
Power, SRAMs at 4 mW each     105.6 mW                89.84 mW
SRAM power, Liberty           31.1 mW                 18.9 mW
Clock and gate power          13.96 mW                11.36 mW
Static IR drop                0.42%                   0.40%
Standard-cell area            549,930 um2             477,021 um2
Routed cells                  47,939                  39,963
clk insertion, slow corner    3.739 to 3.991 ns       3.741 to 4.292 ns
Clock-pin slew, typical       67.9 ps                 119.3 ps
Port skew                     0.135 ns                0.247 ns
Setup, hold                   +0.467 ns, +0.126 ns    +0.098 ns, +0.060 ns
============================  ======================  ======================

The spare cells of B0 are those of the even grid only: 70 tiles of 23
cells, with one spare flop each on a clk leaf and a scan chain. Their map
is ``spare_map/spare_cells.csv`` of B0's views, and no cell of it is used.

B0 is signed off in run signoff-s16 (SIGNOFF PASS, 29 checks), with its
power and cell-area goals met.
