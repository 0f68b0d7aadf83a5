==================================================================
crossings-1 : nets across the entry row of run signoff-s4
==================================================================

1 Run
=====

The layout is run signoff-s4 rebuilt from commit 0121d04: its routed DEF
and the global routing database of the same flow. The entry row spans
y 1,178.16 to 1,594.70 um, and a net crosses it when it has pins on both
sides of the middle line at y 1,386.43 um, the rule of the layout
measurements, which also count 405. The openings were found from the macro
outlines at 19.78, 124.66 and 19.78 um, with the middle one at
x 1,396.10 to 1,520.76 um.

::

    make crossings CROSSINGS_DEF=LAYOUT/mapcache_final.def
    make crossings-bad

LAYOUT is the layout folder of the rebuilt run, and the global routing
database is read from ``LAYOUT/results/sky130hd/mapcache/base/5_1_grt.odb``.
Each crossing net is traced from its driver back, and from its loads on
the far side forward, through buffers and inverters and through logic
cones of up to four levels, to registers, ports and macro pins. The net
takes the group of the first rule that its registers match, in the order
write data, writeback data, entry port 1, responses, requests. Nets whose
far loads are only clock, scan and reset pins, or that come from the
clocks, clock gates, reset or scan ports, form the clock, reset and scan
group. The direction is that of the driver. The bad case, a small DEF
that holds the tag row but no entry macros, fails as it should::

    row_crossings: entry row not found, entry macros missing: u_ent0 u_ent1 u_ent2 u_ent3

2 Groups
========

The counts by group are given in the table below. "Middle" is the number
of nets whose routed wire crosses the middle line in the middle opening.
The others cross in the outer openings (75), in the strip between the die
edge and the core (1) or on a macro's side pin at its edge (3). Three nets
have no wire across the line, because a repair buffer sits on it.

==============================  =====  ===============  ===============  ======
Group                           Nets   North to centre  Centre to north  Middle
==============================  =====  ===============  ===============  ======
FTL request lanes               92     40               52               79
FTL response lanes              50     6                44               14
Entry write data (port 0)       100    36               64               74
Writeback data                  77     64               13               76
Entry port 1 read and capture   15     0                15               15
Clock, reset and scan           51     20               31               45
Others                          20     14               6                20
Total                           405    180              225              323
==============================  =====  ===============  ===============  ======

The largest contributors are given in the table below, by the register or
port at each end, with port and bank numbers folded.

===========  ====  =============================================  ========================
Group        Nets  Source to sink                                 Direction
===========  ====  =============================================  ========================
request      23    ``ftl*_req_data`` to ``u_lookup.r_lpn``        north to centre
request      23    ``u_port*.g_replay[].entry_r`` to ``r_lpn``    centre to north
request      10    replay pointers to ``r_lpn``, ``r_ppa``        centre to north
request      7     ``ftl*_req_data`` to ``r_function``            north to centre
response     38    ``u_lookup.lane_response`` to                  centre to north
                   ``u_port*.g_response[].entry_r``
response     5     ``ftl*_rsp_ready`` to ``u_port*.in_flight``    north to centre
response     4     ``u_lookup.lane_port`` to ``u_port*.count_q``  centre to north
write        32    ``u_lookup.c_ppa`` to ``d_write_data_even``    north to centre
write        62    ``o_write_data_even``, ``_odd`` to             centre to north
                   ``p_write_data_even``, ``_odd``
write        4     ``o_write_data`` to ``din0``                   north to centre
writeback    35    ``u_fill.m_axi_wdata`` to the ``m_axi_wdata``  north to centre
                   pins
writeback    26    ``u_fill.g_wb[].data_r`` to ``m_axi_wdata``    north to centre
writeback    11    W select and load enables (``picked_index``,   centre to north
                   ``picked``, ``o_wb``)
read         13    stage C and O terms of ``csb1``                centre to north
read         2     ``u_lookup.c_lpn`` to ``addr1``                centre to north
test         20    gated clocks of the replay entries and the     both
                   writeback data
test         21    scan links (SCD)                               both
test         5     ``scan_en`` branches                           centre to north
other        11    ``u_lookup.r_lpn`` to ``c_lpn``                north to centre
other        4     stage D bypass matches to ``o_bypass_*``       centre to north
other        3     ``u_lookup.c_tag`` to the MSHR slots           north to centre
===========  ====  =============================================  ========================

No entry read data crosses, since the 128 capture flops ``o_entry_raw``
all sit north of the row. The four fill-response lanes (152 bits) all sit
in the centre, and only their shared bus crosses.

3 Middle Opening per Layer
==========================

The use of the middle opening per routing layer is given in the table
below. Segments are the routed wires of the DEF that cross the middle line
inside the opening, "whole row" counts them along the full row, and
tracks are the opening's width over the pitch (um) of the technology LEF.
Guides are the nets whose global routing guides on
that layer reach past the gcell row of the middle line on both sides, and
the capacity and usage are the global router's own figures for the 18
gcells of 6.9 um in that row (y 1,380.0 to 1,386.9 um), both read from the
global routing database by the router.

=====  ==========  ======  ======  ========  =========  ======  ========  =====
Layer  Direction   Pitch   Tracks  Segments  Whole row  Guides  Capacity  Usage
=====  ==========  ======  ======  ========  =========  ======  ========  =====
met1   horizontal  0.34    366     0         0          0       360       237
met2   vertical    0.46    271     207       254        170     270       263
met3   horizontal  0.68    183     3         3          0       198       84
met4   vertical    0.92    135     117       151        127     202       190
met5   horizontal  3.40    36      0         0          0       36        18
=====  ==========  ======  ======  ========  =========  ======  ========  =====

The middle opening carries 323 nets on 76% of its met2 tracks and 87% of
its met4 tracks. No wire crosses the row on met5, over the macros or
elsewhere, and li1 carries nothing. In the global router's view the
opening was nearly full, 97% on met2 and 94% on met4. Its met4 capacity of
202 exceeds the 135 tracks of the pitch because the router counted met4 at
its least legal pitch rather than on the tracks, as its log of that stage
reports. For the horizontal layers the gcell figures count wires along the
row, not across it.

4 Cause
=======

About 260 of the 405 nets are set by the RTL and the macro pin faces,
wherever the cells are placed. The buses are given in the table below,
with the bit counts of the RTL and the nets that carry them in this
layout.

=======================================  =========  ======  ====================================
Bus                                      RTL bits   Nets    Why it crosses
=======================================  =========  ======  ====================================
granted request word, valids, grants     80         90      FTL pins north, stage C and MSHRs
                                                            in the centre
fill response bus and port valids        42         42      formed by the install in stage C
PPA write history for the bypass         64         62      port 0 data on the bottom face,
                                                            bypass beside the port 1 captures
victim data to the AXI4 W channel        64         64      bypass north, W pins on the south
                                                            edge
entry port 1 ``addr1[1:0]``, ``csb1``    6          6       formed in stage C, pins above the
                                                            middle line
clock, reset and scan enable trunks      about 5    5
Total                                    about 261  269
=======================================  =========  ======  ====================================

The request word follows from the Map Cache Specification, section 4.1
(Stages), and section 12.5 (Pins). It crosses once after the port
multiplexer, although here its LPN and PPA bits crossed partly at stage R
and partly at stages C and D, 8 nets more than the word. The single
response bus is the one of section 7.2 (Install), and the four lanes
behind it stay in the centre. The PPA bypass of section 4.2 (Forwarding
and hazards) must sit beside the port 1 captures on the top face, while
the port 0 data pins are on the bottom face (section 12.3, Macros and
channels), so the write history crosses once. The victim word leaves the
same bypass and reaches the AXI4 write pins on the south edge whether the
writeback buffer sits north or south (section 7.3, Writeback). The csb1
count above is taken as its four enables, although the decode was placed
north and 13 of its inputs cross instead.

The other 134 nets follow from where logic was placed, and are listed in
the table below. Two write nets are in neither table.

================================================  =====  ==================================
Placement                                         Nets   Groups
================================================  =====  ==================================
replay queues split across the row (414 of 864    64     request 48, clock 16
entry bits north), stage R's PPA, tag and 10 LPN
bits north
scan chains stitched across the row               26     scan links 21, ``scan_en`` 5
writeback data north (244 of 256 bits), its W     17     writeback 13, clock 4
select and load enables in the centre
``csb1`` decode north of the row                  9      entry port 1
in-flight counters, stage O flags, bypass         18     response 8, others 6, write 4
matches and two write bits on the far side
Total                                             134
================================================  =====  ==================================

The replay queues are the largest lever. The band plan of section 12.2
(Bands) places the FTL ports in the north but says nothing of their replay
queues. Kept together with stage C, which parks requests into them, the
parked request and the replayed one stay in the centre, and only the
granted request word crosses. Kept entirely in the north, the parked
request bus crosses back as well, about 72 more nets than the fixed count.
The scan links follow the stitching by location of section 10.1 (Scan),
which crosses the row wherever a chain's order jumps between the bands.
The placed stage O write registers sit in the centre beside port 0,
unlike the band table, which puts stage O in the north. Had they followed
it, the write data would cross the row twice, from stage D into stage O
and from stage O to port 0. With about 260 nets fixed, the limit of 300
leaves about 40 for placement, so the replay queues, the writeback
buffer's controls and the scan order must all be held to one side before
the count can meet it.

5 Not Checked
=============

* The fixed count is an estimate from the RTL bit widths and the pin
  faces, not a placement that reaches it. Moving stage R into the centre
  lengthens the request path from the FTL pins to the tag address, which
  has about 4.5 ns in the budget (section 13.3 (Ports)), and was not timed.
* Logic cones are cut at four levels or 256 cells (4,927 branches cut), so
  a net is classed by the registers found within that reach. Two replay
  pointer nets reached no register on the far side and were classed by
  their source.
* The tag row was not classified.
