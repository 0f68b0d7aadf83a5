==========================================================
route-r0 : first global route stops on entry-row crossings
==========================================================

1 Run
=====

The netlist and floorplan of run place-c1 were taken through the stock
clock tree step and global routing (``make pnr-route`` in a copy of the
layout folder), to judge the floorplan before any closure work. Global
routing stopped with GRT-0232. The router's report gives the cause:

::

    [WARNING GRT-1285] 574 nets must cross the edge of the area from
    (752.1, 1179.9) to (1490.4, 1587.0) um, but at these settings the
    router counts 402 tracks across it, so the route can't finish.
    Macros there: u_ent1.u_macro, u_ent2.u_macro.
    [WARNING GRT-9012] 7% of the die asks for more than detailed routing
    can fill, up to 296% near (1490.4, 1186.8) um.

    Layer   Resource   Demand   Usage   Total congestion
    met2    741651     183699   24.8%   3489
    met4    506673      92768   18.3%   3231
    met5    113249      29480   26.0%   2105
    Total  2668235     726644   27.2%   9365

2 Diagnosis
===========

The overflow sits where the logic meets the south face of the entry row,
between ``u_ent1`` and ``u_ent2``. Placement packed the logic into a
cluster in the middle of the centre band (see the placement picture of
place-c1), so the nets that run from the centre to the north band and
the FTL pins all try to cross the entry row through the two middle
channels of 54 um. The floorplan check counted 318 such nets at
placement (DR-10), and the router finds fewer free tracks than that
across the middle of the row, because met1 to met3 are blocked over the
macros and met4 and met5 carry the grid.

3 Lower density (route-r1)
==========================

A second run lowered the placement density from 0.55 to 0.35. The table
below compares the two global routes.

========  =======  =====================  ==================  ================
Run       Density  Nets across u_ent1/2   Die over capacity   Total congestion
========  =======  =====================  ==================  ================
route-r0  0.55     574 (402 tracks)       7%                  9365
route-r1  0.35     486 (402 tracks)       4%                  6872
========  =======  =====================  ==================  ================

The logic still stays in the middle third of the die's width in every
band, under the FTL pins on the north edge and the AXI pins on the south
edge, which span only the middle of their edges. The west and east parts
of the centre band stay empty, so the crossings crowd the two middle
channels of the entry row. Density alone does not cure it.

4 Next
======

* Spread the FTL and AXI pins over the whole width of their edges, so that
  the ports pull their logic apart.

* Spread the logic over the whole centre band and the north band, so that
  the crossings use all three channels, and give the entry row edge gaps.
* Cut the nets that cross the entry row (DR-10): the victim read data and
  the AXI write path, and the request bus from the north ports.
* Judge each change at global routing before any detailed routing.

Nothing was routed in detail, and no timing was read from this run.
