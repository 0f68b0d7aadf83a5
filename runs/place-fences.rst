Placement regions and fences for the north band
===============================================

1 Run
-----

Five placements tried to cut the number of nets across the entry row by
holding units in their band. Each one was reverted.

2 Results
---------

The runs and their counts are given in the table below, against the first
placement without any region.

=======  ===============================================  ===========  ==========
Run      Region                                           Entry row    clk setup
=======  ===============================================  ===========  ==========
a1       none                                             511          +0.028 ns
a2       north and centre bands as inclusive regions      2,838        -
a3       fence 100 um deep: ports, issue, response lanes  666          -
a4       fence 100 um deep: ports and issue               604          -
a5       fence 100 um deep: ports                         586          -
b2       fence with the gates that only the ports feed    1,686        -2.114 ns
=======  ===============================================  ===========  ==========

3 Cause
-------

The placer keeps every other cell out of a region, inclusive or not::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-1003] Available Free Area        840402.1200

In a2 the two band regions left only the south band to 25,000 cells. The
wire length rose from 2.7 to 14.1 m, and repair inserted 12,400 buffers.
A fence round the ports alone keeps out the unnamed gates between them and
the pipeline, such as the request multiplexer, so more nets cross than
without it. Growing the fence by the gates that only the ports feed took in
7,400 cells and broke timing.

The nets that cross follow from the RTL: the four fill-response lanes of
38 bits each, the 64-bit victim data read from the top face of the entry
macros, and the granted request. These cannot be moved by placement.

4 Fix
-----

No unit is fenced. The ordered pins of run b3 later brought the count down
by spreading the port logic along the north edge.
