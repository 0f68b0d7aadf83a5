Run synth-04: wire figures of the flow, 3 ns victim margin
==========================================================

synth-03 gave the victim loop a 4 ns margin over an estimate of the layout
that assumes short wires. When the layout flow placed that netlist (timing
driven, with its floorplan and scan chains), the loop kept only 1.32 ns at the
slow corner, against the 1.5 ns that the A1 change needs. The estimate had
counted the loop's logic well but not its wires.

Synthesis was therefore told to expect the longer wires and deeper clock
trees of the stock OpenROAD flow, and four netlists were placed by the flow.
Each was timed at the slow corner with placement parasitics and ideal clocks,
before the clock tree and timing repair. The table below gives the results.

============ ======== ======== ============ ============== ==========
MSHRs        Margin   Cells    Area (um2)   Victim loop    clk WNS
============ ======== ======== ============ ============== ==========
16           2 ns     34,176   386,556      1.52 ns        0.71 ns
16           4 ns     36,552   411,188      2.13 ns        0.81 ns
8            3 ns     29,435   319,123      1.74 ns        0.90 ns
8            4 ns     30,831   341,497      0.68 ns        -0.54 ns
============ ======== ======== ============ ============== ==========

The loop's slack moved by more than a nanosecond between netlists of nearly
equal estimate, so placement sets it more than the margin does. A larger
margin costs area (7% from 3 ns to 4 ns at 8 MSHRs) without a sure gain.
synth-04 keeps the wire figures with a 3 ns margin. The RTL meanwhile set
MSHR_ENTRIES to 8 and kept way_valid as a net for the respin.

The adopted netlist has 29,582 cells (8,339 registers) and 319,742 um2 of
cell area at 8 MSHRs, and 35,148 cells and 394,093 um2 at 16. It is proved
equal to the RTL, and the early sign-off run on it ends SIGNOFF PARTIAL with
no failure. Placed by the flow it gave::

    u_victim.over_q[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.19   11.09    1.10 (MET)
    u_fill.m_axi_araddr[32]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   12.46   12.60   -0.14 (VIOLATED)

pclk kept 4.25 ns and dclk 2.75 ns. The loop's worst path starts at a line
register of the writeback buffer (u_fill.g_wb[3].line_r[2]), crosses to the
line match of stage C through 1.3 ns of buffered wire, and ends at the quota
flags. The loop therefore still misses 1.5 ns at placement. The fix lies in
the layout: the writeback-buffer lines must sit beside stage C, as the
floorplan plans, and the flow's timing repair must hold a setup margin on
the loop.

Clock tree, timing repair, routing, hold and the fast corner were not run on
any of these placements.
