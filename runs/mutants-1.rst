=============================================
mutants-1 : survivors of the first mutant run
=============================================

1 Cause
=======

The first mutant run of the sign-off command on the RTL at eight MSHRs
caught 23 of 30 mutants over all modules (85% needed) and 14 of 20 in
control logic (70% needed). The survivors sat where the bench never looked
at the ports: the reset release of the register port, the high bits of a
function's table base, each function's quota flag as it crosses its quota,
read errors and writebacks on the higher MSHR and writeback indices, the
way wait on MSHRs other than one, the order of stalled reads, and a flush
under heavy hit traffic.

2 Fix
=====

Each of those behaviours got a check at the ports in an existing run, so
the bench still has twelve runs. Their simulation time rose from 4.7 s to
7.7 s.

3 Results
=========

The table below compares the two runs.

=========================  ============  ============
Draw                       Before        After
=========================  ============  ============
All modules (30)           23 caught     28 caught
Control logic (20)         14 caught     20 caught
=========================  ============  ============

The two survivors change nothing at the ports, so they stay listed here
and no check can catch them:

* Survivor 5 inverts the clock of replay entry 1 of port 0. The entry loads
  the same stage C value half a cycle early, and in that half cycle it is
  read only through compares gated by its own valid bit, which is still 0.
* Survivor 17 stops the shift of park-order entry 9 into entry 8. Entries
  9 and 10 can hold different ports only with eleven or more parked
  requests split across a port boundary there, which the grant rules
  (three parked requests at most per port, taken from consecutive grants)
  never produce.

Neither argument was checked by a proof; each rests on reading the RTL.
