====================================================================
b0-pt-reset : B0's pass-through reset of its own
====================================================================

1 Fault and mend
================

``mc_reset`` took the block's one ``rst_n`` into the synchronizers of all
three domains, and the dclk synchronizer's output cleared both valid flops
of the pass-through. A reset of the map cache, for instance after a
map-table error, therefore cleared ``pt_out_valid`` when ``rst_n`` fell,
dropped the two beats in the stages and ignored every beat offered until
the second dclk edge after the release. The flash side counts on the
pass-through's exact two-cycle latency and cannot notice a lost beat.

B0 mends it in ``eco/mapcache_b0_pt_reset.patch``, applied after the
repairs (Map Cache Specification, sections 2.2 and 16.8). A new input
``pt_rst_n`` from the front end resets the dclk domain alone through its
synchronizer, and ``rst_n`` resets clk and pclk, which come from one source.
In scan mode ``rst_n`` drives every domain's registers and the two flops of
the dclk synchronizer, so ``pt_rst_n`` reaches no flop there. The pin is on
the west edge, one corridor pitch below ``pt_in_valid``, and every other
pin keeps A0's place. ``pt_rst_n`` takes ``rst_n``'s bound of one dclk
period with no hold check (``constraints/b0/pt_reset.sdc``). The locked
bench connects it, driven with ``rst_n``, under ``MC_TB_PT_RESET``, which
B0's design description and extra bench set. A0 and A1 are released
layouts and keep the shared reset.

2 Tests
=======

``tests/mc_tb_pt_reset.sv`` was written from the documents by someone other
than the author of the RTL change. Both tests run at 8 and 24 MSHR
entries. The map_reset test holds ``rst_n`` low for 54.6 ns while a beat
is offered in every dclk cycle and FTL and register traffic run. The
pt_reset test pulses ``pt_rst_n`` four times (23.5 to 71.6 ns) while two
copies of the block take the same inputs and only one gets the pulses,
and compares every output but the pass-through's in every clk cycle, and
the registers, status, events, counters and occupancy after each pulse.
The results are given in the table below.

=====================  ===================================================  =================
Run                    Bad input (``make b0-pt-reset-bad``)                 B0's RTL
=====================  ===================================================  =================
map_reset, 8 and 24    B0 with the shared reset: "beat 1825 sampled at      pass, 1 s each
                       edge 1826 did not leave at edge 1828"
pt_reset, 8 and 24     ``pt_rst_n`` also resets clk: "m_axi_bready of the   pass, 1 s each
                       block is 0, the reference's 1"
pt_reset, 8 and 24     dclk synchronizer on ``rst_n``: "pt_out_valid did    (same runs)
                       not fall with the reset"
=====================  ===================================================  =================

A request held valid from the first clk cycle after the reset was accepted
in cycle 257, and a register read offered in the first pclk cycle in the
first. Seeds 2 to 8 passed on both tests and sizes, and a copy whose dclk
domain left reset one edge late failed pt_reset; neither is in the
targets. The locked bench passed 12 of 12 runs on the new RTL, and the
repair tests 6 of 6.

Weaknesses of the tests:

* They run in the simulator on the RTL only, one seed each, with no scan
  mode, no overlap of the two resets, no pulse shorter than a dclk period
  and no edge that meets a dclk edge.
* The pulses have fixed phases and lengths, the first-cycle check uses one
  request on port 0 and a register read, and no FLUSH, INVALIDATE, EVICT
  or DRAM error runs during a pulse.
* A fault that acts alike on both copies passes the comparison and is
  caught only by the PPA and register checks.

3 Layouts
=========

Layout p1 (commit f2e7246) routed clean, and the sign-off command failed
its constrained check in shift mode::

    FAIL  constrained  18 of 19 items passed, 477 s
            fail input_delay/shift: 1 inputs have no set_input_delay: pt_rst_n

Shift mode cuts the pass-through inputs, ``pt_rst_n`` among them, and it
still reached the clear pins of the dclk synchronizer's two flops. The
design review of the change had found the same path as a test hazard
(B0-13): a front end that shifts a 0 onto ``pt_rst_n`` in SoC test clears
two flops of a chain. In scan mode those two flops now take ``rst_n``, and
the run was stopped before DRC. Layout p2 (commit a3a8f3b) passed every
check but the record, whose figures were then those of run signoff-s13,
and run signoff-s15 rebuilt it byte for byte (DEF ``2f6809f2...``). Its
figures against B0 of run signoff-s13 are given in the table below.

===========================  ================  ================
Figure                       signoff-s13       p2, signoff-s15
===========================  ================  ================
synthesized cells            29,576            29,890
placed cells (sign-off)      -                 39,963
cell area                    477,041 um2       477,041 um2
power                        90.20 mW          89.84 mW
setup, slow                  +0.665 ns         +0.099 ns
hold, fast                   +0.127 ns         +0.060 ns
clock-pin slew, typical      121.4 ps          119.3 ps
port skew                    0.290 ns          0.321 ns
IR drop                      0.40%             0.40%
branch coverage              99.51%            99.27%
===========================  ================  ================

The worst setup path runs from ``ftl3_req_data[39]`` to the address of tag
bank 3 (``u_tag3.u_macro/addr0[6]``): 5.3 ns of port budget, then 7.0 ns
through the request mux and seven repair buffers, one of them a buf_2
with a 1.07 ns edge on 139 fF. It is the FTL-to-tag class that the README
lists as not worked at its route, and it moved from +0.665 ns with the
placement of the new netlist. Synthesis of the previous RTL gave 29,585
cells on this machine, so the 314 more cells come from the optimizer's
different path through the changed netlist, not from the reset logic. The
cell area equals run signoff-s13's to the fourth decimal, and was
measured again from the routed DEF (39,963 cells, 477,041.2704 um2).

4 Not run
=========

No gate-level run of the reset tests was made, and the sign-off's gate
simulation drives ``pt_rst_n`` with ``rst_n`` only. No timing check
covers the fall of ``pt_out_valid`` between dclk edges when ``pt_rst_n``
is asserted, which the integration notes leave to the flash side (B0-11).
