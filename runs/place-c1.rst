==============================================================
place-c1 : MSHR size, placer buffering and the first netlist
==============================================================

1 Cause
=======

The first placements of the full netlist at 16 MSHRs held 53,224 placed
cells, against about 39,000 planned. The timing-driven placer kept the
buffers of its own repair passes, 20% of the cell area (GPL-1013), on
wires that the repair after the clock tree handles in any case. With those
buffers dropped (GPL_KEEP_OVERFLOW 0) the same netlist placed at 45,969
cells, of which 7,724 are buffers from design repair for slew and load on
the wide die.

The size of the miss tracking is the one parameter that the sheet lets
move the cell count, from 8 to 24 entries. Synthesis gives about 730
cells per entry.

2 Fix
=====

``MSHR_ENTRIES`` is set to 8, the size whose placed count lies nearest
39,000, and the placer leaves the netlist alone. The worst clk path of
place-m8 ran from the ``m_axi_bid`` input through the writeback-set select
into the MSHR retry flags, so the B channel is now registered before use.
Install responses now leave on one shared bus, which took about 95 nets
off the entry row.

3 Results
=========

The table below compares the runs at the slow corner, with placement
parasitics and ideal clocks, before any timing repair.

=========  =======  ============  ===========  ============  ============  ==========
Run        MSHRs    Placed cells  clk WNS ns   pclk WNS ns   dclk WNS ns   Entry row
=========  =======  ============  ===========  ============  ============  ==========
place-b3   16       53,224        +0.610       +3.757        +2.411        413 nets
place-k0   16       45,969        -0.342       +4.327        +2.796        not counted
place-m8   8        39,395        -0.719       +5.546        +2.248        not counted
place-c1   8        38,684        -0.581       +5.018        +2.295        318 nets
=========  =======  ============  ===========  ============  ============  ==========

The one failing endpoint of place-c1 is the read enable ``csb1`` of
``u_ent3``, reached from the stage C compare through a slow or4 and
1.5 ns of buffered wire to the north row. The lines below are from the
flow's detailed-placement report.

::

    u_lookup.c_forward_o$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
    _26349_/X (sky130_fd_sc_hd__or4_2)            1.87   10.54
    u_ent3.u_macro/csb1 (sky130_sram_2kbyte_1rw1r_32x512_8)  13.41
                                 -0.58   slack (VIOLATED)

Hold at the fast corner is met on every clock (+0.050 ns at least). The
eight chains hold 1,055 or 1,056 flops each, and 102 spare tiles take
3.08% of the cell area.

4 Open
======

* The victim loop has 1.17 ns of setup slack at placement, against the
  1.5 ns that the A1 change needs. Its worst path runs from the stage C
  line through the writeback-buffer and MSHR match into the pending mask.
* 318 signal nets cross the entry row, against 300 (DR-10).
* No clock tree, timing repair or routing has been run on this netlist.
