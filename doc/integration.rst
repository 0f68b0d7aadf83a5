============================
Map Cache Integration Notes
============================

1 Block
=======

The map cache ``mapcache`` is a hard block for sky130hd with nine SRAM macros
and about 39,000 placed cells (estimate). Its die is 2,987.24 x 1,866.88 um
(estimate until RTL freeze), and it routes signals and its power grid on met1
to met5, so nothing of the SoC may be routed over it. It is delivered in two
revisions, A0 and A1, and A1 differs from A0 only in the layers from mcon up. The
port-level behaviour is given in the Map Cache Interface, and the design in
the Map Cache Specification.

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
50 ps on all clocks. In scan shift all three pins carry the tester's 20 MHz
clock, in phase.

3 Reset
=======

``rst_n`` is active low, asserted asynchronously and released inside the block
through a two-flop synchronizer per clock. The SoC can release it at any time,
and each clock must run for two edges before its domain leaves reset. A domain
whose clock is stopped stays in reset. After the clk domain leaves reset, the
block initializes its tags for 256 clk cycles, and firmware must program the
registers again, because the registers return to their reset values and all
requests are range errors until then.

A reset drops all cached lines. Firmware must flush (CTRL.FLUSH, then wait
for STATUS.FLUSH_BUSY to fall) before it resets the block, and the SoC must
reset the AXI4 path to DRAM together with the block, or hold ``rst_n`` until
no transaction is outstanding. With ``scan_mode`` high the synchronizers are
bypassed and ``rst_n`` acts directly.

4 Pins
======

Pins are placed by edge, following the neighbours, as given in the table
below.

=====  =====================================  ====  ========================
Edge   Ports                                  Pins  Layer
=====  =====================================  ====  ========================
North  FTL ports 0 to 3, west to east         464   met2, 4.6 um pitch
South  AXI4 write channels, clocks and reset  406   met2
       at the middle, AXI4 read channels,
       AXI4-Lite, scan
West   ``pt_in_valid``, ``pt_in_data``        145   met3, 1.36 um pitch
East   ``pt_out_valid``, ``pt_out_data``      145   met3, 1.36 um pitch
=====  =====================================  ====  ========================

The FTL controllers are near neighbours on the north side, and DRAM fabric and
firmware bus on the south. The pass-through pins lie in a 200 um window at the
height of the block's centre band (y 852.5 to 1,052.5 um from the die's lower
edge), so the front end's bus can cross straight through.

5 Power
=======

The supply nets are ``VDD`` (1.8 V) and ``VSS``. The block's grid has met4
straps in its cell areas and met5 straps 1.6 um wide at a pitch of 40.8 um
across its full width, which end in pins on the west and east edges. The SoC
grid must join each met5 strap at both edges, because the block's IR budget
assumes that each strap is fed from both ends. There are no other supply pins.

The static drop inside the block is limited to 3% of the supply (54 mV per
rail) from its pins, with 4 mW counted for each SRAM macro. The SoC's drop
up to those pins adds to it and must come out of the SoC's share of the chip's
budget. The block draws about 61 mW, 34 mA per rail, of which 36 mW is the
macros (estimate, replaced by the power check's figure at sign-off).

6 Timing
========

The block is delivered with Liberty timing views at the slow (ss, 1.60 V,
100 C), typical (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners. They
are written from the routed layout, one corner at a time, from the block's
SDC without its driving-cell lines. The SRAM macros have typical-corner models
only, so the slow and fast views carry the macros' typical timing with a 10%
derate, and paths through the macros are estimates. A flat timing run with
the block's netlist and parasitics is preferred where the SoC can afford it.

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

In functional mode ``rst_n`` is asynchronous and reaches only the reset
synchronizers, within 10 ns of the pin. In shift mode ``scan_mode`` bypasses
the synchronizers, and the tester drives every reset pin through ``rst_n``. It
must change ``rst_n`` only while the shift clock is stopped and start the
clock no sooner than 25 ns later; the block's reset paths settle within that
bound.

All FTL and AXI4 outputs leave registers, and inputs are driven by a
sky130_fd_sc_hd__buf_4 in the block's constraints, with 15 fF of load on each
output (40 fF on the pass-through). The pass-through takes two dclk cycles
from pin to pin, because the flash side counts on it.

7 Scan
======

The block has 8 scan chains, one from each ``scan_in[i]`` to ``scan_out[i]``,
balanced within 1%, at 1,055 flops each in run route-r3 (the exact lengths
come with the hand-off). Shift runs at 20 MHz with ``scan_en`` and ``scan_mode``
high and the three clocks in phase. ``scan_mode`` is held high through test,
so that the tester controls reset, while ``scan_en`` selects shift or capture.
In functional mode both are held at 0. Each chain ends in a clk flop. Where the
SoC joins a chain to one on another clock tree it must add a lockup latch, as
the block does inside.

8 Hand-off Views
================

The views below are built by ``make views`` from a clean checkout and
delivered for A0 and for A1.

========================  =====================================================
View                      Contents
========================  =====================================================
GDS                       full layout with the SRAM macros merged
LEF                       abstract with pins, met1 to met5 obstructions and
                          supply pins
Liberty                   ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Verilog netlist           routed netlist, with and without supply pins
SPEF                      parasitics at minimum, nominal and maximum RC
SDC                       func and shift modes
Spare-cell map            spare tiles, their cells and which ones A1 uses
ECO script                the script that makes A1 from A0's routed layout
========================  =====================================================
