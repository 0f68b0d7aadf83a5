==================================================================
route-r11 to route-r16 : clock slew, kept nets and tree balance
==================================================================

1 Runs
======

RTL 0bae084 (frozen). The sign-off of route-r10 (run signoff-s1) failed
only on the clock slew at the typical corner, and the kept-net check
written at the same time found five of the eleven kept nets missing from
the routed netlist. Each run below went from the floorplan to the GDS and
was judged by the sign-off command with ``--only
slack,electrical,antenna,clocks`` and by ``make kept-nets``.

=========  ===============================  ==================================
Run        Change                           Result
=========  ===============================  ==================================
route-r11  clock slew of 0.15 ns at the     clocks 16 of 16; electrical FAIL:
           slow corner in the flow          11 pins up to 2.72 ns and 185 fF
           constraints; kept nets held      on ``write_data[3]`` and
           do-not-touch                     ``event_clear_pulse``; kept nets
                                            11 of 11
route-r12  those two nets left free         16 pins over in the repair's own
                                            count, on held nets with scan
                                            links (``at_quota``); not judged
route-r13  drivers tagged and their nets    3 kept nets missing; the driver
           renamed after each repair, no    of ``install_quota_evict`` and
           net held                         of ``way_owner[5]`` were removed;
                                            not judged
route-r14  gate and buffer drivers held;    electrical 19 of 19, slack 45 of
           the routed-layout repair may     45; clocks FAIL: port skew 1.70 ns
           resize                           in shift mode (at most 1.5) and
                                            0.55 ns for clk (at most 0.5);
                                            kept nets 11 of 11
route-r15  pclk and dclk trees delayed to   shift-mode port skew passes;
           clk's mean latency               clocks FAIL: clk port skew
                                            0.583 ns
route-r16  wire estimates follow the        clocks 16 of 16, electrical 19 of
           worst-case extraction rules      19, slack 45 of 45, antenna pass;
                                            kept nets 11 of 11
=========  ===============================  ==================================

2 Findings
==========

Clock slew (signoff-s1). Sign-off holds register clock pins to 150 ps at
the typical corner, and nine pins of one gated leaf reached 152.9 ps. The
flow did not know the limit; its constraints now ask for 0.15 ns at the
slow corner, which the tree builder aims at.

Kept nets (route-r10 to route-r14). The floorplan step removed 56 unloaded
cells, among them the gate that drives ``install_quota_evict``, which A0
leaves without a load for change 2. It also removed the buffers that drive
``request_function``, and the repairs renamed ``way_owner[5]`` and
``evict_strobe``. Holding the nets themselves kept every name but stopped
the repair of their long scan links and fan-outs. Holding only the gate or
buffer that drives each bit keeps the names and the cells, and leaves the
nets free for repair. Flops keep their output nets, and the one tie net is
held.

Repair of the routed layout (route-r13). The repair held every placed cell
fixed while it ran, so it could not resize, and nine pins stayed over the
limit after three rounds. Cells are now held only while the new and
resized ones are legalized.

Shift-mode port skew (route-r14). In shift mode one clock drives all three
pins. The pclk tree was 1.87 ns shorter than the clk tree, which spans the
SRAM rows, and a chain that ends in the pclk domain put its end register
1.70 ns from the mean of the chain ends. Two delay cells at the pclk root
(route-r15) brought the pclk tree's mean latency to 4.32 ns against
4.36 ns for clk.

Clock branch balance (route-r15). One port register at the west edge,
``u_lookup.r_lpn[23]``, had its clock 0.58 ns before the mean of the port
registers once routed, although the tree had balanced it within 0.1 ns of
its neighbours. Its branch is a chain of small cells over short wires,
while the others run long wires, whose capacitance the platform's
per-layer figures put at about half of what the extraction finds. From
route-r16 the flow's estimates follow the kit's worst-case extraction
rules, so the tree and every repair see the wires that sign-off sees.

3 Figures
=========

The table below gives the sign-off figures of the runs that it judged:
worst setup slack, worst hold slack, and the largest port skew of any
clock and mode (limits 0.5 ns in func mode and 1.5 ns in shift mode). The
cell counts are from the layout measurement script.

=========  ============  ============  ==============  =====================
Run        Setup (ns)    Hold (ns)     Port skew (ns)  Standard cells
=========  ============  ============  ==============  =====================
route-r11  +0.734        +0.099        1.279           not measured
route-r14  +0.330        +0.007        1.702           50,775
route-r15  +0.624        +0.114        0.583           49,595
route-r16  +0.689        +0.071        0.486           52,156
=========  ============  ============  ==============  =====================
