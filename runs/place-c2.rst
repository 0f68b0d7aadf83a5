====================================================
place-c2 : the specification's spare tile
====================================================

1 Cause
=======

The flow placed a tile of 18 cells with a plain scan flop, while the
specification counts both A1 changes from a tile of 23 cells with two each
of the 2- and 4-input gates, a mux4 and a scan flop with reset (section
10.2). Change 2 needs the mux4 cells and the reset flop.

2 Fix
=====

The tile list of the flow is now the specification's, and the reset pin of
the spare flop is tied high to the tile's tie cell. Only the spare tiles
changed, so the netlist, constraints and floorplan are those of place-c1.

3 Results
=========

The table below compares the two placements at the slow corner, with
placement parasitics and ideal clocks, before timing repair.

=====================  ===========  ===========
Figure                 place-c1     place-c2
=====================  ===========  ===========
Placed cells           38,684       37,919
clk WNS                -0.581 ns    +0.481 ns
pclk WNS               +5.018 ns    +4.255 ns
dclk WNS               +2.295 ns    +2.633 ns
Hold (fast)            +0.050 ns    +0.048 ns
Victim loop slack      1.17 ns      2.04 ns
Spare tiles            102, 3.08%   70, 2.90%
Nets across entry row  318          350
=====================  ===========  ===========

The spare tiles moved the cells enough to change the worst clk path and
the victim loop by about 1 ns each, with no change in the netlist. Such
swings mean that neither figure is settled before timing repair, and the
victim loop's margin must be held by the repair after the clock tree.
