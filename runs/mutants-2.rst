==================================================================
mutants-2 : the park order and replay entry survivors
==================================================================

1 Cause
=======

The sign-off mutant check on the frozen RTL caught 28 of 30 mutants over
all modules and 20 of 20 in control logic. The two survivors, listed in
the table below, had been argued in mutants-1 by reading the RTL only.

==========  ==============================================================
Survivor    Change
==========  ==============================================================
5           the CLK pin of the clock gate of replay entry 1 of port 0
            (``u_port0.g_replay[1].u_gate``) takes the inverted clk, so
            the entry loads at the falling edge, half a cycle early
18          ``u_issue.replay_done`` stuck at 0 as the select of the park
            order shift into entry 9, so entry 9 keeps its port number
            on a reissue instead of taking that of entry 10
==========  ==============================================================

The report names survivor 18 by its source line only. The entry is that of
the stuck select in the check's mutated netlist, whose other input is the
register of entry 10. mutants-1 numbered this survivor 17 and described it
as the shift of entry 9 into entry 8.

::

    note: survivor 5 (all): rtl/mc_clock_gate.sv:13: u_mshr.g_entry[0].g_slot[0].u_slot_gate.clk
          inverted at pin CLK of u_port0.g_replay[1].u_gate.u_cell
    note: survivor 18 (all): rtl/mc_issue.sv:96: u_issue.replay_done stuck at 0 as the condition
          of 'order[e] <= order[e + 1];', in the logic of u_issue.order

2 Fix
=====

2.1 Park order test
-------------------

The test ``review3`` fills the park order. Every MSHR holds a miss whose
fill is held, and each port in turn sends an update, a lookup and an
update of one LPN in three consecutive grants. The first request parks for
want of an MSHR and the two behind it park on its line, so twelve requests
park, three of each port. In four of the eight trials the last port sends
only the update and the lookup, which leaves eleven. The trials start on
each port in turn. One held fill is then released, the first reissue
allocates the freed MSHR, and the rest reissue in park order. Every update
carries its own PPA, so each response must return the PPA of the update
ahead of it in park order, which the reference model checks as well. A
lookup of the line on every port must then hit on the last update.

The bench already has the twelve runs that the sign-off rules allow, so
``review3`` follows ``replay`` in the run ``test=replay,review3``. Its
FIGURE line stays ``hit_latency_cycles 5``. The run takes 0.36 s instead
of 0.30 s in the sign-off bench, whose runs take 5.9 s in all (5.8 s
before).

2.2 Replay entry probe
----------------------

The same file holds a probe that reads the twelve replay entry registers
a quarter period after every rising and every falling clk edge. An entry
that changes in the low half of a cycle fails the run. The sign-off bench
must not reach inside the design, so the probe is compiled only when the
macro ``MC_TB_ENTRY_PROBE`` is defined, in hand runs of the simulator or
Verilator. It then checks every run, and ``review3`` fails when it saw no
entry load, or when ``+entry_probe_required`` is given and the probe is
missing.

3 Results
=========

3.1 Sign-off mutant check
-------------------------

The table below compares the check on the committed tree with the check on
the same tree with the changes of this record.

=========================  ============  ============
Draw                       Before        After
=========================  ============  ============
All modules (30)           28 caught     28 caught
Control logic (20)         20 caught     20 caught
Survivors                  5, 18         5, 18
=========================  ============  ============

The draw did not move. Mutants 13, 92, 98 and 107 changed between caught
and hung, which count alike. The check's own builds of survivors 18 and 5
pass ``test=replay,review3``.

3.2 Mutant copies
-----------------

Each mutation was made by hand in a copy of the RTL. The copies were run
with ``review3`` in the simulator, and the probe's copies also in
Verilator with ``test=replay,review3``, as the table below gives.

=====================  ==========  ===========  =========================================
Copy                   Probe       Verdict      First error
=====================  ==========  ===========  =========================================
RTL as frozen          on          PASS         none, with 92 entry loads, all at a
                                                rising edge
RTL as frozen          missing,    FAIL         the replay entry probe is required but
                       required                 was not compiled in
Survivor 18            off         PASS         none
Entry 8 shift stuck    off         FAIL         port 2 response for tag 4, which is
(one entry lower)                               not in flight (cycle 531), then parked
                                                request 9 of 12 (port 3) was not
                                                answered after an MSHR retired
Survivor 5             off         PASS         none, in all twelve runs
Survivor 5             on          FAIL         replay entry 1 of port 0 changed in
                                                the low half of the clk cycle (cycle
                                                402, 8 errors, 47 in Verilator)
=====================  ==========  ===========  =========================================

All twelve runs of the frozen RTL also pass with the probe compiled in,
in both simulators.

4 Open items
============

Neither survivor can be caught by the sign-off bench, so both stay
listed here.

* Survivor 18 changes no output in any state that the grant rules can
  reach, by the argument below, which no tool has proved. A port is granted
  only while its replay queue is empty, and after its first park only the
  two requests behind it in stages R and I can park. Three parked requests
  of one port therefore come from three consecutive grants, park in three
  consecutive cycles and stand together in the park order. Eleven or more
  parked requests need three ports with three each, so entries 9 and 10
  (and 11) belong to one port and the stuck shift moves a port number onto
  itself. Hand runs of all twelve runs with a monitor of ``u_issue.order``
  saw 13 shifts with eleven or twelve parked requests, 12 of them in
  ``review3`` and one in ``reset``, and none with entries 9 and 10 of
  different ports. Entries 8 and 9 differed at 8 shifts with ten or more
  parked requests, all in ``review3``, which is why the copy with entry 8
  stuck fails.
* The copy of survivor 5 passes every run without the probe, as the
  argument of mutants-1 expects. The probe catches it in hand runs only,
  so it stays a survivor of the sign-off draw.
* The probe has no make target, so the hand runs above are the only record
  of it failing on a bad input.
