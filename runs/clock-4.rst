================================================================
clock-4 : B0's clk spread after the pass-through reset, and its finish
================================================================

1 Runs
======

The B0 layout of run signoff-s15 (DEF ``2f6809f2...``) was rebuilt from a
clean build of commit ``dc7f7a2`` with ``make b0-final`` and came out byte
for byte the same; ``make b0-signoff`` on it gave SIGNOFF PASS (30 checks,
the recorded figures included) and its sign-off extraction the parasitics
read below. Four layouts of the clock finish (``flow/b0/clock_finish.tcl``,
run inside the routed-layout repair) followed, each from that layout's
global route, with ``make b0-final``: c1 to c3 in scratch folders, and c4
as ``build/layout_b0``. The clk spread is the clock report's at the slow
corner: on the sign-off's extraction for the baseline, c3 and c4, and on
the flow's own extraction of the routed layout for the others. The flow's
extraction uses the sign-off's rules (specification, section 16.3) and
read the baseline exactly as the sign-off did, 3.619 to 4.392 ns.

2 Where the spread came from
============================

Every clk register clock pin of the baseline was traced back to the port
(scratch scripts, not kept in the repository). The units of balance, the
gates and taps with their registers, had mid arrivals from 3.569 to
4.010 ns on the flow's estimate of the routed wires (353 units), and
within units the leaves were up to 0.41 ns apart.

The latest sinks were the registers of ``u_mshr.g_entry[1].g_slot[2]``.
Their gate stands at (1,541, 1,128) um with its buffers beside it, and
one of them, ``clk_gated_972`` (clkbuf_8) at (1,564, 1,120), drove two
leaves 320 to 360 um away, at (1,198, 1,101) and (1,282, 1,147). From
that buffer's input to the leaves' inputs took 0.6 ns, and the leaves'
input edge was 0.369 ns. The slot registers of other MSHRs, two fill
gates and a writeback line gate were late in the same way. The earliest
sinks were replay entries of ports 0, 2 and 3 under the gate copies of
the centre band (``u_gate.u_cell_copy1`` behind ``clk_region_562``),
leaves of one to three registers on clkbuf_8 next to their gate buffers.

The balance (specification, section 16.2) brings each unit's mid arrival
to the target a delay cell at a time on global routes, and stops within
one cell, about 0.25 ns. It cannot move one leaf of a unit against
another, so the spread of leaves behind a far gate buffer stays. The new
placement of the pass-through reset's layout put more of the MSHR slot
registers far from their gates than that of run signoff-s13 (0.597 ns).

A first test in a timing session on the routed database showed what
resizing does: ``clk_gated_972`` as clkbuf_16 brought the latest sink
from 4.143 to 4.010 ns (flow estimate), the gate as sdlclkp_4 to
4.022 ns, and a gate buffer of the early replay entries taken from
clkbuf_8 to clkbuf_2 delayed its leaves by 0.11 ns; a one-register leaf
taken down made it earlier, since its input load falls.

3 Layouts
=========

=======  ========================================================  ==========  ==========
Layout   Finish                                                    Found       Routed
=======  ========================================================  ==========  ==========
base     none (the layout of run signoff-s15)                      -           0.772
c1       steps on the chains of the two end sinks, cells           0.538       0.635
         placed afterwards by the legalizer
c2       c1 with each step held to free sites within 10 um,        0.616       0.617
         cells moved during the search; the chains take in the
         other cells on the nets that feed them
c3       c2 with the cells kept in place during the search and     0.558       0.551
         moved once the steps are found (commit 5f69611)
c4       c3 with the reroute's antennas mended by metal alone      0.558       0.551
         (commit e642c4c)
=======  ========================================================  ==========  ==========

c1: the legalizer moved the up-sized gate buffers by up to 33 um
(``clk_gated_742`` from (1,524, 1,110) to (1,501, 1,142) um), into new
wires that the search had not seen, and the routed range was 0.097 ns
wider than found.

c2: with each step held to free sites near its cell, the routed range
matched the search, but the search stopped after eight steps at 0.616 ns.
The same search in a separate timing session on the same database,
extraction and constraints went on to 0.556 ns: in the flow's session a
cell moved during the search changed its nets' timing away from the
extraction. c3 keeps every cell in place while the steps are sought, and
moves it only when they are made, inside the global router's incremental
session.

c3: 19 cells resized (12 gate buffers, 3 leaves, 2 region drivers, 2
gates), 20.0 um2 less area, and the range 0.551 ns on the sign-off's
extraction. The global router rerouted neighbouring nets round an
overflow of 6 that the moved cells left, and its antenna repair put four
diodes on one of them (data net ``_19789_``), so c3 had 39,967 routed
cells against 39,963.

c4: the finish's detailed route mends antennas with bridges alone. The
cell list equals the baseline's, with 19 cells of other masters and
places, and the range is the same.

Why the finish stops, read on c4's search: the three steps that would
narrow the range further (``clk_gated_972`` to clkbuf_16, its gate to
sdlclkp_4, ``clk_region_1121`` to clkbuf_16, each to 0.547 ns) find no
free sites within 10 um; and the earliest pins, two replay entries of
port 0 under different gates, both at 3.741 ns, take two steps to delay,
one each, which the search does not try in one round.

4 Sign-off of c4
================

``make b0-signoff`` on layout c4 (DEF ``4525b158...``) gave SIGNOFF PASS,
30 checks with the recorded figures, and run signoff-s16 repeated it from
a clean checkout (``runs/signoff-s16.rst``). The clock report on the
sign-off's extraction and the figures of the README's B0 clock table
against the layout of run signoff-s15 are given below. The clock and gate
power and the SRAM power are ``scripts/power_classes.py`` on the power
check's instance table; the power check was run again on the s15 layout
(``signoff run --only power -D layout=...``) for its unrounded figures.

=================================  ====================  ====================
Figure                             signoff-s15           c4
=================================  ====================  ====================
clk insertion, slow                3.619 to 4.392 ns     3.741 to 4.292 ns
clk spread                         0.772 ns              0.551 ns
Clock-pin slew, typical            119.33 ps             119.33 ps
Tree and delay cells               1,693 and 498         1,693 and 498
Hold buffers                       149                   149
Clock and gate power               11.361 mW             11.359 mW
SRAM power, Liberty                18.902 mW             18.902 mW
Slew, capacitance, setup repair    4,671                 4,671
Power                              89.843 mW             89.842 mW
Standard-cell area                 477,041 um2           477,021 um2
Routed cells                       39,963                39,963
=================================  ====================  ====================

Other figures: pclk 3.719 to 4.109 ns and dclk 3.825 to 4.245 ns, as
before; clk port skew 0.247 ns against 0.321 ns; worst setup +0.098 ns
against +0.099 ns (1.3 ps less, the same path from ``ftl3_req_data[39]``
to tag bank 3's address); hold +0.060 ns as before; IR drop 0.40%; 392
nets across the entry row as before. Every B0 own check passed
(``make b0-checks``), the clock report within 0.551 ns and its failing
input at 0.772 ns.

5 The clock report's limit
==========================

``make signoff`` now runs B0's clock report on the sign-off's extraction
and fails it where the clk spread at the slow corner is above
``B0_CLK_SPREAD`` in the Makefile, the figure that the README states
(0.551 ns). ``make b0-check-clock-report-bad`` runs it on the layout
before the finish, which the flow keeps with its extraction
(``5_2_route_unfinished.odb`` and ``.spef``), and passes only when the
report fails on the limit: it read 0.772 ns against 0.551 ns.

6 Not checked
=============

* Larger reach than 10 um, steps on two cells at once, and moving a gate
  buffer toward far leaves were not tried.
* The flow's hold and setup limits of the finish are its own timing's;
  the sign-off's figures are given in section 4.
