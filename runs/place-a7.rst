Pass-through stages at the corridor ends
========================================

1 Run
-----

In the first placements the two pass-through stages were placed near the
middle of the die. Each of the 145 bits has one net from its input pin to
stage 1, one between the stages and one from stage 2 to its output pin, so
wire length alone does not choose where along the corridor the stages
stand. Timing-driven placement then buffered the port paths, which have
only 4.5 ns of the 10 ns dclk period::

    433 buffers behind u_passthru.out_data (stage 2 to the east pins)
    411 buffers behind pt_in_data (west pins to stage 1)

2 Fix
-----

The floorplan fences the flops that a pt_in port feeds, with their clock
gate, into an 80 um wide box at the west end of the corridor, and those that
drive a pt_out port at the east end. The long wires now lie between the
stages, which have the full period. The corridor's partial blockage stops
short of both fences.

3 Results
---------

The buffer counts before and after are given in the table below.

=======================================  ===========  ===========
Item                                     a6           a7
=======================================  ===========  ===========
Buffers on the port paths                844          0
Buffers between the stages               0            944
=======================================  ===========  ===========

The repeaters between the stages are expected, about seven for each net
over 2.9 mm. The dclk slack of a7 was not taken apart from the scan input,
which then set it. With the same floorplan, the second netlist (run b1)
had +2.660 ns on the functional dclk endpoints.
