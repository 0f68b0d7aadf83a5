==================================================================
route-r3 to route-r6 : first routed layouts and their sign-off
==================================================================

1 Runs
======

RTL 0bae084 (frozen). Each run went from the floorplan to the GDS, and
the sign-off command judged the routed layout. The table below gives what
changed from run to run and what the sign-off found.

========  ===================================  ===============================
Run       Change                               Sign-off of the routed layout
========  ===================================  ===============================
route-r3  tag row flush, openings 20, 229,     FAIL: antenna (7 nets), slew
          229, 20 um; density 0.50             (447 pins), shift-mode recovery
                                               and setup; LVS passed
route-r4  tag row edge gaps 24 um, openings    antenna violations 0 at the
          34 um beside the outer macros; no    flow's own check
          met5 over the macros at global
          routing
route-r5  flow constraints leave scan_en       FAIL: shift-mode hold at one
          free; rst_n budget of shift mode     scan link and scan_out; 17
                                               antenna-repair pins over slew;
                                               rst_n port budget not in the
                                               limits
route-r6  hold kept on the scan links and      slack 48 of 48 items passed;
          scan_out in the flow; design repair  one pin 4% over the slew limit
          after antenna repair
========  ===================================  ===============================

2 Findings
==========

Antennas (route-r3). Seven nets into SRAM side pins broke the via4 rule:

::

    fail nets: 7 nets break an antenna rule: net79874 on via4 at
    u_tag0.u_macro/addr0[6] (ratio 10.67, at most 6.00), net81518 on via4 at
    u_ent3.u_macro/addr1[3] (ratio 10.67, at most 6.00), ...

The nets ran over a macro on met5 and dropped beside a pin that faced the
core edge or a 20 um opening, where no row could take a diode. The flow's
own repair at a ratio margin of 15% did not clear them either. Global
routing now takes met5 away over the macros, and the tag row keeps a
tapped row beside each outer face; route-r4 and later have no antenna
violation.

Scan enable (route-r3). The flow read the functional constraints, whose
case analysis holds ``scan_en`` at 0, so repair never buffered it:

::

    fail slew/func/ss_100C_1v60: 447 pins over; worst
    u_fill.g_wb[3].u_data_gate.u_cell/SCE 1.385 ns (at most 0.75)

The flow now reads ``constraints/flow.sdc``, which leaves ``scan_en`` free
and starts it at the clock edge.

Shift mode (route-r3, route-r5). In shift mode ``scan_mode`` bypasses the
reset synchronizers, and the first bound of 10 ns on ``rst_n`` was missed by
1.08 ns on the bypass, which the flow never timed. An input delay in its
place is not allowed, since the limits give ``rst_n`` no port budget
(route-r5). The bound is now half the 50 ns shift period, with the tester
rule written in the integration notes. route-r5 also missed shift-mode hold
by 57 ps on one scan link and by 96 ps at ``scan_out[6]``, because the flow
cut hold on the scan ends; it now keeps those checks.

Slew after antenna repair (route-r5). Antenna diodes and repeaters added
after the last design repair left 17 pins over the slew limit, 1.72 ns at
worst; the design is now repaired again after antenna repair. route-r6 had
one pin 4% over the limit after extraction, so design repair now aims 20%
below the limits.

3 Figures
=========

The figures below are the flow's own reports at the slow corner with its
extraction, and the own checks on the routed layout of route-r3.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Setup, worst (flow)             +0.64 ns (route-r3), +0.74 ns (route-r5,
                                route-r6)
Placed cells                    45,330 (510,796 um2), fill and taps apart
Utilization                     49.7% of the core, 50.6% with taps
Scan chains                     8 chains of 1,055 flops; the shift run
                                through each passed on the routed netlist
Spare tiles                     70, 2.49% of the cell area
Four-state reset run            passed on the RTL and the routed netlist
Nets across the entry row       394 at its middle line (route-r3)
clk insertion, slow corner      3.60 to 4.12 ns at the register pins
Detailed routing                0 violations in each run
IR drop (sign-off, route-r3)    passed, fed at the met5 strap ends on the
                                west and east edges
LVS (sign-off, route-r3)        11 of 11 items passed
==============================  ==========================================

The DRC result of these runs is given with the full sign-off run in
``runs/signoff-s1.rst``.
