Run synth-03: victim-loop margin of 4 ns
========================================

The victim loop lost about 2 ns between the synthesis estimate and the trial
placement of synth-02. The margin on the loop was therefore raised, and the
build moved to high effort, which gave fewer cells at the same slack.

Trial placements of the variants below had the SRAMs in the planned rows and
ran global placement and design repair without timing repair. Their victim
slack moved by up to 1.4 ns between builds of equal estimate, since the
placement was not timing-driven, so they bound the margin only roughly.

=============== ======== ============ =============== ==============
Build           Cells    Area (um2)   Victim, placed  clk WNS, placed
=============== ======== ============ =============== ==============
margin 2 ns     35,504   386,164      0.02 ns         -1.62 ns
margin 3.5 ns   34,113   385,256      1.55 ns         -1.44 ns
margin 4 ns     34,953   389,866      2.25 ns         -1.93 ns
=============== ======== ============ =============== ==============

The 3.5 ns and 4 ns builds used high effort and a later RTL (10,590
registers against 10,581), so their cell counts compare only roughly. A 15%
synthesis derate with the 4 ns margin was also tried. It missed the estimate
by 7 ps and added 4,700 um2, so it was dropped.

The layout flow then placed the synth-02 netlist with its own floorplan,
timing-driven placement and scan chains. Timed at the slow corner with
placement parasitics and ideal clocks, its victim loop kept 1.68 ns, close to
the 1.5 ns it needs before the tree and routing take their share::

    u_victim.at_q[9]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.21   10.53    1.68 (MET)

Its worst clk path kept 0.61 ns, pclk 3.76 ns and dclk 2.41 ns, so the trial
placements overstate what wires cost everywhere, not only on the loop.

The 4 ns margin was kept, for about 1% of cell area. The estimate now places
the loop at 4.07 ns, since the required time below already holds the margin::

    Path from u_lookup.c_forward_o$_DFF_P_/Q to u_victim.at_q[14]$_DFF_PP0_/D:
    starts at 0.518, arrives at 9.002, is needed at 9.069, slack 0.067

The synth-03 netlist has not been through the layout flow yet. Timing repair,
clock tree, routing, hold and the fast corner were not run.
