Placement with ordered pins
===========================

1 Run
-----

The synth-03 netlist (34,953 cells, 10,590 registers) was placed at 75 MHz
with the slow and fast corners. This run brought the pins into the order and
pitch of the specification's floorplan: the FTL ports from west to east at
4.6 um on the north edge, the clocks and reset at the middle of the south
edge with the AXI4 write channels to their west, and the pass-through pins at
1.36 um in the corridor. The grid moved to met4 straps at 54.4 um and met5
straps at 40.8 um, the corridor's partial blockage to 20%, and the spare
tiles to 3% of the cell area at the first placement.

2 Results
---------

The slack at placement, with ideal clocks and estimated wires, is given in
the table below. Scan data pins are listed apart, because with scan_en low
their paths carry nothing.

=======  =============  ============  ==================  ======================
Clock    Setup (slow)   Hold (fast)   Scan pins (setup)   Worst setup path
=======  =============  ============  ==================  ======================
clk      +0.610 ns      +0.118 ns     -0.115 ns           m_axi_bid to u_mshr
pclk     +3.757 ns      +0.104 ns     +4.511 ns
dclk     +2.411 ns      +0.065 ns     +6.561 ns
=======  =============  ============  ==================  ======================

The victim endpoints keep +1.682 ns, against the 1.5 ns that the A1 change
needs. The SRAM read captures of stage O keep +4.048 ns. The worst scan pin
is a lockup latch on dclk feeding a clk flop, which the functional
constraints bound by a maximum delay.

The layout has 53,224 placed cells (573,152 um2, without taps) at 50.4% of
the core, and 108 spare tiles (2.52% of the cell area). The early sign-off
run gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and
sdc passed. The floorplan check passed all items but one::

    FAIL  crossings/entry        413 signal nets cross the entry row, limit 300
    INFO  crossings/tag          522 signal nets cross the tag row

3 Entry row crossings
---------------------

The ordered pins spread the port logic along the north band, and the count
fell from 796 (run b1, same netlist) to 413. The nets that still cross are
given in the table below, by the units at their two ends.

=====================================================  ======
Source to load                                         Nets
=====================================================  ======
stage C and MSHRs to the fill-response lanes           97
fill-response lanes to the port response queues        37
AXI4 write registers to their south pins               61
stage O to the entry write data (PPA bypass)           44
ports and issue arbiter to stage R (request)           57
stage C to stage D and the MSHRs                       28
other                                                  89
=====================================================  ======

The first four rows follow from the RTL. The lanes carry four fill
responses of 38 bits each to the north band. The victim's two PPAs leave
the top face of the entry macros, so the writeback buffer and the AXI4 write
registers stay north, and the write data crosses on its way to the pins.
Fences do not help here (place-fences). Holding the limit of 300 needs
the fill responses narrowed to one response a cycle before they cross, or
the victim read moved to port 0 on the bottom face.

4 Not checked
-------------

No clock tree, global route or IR analysis was run. Slack rests on the
typical-only SRAM views and on placement estimates of the wires.
