First placement of the synthesized netlist
==========================================

1 Run
-----

The first synthesized netlist (35,463 cells, 10,581 registers) was taken
through global and detailed placement at 75 MHz with the slow and fast
corners. The floorplan had both macro rows, the channel blockages and the
pass-through corridor, and pins were constrained to their edges only.

2 Results
---------

The slack at placement, with ideal clocks and estimated wires, is given in
the table below.

=======  =============  ==============  =================================
Clock    Setup (slow)   Hold (fast)     Note
=======  =============  ==============  =================================
clk      +0.028 ns      +0.166 ns
pclk     +4.209 ns      +0.057 ns
dclk     -10.884 ns     +0.017 ns       one endpoint, see below
=======  =============  ==============  =================================

The design had 53,765 placed cells (571,500 um2) at 50.4% utilization. The
floorplan check passed everything but the entry row, which 511 signal nets
crossed against the limit of 300.

3 Findings
----------

The dclk failure was a scan path, not a functional one::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_passthru.stage1_data[106]$_DFF_P_
    ...                                -10.88   slack (VIOLATED)

Chain 0 starts on the dclk flops, because no chain may end on one (the scan
outputs are budgeted against clk). Its scan input therefore feeds a dclk
scan pin. With scan_en held low the path carries no data, and the
functional constraints now bound scan data pins with a maximum delay.

Timing-driven global placement added 92,000 um2 of buffers (+20%), which
took the cell count from 35,000 to 54,000. The largest shares were the
scan_en tree (1,049 buffers), the pass-through (844 buffers on the pins of
both stages, which had been placed in the middle of the die) and the
AXI4 write data (491), whose registers sat north of the entry row.

The 511 nets across the entry row were mostly the granted request, the
fill responses of the four lanes on their way to the port response queues,
and the AXI4 write data.

4 Not checked
-------------

No global routing was run, so the congestion at the channel mouths is not
known yet.
