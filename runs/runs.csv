run,date,commit,stage,clk_wns_ns,clk_tns_ns,pclk_wns_ns,dclk_wns_ns,hold_wns_ns,overflow,drc,cells,area_um2,notes
synth-01,2026-12-19,uncommitted,synthesis,0.02,,,,,,,35166,384197,first full RTL; flat; medium effort; slack by the synthesis estimate of the layout; victim loop at 0.02 ns; area without the macros
synth-02,2026-12-19,uncommitted,synthesis,0.05,,,,,,,35504,386164,10% synthesis derate and 2 ns victim-loop margin; victim loop at 2.05 ns by the estimate
place-02,2026-12-19,uncommitted,trial placement,-1.62,-49.19,,,,,,35504,,synth-02 after a trial global placement and design repair (no timing repair); victim loop at 0.02 ns
synth-hier,2026-12-19,uncommitted,synthesis,0.01,,,,,,,37491,400062,units kept as modules; 2.0k cells and 3.6% area more than flat; at_quota names lost at the borders; rejected
synth-03,2026-12-19,uncommitted,synthesis,0.07,,,,,,,34953,389866,4 ns victim-loop margin and high effort; victim loop at 4.07 ns by the estimate
place-03,2026-12-19,uncommitted,trial placement,-1.93,-56.04,3.02,3.16,,,,34953,,synth-03 after a trial global placement and design repair (no timing repair); victim loop at 2.25 ns; worst path lookup forwarding to issue slot
flow-place-02,2026-12-19,uncommitted,placement,0.61,0.00,3.76,2.41,,,,,,synth-02 netlist placed by the layout flow with scan; timed at ss with placement parasitics and ideal clocks under the current constraints; victim loop at 1.68 ns
place-a1,2026-12-19,d42b226,place,0.028,0.00,4.209,-10.884,0.017,,,53765,572199,first netlist; dclk figure is scan_in[0] to a dclk scan input; 511 nets across the entry row
place-a2,2026-12-19,d42b226,place,,,,,,,,113421,1053051,band regions act as fences; cells spread over the core and repair tripled buffering; 2838 nets across the entry row; reverted
place-a5,2026-12-19,d42b226,place,,,,,,,,,579346,port fence 100 um deep (runs a3 to a5); 586 to 666 nets across the entry row; reverted
place-a6,2026-12-19,d42b226,place,0.100,0.00,4.340,-10.884,0.017,,,53778,571494,no fence; 509 nets across the entry row
place-a7,2026-12-19,d42b226,place,-0.133,-0.13,4.192,-11.144,0.058,,,54448,576209,pass-through stages fenced at the corridor ends; clk figure is a lockup latch to a scan input; 505 nets across the entry row
place-b1,2026-12-19,8e02af4,place,-0.044,-0.04,4.263,2.660,0.058,,,53798,573699,second netlist; scan inputs apart (clk -0.144 dclk -11.461); 796 nets across the entry row
place-b2,2026-12-19,8e02af4,place,-2.114,-41.36,3.543,2.056,0.054,,,55292,592050,port fence with its glue logic; 1686 nets across the entry row; reverted
place-b3,2026-12-19,8e02af4,place,0.610,0.00,3.757,2.411,0.065,,,53224,573152,pins in order and pitch on each edge; grid at 54.4/40.8 um; spares at 3%; 413 nets across the entry row; early run PARTIAL with 5 of 5 passed
flow-place-03,2026-12-20,uncommitted,placement,0.36,0.00,4.11,2.66,,,,34961,389444,synth-03 settings at MSHR_ENTRIES 16 placed by the layout flow; victim loop at 1.32 ns; timed as flow-place-02
flow-place-fig20,2026-12-20,uncommitted,placement,0.71,0.00,3.21,2.70,,,,34176,386556,OpenROAD wire figures and 2 ns margin at MSHR_ENTRIES 16; victim loop at 1.52 ns
flow-place-fig40,2026-12-20,uncommitted,placement,0.81,0.00,3.93,2.52,,,,36552,411188,OpenROAD wire figures and 4 ns margin at MSHR_ENTRIES 16; victim loop at 2.13 ns
flow-place-m8fig30,2026-12-20,uncommitted,placement,0.90,0.00,4.92,2.61,,,,29435,319123,OpenROAD wire figures and 3 ns margin at MSHR_ENTRIES 8; victim loop at 1.74 ns
flow-place-m8fig40,2026-12-20,uncommitted,placement,-0.54,-0.79,4.33,2.15,,,,30831,341497,OpenROAD wire figures and 4 ns margin at MSHR_ENTRIES 8; victim loop at 0.68 ns; clk missed at u_ent3.u_macro/csb1
synth-04,2026-12-20,uncommitted,synthesis,0.04,,,,,,,29582,319742,adopted: OpenROAD wire figures and 3 ns victim-loop margin at MSHR_ENTRIES 8; 35148 cells and 394093 um2 at MSHR_ENTRIES 16
flow-place-04,2026-12-20,uncommitted,placement,-0.14,-0.23,4.25,2.75,,,,29582,319742,synth-04 netlist placed by the layout flow (before the tree and timing repair); victim loop at 1.10 ns through the writeback-buffer line match; clk missed at u_fill.m_axi_araddr
place-k0,2026-12-20,464565a,placement,-0.342,-1.72,4.327,2.796,0.055,,,45969,538296,MSHR_ENTRIES 16 with the placer's repair buffers dropped (GPL_KEEP_OVERFLOW 0); 7724 buffers from design repair; no timing repair
place-m8,2026-12-20,464565a,placement,-0.719,-7.76,5.546,2.248,0.059,,,39395,439246,as place-k0 at MSHR_ENTRIES 8; worst path m_axi_bid into the retry flags
place-c1,2026-12-20,ddb6eea,placement,-0.581,-0.58,5.018,2.295,0.050,,,38684,443542,MSHR_ENTRIES 8; B channel registered; fill responses on one bus; one failing endpoint (stage C to u_ent3 csb1); victim loop 1.17 ns; 318 nets across the entry row
route-r0,2026-12-20,52d3213,global route (failed),,,,,,9365,,,,place-c1 netlist with the stock clock tree; GRT-0232 congestion; 574 nets must cross the entry row over u_ent1 and u_ent2 where 402 tracks are free; 7% of the die over capacity
route-r1,2026-12-20,056b8b7,global route (failed),,,,,,6872,,,,as route-r0 with PLACE_DENSITY 0.35; 486 nets must cross the entry row over u_ent1 and u_ent2; 4% of the die over capacity
place-c2,2026-12-20,c0b1518,placement,0.481,0.00,4.255,2.633,0.048,,,37919,438523,spare tile of the specification (23 cells with mux4 and sdfrtp); 70 tiles 2.90%; victim loop 2.04 ns; 350 nets across the entry row
route-r2,2026-12-20,0bae084,global route (failed),,,,,,8706,,,,RTL after the second review; entry row with one 124.7 um opening passes; tag row overflows beside u_age (215% near 1794 345 um); clk tree skew 177 ps with -max_skew 0.25
route-r3,2026-12-20,4cc63d5,routed and signed off (FAIL),0.64,0.00,,,,7435,0,45330,510796,tag row 20/229/229/20 um and density 0.50; first routed layout; sign-off: LVS pass; 7 antenna nets at SRAM side pins; 447 scan-enable pins over slew; shift-mode recovery -1.08 ns
route-r4,2026-12-20,644ce51,routed,,,,,,3658,0,,,tag row edge gaps 24 um and openings 34/*/*/34; met5 taken away over the macros at global routing; antenna violations 11 -> 0
route-r5,2026-12-20,644ce51,routed and signed off (FAIL),0.74,0.00,,,,5466,0,,,flow constraints leave scan_en free and give rst_n the tester budget in shift mode; sign-off: antenna pass; shift-mode hold -57 ps on a scan link and -96 ps at scan_out; 17 antenna-repair pins over slew
route-r6,2026-12-20,uncommitted,routed and checked (slack electrical antenna),0.74,0.00,,,,,0,,,flow repairs shift-mode hold on the scan links and scan_out and repairs slew after antenna repair; slack 48 of 48 items pass in both modes; one pin 4% over the slew limit at ss; 8564 scan-enable pins unconstrained in the flow's own check
route-r7,2026-12-20,uncommitted,routed and checked (slack electrical antenna),,,,,0.104,,0,,,design repair after antenna repair held to the 20% margins; sign-off worst setup +0.608 ns; 6 pins over the slew limit at ss (worst _43033_/S 0.880 ns)
route-r8,2026-12-20,uncommitted,routed and checked (slack electrical antenna),,,,,0.103,,0,,,repair after detailed routing on placement estimates (15 buffers); the same 6 pins over the slew limit
route-r9,2026-12-20,uncommitted,routed and checked (slack electrical antenna),,,,,0.107,,0,,,repair after detailed routing on the worst-case extraction read back; 1 pin over (scan_mode net at _43033_/S 0.879 ns); sign-off worst setup +0.627 ns
route-r10,2026-12-20,b1122c4,routed and checked (slack electrical antenna routing),,,,,0.107,,0,48735,526679,scan_mode free during the routed-layout repair; 99 cells added in two rounds; electrical 19 of 19; sign-off worst setup +0.613 ns; utilization 49.98%
signoff-s1,2026-12-20,b1122c4,full sign-off from a clean checkout (FAIL),0.613,,,,0.107,,0,48735,526679,27 checks passed; clocks failed: 9 of 8442 register clock pins over 150 ps at tt (152.88 ps); DRC LVS IR power pass; own checks pass
route-r11,2026-12-20,uncommitted,routed and checked (slack electrical antenna clocks),0.734,,,,0.099,,0,,,clock slew 0.15 ns at ss in the flow; kept nets held do-not-touch; clocks pass; electrical fails on write_data[3] and event_clear_pulse (2.72 ns)
route-r12,2026-12-20,uncommitted,routed (flow checks only),,,,,,,0,,,write_data[3] and event_clear_pulse left free; 16 pins over in the routed-layout repair's count on held nets with scan links
route-r13,2026-12-20,uncommitted,routed (flow checks only),,,,,,,0,,,drivers tagged and renamed instead of held; 3 kept nets missing; repair could not resize held cells (9 pins left)
route-r14,2026-12-20,uncommitted,routed and checked (slack electrical antenna clocks),0.330,,,,0.007,,0,50775,551290,gate and buffer drivers of kept nets held; routed-layout repair resizes; clocks fail: port skew 1.70 ns shift and 0.55 ns clk
route-r15,2026-12-20,uncommitted,routed and checked (slack electrical antenna clocks),0.624,,,,0.114,,0,49595,539982,pclk tree delayed by 2 cells to clk's mean latency; clocks fail: clk port skew 0.583 ns at u_lookup.r_lpn[23]
route-r16,2026-12-20,6f069a4,routed and checked (slack electrical antenna clocks),0.689,,,,0.071,,0,52156,554313,wire estimates follow the worst-case extraction rules; clocks 16 of 16; electrical 19 of 19; slack 45 of 45; kept nets 11 of 11
signoff-s2,2026-12-20,6f069a4,full sign-off from a clean checkout (FAIL),0.689,,,,0.071,,1,52156,554313,26 checks passed; drc failed on one met4 hole of 0.095 um2 (m4.7); goals failed on the die (2917.1 x 1830.7 um against the frozen 2916.8 x 1830.5); clocks pass; kept nets 11 of 11
route-r17,2026-12-20,73d2b11,routed (flow checks only),,,,,,,0,,,frozen die and core given to the flow; delay cells at the tree roots; die 2916.82 x 1830.51 um
signoff-s3,2026-12-20,9bd095c,full sign-off from a clean checkout (FAIL),0.952,,,,0.118,,0,50501,550415,27 checks passed; electrical failed: 2 pins at 0.797 ns on one output buffer's net; DRC LVS goals clocks pass; one met4 hole filled; victim loop 1.434 ns (check run afterwards)
signoff-s4,2026-12-20,b4d500f,full sign-off from a clean checkout (SIGNOFF PASS),0.953,,,,0.118,,0,50522,550616,28 of 28 checks passed; routed-layout repair ran its first round (21 cells added 18 resized); one met4 hole filled; own checks pass but the victim loop (1.073 ns into at_q[7] and 1.437 ns into the counters against 1.5 ns)
route-r18,2026-12-20,af57ef6,global route (failed),,,,,,,,,,counters timed with 1.5 ns more setup uncertainty in the flow; global routing stopped on congestion (GRT-0232); change taken back
route-r19,2026-12-20,uncommitted,routed (slack by the sign-off command),0.906,,,,0.106,,,54569,581006,victim loop registers held under stage C during global placement and five spare tiles beside them; loop 1.186 ns; entry row 381
route-r20,2026-12-20,uncommitted,routed (slack by the sign-off command),0.631,,,,0.078,,,55005,580883,route-r19 with a 1 ns delay cell on the loop registers' clocks; loop 1.317 ns; entry row 381; A1 trial -9.224 ns (grid tiles) and -4.759 ns (tiles beside the registers)
route-r21,2026-12-20,uncommitted,routed (flow checks only),,,,,,,,51429,567636,route-r20 with the replay queues held under the entry row; entry row 450; 24 pins over the slew limit after the routed repair; taken back
route-r22,2026-12-20,uncommitted,routed (slack by the sign-off command; FAIL),-3.384,,,,0.095,,,,,route-r20 with a 0.45 ns delay cell and 1.5 ns more setup uncertainty on the loop in the flow; FTL request path missed; electrical failed; taken back
route-r23,2026-12-20,uncommitted,routed (slack by the sign-off command; electrical FAIL),0.378,,,,0.066,,,53414,572625,tiles for change 1 at its nets and for change 2 at the strobe; loop 1.214 ns; one output port net over the slew limit; A1 trial -3.652 ns
route-r24,2026-12-20,uncommitted,routed (not judged),,,,,,,,51523,551082,signoff-s4's flow with the tiles of route-r23; entry row 395
route-r25,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),0.966,,,,0.095,,,52640,562078,route-r23 with change 2's tile at the event register and its far taps at 4x and 8x; loop 1.243 ns; entry row 432; tiles ended 560 um from their logic
route-r26,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),0.448,,,,0.112,,,49493,548564,route-r25 without the region and delay cell; loop 1.098 ns; entry row 382
route-r27,2026-12-20,uncommitted,routed (flow checks only),,,,,,,,,,route-r25 with the tiles placed after the last global placement; 30 pins over the slew limit after the routed repair; taken back
route-r28,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),0.441,,,,0.118,,,50916,549937,route-r26 with the tiles placed after the last global placement; loop 0.643 ns; entry row 394; A1 trial -3.297 ns
route-r29,2026-12-20,uncommitted,routed (slack by the sign-off command; FAIL),-0.090,,,,0.106,,,,,stronger cells in the tiles beside the logic and one for change 2's set term; one FTL request path missed by 90 ps; A1 trial -0.433 ns with 66 pins over the slew limit
route-r30,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),1.187,,,,0.126,,,50067,547641,every tapped net's driver held at up to 4x; change 2's flop at the read path; setup repair in the routed repair; victim loop 1.890 ns (passes); entry row 374; A1 trial -1.664 ns with 122 pins over the slew limit
route-r31,2026-12-20,f412c1f,routed (slack and electrical by the sign-off command),0.870,,,,0.126,,,48799,537085,change 1's tiles at the eligibility drivers; victim loop 1.445 ns; entry row 376; layout of run signoff-s5; A1 trials -2.783 ns (commit 81e07f0) and -1.541 ns (commit bcef118)
signoff-s5,2026-12-20,81e07f0,full sign-off of both revisions from a clean checkout (A0 SIGNOFF PASS; A1 SIGNOFF FAIL),0.870,,,,0.126,,0,48799,537085,A0 28 of 28 checks; A1 27 passed with slack (-2.784 ns on 233 endpoints) and electrical failed; XOR empty; ECO 25 and 5 cells plus one tie-off; victim loop 1.445 ns; entry row 376; layout of route-r31
route-r32,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),0.635,,,,0.126,,,,,change 1's tiles at the victim priority and change 2's at each driver; victim loop 1.195 ns; A1 trials -1.815 ns (ways masked at the kept net where their chain branches) and -0.173 ns (or4 masks)
route-r33,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),1.018,,,,0.126,,,,,a buf_8 in each tile beside the victim logic; victim loop 1.352 ns; A1 trials +0.371 ns with 9 pins over the slew limit and +0.329 ns with the electrical limits met (commit 5ac4e75)
route-r34,2026-12-20,uncommitted,routed (slack and electrical by the sign-off command),1.017,,,,0.126,,,,,the victim loop's reserve (1.6 ns) held for one setup repair of the routed layout; victim loop 1.496 ns
route-r35,2026-12-20,556614a,routed (slack and electrical by the sign-off command),1.018,,,,0.126,,,,,reserve 1.8 ns and two repairs; victim loop 1.601 ns (passes); A1 trial +0.467 ns with the electrical limits met; the layouts of run signoff-s6
signoff-s6,2026-12-20,556614a,full sign-off of both revisions from a clean checkout (A0 SIGNOFF PASS; A1 SIGNOFF PASS),1.018,,,,0.126,,0,47939,549930,A0 28 of 28 checks; A1 29 of 29 with setup +0.467 ns; XOR empty; ECO 25 and 6 cells plus one tie-off; victim loop 1.601 ns (A1 0.478 ns); entry row 375; make signoff exit 2 on the A1 loop check judged against A0's 1.5 ns reserve; layout of route-r35
signoff-s7,2026-12-20,bce6c1b,full sign-off of both revisions from a clean checkout of tag v1.0 (A0 SIGNOFF PASS; A1 SIGNOFF PASS; make signoff exit 0),1.018,,,,0.126,,0,47939,549930,layouts and recorded figures equal to signoff-s6; A1 victim loop 0.478 ns against 0 ns; every own check passed
cts-t1,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,sink clusters of 20 and 100 um; clk latency 4.094-4.374 ns; 3167 tree cells; 942 hold buffers (runs/clock-1.rst)
cts-t2,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,cts-t1 with 500 um between buffers; clk latency 4.980-5.302 ns; 1064 hold buffers
cts-t3,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,skew limit 0; the baseline tree (3.700-3.872 ns); 811 hold buffers
cts-t4,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,skew limit 0 with clusters of 24 and 150 um; 4.062-4.311 ns; 1021 hold buffers
cts-t5,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,inverters only; 2.755-2.988 ns; 555 tree cells; 344 hold buffers; 272.8 ps slew at a register (built for 2.6 times the limits); not routed
cts-t6,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,clkbuf_8/16 and clkinv_8/16 only; 3.804-4.034 ns; 1068 hold buffers
cts-t7,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,slew aim 0.2 ns (0.25 the same); 4.376-4.579 ns; 823 hold buffers
cts-t8,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,inverters with clkbuf_16 leaves; 3.527-3.941 ns; 650 hold buffers; 291.7 ps slew at a register (8 times the limits); not routed
cts-t9,2026-12-20,uncommitted,tree step (builder's figures),,,,,,,,,,clkinv_4/8/16 with clkbuf_8/16; 3.829-4.077 ns; 990 hold buffers
signoff-s8,2026-12-21,8540d74,full sign-off of both revisions from a clean checkout (A0 SIGNOFF PASS; A1 SIGNOFF PASS; make signoff exit 0),1.018,,,,0.126,,0,47939,549930,layouts equal to signoff-s6 byte for byte; mutants 29 of 30 on both levels with the clock gate edge check (survivor 18 left; 93.3% by the design's bench alone); every own check passed
cts-t5r,2026-12-21,uncommitted,routed (clocks; slack and electrical by the sign-off command),1.690,,,,0.114,,,,,cts-t5 routed: clock slew 262.0 ps at typical with 73 of 8450 pins over 150 ps; two output pins at 0.766 ns (runs/clock-1.rst section 2.1)
cts-t10,2026-12-21,uncommitted,tree step (builder's figures),,,,,,,,,,cts-t5 with repair_clock_nets at 200 um: 778 clock buffers added; 3176 hold buffers; stopped
cts-t11,2026-12-21,uncommitted,tree step (builder's figures),,,,,,,,,,cts-t5 with repair_clock_nets at 120 um: 1905 clock buffers added; 6660 hold buffers; stopped
cts-t12,2026-12-21,uncommitted,tree step (builder's figures),,,,,,,,,,cts-t5 with sink clusters of 12: tree builder error CTS-0900 on pclk
b-s2,2026-12-21,uncommitted,routed B0 (power and goals by the sign-off command),,,,,,,,,526618,tree-b10 balanced on global routes; 107.95 mW; clock and gates 16.17 mW; 367 hold buffers (runs/clock-2.rst)
b-s3,2026-12-21,uncommitted,routed B0 (power by the sign-off command),,,,,,,,,502736,smaller region drivers taps leaves and delay cells; 101.29 mW; clock and gates 9.44 mW; 1185 hold buffers
b-s5,2026-12-21,uncommitted,routed B0 (sign-off groups placement electrical slack power clocks goals),0.245,,,,0.029,,,44205,500897,gate copies past 300 um or 64 registers; 102.09 mW; clock slew 307.7 ps at typical (failed)
b-s6,2026-12-21,uncommitted,routed B0 (sign-off groups placement electrical slack power clocks goals),0.510,,,,0.084,,,43832,499490,one buffer beside each gate; delay cells after gates; 101.14 mW; clock slew 203.2 ps (failed)
b-s7,2026-12-21,uncommitted,routed B0 (sign-off groups electrical slack power clocks goals),,,,,,,,,499417,delay cells clkbuf_2 and branches clkinv_8; 101.19 mW; clock slew 211.0 ps (failed)
b-s8,2026-12-21,uncommitted,routed B0 (sign-off groups placement electrical slack power clocks goals),0.722,,,,0.080,,,44295,508051,leaves sized from estimated load (120 fF); 102.50 mW; clock slew 135.3 ps (passed); 2 input pins 2.5% over the slew limit with the routed repair at 10%
signoff-s9,2026-12-21,4f09877,full sign-off of three levels from a clean checkout beside the lock (A0 SIGNOFF PASS; A1 SIGNOFF PASS; B0 SIGNOFF FAIL),1.018,,,,0.126,,0,47939,549930,A0 29 checks and A1 30 with the lock judged; A0 and A1 DEFs equal to signoff-s8; B0 setup -0.309 ns on one FTL path to a tag macro; B0 102.52 mW and 508826 um2 (goals open); B0 spares 1.997%; B0 44420 cells
signoff-s10,2026-12-21,2f1509d,B0 from a clean checkout beside the lock (SIGNOFF OPEN on power and area goals); release runs of A0 and A1 on signoff-s9 (SIGNOFF PASS),0.482,,,,0.097,,0,44567,510422,B0 28 checks pass; 102.75 mW; clk 3.543-3.932 ns (0.388 ns); clock slew 133.6 ps; 1472 tree and 487 delay cells; 1173 hold buffers; pins equal to A0; A0 release 30 checks and A1 31
b1-base,2026-12-21,9265646,routed B0 rebuilt (sign-off groups timing power placement goals),0.482,,,,0.097,,,44567,510422,baseline of the second round; figures equal to signoff-s10
b1-1,2026-12-21,uncommitted,B0 netlist with gated entry bank clocks (global route),,,,,,,,,,global routing overflowed at the entry row's middle opening; 624 MSHR cells in the north band; 478 nets across the entry row at placement
b1-3,2026-12-21,uncommitted,routed B0 (sign-off groups timing power placement goals),0.080,,,,0.072,,,,523430,staging region at the halo; finishing round of the tree balance; 91.19 mW; 2 pins over the 0.75 ns slew limit
b1-4,2026-12-21,uncommitted,b1-3 with power recovery after global routing,,,,,,,,,,stopped: STA-0103 (the recovery asks for one scene of the two corners)
b1-5,2026-12-21,uncommitted,routed B0 (sign-off groups timing power placement goals),0.529,,,,0.118,,,,485830,staging region 60 um below the halo; library slew limit outside the SRAM pins; 89.53 mW; one input buffer 4% over its slew and 5% over its load limit
b1-6,2026-12-21,uncommitted,routed B0 (sign-off groups timing power placement goals),0.620,,,,0.083,,,,471626,chains by clock leaf; routed repair on OpenROAD's extraction; margins 0.10 ns 5% 5%; 89.46 mW; 198 hold buffers; clock slew 147.6 ps
signoff-s11,2026-12-21,ce5f880,full sign-off of three levels from one make signoff beside the lock (SIGNOFF PASS on all three); release runs (SIGNOFF PASS on all three),0.633,,,,0.073,,0,39662,469624,B0 29 checks; 89.37 mW; A0 and A1 DEFs equal to signoff-s8; B0 scan shift own check stopped by the SRAM models (fixed in 1cb4136); release 30 31 30 checks
signoff-s12,2026-12-21,1cb4136,full sign-off of three levels from one make signoff beside the lock (A0 and B0 SIGNOFF PASS; A1 routing check killed for memory; A1 run again alone SIGNOFF PASS),0.633,,,,0.073,,0,39662,469624,layouts and figures equal to signoff-s11; every own check passed (B0 scan shift with SRAM stand-ins)
place-b0,2026-12-22,9f5158a,place (B0 placement stage only),-2.072,-357.58,3.512,2.084,0.043,,,36523,428581,committed B0 setup; 4287 repair buffers at placement; 429 nets across the entry row at global placement; u_ent0 read address +2.422 ns and chip select +0.980 ns; placed twice with equal databases
place-b0-a0limit,2026-12-22,9f5158a,place (B0 placement stage only),-0.174,-1.15,2.417,1.774,0.044,,,40555,463646,A0's design-wide 0.75 ns transition limit and no SRAM pin limit; 8220 repair buffers at placement; 386 nets across the entry row
place-b0-nostaging,2026-12-22,9f5158a,place (B0 placement stage only),-2.139,-129.23,3.348,2.346,0.067,,,36249,427394,no fill response staging region; staging and MSHR cells stay in the centre band; 372 nets across the entry row; u_ent0 read address +0.918 ns
place-b0-gap0,2026-12-22,9f5158a,place (B0 placement stage only),-1.253,-50.99,3.328,2.388,0.066,,,36413,427475,staging region against the entry row's halo; u_ent0 read address +0.959 ns and chip select +1.180 ns; 413 nets across the entry row
b2-1,2026-12-22,9f5158a,routed B0 (full sign-off),0.107,,,,0.114,,0,39864,474047,repaired RTL with the flow of release 1.1; 89.44 mW; clock-pin slew 152.6 ps (clocks failed); clk spread 0.360 ns on the flow's extraction
b2-2,2026-12-22,9f5158a,routed B0 (sign-off groups clocks slack electrical),0.633,,,,0.110,,,,,a gate's leaves shared among buffers beside it (at most 4); clock-pin slew 151.6 ps (clocks failed)
b2-3,2026-12-22,ab48267,routed B0 (sign-off groups clocks slack electrical),0.665,,,,0.127,,,,,b2-2 with leaves split to 100 fF; clock-pin slew 121.4 ps; clk spread 0.577 ns on the flow's extraction; the layout of signoff-s13
b2-4,2026-12-22,ab48267,routed B0 (sign-off groups clocks slack electrical),0.625,,,,0.076,,,,,b2-1 with leaves split to 100 fF and one gate buffer (CLOCK_GATED_LEAVES=1000); clock-pin slew 118.4 ps; clk spread 0.569 ns; ftl2_req_valid left without an input buffer (electrical failed)
signoff-s13,2026-12-22,ab48267,full sign-off of three levels from one make signoff beside the lock (SIGNOFF PASS on all three),0.665,,,,0.127,,0,40471,477041,B0 29 checks; 90.20 mW; A0 and A1 DEFs equal to signoff-s8; B0 scan shift own check failed on its chain-end rule (fixed in 1c138c9)
signoff-s14,2026-12-22,ea6926f,full sign-off of three levels from one make signoff beside the lock (A0 and A1 SIGNOFF PASS; B0 routing check killed for memory; B0 run again alone SIGNOFF PASS),0.665,,,,0.127,,0,40471,477041,layouts and recorded figures equal to signoff-s13; every own check passed (B0 scan shift with the chain-end fix)
p1,2026-12-22,f2e7246,routed B0 (sign-off stopped before DRC),,,,,,,,,,pass-through reset pt_rst_n; constrained failed in shift mode (pt_rst_n reached the dclk synchronizer's clear pins with no input delay); runs/b0-pt-reset.rst
p2,2026-12-22,a3a8f3b,routed B0 (full sign-off),0.099,,,,0.060,,0,39963,477041,p1 with the dclk synchronizer's flops on rst_n in scan mode; 89.84 mW; clock-pin slew 119.3 ps; worst path ftl3_req_data[39] to tag bank 3 address; the layout of signoff-s15
c1,2026-12-22,uncommitted,routed B0 (flow's extraction only),,,,,,,,,,clock finish by resizing on the chains of the two end sinks with the legalizer placing the grown cells; found 0.538 ns of clk spread and routed 0.635 (cells moved up to 33 um); runs/clock-4.rst
c2,2026-12-22,uncommitted,routed B0 (flow's extraction only),,,,,,,,,,c1 with steps held to free sites within 10 um and the feeding nets' cells in the chains; the search stopped at 0.616 ns (cells moved during the search); routed 0.617
c3,2026-12-22,5f69611,routed B0 (full sign-off),0.098,,,,0.060,,0,39967,477031,c2 with cells kept in place during the search; clk spread 0.551 ns on the sign-off's extraction; four antenna diodes added by the finish's reroute; 89.84 mW
c4,2026-12-22,e642c4c,routed B0 (full sign-off),0.098,,,,0.060,,0,39963,477021,c3 with the finish's antennas mended by metal alone; cell list equal to signoff-s15's; clk spread 0.551 ns; 89.84 mW; 11.36 mW clock and gates; the layout of signoff-s16
signoff-s16,2026-12-22,09c35fc,full sign-off of three levels from one make signoff beside the lock (SIGNOFF PASS on all three),0.098,,,,0.060,,0,39963,477021,B0 29 checks with the clock finish (layout c4); 89.84 mW; clk spread 0.551 ns on the sign-off extraction; A0 and A1 DEFs equal to signoff-s8; every own check passed
