===============================================================
bench-a1 : A1 testbench on the A0 and A1 RTL and the A0 netlist
===============================================================

1 Bench
=======

The bench learns its revision from the plusarg ``+rev=a1``; without it the
design under test is taken to be A0. The revision sets the reference model,
whose victim choice then masks function 0's valid lines from misses of
functions 1 to 15 (Map Cache Specification, section 11.3) and whose shadow
sets EVENT.QUOTA_EVICT at each install that replaces another function's line
for a requester that was at quota at victim choice (section 11.4). Where the
shadow does not follow the cache, the bench no longer compares QUOTA_EVICT in
A1. A0 behaviour of the model is unchanged.

In A1 a miss of a virtual function waits forever in a set that function 0
fills, unless firmware evicts function 0 there (section 11.3). Under the A0
runs the bench therefore plays that firmware rule when ``+rev=a1`` is given.
Once WAY_WAIT is set, it writes CTRL.EVICT for function 0 in the set of each
request of functions 1 to 15 that has waited 1,200 cycles, where function 0
has had at least eight lines, and then clears WAY_WAIT. The shadow drops the
same lines, so a serial run stays exact. The A1 run turns the rule off and
issues its own evictions.

The A1 run (``+test=a1``, with ``+cases=`` for a subset) holds the cases of
section 11.5. Each runs on both revisions and checks that revision's
behaviour, as given in the table below.

====  ===============================  ==========================================  ==============================
Case  Section 11.5                     Checked in A1                               Checked in A0
====  ===============================  ==========================================  ==============================
1     Miss of function 3 to a set of   No response and one busy MSHR after         The oldest line of function 0
      function 0 (DR-7)                1,060 cycles, hits on the miss's port and   is replaced at once, EVENT 0
                                       the others within 7 cycles (old lines of
                                       the set too), EVENT 0 at 960 cycles and
                                       WAY_WAIT at 1,060, OCCUPANCY of function
                                       0 kept; EVICT then lets it install. In a
                                       set where function 0 is over quota, a
                                       function 5 line is taken instead
2     Misses on every MSHR, EVICT      Eight misses hold every MSHR, function 0    16 misses answered without
      (DR-16)                          hits on all four ports within 7 cycles,     an eviction, 16 installs
                                       eight more misses park and stop every       over valid lines
                                       port, WAY_WAIT; EVICT of function 0 lets
                                       all 16 complete with function 0 enabled,
                                       each dirty line of function 0 written
                                       once with its newest PPA
3     Function 0 misses in such a set  Its own oldest line is replaced, also       The same, and the miss of
                                       beside a waiting miss of function 3,        function 3 is answered
                                       which keeps waiting
4     Below quota, one line short      QUOTA_EVICT 0, AT_QUOTA set after           The same
5     At quota                         QUOTA_EVICT 0 while the fill is held, 1     QUOTA_EVICT 0 throughout
                                       after the install over a function 5
                                       line, 0 after own and invalid victims
6     At quota, read error             Only READ_ERROR; the same line read again   Only READ_ERROR, then 0
                                       sets QUOTA_EVICT
7     Victim dropped by invalidation   QUOTA_EVICT 0, EVICT_COUNT unchanged        The same
8     Clear against set                QUOTA_EVICT reads 1 exactly when the        QUOTA_EVICT never reads 1
                                       install's stage C is in the clear's
                                       cycle or later, swept over -2 to +2
====  ===============================  ==========================================  ==============================

The sign-off bench allows twelve runs, and design.json already has twelve,
so the A1 run follows the quota run in the entry ``+test=quota,a1``.
design_a1.json lists every entry of design.json with ``+rev=a1`` added. The
target ``bench-netlist`` runs chosen entries (``NETLIST_RUNS``, by default
basic and the A1 run) on a netlist given as ``NETLIST``, with
``NETLIST_REV=+rev=a1`` for an A1 netlist.

2 Runs
======

The RTL runs were made with ``make bench`` and ``make a1-bench``, the netlist
runs with ``make bench-netlist`` on the routed A0 netlist and every entry of
design.json. Times are wall-clock seconds on the simulator, including its
build. Their results are given in the table below.

==========================  ===========  ===========  ====================
Entry                       A0 RTL       A1 RTL       A0 routed netlist
==========================  ===========  ===========  ====================
workload                    PASS 2 s     PASS 3 s     PASS 4 s
basic                       PASS 1 s     PASS 1 s     PASS 2 s
forward                     PASS 1 s     PASS 1 s     PASS 3 s
install                     PASS 2 s     PASS 2 s     PASS 2 s
passthru                    PASS 0 s     PASS 0 s     PASS 2 s
quota,a1                    PASS 3 s     PASS 3 s     PASS 7 s
replay,review3              PASS 1 s     PASS 1 s     PASS 4 s
errors                      PASS 2 s     PASS 1 s     PASS 3 s
invalidate                  PASS 1 s     PASS 1 s     PASS 4 s
events,review2              PASS 4 s     FAIL 3 s     PASS 15 s
reset                       PASS 1 s     PASS 2 s     PASS 5 s
flush                       PASS 2 s     FAIL 2 s     PASS 5 s
==========================  ===========  ===========  ====================

Every entry keeps its FIGURE lines on both revisions (hit latency 5 cycles,
hit throughput 100.00%, pass-through latency 2 cycles). The A1 run alone
takes about 22,500 clk cycles, and all eight cases pass on the A0 RTL, the
A1 RTL and the A0 netlist. The sign-off command's bench check
(``--only lock,design,bench``) passes with design.json, 12 runs in 6.6 s of
simulation. The A1 sign-off configuration, which reads design_a1.json,
gives the A1 column again in its bench check, with the same two entries
failing.

3 Failures on the A1 RTL
========================

Two entries fail on the A1 RTL. Both failures come from checks that state
A0's victim choice, where a virtual function's miss replaces a line of
function 0, which change 1 forbids. The patched RTL behaves as the
specification says in each of them.

* Review case 4 fills set 70 with function 0 and expects the misses of
  function 3 to take the flushed ways when the write responses arrive, within
  400 cycles. In A1 those ways still hold function 0's lines, so the misses
  wait until the firmware rule's eviction, whose steps come only after the
  flush walk's (section 9), past the 400 cycles::

      ERROR: 925340000 cycle 69397: case 4: the miss of port 0 waiting for a way was not answered after the write responses freed ways of its set

* Review case 7 expects six misses of function 3 to hold six of function 0's
  lines as victims in set 70, leaving its OCCUPANCY at 2::

      ERROR: 1024158000 cycle 76809: case 7: OCCUPANCY of function 0 with six of its lines held as victims: register 200 reads 00000008, expected 00000002 (mask ffffffff)

* The flush run's pending-flush test fills set 20 with function 0 and
  expects a line of function 8 there to be evicted by a later install. In A1
  function 8's miss waits until the eviction of function 0, after which the
  install finds an invalid way, so the line is written only once and stays
  dirty in the cache::

      ERROR: 287134000 cycle 21534: flush_pending: 1 writes of the line, expected the flush and the eviction

These checks are left as they are and listed as misses of the A1 bench. They
need an A1 branch in the review and protocol tests, which this change does
not touch.

4 Checks seen to fail
=====================

The A1 run was run against the other revision's RTL, and against copies of
the patched RTL with one fault each. Each fault is caught by the case meant
for it, as the table below shows.

=====================================================  ==============================
Input                                                  Failing cases
=====================================================  ==============================
A0 RTL with ``+rev=a1``                                1, 2, 3, 5, 6, 8
A1 RTL without ``+rev``                                1, 2, 3, 5, 6, 8
QUOTA_EVICT set without a valid victim                 7
QUOTA_EVICT from the at-quota flag at the install      4, 5, 6, 7
QUOTA_EVICT also at a read-error completion            6
Clear wins over a set in the same cycle                8
Change 1 masking invalid ways too                      1, 2, 3 (hang)
=====================================================  ==============================

``make bench-netlist-bad`` runs case 1 with the other revision's
expectations and passes only when it fails on its own line; on the A0
netlist::

    CASE 1 FAIL case 1, after 1,024 cycles of waiting: EVENT reads 00000000, expected 00000004 (a1)

5 Open items
============

* The A1 netlist has not been run. It runs as
  ``make bench-netlist NETLIST=... NETLIST_REV=+rev=a1``.
* Review cases 4 and 7 and the pending-flush test fail on the A1 RTL, as
  given in section 3.
* design.json holds the sign-off limit of twelve runs, so a further test
  must join an existing entry. design_a1.json copies the entries by hand
  and must follow any change of design.json.
* In A1, case 2 found that a waiting miss retried during the eviction walk
  can take a line of its own function installed just before (rule 3 of
  section 5.1). In the run, 11 of the 16 installs replaced a line of
  function 3, three more than with every dropped way taken first, and three
  ways stayed invalid. This agrees with the specification, so the case
  checks only that the installs over valid lines and the lines left add up
  to 16.

6 A1 branches of the review and flush checks
============================================

The three checks of section 3 now take their expectation from the bench's
revision. The A0 branch of each is unchanged. Each A1 branch is derived
from sections 5, 9 and 11.3 of the Map Cache Specification and is given in
the table below.

==================  ======================================  ===========================================
Check               Stimulus in A1                          Expected in A1
==================  ======================================  ===========================================
Review case 4       As in A0: set 70 filled by function 0,  The four held misses get no way either, so
                    four flush writebacks and four fills    OCCUPANCY of function 0 stays 12. After the
                    of function 3 held, four waiting        write responses, the fills and the end of
                    misses, a fifth parked                  the flush, plus at least 400 cycles, none
                                                            of the eight misses is answered, MSHR_BUSY
                                                            is 8 and OCCUPANCY of function 0 is 12.
                                                            The case then writes EVICT of function 0
                                                            in set 70. The eight misses are answered
                                                            within 1,500 cycles each and the parked
                                                            one after them, function 0 stays enabled
                                                            and its OCCUPANCY falls to 4
Review case 7       The six misses that hold ways 2 to 7    OCCUPANCY of function 0 is 8 with its six
(eviction beside    are function 0's own, the two waiting   lines held by its own misses, 6 after the
waiting misses)     misses are function 3's as in A0        eviction and after the installs, function 3
                                                            holds 2. The other checks are A0's: the
                                                            eviction leaves the held ways, the waiting
                                                            misses wait for the flush write responses,
                                                            line 1 is written once after its flush
                                                            write, six installs replace a valid line
Pending flush       Function 0 is evicted from set 20 and   As in A0: one write of X before the held B
(flush run)         then takes seven ways, so X takes the   response, two in all, DRAM matches the model
                    eighth
==================  ======================================  ===========================================

Case 4 keeps A0's stimulus and checks the A1 rule itself, because its set is
the case of section 11.3: a set that function 0 fills, where the misses of
function 3 must wait whatever write responses or fills arrive, and the
eviction command is the only release. The case turns the bench's firmware
rule off and writes the eviction itself, so the wait is not cut short at
1,200 cycles. Case 7 and the pending flush test other rules (an eviction
leaves lines held as victims, and a second writeback waits for the first
one's response). In A1 no miss of another function can hold a line of
function 0 as its victim, so case 7 uses function 0's own misses. In the
flush run, X of function 8 could not enter a set that function 0 fills, so
function 0 is given seven ways. A set left to earlier traffic could still
hold old lines of function 0, which is why it is evicted first. The A1
branches of case 7 and the pending flush hold on both revisions, so the A1
victim rule is checked among them by case 4 alone.

The RTL runs were made with ``make bench`` and ``make a1-bench``. Times are
wall-clock seconds on the simulator, including its build. Their results are
given in the table below.

==========================  ===========  ===========
Entry                       A0 RTL       A1 RTL
==========================  ===========  ===========
workload                    PASS 2 s     PASS 2 s
basic                       PASS 1 s     PASS 1 s
forward                     PASS 1 s     PASS 1 s
install                     PASS 2 s     PASS 1 s
passthru                    PASS 0 s     PASS 1 s
quota,a1                    PASS 3 s     PASS 1 s
replay,review3              PASS 1 s     PASS 1 s
errors                      PASS 1 s     PASS 1 s
invalidate                  PASS 1 s     PASS 1 s
events,review2              PASS 3 s     PASS 2 s
reset                       PASS 1 s     PASS 1 s
flush                       PASS 1 s     PASS 2 s
==========================  ===========  ===========

The sign-off bench check (``--only lock,design,bench``) runs the same entries
in Verilator. Its results are given in the table below.

==========================  ===========  ============  ====================
Configuration               Runs         Bench check   Simulation
==========================  ===========  ============  ====================
mapcache (design.json)      12 of 12     PASS 53.9 s   7.0 s
mapcache_a1 (A1 entries)    12 of 12     PASS 63.3 s   7.8 s
==========================  ===========  ============  ====================

The new branches were also run against inputs they must reject. The A1
branches were given the A0 RTL with ``+rev=a1``, and copies of the A1 RTL
with one fault each. The results are given in the table below.

=====================================================  ================================
Input                                                  Result
=====================================================  ================================
A0 RTL with ``+rev=a1``                                case 4 fails, case 7 and the
                                                       pending flush pass
A1 RTL without ``+rev``                                cases 4 and 7 fail as in
                                                       section 3, the flush run hangs
                                                       before the pending flush
Eviction drops lines held as victims                   case 7 fails
Writeback sent before the older write of its line      pending flush fails
has its response
=====================================================  ================================

The first lines of the failing runs were::

    ERROR: 22641000 cycle 1699: case 4: OCCUPANCY of function 0 with eight misses of function 3 in its set (a1): register 200 reads 00000008, expected 0000000c (mask ffffffff)
    ERROR: 58030000 cycle 4353: case 7: OCCUPANCY of function 0 after the eviction: register 200 reads 00000000, expected 00000006 (mask ffffffff)
    ERROR: 261080000 cycle 19580: flush_pending: 2 writes of one line left before the first one's B response

These runs were made by hand and have no make target, so they are not
repeated by ``make``. With this change, the failures of section 3 and the
second open item of section 5 are closed. Case 6's stored quota flag is still
checked only by ``make bench-kept``, which was not run.

7 Requester's quota flag (survivor 20)
======================================

7.1 Cause
---------

The A1 mutant check left survivor 20, ``request_function == 4'(f)`` stuck at
1 in the loop of ``mc_victim`` that forms ``request_at_quota``. The check
mutates the RTL as synthesis reads it, where the loop is a chain of selects
from function 15 down to function 0. In the check's mutated netlist the
stuck comparison is that of function 3, so a requester of functions 0 to 3
takes function 3's at-quota flag and functions 4 to 15 keep their own.
Cases 4 to 8 all miss from function 3, whose flag is then still its own, so
none of them could fail. With every comparison of the loop forced true, the
flag is function 15's for every requester, and cases 5, 6 and 8 already fail
on that copy.

7.2 Case 9
----------

Case 9 is added to the A1 run. It starts from the setup of cases 4 to 7
(sets 100 to 103 filled by function 5, function 3 at 3 lines of quota 4),
gives function 0 three lines in sets 113 to 115, and then makes two misses
of function 0, each over the oldest line of function 5 with its fill held.
``quota_miss`` takes the requester as an optional last argument, which is 3
for the existing cases. The steps and their expectations, from sections 5.2,
5.3 and 11.4 of the Map Cache Specification, are given in the table below.

=====================================================  ========  ================================
Step                                                   AT_QUOTA  Expected in A1 (A0)
=====================================================  ========  ================================
QUOTA of function 0 set to 3                           0001
Miss of function 0 to set 100                          0001      EVENT 0 while the fill is held,
                                                                 QUOTA_EVICT after the install
                                                                 (0), OCCUPANCY of function 0
                                                                 is 4
QUOTA_EVICT cleared                                              EVENT 0
QUOTA 1024 for function 0, 0 for functions 3 and 15    8008
Miss of function 0 to set 101                          8008      EVENT 0 while the fill is held
                                                                 and after the install (the
                                                                 same)
=====================================================  ========  ================================

The quotas of functions 3 and 15 are then set back to 1024, and occupancy
and the counters are compared with the model. A stuck select for any
function above 0 gives function 0 a flag that is 0 at the first miss, and
one for function 3 or 15 gives it a flag that is 1 at the second miss.

7.3 Runs
--------

The case was run alone (``+test=a1 +cases=9``) in the simulator on the A0
and A1 RTL and on two scratch copies of the patched RTL. The results are
given in the table below.

=====================================================  ============  =========================
Input                                                  Cases 1 to 8  Case 9
=====================================================  ============  =========================
A1 RTL, ``+rev=a1``                                    PASS          PASS
A0 RTL                                                 PASS          PASS
Every comparison of the loop forced true               5, 6, 8 fail  FAIL, both installs
Function 3's comparison forced true (survivor 20)      PASS          FAIL, both installs
=====================================================  ============  =========================

Both mutated copies fail case 9 with the same two lines::

    ERROR: 28855000 cycle 2165: case 9, function 0 at quota, victim of function 5, after the install: EVENT reads 00000000, expected 00000008 (a1)
    ERROR: 30562000 cycle 2293: case 9, function 0 below quota, victim of function 5, after the install: EVENT reads 00000008, expected 00000000 (a1)

Case 9 alone takes 2,705 clk cycles from reset. Every entry of ``make
bench`` and ``make a1-bench`` passes, and case 9 passes in the entry
``+test=quota,a1`` on both revisions, which now takes 47,757 cycles on A0
and 48,955 on A1. The sign-off bench check (``--only lock,design,bench``)
passes 12 of 12 runs on both levels, in 6.9 s of simulation for mapcache
and 7.5 s for mapcache_a1.

The A1 mutant check (``--only lock,design,bench,mutants`` on
mapcache_a1) draws the same 30 mutants as before. Mutant 20 is now caught
in the entry ``+test=quota,a1``, where cases 1 to 8 pass and case 9 fails
on the same two checks as the scratch copies. The results are given in the
table below.

=====================  ==================  ==================
Mutant check           Before              With case 9
=====================  ==================  ==================
All modules            27 of 30, 90.0%     28 of 30, 93.3%
Control logic          20 of 20, 100%      20 of 20, 100%
Survivors              5, 18, 20           5, 18
=====================  ==================  ==================

Survivors 5 and 18 are those of mutants-2 and are unchanged. The scratch
copies have no make target, so they are not repeated by ``make``. The A1
netlist was not run with case 9.
