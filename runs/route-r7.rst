==================================================================
route-r7 to route-r10 : repair of the routed layout
==================================================================

1 Runs
======

RTL 0bae084 (frozen). Each run took the routed layout of the flow of
commit 7488cee, with the design repair after antenna repair now held to
the flow's 20% slew and capacitance margins, and changed only the stage
after detailed routing. The sign-off command judged each layout with
``--only slack,electrical,antenna``; route-r10 also with ``routing``, which
passed 6 of 6 items.

=========  ==================================  ===============================
Run        Stage after detailed routing        Sign-off of the routed layout
=========  ==================================  ===============================
route-r7   none                                FAIL electrical: 6 pins over
                                               the slew limit at the slow
                                               corner, worst ``_43033_/S``
                                               0.880 ns (at most 0.75);
                                               slack 45 of 45 passed
route-r8   extraction, then repair; the        FAIL electrical: the same 6
           repair still used placement         pins; 15 buffers added
           estimates
route-r9   extraction read back into timing,   FAIL electrical: 1 pin,
           then repair, twice                  ``_43033_/S`` 0.879 ns; the
                                               repair's own count was 0
route-r10  as route-r9, with ``scan_mode``     PASS electrical (19 of 19),
           free during the repair              slack (45 of 45), antenna
=========  ==================================  ===============================

route-r10 is the flow of commit b1122c4.

2 Findings
==========

Estimate against extraction (route-r7). The misses lie on long nets that
cross a macro row through its openings. The worst, the ``scan_mode`` net
from a ``buf_12`` at (2110, 192) to the reset bypass mux ``_43033_`` at
(1552, 803), carries 0.369 pF of wire in the sign-off extraction, about
0.32 fF per um of its 1,170 um span. Until detailed routing the flow
estimates every signal wire with met1's figures (0.17 fF and 0.89 ohm per
um) and gives cuts next to no resistance; the sign-off extraction uses the
kit's worst-case rules and its cut resistances. A 20% margin did not cover
that difference on these nets.

Timing of the extraction (route-r8). The router reports that timing keeps
its estimates until the extraction is written out and read back, so the
first repair ran on placement estimates and found none of the six pins.
From route-r9 on the extraction is written as SPEF and read back.

Constant nets (route-r9). Both modes hold ``scan_mode`` by case analysis,
so timing gives its net no slew and the repair passes it by, while
sign-off still judges the slew at its pins. The repair now lifts that case
analysis while it runs and puts it back afterwards.

3 Figures
=========

The repair's own counts, from the flow log of route-r10, with the kit's
worst-case extraction at the slow corner:

::

    routed-layout repair: 6 pins over the slew limit before
    routed-layout repair, round 1: 89 cells added, 0 resized, 154 nets routed again
    routed-layout repair, round 1: 1 pins over the slew limit after
    routed-layout repair, round 2: 10 cells added, 0 resized, 19 nets routed again
    routed-layout repair, round 2: 0 pins over the slew limit after

Detailed routing ended with no violation after each round, and the flow's
antenna check found none. Sign-off of route-r10, at the slow corner unless
named:

==============================  ==========================================
Item                            Value
==============================  ==========================================
Setup, worst                    +0.613 ns (func mode; shift mode +15.84 ns)
Hold, worst (fast corner)       +0.107 ns (shift mode; func mode +0.112 ns)
Slew                            no pin over 0.75 ns, in both modes
Standard cells                  48,735 (526,679 um2), fill and taps apart
Utilization                     49.98% of the core, 50.93% with taps
==============================  ==========================================

The cell and utilization figures are from the layout measurement script
on route-r10.
