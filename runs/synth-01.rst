Run synth-01: first synthesis of the full RTL
=============================================

The whole RTL was synthesized flat at the slow corner (ss, 1.60 V, 100 C) with
the functional constraints, MSHR_ENTRIES at 16, medium effort and no margin of
its own. It gave 35,166 cells, 10,581 of them registers, and 384,197 um2 of
cell area beside the 2,091,725 um2 of the nine SRAM macros.

Synthesis met every clock by its estimate of the layout, but with nothing to
spare on the victim loop, which must keep 1.5 ns of setup slack for the A1
change::

    Path from u_lookup.c_lpn[4]$_DFF_P_/Q to u_victim.count[7][8]$_DFFE_PP0P_/D:
    starts at 0.550, arrives at 13.044, is needed at 13.066, slack 0.022

Synthesis trades all spare time for area, so slack that the loop needs must be
asked for. The next run (synth-02) derated cells by 10% during synthesis, 5%
beyond the layout, and gave every path into the occupancy counters and
quota flags, and every path through the kept victim nets, a 2 ns margin.

A trial placement of synth-02 (global placement and design repair with the
SRAMs in the planned rows, no timing repair, ideal clocks) showed that the
layout took the margin back: long wires added repeaters on the loop.

The table below compares the runs.

=========== ======== ============== ====================== ===================
Run         Cells    Area (um2)     Victim loop, estimate  Victim loop, placed
=========== ======== ============== ====================== ===================
synth-01    35,166   384,197        0.02 ns                not run
synth-02    35,504   386,164        2.05 ns                0.02 ns
=========== ======== ============== ====================== ===================

The trial placement is not the flow's: it was neither timing-driven nor
repaired for setup, and its figures serve only to size the margin. Hold,
routing and the other corners were not checked.
