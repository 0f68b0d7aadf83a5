================================================================
gap-1 : flow and sign-off timing of the B0 layout compared
================================================================

1 Run
=====

The routed B0 layout of commit 9265646, rebuilt on this machine with the
figures of run signoff-s10 (45,000 cells, nine SRAM macros, clk at 13.333
ns), was judged by the sign-off command with the groups timing, power,
placement and goals. Its extraction, constraints and STA results were then compared
with the flow's own view of the same layout, endpoint by endpoint and net by
net. The flow's view is the session of the routed repair: both corners
loaded together, the flow's written SDC and the repair's extraction
(``5_2_route_eco.spef``). Every session ran in the router with three threads,
and the sign-off session was rebuilt there from the kit's libraries, the
functional mode file and one corner at a time. The study's scripts ran in a
scratch folder beside the build and are not part of the repository, so the
tables below are not rebuilt by any make target.

The sign-off's timing and electrical groups passed, with the lines below,
and the run ended FAIL only on the goals, whose bench figures were not
measured in this run.

::

    setup/func/ss_100C_1v60        0.48162 ns (at least 0), u_lookup.c_function[3]$_DFF_P_/Q to u_ent0.u_macro/csb1
    hold/func/ff_n40C_1v95         0.097085 ns (at least 0), s_axil_wdata[29] to u_regs.write_data[29]$_DFF_P_/D
    slew/func/ss_100C_1v60         0 pins over; worst u_ent3.u_macro/addr0[8] 0.6086 ns (at most 0.75)
    capacitance/func/ss_100C_1v60  0 pins over; worst u_tag2.u_macro/dout0[22] 21.42 fF (at most 27.56)

The flow's view of the same layout gave setup +0.472 ns and hold +0.113 ns.
The worst slacks therefore agree, while single endpoints differ by up to
0.39 ns.

The router's copy of the sign-off session reproduces the sign-off closely.
The mean clk arrival is 3.7691 ns against the sign-off's 3.7689 ns. Internal
endpoints agree within -0.4 to +3.9 ps for setup and -1.4 to +8.8 ps for
hold. The 147 macro pins that the sign-off lists for slew agree within 3 ps.
The decomposition below rests on this copy.

2 Causes
========

Each cause was measured by changing one input of the flow's session at a
time, as listed in the table below. The figures are for the endpoints of
section 3 (setup at the slow corner, hold at the fast corner). A negative
figure means that the sign-off reads less slack.

==============================  =====================  =====================  ==============================
Cause                           Setup (ns)             Hold (ns)              Where
==============================  =====================  =====================  ==============================
Extractor (router against       -0.309 to +0.255,      -0.055 to +0.055       long nets on met3 to met5,
OpenRCX, same max rules and     mean +0.076                                   FTL paths into the tag macros
same cut resistances)
Fast-corner rules (max read     none                   -0.122 to +0.066,      register-to-register hold
at both corners, sign-off                              mean -0.018            paths
reads min at fast)
Port budget reference pin       -0.083 on clk inputs,  +0.003 to +0.027 on    every port path
(frozen at global routing)      -0.088 on dclk         inputs
                                inputs, -0.022 on
                                outputs
Timer (router against           -0.0004 to +0.004      -0.0014 to +0.009      internal endpoints
OpenSTA)                        internal, +0.28 on     internal, +0.04 to
                                outputs                +0.125 on outputs
==============================  =====================  =====================  ==============================

Extraction. Both sides use the kit's worst-case rules with the typical cut
resistances, but the router's extractor is not OpenRCX. Over all 43,924 nets
the sign-off reads 1.9 % less capacitance (936.6 pF against 955.0 pF), 11 %
less ground and 13 % more coupling capacitance, and 2.5 % more resistance.
The difference depends on the net. Nets under 5 fF come out 21 % lower in
the median. Nets of 20 fF and more come out 1 % lower in the median and 9 %
higher at the 95th percentile, and where met3 or met4 carries more than half
of a net's wire the median is +3 % and +5 %. Single nets reach +85 %
(``ftl0_rsp_data[10]``, 526 um, 84 % met5, 100 fF in the flow and 186 fF in
the sign-off). The FTL request bits lose 0.17 to 0.31 ns this way. Of that,
0.071 ns comes from the clock, because the OpenRCX wires make clk 2 % slower
(mean arrival 3.696 ns rising to 3.769 ns). No option of the router's
extractor closes the difference (``-cc_model``, ``-context_depth``,
``-coupling_threshold`` and the three older engine versions were tried). The
older engines lower the flow's total by 4 % but leave single nets up to 2.0
times apart. OpenROAD's extractor, run on the routed DEF with the same rules and
cuts, reproduces the sign-off file exactly on every net in 37 s.

Fast corner. The routed repair reads one extraction for both corners, so
hold at the fast corner is timed on max-rules wires. The sign-off reads the
min rules there, with 21 % less capacitance and 27 % less resistance. This
is the largest part of the hold gap.

Port budgets. The budgets count from the register clock pin nearest the
mean arrival. The flow's SDC keeps the pin chosen when the constraints were
last read, on global routes at the tree step (``spare_8_4_23/CLK``). On the
routed wires that pin sits 0.112 ns below the mean (0.079 ns on the sign-off
wires). The sign-off chooses again on its own wires and corner
(``u_mshr.wait_count_q[6][10]/CLK``, at the mean). An input budget therefore
starts at 3.764 ns in the flow and at 3.957 ns in the sign-off (late
arrival), and 0.082 ns of this 0.193 ns comes from the pin choice alone.
Reading the mode constraints again on the routed wires removes the term, and
the flow's session then agrees with the sign-off copy within 2.7 ps on every
setup endpoint of section 3.

Timer. Output ports whose budget has a reference pin come out 0.281 to
0.285 ns (setup) and 0.04 to 0.125 ns (hold) better in the sign-off than in
the router. The difference lies on the safe side for the flow.

Checked and found equal. The derates (cells and nets 0.95 and 1.05, macros
0.90 and 1.10) are set and applied alike on both sides. On the FTL path the
late cell derate alone is worth 0.31 ns. The libraries agree too, since the
flow's SRAM views differ from the kit's only in the 0.04 ns address-pin
limit. The driving cell (buf_4) is taken from each corner's own library in
both sessions, although the flow's SDC names the slow library. The port
loads (15 fF, 40 fF on ``pt_out_*``) are equal. Both timers count coupling
capacitance as grounded at a factor of 1, so coupling changes the figures
only through the extracted values.

Further findings. The routed repair times with ``scan_mode`` released, so
that ``rst_n`` reaches ``s_axil_wready``, ``s_axil_awready`` and
``s_axil_arready`` through the reset bypass. These three endpoints read
-6.27, -5.75 and -5.47 ns in the repair and do not exist in either sign-off
mode, and the repair's log ends on them ("Unable to repair all setup
violations", WNS -6.265). The flow's final report (6_finish) uses the
platform's own extraction rules. It gives +0.80 ns of worst setup and reads
up to 0.747 ns more slack than the sign-off (``u_tag3.u_macro/addr0[5]``),
so it cannot stand for sign-off timing.

3 Endpoints near the worst slack
================================

Setup endpoints were taken where either side is within 1 ns of the
sign-off's worst slack, 407 endpoints in all. The first rows of
the study's setup table are given in the table below (slacks in ns, sign-off
less flow, then its parts).

=========================  ==================  ======  ========  ======  ======  ===========  ======
Endpoint                   Start               Flow    Sign-off  Diff    Wires   Constraints  Timer
=========================  ==================  ======  ========  ======  ======  ===========  ======
u_tag3.u_macro/addr0[6]    ftl3_req_data[39]   0.952   0.562     -0.390  -0.309  -0.083       +0.002
u_tag0.u_macro/addr0[5]    ftl3_req_data[38]   1.476   1.105     -0.371  -0.290  -0.083       +0.002
u_tag3.u_macro/addr0[5]    ftl3_req_data[38]   1.096   0.752     -0.344  -0.263  -0.083       +0.002
u_tag0.u_macro/addr0[6]    ftl3_req_data[39]   1.404   1.070     -0.334  -0.255  -0.083       +0.003
u_tag0.u_macro/addr0[3]    ftl3_req_data[36]   1.309   1.003     -0.306  -0.226  -0.083       +0.003
u_tag0.u_macro/addr0[1]    ftl3_req_data[34]   0.851   0.559     -0.292  -0.210  -0.083       +0.000
u_tag3.u_macro/addr0[3]    ftl3_req_data[36]   1.196   0.905     -0.291  -0.211  -0.083       +0.003
u_tag3.u_macro/addr0[4]    ftl3_req_data[37]   0.941   0.651     -0.289  -0.209  -0.083       +0.002
=========================  ==================  ======  ========  ======  ======  ===========  ======

Over the 407 endpoints the sign-off loses at most 0.390 ns, 0.305 ns at the
99th percentile, and gains 0.064 ns on average. It loses slack on 122
endpoints and gains up to 0.322 ns elsewhere. The largest gains are output
ports (``m_axi_wdata[*]``) and the timer term.

Hold endpoints were taken where either side is within 0.2 ns of the
sign-off's worst hold slack at the fast corner, 2,999 endpoints in all.
The first rows are given in the table below.

===============================  ========================================  =====  ========  ======  ======
Endpoint (D pin)                 Start                                     Flow   Sign-off  Diff    Wires
===============================  ========================================  =====  ========  ======  ======
u_lookup.d_write_data_odd[28]    u_mshr.g_entry[3].g_slot[3].slot_r[28]    0.377  0.275     -0.102  -0.102
u_lookup.d_write_data_even[17]   u_mshr.g_entry[3].g_slot[3].slot_r[17]    0.370  0.271     -0.099  -0.098
u_lookup.d_write_data_odd[17]    u_mshr.g_entry[3].g_slot[3].slot_r[17]    0.346  0.250     -0.097  -0.096
u_lookup.d_write_data_even[28]   u_mshr.g_entry[3].g_slot[3].slot_r[28]    0.358  0.265     -0.093  -0.093
u_mshr.g_entry[5].fill_r[56]     m_axi_rdata[56]                           0.345  0.261     -0.084  -0.096
===============================  ========================================  =====  ========  ======  ======

Over these endpoints the sign-off loses at most 0.102 ns, 0.064 ns at the
99th percentile and 0.016 ns on average, and 2,623 of them lose. The hold
margin of the flow applies earlier, at the repair on global routes. Against
that estimate (the database after global routing) the sign-off
loses at most 0.154 ns (``u_fill.m_axi_awaddr[22]``), 0.076 ns at the 99th
percentile and 0.016 ns on average.

4 Nets near their limits
========================

Every net within 25 % of its slew or capacitance limit on either side is
listed in the study's net table (588 nets, 0.75 ns and the library's load
limits, with the macro address pins held to 0.75 ns). Port nets, port
buffers, antenna buffers (``antbuf*``) and nets with antenna diodes are
marked. The sign-off side was timed in the router on the sign-off's wires.
The first rows are given in the table below (slew in ns, load in fF, ratio
sign-off over flow).

===================  ============================  ======  =========  ======  ======  =========  =====
Net                  Kind                          Slew    Slew       Ratio   Load    Load       Ratio
                                                   flow    sign-off           flow    sign-off
===================  ============================  ======  =========  ======  ======  =========  =====
net571               port buffer                   0.558   0.720      1.291   128.4   166.8      1.299
clk_gated_net_955    clock, antenna diode          0.682   0.681      0.999   452.7   451.9      0.998
clk_gated_net_586    clock                         0.673   0.677      1.006   446.5   449.1      1.006
_05279_              signal                        0.597   0.677      1.133   48.5    55.2       1.137
net510               port buffer, antenna buffer   0.549   0.677      1.233   71.6    88.7       1.239
net85315             antenna buffer                0.594   0.666      1.121   77.7    87.2       1.124
ftl0_rsp_data[10]    port                          0.363   0.621      1.709   115.2   200.9      1.743
===================  ============================  ======  =========  ======  ======  =========  =====

Over the 586 timed nets the sign-off slew is at most 1.709 times the flow's,
1.166 times at the 99th percentile and 1.004 times on average. Over the 451
nets that the flow reads within 25 % of the limit the ratio is at most 1.133.
Only one driver is within 25 % of its load limit
(``u_tag2.u_macro/dout0[22]``, 20.6 fF against 21.4 fF of 27.6 fF, ratio
1.041). Over the 96 drivers at 40 % or more of their limit the ratio is at
most 1.743 (the driver of ``ftl0_rsp_data[10]``) and 1.321 at the 99th
percentile. The gated clock leaves reach 0.68 ns at the slow corner on both
sides, above the flow's own 0.25 ns clock aim, which the repair lifts to
0.75 ns while it runs.

5 Margin rule
=============

Each margin is the largest sign-off loss over the endpoints or nets near
their limit, rounded up. Setup and hold losses are taken over the endpoints
within 1 ns (setup) or 0.2 ns (hold) of the sign-off's worst slack and
rounded up to the next 50 ps. Slew and load margins are 1 - 1/r, rounded up
to the next 5 %, where r is the largest ratio of sign-off to flow over the
nets within 25 % of their limit on either side. The figures that the rule
gives are listed in the table below.

===================  =======  =======================  ==================================
Setting              Now      Flow as it is            Flow reading the sign-off's wires
                                                       and port budgets
===================  =======  =======================  ==================================
ECO_SETUP_MARGIN     1.0 ns   0.40 ns (0.390)          0.05 ns (0.0004)
ECO_SLEW_MARGIN      20 %     45 % (r = 1.709)         5 % (slews within 3 ps)
ECO_CAP_MARGIN       20 %     5 % (r = 1.041)          5 % (loads equal)
Routed hold          none     0.15 ns (0.102)          0.05 ns (0.0014)
HOLD_SLACK_MARGIN    0.15 ns  0.20 ns (0.154)          0.20 ns (estimate unchanged)
===================  =======  =======================  ==================================

With the flow as it is, the slew figure rests on ``ftl0_rsp_data[10]``
alone, and without it the rule gives 25 % (``net571``, r = 1.291). The load
figure rests on a single driver, and the 96 drivers at 40 % or more of their
limit would ask for 45 % under the same rule. Margins of that size buy area
for an extraction difference, so the flow should read the sign-off's wires
instead. The routed repair then needs only the timer's residue. Fixing the
port budgets alone would leave a setup loss of 0.307 ns, and fixing the wires
alone would leave 0.088 ns.

6 Reading what the sign-off reads
=================================

Of the three changes that would let the flow read the sign-off's inputs,
one was taken. The routed repair of B0 now writes the routed layout as DEF,
runs OpenROAD's extractor on it with the worst-case rules and the typical
cuts (``flow/b0/route_rcx.tcl``) and reads the SPEF file back. OpenROAD
stands in for this step because the router's extractor was seen to differ
from the sign-off's by up to 85 % on single nets with the same rules, and
no option of it closed the difference (tools/logs/extract-b0.txt). The
port budgets are not read again after extraction, and the case analysis of
``scan_mode`` is unchanged, so the routed setup margin covers the remaining
0.088 ns and the three false endpoints still end the repair's log.

The next layout of the flow, still with the router's extraction, showed
the need. Its sign-off had one input buffer (``input510``, driving
``ftl2_req_data[66]``'s antenna buffer) at 1.56 ns and 85.2 fF against
limits of 1.5 ns and 81.5 fF, where the flow read 0.97 ns and 52.5 fF, a
ratio of 1.62 that no margin of section 5 would have covered. With the
OpenROAD extraction in the repair, the following layout passed every
electrical item of the sign-off.

The margins then set in ``flow/b0/config.mk`` are given in the table
below, by the rule of section 5 with the losses rounded to the nearest
50 ps. Rounded up, the hold margin of 0.20 ns gave 2,472 hold buffers
against 1,383 at 0.15 ns in one layout, and both layouts built at 0.15 ns
kept +0.072 and +0.097 ns of hold at sign-off, so 0.15 ns stays.

==================  =======  =======
Setting             Before   After
==================  =======  =======
ECO_SETUP_MARGIN    1.0 ns   0.10 ns
ECO_SLEW_MARGIN     20 %     5 %
ECO_CAP_MARGIN      20 %     5 %
HOLD_SLACK_MARGIN   0.15 ns  0.15 ns
==================  =======  =======

7 FTL-to-tag paths
==================

The 21 port-to-macro endpoints within 1 ns of the worst slack are the
address pins of ``u_tag3`` (10), ``u_tag0`` (6) and ``u_tag2`` (4) and
``u_age.u_macro/csb1``. The worst path into each of them starts at
``ftl3_req_data[33]`` to ``[39]``, the LPN bits that address the tag macros,
since ftl3 is the FTL port farthest east of the request multiplexer. The
worst of them are given in the table below, with the router's slack on the
sign-off's wires and with the resistance of met3 and met4 given to every
net of the 64 paths.

=========================  ==================  =====  =======  =====  =======  ======  ======
Endpoint                   Start               Slack  Met3/4   Data   Buffers  Direct  Run
                                               (ns)   (ns)     (ns)            (um)    (um)
=========================  ==================  =====  =======  =====  =======  ======  ======
u_tag3.u_macro/addr0[1]    ftl3_req_data[34]   0.534  0.720    6.581  9        1,660   4,188
u_tag0.u_macro/addr0[1]    ftl3_req_data[34]   0.558  0.688    6.503  10       3,524   4,166
u_tag3.u_macro/addr0[6]    ftl3_req_data[39]   0.561  0.734    6.548  10       1,601   4,060
u_tag3.u_macro/addr0[4]    ftl3_req_data[37]   0.649  0.902    6.463  10       1,625   4,665
u_age.u_macro/csb1         ftl3_req_data[34]   0.697  0.778    6.483  7        1,608   2,923
=========================  ==================  =====  =======  =====  =======  ======  ======

Path. ``ftl3_req_data[37]`` enters at (2164, 1830) um, and its input buffer
drives 557 um west to the port multiplexer in the north band (a22o_4 at
x = 1620, a221o_1 at x = 1384). The path then crosses the entry row through
its middle opening to an a21o_1 in the centre band (y = 836). The last
address gate (a21o_2) sits in the south band at y = 252, below the tag row,
and the path returns up into the tag row's openings (y = 447) and runs east
to the pin at (2403, 444). The stages run 4.66 mm against 1.62 mm from port
to pin, and the nets hold 5.99 mm of wire with their branches. Of that wire
37 % lies on met1 and met2 and none on met5. The 6.46 ns of data delay split
as follows. The input buffer takes 0.41 ns, the four logic cells 1.85 ns,
the nine slew buffers 3.68 ns and the wires 0.52 ns. Three of the buffers
sit within 15 um of their driver, where they stand in for a stronger
driver (1.16 ns).

Options. The effect of each change was measured or estimated as listed
below.

* Layer assignment. Given met3 and met4 resistance (0.157 ohm/um), the 179
  nets of the 64 paths gain 0.05 to 0.25 ns (mean 0.16 ns) with the same
  buffers and capacitance. Half met4 and half met5 (0.087 ohm/um) adds only
  0.005 to 0.020 ns more.
  The router applies this with ``set_net_routing -layers met3-met4`` on
  these nets before global routing, and buffers that later repairs insert
  take it over. This was measured.
* Placement. The last address gate and one buffer sit below the tag row,
  which costs about 0.7 mm of wire down and back up. At this path's 0.90 ns
  per mm of buffered wire, a placement region for these cells along the tag
  row's openings would gain about 0.6 ns. This is an estimate only.
* Buffers. The three buffers next to their drivers could give way to larger
  gates (a221o_4, a21o_4). This was not measured.
* Floorplan. The pins and macro rows are A0's, and the multiplexer that
  serves all four FTL ports sits at the middle opening by necessity. A
  floorplan change within the B0 scope does not shorten the path.

Layer assignment and the placement region were recommended. Neither was
applied in this round: with the sign-off's extraction in the routed repair,
the repair sees these paths as the sign-off does, and the path that missed
in run signoff-s9 is judged on the same wires. The layer assignment and the
region stay open.

8 Not checked
=============

* The study compares one layout. The margins were then checked only by
  the sign-off of the layouts that followed (runs/signoff-s11.rst).
* The sign-off side of the net table was timed in the router on the
  sign-off's wires. The sign-off's own report lists only the pins over their
  library limit, and those agree within 3 ps.
* The placement gain and the larger gates of section 7 are estimates.
  The layer trial changed resistance only.
* SLEW_MARGIN and CAP_MARGIN before global routing (10 %) compare
  estimates with extraction and were not studied. Neither were the shift
  mode and the typical corner, including its 150 ps clock-pin limit.
* Why the router's extractor reads long upper-layer nets low was not traced
  beyond the coupling figures.
