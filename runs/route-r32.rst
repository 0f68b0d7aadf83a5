=====================================================================
route-r32 to route-r35 : the A1 ECO and the victim loop's reserve
=====================================================================

1 Start
=======

Run signoff-s5 signed off A0 but not A1: the A1 ECO of commit 81e07f0
missed setup by 2.784 ns on 233 endpoints, with 281 pins over the slew
limit and 12 over capacitance, and the ECO of commit bcef118 still missed
by 1.541 ns on the same database (runs/route-r19.rst, section 3). Both
masked each way at the driver of the kept net ``eligible_way[w]``, which
sits above the tag row at the tag compare. A reading of that database
showed where each way goes from there (way 0 of run signoff-s5's layout):

=================================  =======================================
Net                                Driver and loads
=================================  =======================================
``u_victim.eligible_way[0]``       nor2_4 at 1,674 x 820 um, one load: an
                                   inv_8 beside it
the inv_8's net                    550 um down through the tag row's
                                   opening to an inv_4 at 1,716 x 271 um
the inv_4's net                    four loads of the victim priority at
                                   1,406 to 1,567 x 268 to 276 um
``u_victim.way_owner[0]``          a21o_4 at 1,518 x 132 um, six loads
                                   beside the victim priority
``u_victim.way_valid[0]``          a21o_4 at 1,503 x 219 um
``u_victim.request_function[0]``   clkbuf_4 at 1,432 x 216 um
=================================  =======================================

Everything that change 1 joins, but the kept net's driver, lies below
the tag row beside the victim priority. Masking at the kept net's driver
pulled the 32 owner bits, the eight valid bits and the requester's
function across the row to the tiles there, which is what overloaded
their held drivers.

2 Changes
=========

* The ECO masks each way at its mask point: a net of the way's chain of
  buffers and inverters whose loads lie within 300 um of change 1's
  tiles, the deepest that carries the eligibility upright, else one that
  feeds a single buffer or inverter, else the last, where an inv on each
  side of the and2 turns it upright and back (FLW-0982 in the ECO log
  names each way's chain and point).
* Change 1's four tiles sit at the centre of the eligibility loads and
  the owner and valid drivers, placed after the last global placement.
* The nor4 and nand4 of each way are paired before the rewiring so that
  the longest nor4 stub is as short as the tiles allow (FLW-0984).
* A tap may come from a net behind a pair of inverters too, and is taken
  where the candidate net has a pin nearest the spare cell.
* Change 2's set term takes the and2 of a tile at the eviction strobe's
  driver, and a buf_8 in a tile at the install's quota flag drives that
  flag round the tag row to it; the tiles beside the victim logic gain
  the buf_8 (105.1 um2 a tile).
* The routed-layout repair holds the victim loop's capture registers to
  ``VICTIM_RESERVE`` of setup slack for one setup repair (route-r34 on).

3 Runs
======

Each A0 run went from the global placement (route-r32, route-r33) or
from detailed routing (route-r34, route-r35) to the GDS on a copy of run
signoff-s5's build, at 8 threads. The sign-off command judged slack and
electrical limits (``--only slack,electrical``), ``make victim-loop``
judged the loop on the same extraction, and ``make a1-final`` ran the ECO
on a copy of the routed database, judged the same way with the A1
configuration.

=========  ==============================  ========================================
Run        Change                          Result
=========  ==============================  ========================================
route-r32  change 1's tiles at the         A0: setup +0.635 ns, hold +0.126 ns,
           victim priority, change 2's     electrical pass; loop 1.195 ns (MSHR
           at each driver                  valid flag to an at-quota flag, with a
                                           0.76 ns hold cell on the flag's data
                                           pin)
ECO 1      mask at the deepest upright     -1.815 ns on 258 endpoints: ways 5 and
           net of each way's single        7 fell back to the kept net, whose
           chain; an and2_4 as change 2's  chains branch or end inverted, and
           repeater                        their nor2_4 drivers hung 194 and 181 fF
                                           (limit 154.7); 15 pins over the slew
                                           limit
ECO 2      mask at the chain's last net,   -0.173 ns on 3 endpoints, through the
           an or4 with the protected flag  or4_4 of way 7 (1.46 ns) and the
           where it is inverted            requester's or4_4 (1.38 ns); 7 pins
                                           over the slew limit: the clear pulse
                                           tapped 300 um from its driver
                                           (0.99 ns), a nor4_2 44 um from its
                                           nand4 (0.96 ns), the and2_4 repeater
                                           over 850 um (202 fF, 0.97 ns)
route-r33  a buf_8 in each tile beside     A0: setup +1.018 ns, hold +0.126 ns,
           the victim logic                electrical pass; loop 1.352 ns
                                           (stage C's way to an at-quota flag)
ECO 3      an inv on each side of the      setup +0.371 ns; 9 pins over the slew
           and2 where inverted; nor4 and   limit: a nor4_2 44 um from its nand4
           nand4 paired, nearest first;    (0.90 ns), and the inv turning way 7
           taps behind inverter pairs;     back, which drove six loads (0.76 ns)
           the buf_8 as repeater
ECO 4      mask point chosen among the     setup +0.329 ns, hold +0.126 ns,
           chain's nets near the tiles,    electrical 19 of 19; equivalence,
           upright first; pairs matched    frozen (6 of 6), antenna and structure
           for the shortest longest stub   pass; ECO count 25 and 6 cells plus
           (23 um)                         one tie-off (commit 5ac4e75)
route-r34  route-r33 with the loop's       A0: setup +1.017 ns, electrical pass;
           reserve held in the routed      loop 1.496 ns; the flow saw 1.276 ns
           repair (1.6 ns, one pass)       before and 1.408 ns after the repair,
                                           which stopped at 7 resized cells
route-r35  reserve 1.8 ns, two passes      A0: setup +1.018 ns, hold +0.126 ns,
                                           electrical pass; loop 1.601 ns (stage
                                           C's way to an at-quota flag), passing;
                                           the flow saw 1.276 ns before and
                                           1.593 ns after the repair
ECO 5      ECO 4 on route-r35              A1: setup +0.467 ns, hold +0.126 ns,
                                           electrical 19 of 19
=========  ==============================  ========================================

4 Result
========

Masking each way where it reaches the victim priority took the A1 ECO
from -2.784 ns and 281 pins over the slew limit (run signoff-s5) to
+0.467 ns with the electrical limits met (route-r35, ECO 5), with 25
cells in change 1 and 6 cells and one tie-off in change 2. Holding the
loop's registers to their reserve in the routed repair took the loop
from 1.352 ns to 1.601 ns in A0, which meets the 1.5 ns of the Map Cache
Specification, section 13.1. The A0 and A1 layouts of route-r35 equal
those that run signoff-s6 built from a clean checkout of commit 556614a,
byte for byte (the DEFs' SHA-256 agree).

Only one way of the eight took its inverted branch in the trials (way 7
in ECOs 2 and 3), and none in ECO 5, so the two inv gates of an inverted
way were timed only in ECO 3. Which chain point the ECO finds depends on
how A0's repair buffers each eligibility net; a layout where three or more
ways end inverted would take change 1 over 30 cells, and the count check
would fail it.

5 Not checked
=============

Only slack, electrical limits and the loop were judged on these runs,
and equivalence, frozen, antenna and structure on ECO 4; the other
checks ran in run signoff-s6.
