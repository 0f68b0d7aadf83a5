==================================================================
mutants-3 : clock gate edge check, and proofs on the park order
==================================================================

1 Cause
=======

Run signoff-s6 left two survivors of the sign-off mutant draw on both
levels, survivor 5 (the CLK pin of the clock gate of replay entry 1 of
port 0 takes the inverted clk) and survivor 18 (``u_issue.replay_done``
stuck at 0 as the select of the park order shift into entry 9). The
replay-entry probe of mutants-2 catches survivor 5, but it reads the entry
registers by name. The mutant check simulates a flattened copy of the
design in which those registers have no names, so the probe can't serve
there.

2 Clock gate edge check
=======================

The check (``tb/mc_tb_gate_edges.sv``) is bound into every
``sky130_fd_sc_hd__sdlclkp_1`` cell, which is the cell that the RTL
instantiates for each clock gate. At each edge of the gated clock it reads
the bench's clock of the gate's domain (``dclk`` for the pass-through
gates, ``pclk`` for the register file's gates outside its counters,
``clk`` for the rest). A rising gated clock with its domain clock low, or a
falling one with it high, fails the run, and a run that sees no gated rise
fails too. The check finds the gates by their cell and reads no register
of the design, so it runs alike on the RTL and on the mutant check's
flattened designs, whose gate instances keep their cell.

The check is compiled when ``MC_TB_GATE_EDGES`` is defined. Both sign-off
configurations name it as an extra bench with the runs
``test=replay,review3``, ``test=workload`` and ``test=passthru`` (with
``+rev=a1`` on A1). An extra bench counts for coverage and mutants, is not
run on the netlists (whose gates are resized), and does not count at a
release.

3 Results
=========

3.1 Own runs
------------

``make bench-edges`` runs the replay run with the check in the simulator,
and ``make bench-edges-bad`` runs it on a copy of the RTL whose replay
entry 1 of each port is clocked on the inverted clk. Both run in CI. The
table below gives their results.

======================  =======  ==========================================
Run                     Verdict  Check line
======================  =======  ==========================================
``bench-edges``         PASS     7,687 gated rises, all on their domain
                                 clock's rising edge
``bench-edges-bad``     FAIL     21 errors, the first at 6,194 ns: gated
(expected to fail)               clock of ``u_port3.g_replay[1]`` rose
                                 while its domain clock was low
======================  =======  ==========================================

In Verilator the extra bench's runs saw 7,689 gated rises in the replay
run and 57,439 in the workload run, all on their domain clock's rising
edge.

3.2 Sign-off mutant check
-------------------------

``signoff run ... --only design,bench,coverage,mutants`` was run on both
levels with the committed extra bench (commit 6f7817c). The table below
compares it with run signoff-s6.

=========================  =============  ==============  ==============
Figure                     signoff-s6     A0, 6f7817c     A1, 6f7817c
=========================  =============  ==============  ==============
All modules (30)           28 caught      29 caught       29 caught
Control logic (20)         20 caught      20 caught       20 caught
Survivors                  5, 18          18              18
By the bench alone         93.3%          93.3%           93.3%
=========================  =============  ==============  ==============

Survivor 5 is caught in ``test=replay,review3`` by the extra bench, whose
first error reads::

    ERROR: 6074000: gated clock of mapcache_tb.dut.u_port0.g_replay[1].u_gate.u_cell.u_edge_check
           rose while its domain clock was low

The last row is the share that the design's own bench reaches without the
extra bench, which is what binds at a release. Coverage stays at 100% of
lines and 99.5% of branches.

4 Park order survivor
=====================

4.1 Proofs
----------

No test can kill survivor 18 if it changes no output, so two claims were
proved from reset with SymbiYosys and Yices (k-induction) on the frozen
RTL (``model/formal``, ``make formal``). The equivalence checker of the
flow gave no answer on the mutant in two runs of 8 and 10 minutes, since
it pairs registers and the mutant's entry 9 has no partner
(``tools/logs/equiv-survivor18.txt``). The results are given in the table
below.

==============  ==============================================  ========  =========
Claim           Statement                                       Result    Wall time
==============  ==============================================  ========  =========
``order``       ``order_count >= 11`` implies                   proved,   8 s
                ``order[9] == order[10]``, with four            depth 3
                invariants that make it inductive
``reach``       a park order of twelve entries is reached       step 16   14 s
``pair``        the original and the mutant drive every         proved,   53 s
                output, every SRAM input pin and every pin of   depth 2
                the pclk and dclk registers alike, with
                ``scan_en`` low
``order-bad``   ``order_count >= 10`` implies                   fails at  32 s
                ``order[8] == order[9]`` (a false claim)        step 14
``pair-bad``    the pair against a design whose tag             fails in  17 s
                initialization counts by two                    base case
==============  ==============================================  ========  =========

In the pair, registers behind clock gates take the gate's enable, the
registers of pclk and dclk, the SRAMs and the tie cell are cut to shared
inputs whose pins are compared, and every register that the mutant can't
disturb is shared with both next values compared. The park order entries,
``slot_port`` and the port of stages R, C, D and O may differ, and must
agree only while they are read (``model/formal/README.rst``, section 1).

4.2 Argument of mutants-2
-------------------------

The proof corrects the argument of mutants-2, section 4. A port with two
parked requests can be split by one request of another port granted
between its two grants (an order of 2, 2, 2, 3, 3, 3, 0, 1, 0, 1 was seen in
a counterexample of a false claim). A port with three parked requests is
always contiguous, since its three grants are consecutive, and eleven or
more parked requests need three such ports, so entries 9 and 10 never
belong to two ports. The directed test of mutants-2 (``review3``, twelve
and eleven parked requests) stays in the bench.

5 Open items
============

* Survivor 18 stays a survivor of the sign-off draw, which the sign-off's
  own proof could not decide in its time. It is proved harmless in
  functional mode only. With ``scan_en`` high an MSHR slot register loads a
  stale port number, and whether that reaches an output was not checked.
* The proofs cut the pclk and dclk domains and take one clock. Crossings
  and a reset asserted again later are not covered.
* A shared register of the pair takes its reset value from the original,
  so the pair would not see a mutant of a reset value.
* The domain of each gate of the edge check is taken from its instance
  path. A gate added under a new name in the register file would be judged
  against clk.
