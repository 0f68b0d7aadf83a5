=================================================================
route-r2 : the entry row's crossings move to one wide opening
=================================================================

1 Run
=====

RTL 0bae084 with the flow of 4cc63d5 before its last change: the entry
row with openings of 20, 124.7 and 20 um (flush with the core edges), the
tag row still centred with four openings of 100 um, a placement density
of 0.55, and the clock tree hook with ``-max_skew 0.25``. The run went
through placement, the clock tree and repair, and global routing.

2 Result
========

The entry row no longer overflowed: the nets that cross it took the wide
middle opening. Global routing stopped on the tag row instead (GRT-0232
after timing repair):

::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing
    can fill, up to 215% near (1794.0, 345.0) um.
    [ERROR GRT-0232] Routing congestion too high.

The hot spot lies at the foot of the opening between ``u_age`` and
``u_tag2``. Counted by the x of each net's pins, the nets that cross the
tag row gather at x 1,000 to 1,300 um and 1,600 to 1,700 um, on both sides
of ``u_age``, which sits in the middle of the row where the logic crosses.
The clock tree with the skew bound had 177 ps of skew on clk and 3.7 to
3.9 ns of insertion delay; the first tree of this run, without the bound,
had 1.67 ns of skew and clocked the SRAMs 1.9 ns before their capture
flops.

3 Fix
=====

The tag row was made flush with the core edges, with openings of 20, 229,
229 and 20 um, so that the crossings beside ``u_age`` have 229 um each,
and the placement density was lowered to 0.50 (run route-r3).

The table below compares the two global routes. Overflow is counted in
tracks over each layer's share after the layer adjustments.

============  =================  =========================  ===============
Run           Tag row openings   Global route               Overflow
============  =================  =========================  ===============
route-r2      4 x 100 um         failed, 215% near u_age    8,706, and
                                                            11,876 after
                                                            repair
route-r3      20, 229, 229, 20   passed, no area over 115%  7,435
============  =================  =========================  ===============

Nothing was routed in detail in this run.
