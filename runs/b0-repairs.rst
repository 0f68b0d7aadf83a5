====================================================================
b0-repairs : B0 repairs of miss handling, the flush and clock leaves
====================================================================

1 Faults and mends
==================

Five faults were reported against B0's RTL of release 1.1, each with an
input that is legal at the ports. Faults 1 to 3 are mended in
``eco/mapcache_b0_repairs.patch``, which B0's RTL takes after its gated
clocks (Map Cache Specification, section 16.7). A0 and A1 are released
layouts and keep them. Fault 4 is not mended (section 5), and fault 5 is a
matter of B0's sign-off configuration (section 4).

=====  ==========================================  ==========================================
Fault  Cause                                       Mend
=====  ==========================================  ==========================================
1      A read-error completion reversed the        The completion reads the entry's way in
       occupancy steps from the way copied into    its own stage C. No retry is granted once
       its slot at the grant, so a retry that      the entry's completion has its slot, since
       gave the entry a way after the grant left   a retry that reaches stage C after the
       both steps in place                         entry retired could give a way of the old
                                                   set to a new miss in the same entry
2      Install and retry candidates by fixed       Both rotate from the entry after the last
       priority, so under sustained misses the     one granted
       lowest MSHRs took every install slot
3      Installs reserved each writeback entry as   A write step that found no free entry takes
       it was freed, and FLUSH_BUSY waited for an  the next one freed; FLUSH_BUSY waits only
       empty writeback buffer                      for the entries busy when the walk's last
                                                   step left stage C
=====  ==========================================  ==========================================

The slot kinds were read for the race of fault 1. An install copies its
way only once the entry has one, which does not change before it retires.
Walker steps read the tags afresh in stage C, and a replay takes its
request from the head of its port's park queue, which only its own stage C
pops. The retry was the only other kind with copied state that can go
stale.

2 Tests
=======

``tests/mc_tb_repairs.sv`` was written from the specification and the
interface and judges the block at its ports and registers. Each run is
made at 8 and 24 MSHR entries (``make b0-repairs``, and
``make b0-repairs-bad`` on release 1.1's B0 RTL, which passes only when
every run fails). The results on commit 9f5158a are given in the table
below.

================  ============================================  ===============================================
Run               Release 1.1's B0 RTL                           Repaired RTL
================  ============================================  ===============================================
occupancy_error   16 of 24 cases fail: "OCCUPANCY 3 moved by 0  0 of 24 cases fail
                  while its lines in the cache moved by 1"
install_progress  "accepted at cycle 1069 is unanswered after   2,612 requests (8 entries), longest answer 83
                  1000 cycles (fill on MSHR 3, R at cycle       cycles; 2,623 (24 entries), longest 177; the
                  1077)"; the invalidation never ends           invalidation ends 6,386 and 6,308 cycles after
                                                                its write
flush_traffic     "FLUSH_BUSY still set 158730 cycles after     FLUSH_BUSY falls 32,582 and 32,638 cycles after
                  the flush was written"                        the write, with 560 and 567 lines dirty at the
                                                                flush all written and answered
================  ============================================  ===============================================

The locked bench passed 12 of 12 runs on the repaired RTL, and the gated
macro clock check 11 of 11. The equivalence of B0's synthesized copy with
A1's RTL carrying the same repairs, and with its own RTL, ended EQUIVALENT
on 548 outputs and 521 SRAM pins in both jobs (``make b0-equiv``).

Weaknesses of the tests:

* The retry rule of fault 1 has no directed test. Its race needs a set
  event, a port grant and the retry in three consecutive slots.
* The flush run catches the old FLUSH_BUSY rule at 8 entries only. At 24
  entries the writeback buffer happened to drain once, so a design with a
  fair walk and the old rule passes there.
* The flush bound (158,720 cycles) is loose, so a walk that gets fewer
  than one writeback entry in two could still pass.
* The invalidation part fails on release 1.1 only because it invalidates
  the function of the oldest request in flight.

3 Layouts
=========

Each layout was built by ``make b0-final`` into a scratch folder and judged
by the sign-off command, in full for b2-1 and on the groups clocks, slack
and electrical for the others. The clk spread is the project's clock
report on the flow's extraction at the slow corner. The figures are given
in the table below.

======  ==================================  ======  ======  =========  ======  ======================
Layout  Change                              Setup   Hold    Clock-pin  clk     Result
                                                            slew, tt   spread
======  ==================================  ======  ======  =========  ======  ======================
b2-1    repaired RTL, flow of release 1.1   +0.107  +0.114  152.6 ps   0.360   clocks failed; all else
                                                                               passed
b2-2    a gate's leaves shared among        +0.633  +0.110  151.6 ps   -       clocks failed
        buffers beside it, at most four
b2-3    b2-2 with leaves split to 100 fF    +0.665  +0.127  121.4 ps   0.577   the groups pass
        of estimated load, not 120
b2-4    b2-1 with leaves split to 100 fF    +0.625  +0.076  118.4 ps   0.569   electrical failed: a
        (CLOCK_GATED_LEAVES=1000 on the                                        port without a buffer
        command line)                                                          (ftl2_req_valid)
======  ==================================  ======  ======  =========  ======  ======================

In b2-1 nine u_regs registers of one leaf had 152.6 ps at the typical
corner. Their clkbuf_16 leaf received a 224 ps edge from its gate's buffer,
which drove seven clkbuf_16 leaves over 520 um::

    pclk_gated_1507/X   rise 0.224   (7 leaves, x 1,557 to 2,081 um)
    pclk_leaf_1511/X    rise 0.152   (9 registers)

With the leaves shared among buffers beside the gate (b2-2) that edge fell
to 141 ps, and the worst pin moved to a leaf of nine registers whose own
load gave 151.6 ps. The cluster limit of 120 fF had left no room, and at
100 fF (b2-3) the worst pin has 121.4 ps.

The smaller leaves of b2-3 and b2-4 raised the clk spread from 0.360 to
about 0.57 ns, with or without the shared gate buffers, so the spread
comes with the leaf split. Its earliest register is an MSHR slot register
on a small leaf (3.31 ns against 4.24 ns for the latest, a writeback
entry's register). The spread is not a sign-off item, hold holds +0.127
ns, and the spread was not worked down. Layout b2-4 was not taken further:
its flow left ``ftl2_req_valid`` without an input buffer, which the
electrical check failed.

b2-1 also passed every other group, with 89.44 mW, 474,047 um2 of cells,
mutants and coverage, and its record check failed only on the figures
that the layout moved (setup +0.107 against +0.633 recorded). Its flow left
three clock pins of the pass-through's stage gate over the flow's 0.75 ns
aim: that gate drives a lockup latch of the dclk chain 1.4 mm away. The
sign-off's limit for those pins is the design-wide 1.5 ns, which they meet
(1.10 ns at the slow corner in b2-3).

4 SRAM address and mask pins
============================

An SDC limit cannot name macro pins, so B0's sign-off holds every pin to
the design-wide 1.5 ns of ``constraints/b0/limits.sdc``, and the
configuration's reason for the SRAM pins now says so. The 0.75 ns of the
specification is measured by ``make b0-macro-pin-slew`` on the sign-off's
final database and slow-corner extraction. On b2-1 it read 188 pins on 9
macros, worst 0.432 ns at u_tag0's addr0[5], and its failing copy with a
0.2 ns limit found 134 pins over. B0's hand-off views are now written from
B0's constraints and its flow's SRAM views (``make handoff-b0``).

5 Fault 4, one reset for three domains
======================================

The reported fault is that ``rst_n`` resets the clk, pclk and dclk domains
together, so no domain can be reset alone and a reset of the map cache
stops the pass-through. The mend asked for is a reset per domain, the
pass-through's from the front end. It was not made, because the locked
testbench cannot drive such pins and requires the opposite behaviour:

* It connects ``rst_n`` alone. A new input pin is left unconnected, which
  the sign-off's gate-level runs start at random, as a test of an
  unconnected active-low input on a small block showed.
* Its pass-through checker fails a run when ``pt_out_valid`` is high while
  ``rst_n`` is low ("pt_out_valid is not low in reset"), and its reset run
  offers a beat every cycle through each reset.
* Its reset run expects a register written before the reset to read its
  reset value after it (QUOTA 1,024), so ``rst_n`` must reset the pclk
  domain too.

A design with a separate pass-through reset would therefore fail the
locked bench, its gate-level runs and its mutant check. The specification's
section 2.2 no longer says that a reset of dclk alone leaves the other
domains alone, and the integration notes tell the front end to hold
``pt_in_valid`` low around a reset.

6 Not checked
=============

* b2-2 and b2-3 were judged on three groups only. Run signoff-s13 judges
  the committed flow in full.
