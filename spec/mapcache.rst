==========================
Map Cache Specification
==========================

1 Overview
==========

The map cache ``mapcache`` holds logical-to-physical page mappings for the
sixteen functions of a virtualized NVMe SSD controller. Function 0 is the
physical function and functions 1 to 15 are virtual functions. A line holds
the 32-bit physical page addresses (PPAs) of two consecutive logical page
numbers (LPNs). The cache is 8-way set associative with 128 sets, so it holds
1,024 lines. It is a write-back cache in front of the map table in controller
DRAM, which it reaches over an AXI4 master.

Four FTL ports issue lookups and updates, and a lookup searches all eight
ways. Each function has a line quota, and victim choice reads per-function
occupancy counters in the same cycle that updates them. Firmware programs
quotas, table bases and limits over an AXI4-Lite slave. A 144-bit pass-through
bus of the NVMe front end crosses the block on its own clock and touches
nothing else. The ports, the request and response words and the register map
are specified in the Map Cache Interface, which this document does not repeat.

The block is made in sky130hd with nine SRAM macros and about 39,000 placed
cells (estimate). A metal-only respin, A1, is made from the routed A0 layout
(section 11). The targets are given in the table below.

=============================  ===============================================
Target                         Value
=============================  ===============================================
Clocks                         clk 75 MHz, pclk 37.5 MHz, dclk 100 MHz (2.1)
Corner                         ss, 1.60 V, 100 C
Hit latency                    at most 7 cycles from the request handshake
Hit throughput                 one lookup per clk cycle
Misses outstanding             ``MSHR_ENTRIES`` lines (8, legal 8 to 24)
Pass-through latency           2 dclk cycles
Scan                           8 chains, shift at 20 MHz
Static IR drop                 3% per rail, 4 mW counted per SRAM macro
Spare cells                    at least 2% of standard-cell area
Outline                        width 1.6 times height, 46% utilization
=============================  ===============================================

The RTL is divided into the units below, one module per file. ``MSHR_ENTRIES``
is the only top parameter. It is set once after the first synthesis so that the
placed cell count lies nearest 39,000. Trial placements with the same flow gave
45,969 placed cells at 16 entries and 39,395 at 8, so it is set to 8. Each
entry holds four merged requests, so 32 missed requests can still be
outstanding, on at most eight lines.

==================  ================================  ============================
Unit                Module                            Contents
==================  ================================  ============================
FTL ports           ``mc_port`` (4 instances)         handshake, in-flight count,
                                                      replay and response queues
Issue arbiter       ``mc_issue``                      grant, internal slots, park
                                                      order
Tag lookup          ``mc_lookup``                     macro interfaces, pipeline,
                                                      forwarding and bypass
Victim selection    ``mc_victim``                     victim priority, occupancy
                                                      counters, quota flags
Miss tracking       ``mc_mshr``                       MSHR entries, merge slots
Fill and writeback  ``mc_fill``                       AXI4 master, writeback
                                                      buffer, walkers
Registers           ``mc_regs``                       AXI4-Lite slave, register
                                                      file, events, counters
Pass-through        ``mc_passthru``                   two stages on dclk
Reset               ``mc_reset``, ``mc_sync_reset``   synchronizers, scan bypass
Wrappers            ``mc_sram_*``,                    SRAM macros, clock gate cell
                    ``mc_clock_gate``
==================  ================================  ============================

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has three clocks, given in the table below. Hold uncertainty is
50 ps on all clocks.

=======  =========  ==========  ===================  ==========================
Clock    Frequency  Period      Setup uncertainty    Drives
=======  =========  ==========  ===================  ==========================
clk      75 MHz     13.333 ns   0.4 ns               all logic but the two below
pclk     37.5 MHz   26.666 ns   0.8 ns               AXI4-Lite slave, register
                                                     file
dclk     100 MHz    10.000 ns   0.3 ns               the two pass-through stages
=======  =========  ==========  ===================  ==========================

The SoC divides pclk from the source of clk, and their rising edges are
aligned. pclk is constrained as a clock generated from the clk port (divide by
2) on the ``pclk`` port, and paths between clk and pclk are timed as
synchronous paths with one clk period each way. The register file on pclk is
therefore read directly by clk logic, and clk status is read directly by pclk
logic, with no synchronizer. dclk is asynchronous to both, and no signal
crosses between dclk and the other clocks.

2.2 Resets
----------

The reset inputs are given in the table below. They are active low and
asserted asynchronously.

============  ======================  =======================================
Input         Domains in A0 and A1    Domains in B0
============  ======================  =======================================
``rst_n``     clk, pclk and dclk      clk and pclk
``pt_rst_n``  no such input           dclk (section 16.8)
============  ======================  =======================================

Each domain leaves reset through a separate two-flop synchronizer in
``mc_reset``, at the second rising edge of its clock after its reset input
rises. A release within the first flop's recovery time before an edge can
be counted from the next edge, so the reset then ends at the third. A domain
whose clock is stopped stays in reset until its clock runs.
While a domain is in reset its ports accept nothing, and all its ready and
valid outputs are low. What a reset does in each domain is given in the table
below.

=======  ======================================================================
Domain   Effect of its reset
=======  ======================================================================
clk      Pipeline, MSHRs, writeback buffer, replay and response queues,
         occupancy counters, event bits and counters are cleared. Cached lines
         are lost, dirty ones included, and AXI4 transactions in flight are
         abandoned. Initialization follows (section 2.3).
pclk     The register file returns to its reset values, so all requests are
         range errors until firmware programs it.
dclk     Both pass-through valid flops are cleared, so the beats in the two
         stages are dropped. The data flops are not reset. A beat offered in
         the first dclk cycle after the reset ends appears at the outputs two
         dclk cycles later.
=======  ======================================================================

clk and pclk come from one source and share ``rst_n``. They leave reset
within four clk cycles of each other, which falls inside initialization. In
A0 and A1 the dclk domain shares ``rst_n`` as well, so a reset of the map
cache also stops the pass-through for its length.

With ``scan_mode`` high the synchronizers are bypassed, and ``rst_n`` drives
the reset of every domain's registers directly, those of dclk included, so
that the tester controls reset.

2.3 Initialization
------------------

In the 256 clk cycles after the clk reset ends, a counter writes all rows of
the four tag banks with 0 (invalid) and all rows of the age bank with dirty
bits 0 and the rank of way w equal to w. All ``req_ready`` outputs stay low, no
internal operation is issued, and STATUS.INIT_DONE reads 0. FLUSH and
INVALIDATE commands written before INIT_DONE is set are ignored. The entry
banks are not initialized, because no valid tag points at them.

2.4 Modes
---------

The block has two sign-off modes, given in the table below.

=======  ==========  ===========  ===========================================
Mode     scan_en     scan_mode    Clocks
=======  ==========  ===========  ===========================================
func     0           0            as section 2.1
shift    1           1            clk, pclk and dclk each carry the tester's
                                  20 MHz shift clock, in phase
=======  ==========  ===========  ===========================================

3 Memories
==========

All nine macros are sky130 dual-port SRAMs with port 0 read/write and port 1
read-only. Each sits behind a wrapper (``mc_sram_256x32`` or
``mc_sram_512x32``) with one instance ``u_macro``, so a macro's path is, for
example, ``u_tag0.u_macro``. The write mask is tied to 4'hF. The use of each
macro is given in the table below.

==================  ==================================  ================  ============
Instances           Macro                               Port 0            Port 1
==================  ==================================  ================  ============
u_tag0 to u_tag3    sky130_sram_1kbyte_1rw1r_32x256_8   even-way read,    odd-way read
                                                        tag write
u_ent0 to u_ent3    sky130_sram_2kbyte_1rw1r_32x512_8   update and        lookup and
                                                        install write     victim read
u_age               sky130_sram_1kbyte_1rw1r_32x256_8   age write         age read
==================  ==================================  ================  ============

The row layouts are given in the table below. The set index is LPN[7:1].

=========  =============================  =====================================
Bank       Row                            Word
=========  =============================  =====================================
tag k      {way[0], set}, for ways 2k     [31:29] 0, [28] valid, [27:24]
           and 2k+1                       function, [23:0] LPN[31:8]
entry b    {way[1:0], set}, for bank      one PPA
           b = {way[2], LPN[0]}
age        set (rows 128 to 255 unused)   [31:24] dirty bit of way w at bit
                                          24+w, [23:0] rank of way w at
                                          [3w+2:3w]
=========  =============================  =====================================

A lookup reads both ways of each tag bank at once over the two ports. A
line's two PPAs lie in two entry banks at the same row, so an install reads
the victim's two words and writes the new two in one slot, just like an
update. Rank 0 is the youngest way and rank 7 the oldest, and the ranks of a
set are always a permutation of 0 to 7. Making way w youngest adds one to each
rank below w's old rank and gives w rank 0. After initialization, only hits
and installs change the ranks. Dirty bits live in the age word,
which a hit rewrites anyway, so a tag is written only on install,
invalidation and initialization. The kit has no smaller dual-port macro, which
is why half of the age bank is unused.

The macros have typical-corner Liberty only and give read data after the
falling edge of their clock. Each macro output is captured in flops at the
next rising edge, with no logic between the macro pin and the flop. A port 1
read of a row during a port 0 write of the same row gives undefined data,
which the pipeline avoids or bypasses (section 4.2).

4 Pipeline
==========

4.1 Stages
----------

The lookup pipeline issues one operation per clk cycle into stage I. The
operation is a granted FTL request or an internal operation (section 4.3). The
stages are given in the table below, with cycle 0 as the cycle of the request
handshake.

=====  =====  ================================================================
Stage  Cycle  Work
=====  =====  ================================================================
I      0      Grant and handshake. The set index goes from the granted port
              straight to port 0 (row {0, set}) and port 1 (row {1, set}) of
              the four tag banks and to port 1 of the age bank.
R      1      Tag and age reads, captured at the end of the cycle. The range
              check and the MSHR line match are prepared.
C      2      Tag and age forwarding, eight-way compare, park, range, hit,
              merge or allocation decision, victim choice and occupancy
              update, new age and dirty word, merged results of an install.
              The entry read address goes to port 1 of the entry banks.
D      3      Entry read. Tag and age writes are presented to port 0 and take
              effect in cycle 4. The PPA bypass compares are made.
O      4      Entry words after the bypass, response into the port's queue,
              victim words into the writeback buffer. Entry writes are
              presented to port 0 and take effect in cycle 5.
=====  =====  ================================================================

``rsp_valid`` of a hit rises in cycle 5 when no earlier response of that port
is waiting, which leaves 2 cycles against the 7-cycle limit. A range error is
answered at the same stage, with the same latency.

4.2 Forwarding and hazards
--------------------------

Writes reach the macros after the reads of the operations behind them, so
each kind of word has a bypass. The hazards and their handling are given in the
table below.

===================  ========================================================
Hazard               Handling
===================  ========================================================
Age and dirty word   Stage C takes the age word of its set from the newest
                     of the three operations ahead (in D, O and the cycle
                     after O) that wrote that set, else from the macro.
Tag word             Stage C takes each way's tag from the newest of the two
                     operations ahead (in D and O) that wrote it.
Tag port 0           A tag write occupies port 0 of its bank in the cycle
                     that a lookup would read it. The slot whose stage I
                     meets the write (the third after an install or
                     invalidation step) is left empty, with no grant.
PPA                  The entry read of stage D is compared by bank and row
                     with the writes of the two operations ahead. Stage O
                     takes the newest match instead of the macro data, which
                     covers a read before the write and a read that meets
                     the write in the same cycle.
Victim read          An install's or flush step's victim read uses the same
                     PPA bypass, so an update just ahead of it is written
                     back.
MSHR allocation      A request directly behind an allocation of its line,
                     which the registered MSHR match does not yet show,
                     merges into that entry.
Park                 A request directly behind a request of its line that
                     parked parks too.
Occupancy            The counters and both quota flags update at the end of
                     stage C, so the next stage C sees the new counts.
===================  ========================================================

No entry bank ever takes two port 0 operations in one cycle, because all entry
writes leave from stage O and one operation occupies stage O.

4.3 Internal slots
------------------

Internal operations take a slot by withholding all ``req_ready`` in the
cycle before it, so they do not lengthen the latency of a granted request. When
several want the slot, the priority is the order of the table below.

=====  ====================  ==================================================
Order  Operation             Taken when
=====  ====================  ==================================================
1      Initialization        the 256 cycles after the clk reset (section 2.3)
2      Install or read-      an MSHR has its fill data (and a way, for an
       error completion      install), no other install is between I and C,
                             the fill responses of the last install have left,
                             and a writeback entry is free for an install
                             (B0: section 16.7)
3      Replay                after an MSHR retires, while parked requests remain
                             (section 6.3)
4      Victim retry          a waiting MSHR's set changed (section 5.3)
5      Walker step           a flush, eviction or invalidation is running, not
                             in two slots in a row while a port has a request
                             waiting
=====  ====================  ==================================================

5 Victim Choice and Quotas
==========================

5.1 Victim order
----------------

A miss that allocates an MSHR chooses its victim in stage C. The chosen way is
the first of the following:

1. the lowest-numbered eligible invalid way,
2. the oldest eligible valid line whose owner is over its quota,
3. the requester's own oldest eligible valid line,
4. the oldest eligible valid line.

A way is eligible unless an MSHR holds that set and way, or a flush writeback
of it is outstanding. A line with a pending fill, writeback or merged request
is therefore not a victim. With no eligible way the MSHR is allocated
without a way and waits (section 5.3). The old line stays valid, and can hit,
until the install replaces it.

5.2 Occupancy and quotas
------------------------

Each function has an 11-bit occupancy counter in ``mc_victim``. At victim
choice the requester's count gains one and, when the victim is valid, the
victim owner's count loses one, in the same cycle, so back-to-back misses see
the new counts. When the requester evicts its own line the count does not
change. A read error reverses both steps (section 8), and an invalidation
lowers the count of its function by one for each line it drops. The count
therefore includes lines whose fill is in flight and excludes victims still
in the cache. When no MSHR is busy, each function's count equals the number
of valid tags it owns, and the counts sum to at most 1,024.

A function is over quota when its count exceeds its QUOTA, and at quota when
its count equals or exceeds it. Both flags are kept in registers next to the
counters, so the victim loop only selects among precomputed comparisons. A
quota of 0 puts the function at quota always. The reset value 1024 lets one
function hold the whole cache.

A quota write changes only the replacement choice. It moves no line and needs
no flush. This follows the way partitioning of Virtual Local
Stores, section 3.2 (Data Buffer Partitioning), where a partition is
reconfigured by a register write that leaves the cache contents unaffected
and regular accesses still search all ways. Here the partition is a line
count per function rather than a set of ways, so no function loses
associativity. Victim choices in stage C from the clk cycle after the one
that starts at the pclk edge of a quota write use the new quota, and earlier
ones the old.

5.3 Waiting for a way
---------------------

An MSHR without a way retries victim choice through an internal slot whenever
an install, a read-error completion, or an eviction or invalidation step that
drops a line passes stage C in its set, or a write response arrives for a line
of its set. These are all the events that make a way of the set eligible or
invalid. A read error releases the way of its own MSHR, so its completion
retries the waiting MSHRs of the set like an install. Merges into a waiting
MSHR are allowed, and its fill may return while it waits. Event WAY_WAIT is
set when an MSHR has waited 1,024 cycles.

At victim choice the MSHR also stores one bit, set when the requester was at
quota before its count gained the new line, and the chosen line was valid and
owned by another function. The bit is kept until the install and is used by
the A1 event of section 11.4.

6 Miss Handling
===============

6.1 MSHR entries
----------------

An MSHR entry holds the function and line (LPN[31:1]), the chosen way or none,
the fill data, its state (read wanted, read sent, data valid, read error,
install issued, retry wanted), the quota bit of section 5.3, the writeback
entries that its fill must wait for, a wait counter, and four merge slots. A
merge slot holds the port, tag, operation, LPN[0] and PPA of one request. The
request that allocates the entry takes slot 0, so an entry completes at most
four requests. A new miss takes the free entry with the lowest index, and the
entry index is the ARID of its fill.

6.2 Stage C outcome
-------------------

Stage C decides the outcome of an FTL request in the order below.

1. Park when the line (function and LPN[31:1]) equals that of a parked
   request of any port, or of the request directly ahead that parked in the
   previous cycle.
2. Answer with a range error when CTRL.ENABLE is 0, the function is disabled
   or the LPN is at or above its LPN_LIMIT.
3. On a hit, answer from the entry banks. An update also writes the new PPA,
   sets the dirty bit and returns the previous PPA. The hit way becomes
   youngest.
4. On a miss whose line an MSHR holds, merge into a free slot of that entry,
   or park when its four slots are full.
5. On any other miss, allocate a free MSHR and choose a victim, or park when
   no MSHR is free.

6.3 Parking and replay
----------------------

A parked request waits in its port's 3-entry replay queue. A port is granted
only while its replay queue is empty, and the park decision of stage C in
cycle t already removes the port from the grant for cycle t+1. When a request
parks, only the requests of its port granted in cycles t-1 and t, in stages R
and I, can still reach stage C. So at most two more requests of the port can
park before the queue drains, and three entries suffice. A reissued request
that parks again keeps its entry, so reissue adds none.

Requests of the port behind a parked request are not held for it. A request
of another line completes as usual, so a hit keeps the latency of section 4.1
while the parked request waits for an MSHR. A request of the same line parks
under rule 1, because it must see the parked request's update.

Parked requests reissue one at a time through internal slots, in global park
order, each once the one before has passed stage C. A 12-entry FIFO of port
numbers in ``mc_issue`` records the park order. Reissue
starts when an MSHR retires and continues until a reissued request parks
again. A reissued request passes the pipeline like a new one, with the same
tag and no new handshake, and it is exempt from rule 1 of section 6.2. It
stays in its replay queue, and still counts for rule 1 against other
requests, until it has passed stage C without parking. A request that parks
again keeps its place at the head. Park order follows grant order for the
requests of one line, because they park in pipeline order, so requests of one
line reissue in grant order.

6.4 Ordering rules
------------------

The pipeline is in order, and a request sees the result of each update
granted before it, on any port. The rules that keep this are:

* the forwarding and bypasses of section 4.2 for requests in the pipeline,
* merged requests applied at install in arrival order,
* rule 1 of section 6.2, so that no request overtakes a parked request of its
  line, from any port,
* reissue in global park order.

The outcome for each case in which requests meet is listed in the Map Cache
Interface, section 3.

7 Fill and Writeback
====================

7.1 Fill
--------

A newly allocated MSHR asks for its fill on the AR channel at once, whether or
not it has a way. When the writeback buffer holds a write of the same line, the
read waits for that write's B response, because AXI4 does not order a read
behind a write with another ID. Reads are sent round-robin among the waiting
entries, one AR per entry, and the R data is stored in the entry.

7.2 Install
-----------

An install takes an internal slot once its entry has data and a way. In stage
C it takes the merge list, computes the line with the merged updates applied
in arrival order, retires the MSHR and makes the way youngest. The new line is
dirty when any merged request was an update. When the victim is valid and
dirty, stage C reads its two words into a reserved writeback entry. The tag is
written in stage D and both entry words in stage O. Each merged lookup returns
the PPA current at its turn, and each merged update returns the PPA before its
own write, both with status 1. The responses wait in four lanes and leave one
per cycle on a single bus to the ports, and the next install waits until the
lanes are empty. The single bus keeps the nets that cross the entry row to one
response word.

A line can be written back twice with both writes outstanding (a flush write,
then an update and an eviction of the same line). AXI4 does not order writes
with different IDs, so each writeback entry records the older entries of its
line when it is reserved and is not sent until their B responses have
arrived.

7.3 Writeback
-------------

The writeback buffer has four entries, each holding a function, line and
64-bit data word. An install, flush step or eviction step reserves an entry
when it is granted its slot, and fills it in stage O. A flush or eviction
step needs a free entry to be granted even where its line turns out clean or
absent, so the walks stop while all four entries wait for write responses. Entries are sent one at a time,
with AW and W presented in the same cycle and AWID equal to the entry index.
The entry is freed by its B response, which is registered before use, so the
entry and any fill waiting on it are released one cycle after the B handshake. The line address is formed with the
function's TABLE_BASE at the time the AW is sent, as given in the Map Cache
Interface, section 4.

8 Errors
========

A range error is answered with status 3 and PPA 0 at hit latency, with no
DRAM access and no change to the cache.

A read error (RRESP not OKAY) completes the MSHR through an internal slot.
Each merged request gets status 2 with PPA 0, and no update is applied.
Nothing is written, so the victim stays valid and dirty, and both occupancy
steps are reversed when the entry had a way (in B0, a way at the
completion's stage C, section 16.7). Event READ_ERROR is set.

A write error (BRESP not OKAY) sets event WRITE_ERROR and frees the entry. The
line of an install or eviction writeback is no longer in the cache, so its
data is lost. A failed flush write leaves the line valid and clean, so DRAM
keeps the older PPAs, which requests of the line return after it has been
replaced, unless an update has made it dirty again. An R or B response whose
ID has no transaction outstanding must not occur (Map Cache Interface, section
4).

9 Flush and Invalidation
========================

Three walkers issue steps of one line (set, way) per internal slot. The
flush and invalidation walkers step through all lines in order, and the
eviction walker through the eight ways of one set, from way 0 to way 7. They
may run together.
Flush steps go first, then eviction steps.

A flush step writes back a valid dirty line and clears its dirty bit, leaving
the line valid. The way stays ineligible as a victim until the write's B
response. A flush step waits for a free writeback entry. FLUSH_BUSY falls once
the walk has ended and the writeback buffer is empty (B0: section 16.7). With
no FTL traffic
and no busy MSHR during the flush, DRAM then holds all cached PPAs and no line
is dirty. With
traffic, each line that was dirty at the start has been written at least once,
and later updates may leave lines dirty again.

An invalidation of function f is accepted only while f is disabled. It waits
until no MSHR holds a request of f, and then walks. A step drops every valid
line of f. Its tag is written invalid in stage D and its dirty bit cleared, so
a dirty line is dropped without writeback, and the count of f loses one. When
an MSHR of another function holds the way as its victim, the line is dropped
as well but the count is left alone, because it was lowered when the victim
was chosen. The later install then finds the way invalid and writes nothing
back, and a read error restores only the requester's count. Skipping such a
line would let a read error leave it valid, so that it would hit after f is
enabled again (section 14). Because f is disabled, no new MSHR of f can appear
during the walk, and its lookups are range errors. Waiting MSHRs of the set
retry after each dropped line. INVAL_BUSY falls when the walk has ended and no
writeback entry holds a line of f. After that no line of f is cached or on
its way to DRAM, so firmware may give f a new table base.

An eviction (CTRL.EVICT) writes back and drops the lines of function
INVAL_FUNCTION in set EVICT_SET, while the function stays enabled. Each of
its eight steps takes a valid line of the function that no MSHR holds as its
victim. A dirty line is read into a writeback entry, as by an install, and
the tag is written invalid in stage D, with the dirty bit cleared and the
count of the function lowered by one. A line held as a victim is left to its
install. Waiting MSHRs of the set retry after each dropped line. A request of
a dropped line that follows misses, and its fill waits for the writeback's B
response (section 7.1). EVICT_BUSY falls when the eighth step has left the
pipeline, and the writebacks may still be outstanding. The command exists for
the A1 rule of section 11.3.

10 Test and Spare Logic
=======================

10.1 Scan
---------

All flops are scan flops on 8 chains, whose lengths differ by at most
1%. A chain changes clock domain at most once, through a lockup latch
(sky130_fd_sc_hd__dlxtn_1 on the clock of the domain it leaves). The placed
design has about 8,400 scan flops, spares included, so each chain holds about
1,050 and a load takes 53 us at 20 MHz. The chains are stitched by location
after placement, taking the domains in the order dclk, clk, pclk: the dclk
flops (about 290) head one chain, followed by a lockup latch and clk flops,
and the pclk flops (about 1,240) end two chains, behind a lockup latch on clk.
No chain ends on dclk, since ``scan_out`` is budgeted against clk, and no chain
ends on the first stage of a reset synchronizer. ``scan_out`` is tied 0 in
the RTL.

Clock gates are the wrapper ``mc_clock_gate`` around
sky130_fd_sc_hd__sdlclkp_1, with SCE driven by ``scan_en``. They gate the
pass-through data flops, MSHR line, slot and fill registers, response and
replay queue entries, writeback entries, the per-function register file and
the four counters, in all about 170 gates (estimate).

10.2 Spare tiles
----------------

Spare tiles hold at least 2% of the placed standard-cell area. A tile holds
23 sky130_fd_sc_hd cells of 181.4 um2 in all: two each of inv_2, nand2_1,
nor2_1, and2_1, nand4_1 and nor4_1, and one each of or2_1, and4_1, or4_1,
a21oi_1, o21ai_1, a22oi_1, xor2_1, mux2_1, mux4_1, sdfrtp_1 and conb_1.

Spare inputs are tied low to the tile's tie cell, except RESET_B of the flop,
which is tied high to the same cell. Spare outputs are left open. The flop's
clock is a leaf of the clk tree, and its scan pins are on a chain, so the
respin needs no change to either. Tiles are placed after the first global
placement on an even grid over the whole core, outside the SRAM channels,
with 3% of the cell area at that point, so that at least 2% remains after
repair and the clock tree. Run place-c2 placed 70 tiles on a 198 um grid,
2.90% of the placed cell area. The count is recomputed from the measured
cell area at RTL freeze.

Six more tiles serve the respin beside the victim logic. They hold two
each of nor4_2, nand4_2, and2_4 and inv_2, one each of or4_4 and buf_8,
and a conb_1 (105.1 um2), and no flop, and are named ``spare_v_N``. They
are placed after the last global placement, where the victim logic has
settled. Four sit at the centre of the eligibility nets' loads and the
owner and valid nets' drivers, where change 1 masks each way as it
reaches the victim priority. One sits at the driver of ``evict_strobe``
and one at the driver of ``install_quota_evict``, which change 2's set
term joins across the tag row. On the even grid alone, the four nearest
tiles lay up to 200 um apart, and the or4 of change 1 took 3.2 ns to
reach its eight nand4 gates in the trial ECO of run signoff-s4's layout;
with the four tiles at the eligibility nets' drivers above the tag row,
every owner bit crossed the row to them, and the trial ECO of run
signoff-s5 missed setup by 2.78 ns and broke the slew limit on 281 pins.
Their cells are stronger than the grid's, since the and2 of change 1
drives the loads of the eligibility net and the buf_8 of change 2 drives
the way round the tag row. The drivers of every net that the respin taps
are held at up to 4x, since the new wire out to the tiles broke the slew
limit of their synthesized sizes.

11 A1 Respin
============

11.1 Rules
----------

A1 is a second configuration of the same layout, ``mapcache_a1``. Layers from
mcon up may change, while diff, poly, licon and li1 must be identical to A0, as
a KLayout XOR of those layers shows. No cell is added, moved or resized. Only
spare cells and tie-offs are rewired, and the clock tree is frozen. The RTL
change is a patch applied to a copy of A0's RTL, and the A1 netlist is proved
equal to that patched RTL. A1 meets the targets of section 1.

11.2 Kept nets
--------------

A0 keeps the nets that the changes tap, written with ``(* keep *)`` so that
synthesis and repair cannot remove them. They are given in the table below.

=========================  ==========  ============================================
Net                        Module      Meaning
=========================  ==========  ============================================
``eligible_way[7:0]``      mc_victim   eligibility before the victim priority
``way_valid[7:0]``         mc_victim   valid bit of each way seen by stage C
``request_function``       mc_victim   function of the operation in stage C
``way_owner[31:0]``        mc_victim   owner of way w in [4w+3:4w]
``at_quota[15:0]``         mc_victim   at-quota flag of each function (register)
``victim_owner[3:0]``      mc_victim   owner of the way stage C replaces or chooses
``evict_strobe``           mc_victim   an install in stage C replaces a valid line
``install_quota_evict``    mc_victim   quota bit (section 5.3) of the MSHR that
                                       stage C installs
``event_clear_pulse``      mc_regs     one-cycle clk pulse of a write to EVENT
``write_data[3]``          mc_regs     held write data bit 3 (a register)
``event_reserved``         mc_regs     read path of EVENT bit 3, driven 0 in A0
=========================  ==========  ============================================

``way_valid`` is needed because an invalid way holds owner field 0 after
initialization, and change 1 must not mask it.

11.3 Change 1
-------------

A miss from functions 1 to 15 never evicts a valid line owned by function 0,
which holds the admin and boot namespace maps. The eligibility vector is
masked before the victim priority:

``eligible_way'[w] = eligible_way[w] & ~(request_function != 0 & way_valid[w] & way_owner[w] == 0)``

A set whose eight lines all belong to function 0 then holds a miss of another
function in its MSHR without a way until function 0 releases a way there, and
WAY_WAIT tells firmware. The miss does not park, so its port keeps serving
hits. Function 0 alone releases no way there, because its own misses replace
its own lines and a flush leaves lines valid. Without help, misses to such a
set would take every MSHR, and then every miss of all ports would park.

A0 therefore carries the eviction command of section 9, which is the firmware
rule for A1. On WAY_WAIT, firmware finds the set of the waiting miss from its
own request log, and writes CTRL with EVICT, INVAL_FUNCTION 0 and that set.
The lines of function 0 in the set are written back and dropped, the waiting
MSHRs retry and take the invalid ways, and function 0 stays enabled. Its
dropped lines miss on the next access and are read back from DRAM. The
command evicts by firmware order, so the rule that a miss never evicts a line
of function 0 still holds. The cells are counted in the table below.

============================  =====  =====  =====================================
Function                      Cell   Count  Inputs
============================  =====  =====  =====================================
requester is not function 0   or4    1      request_function[3:0]
way owner is function 0       nor4   8      way_owner[4w+3:4w]
protected way (active low)    nand4  8      the two above, way_valid[w], one
                                            input tied high
masked eligibility            and2   8      eligible_way[w], the nand4
turn upright and back         inv    2      the mask point and the and2, on
                                            each way whose loads take the
                                            eligibility inverted
Total                                25     and 2 for each such way
============================  =====  =====  =====================================

The and2 of each way sits where the eligibility net reaches the victim
priority: at the end of the chain of buffers and inverters that carries
all its loads, which A0's repair builds across the tag row. The way's
long wire so keeps its A0 drivers. Where that point carries the
eligibility inverted, as an inverter of the logic can end up in the
chain, an inv on each side of the and2 turns it upright and back; the
ECO log names each way's point and polarity. The count stays within the
30 cells of a change while at most two ways are inverted, and the ECO
count check fails it otherwise.

The change sits in the victim loop. Only the and2 (and the two inv of an
inverted way) lie on the late path from ``eligible_way``, and the others
work from stage C registers, so the loop grows by one gate and a short
stub (section 13.1). The change uses the four tiles placed for it beside
the victim logic (section 10.2).

11.4 Change 2
-------------

EVENT bit 3, QUOTA_EVICT, becomes a write-1-to-clear sticky bit. It is set in
the cycle of an install's stage C that replaces a valid line, when the quota
bit of the installing MSHR is set. That bit was taken at victim choice
(section 5.3), before the requester's count gained the new line, so the event
reports a function that already held at least its quota and took another
function's line. A miss that brings its function to its quota does not set
the event. A read error installs nothing and does not set it, nor does an
install whose victim was dropped by an invalidation in the meantime. The
clear is the W1C write of bit 3, and a set in the cycle of the clear wins.
The cells are counted in the table below.

============================  ======  =====  ====================================
Function                      Cell    Count  Inputs
============================  ======  =====  ====================================
quota flag across tag row     buf     1      install_quota_evict
set term                      and2    1      evict_strobe, the buf
clear term (active low)       nand2   1      event_clear_pulse, write_data[3]
next state, inverted          a21oi   1      flop Q, clear term, set term
next state                    inv     1      the a21oi
sticky bit                    sdfrtp  1      D from the inv, RESET_B to the clk
                                             domain reset
Total                                 6
============================  ======  =====  ====================================

``event_clear_pulse`` already carries the address select of EVENT. The flop's
Q drives the net ``event_reserved`` in place of its tie cell, so the read path
costs no cell. Both set-term inputs come from stage C registers through short
logic, so the change lies outside the victim loop. The eviction strobe is
formed beside the victim logic, the install's quota flag beside the MSHRs
across the tag row, so the set term takes the and2 of the tile at the
strobe's driver, and the buf_8 of the tile at the quota flag's driver drives
the flag round the row to it. The rest comes from the grid tile nearest the
register read path (section 10.2).

11.5 Tests
----------

The A1 testbench adds the cases below to the A0 runs. Each also runs on A0,
where change 1 is absent and QUOTA_EVICT reads 0.

==================================  ============================================
Case                                Expected in A1
==================================  ============================================
Miss of function 3 to a set whose   The miss waits without a way, its port
eight lines belong to function 0    keeps serving hits, and WAY_WAIT is set
                                    after 1,024 cycles.
Misses to that set on every MSHR    Every other miss parks. An EVICT of
                                    function 0 in the set lets every waiting
                                    MSHR install, parked requests then
                                    complete, and dirty lines of function 0
                                    reach DRAM.
Function 0 misses in such a set     It replaces its own oldest line.
Requester below quota, one line     Its install of another function's line
short                               does not set QUOTA_EVICT.
Requester at quota                  Its install of another function's line
                                    sets QUOTA_EVICT. Its install over its own
                                    line does not.
Requester at quota, read error      QUOTA_EVICT stays 0.
Victim dropped by an invalidation   QUOTA_EVICT stays 0.
before the install
Clear against set                   As the events run, for bit 3.
==================================  ============================================

12 Floorplan
============

12.1 Outline
------------

The outline follows from 46% utilization of the synthesized cells and the
macros over the core, at a core width 1.6 times the height. It was fixed
at RTL freeze (section 15) from the synthesis of the frozen RTL. The
figures are given in the table below.

=============================  ===============================================
Item                           Value
=============================  ===============================================
256x32 macro (LEF)             479.78 x 397.50 um = 190,713 um2, 5 instances
512x32 macro (LEF)             683.10 x 416.54 um = 284,538 um2, 4 instances
Macro area                     2,091,717 um2
Cell area (synthesis)          321,334 um2, 29,776 cells
Core area needed               2,413,051 / 0.46 = 5,245,763 um2
Core at 1.6:1                  2,897.2 x 1,810.7 um
Core on the site grid          2,896.62 x 1,808.80 um = 5,239,406 um2
                               (6,297 sites of 0.46 um, 665 rows of 2.72 um),
                               utilization 46.06%
Core offset                    10.12 um west, 10.08 um east, 10.88 um south,
                               10.83 um north
Die                            2,916.82 x 1,830.51 um = 5.339 mm2,
                               aspect 1.593
=============================  ===============================================

The placed cells grow with scan, the clock trees, repair and the spare
tiles; the routed design of run signoff-s6 fills 50.42% of the core with
cells and macros (51.38% with taps). The flow is given this die and core
outright, so that cells which it keeps or removes cannot move them.

12.2 Bands
----------

The plan follows the data flow from the FTL ports on the north edge to DRAM
on the south edge. The bands, from north to south, are given in the table
below. Heights are in um and y is measured from the core's lower edge.

============  =======  ==================  ====================================
Band          Height   y                   Contents
============  =======  ==================  ====================================
North         222.84   1,624.04-1,846.88   FTL ports, issue arbiter, response
                                           queues, capture flops of entry
                                           port 1, stage O
Entry row     416.54   1,207.50-1,624.04   ``u_ent0`` to ``u_ent3``
Centre        530.00   677.50-1,207.50     stage C, MSHRs, victim and
                                           counters, register storage,
                                           writeback buffer, capture flops of
                                           tag port 1, pass-through corridor
Tag row       397.50   280.00-677.50       ``u_tag0``, ``u_tag1``, ``u_age``,
                                           ``u_tag2``, ``u_tag3``
South         280.00   0-280.00            AXI4 and AXI4-Lite interfaces,
                                           capture flops of tag port 0, tag
                                           write path
============  =======  ==================  ====================================

12.3 Macros and channels
------------------------

All macros are placed unrotated (R0), with origins snapped to the site grid by
the floorplan script. The entry row is flush with the core's west and east
edges, so no short row beside a macro is left without taps. The tag row
leaves 24.84 um at each edge instead, wide enough for tapped rows: the outer
tag macros have side pins facing the edge, and without rows there the
antenna repair had nowhere to put diodes for them (seven antenna faults in
run route-r3). The positions of
run signoff-s6 are given in the table below (x in um from the die's lower left
corner).

============  ===============================  ==============================
Row           x of macro origins (um)          Gaps, west to east (um)
============  ===============================  ==============================
Entry row     10.12, 713.00, 1,520.76,         edge 0; openings 19.78,
              2,223.64                         124.66, 19.78; edge 0
Tag row       34.96, 548.78, 1,218.54,         edge 24.84; openings 34.04,
              1,888.30, 2,402.12               189.98, 189.98, 34.04; edge
                                               24.84
============  ===============================  ==============================

Port 0 pins lie on the bottom and left faces of each macro and port 1 pins on
the top and right faces, except two to four port 1 address bits on the bottom
face. Each macro therefore has logic on both faces. Entry reads leave the top
face straight into the north band's response path, and odd-way tags leave
the tag row's top face into stage C. A dout pin may carry at most 27.6 fF, so
each capture flop is placed within 100 um of its pin. A placement halo of
10 um surrounds each macro, and soft blockages keep cells out of the openings.

The macros block met1 to met4, so signals cross a macro row only through its
openings, on met2 and met4. The logic that the rows separate sits in the
middle of the die's width, under the FTL and AXI4 pins, and the nets that
cross a row take the opening nearest to it. The outer openings of each row
are therefore only wide enough for the side pins of the macros beside them,
and the rest of the width goes to the middle: one opening under the issue and
stage C logic in the entry row, and one on each side of ``u_age`` in the tag
row. With four even openings of about 54 um, 486 to 574 nets crowded the two
middle macros of the entry row and global routing failed (runs route-r0 and
route-r1), and with 100 um openings in the tag row it overflowed beside
``u_age`` (route-r2).

The entry row's openings are 164.2 um wide in all and give about 357 met2
and 178 met4 tracks. The plan allows at most 300 signal nets across the
entry row; the routed design of run signoff-s6 has 375, which is listed as
open (DR-10). The tag row's openings and edge gaps are 497.7 um wide in all
(about 1,082 met2 and 541 met4 tracks) and carry the AXI4 traffic, the
even-way tags, the age word and the tag write path, 653 nets in the same
run. Both rows routed without a violation.

12.4 Pass-through corridor
--------------------------

The pass-through enters on the west edge at the height of the centre band,
takes its first stage there, crosses the die in a horizontal corridor and
takes its second stage at the east end, next to its output pins. The corridor
is 200 um high (y 842.5 to 1,042.5), in the middle of the centre band. It
routes on met3 and met5, where 200 um gives 294 met3 tracks for 145 nets, and
meets the vertical tag and entry buses on met2 and met4 only where they cross.
A partial placement blockage of 20% keeps it free of dense logic while
leaving room for its repeaters, about seven per net over 2.95 mm (estimate).

12.5 Pins
---------

The pin edges are given in the table below. North and south pins are on met2,
west and east pins on met3.

=====  ====  ===================================================================
Edge   Pins  Ports, in order
=====  ====  ===================================================================
North  464   ``ftl0_*`` to ``ftl3_*`` from west to east, 116 each at 4.6 um pitch
South  406   AXI4 write channels, clocks and reset at the middle, AXI4 read
             channels, AXI4-Lite, scan
West   145   ``pt_in_valid``, ``pt_in_data``, at 1.36 um pitch in the corridor
East   145   ``pt_out_valid``, ``pt_out_data``, at 1.36 um pitch in the corridor
=====  ====  ===================================================================

12.6 Power grid and IR drop
---------------------------

The supply nets are ``VDD`` and ``VSS``. The grid has met1 rails on all cell
rows, met4 straps 1.6 um wide at a pitch of 54.4 um in the cell areas, and met5
straps 1.6 um wide at a pitch of 40.8 um across the full width of the die. The
met5 straps end in pins on the west and east edges, where the SoC grid joins
them, and cross the macros, whose met4 supply rings they reach through via4.
met4 straps stop at the macro rows, since the macros own met4 there.

The static drop is limited to 3% of 1.80 V, 54 mV per rail, counting 4 mW for
each SRAM macro. The power estimate is 36 mW for the nine macros and 25 mW for
the cells and clock tree, including the pass-through at random data, or
33.9 mA per rail (estimate). A met5 strap fed from both ends with a uniform
load drops I x R / 8 at its middle. Each strap carries 33.9 mA x 40.8 /
1,846.88 = 0.75 mA over 0.0285 ohm/sq x 2,987 um / 1.6 um = 53.2 ohm, so the
drop is 5.0 mV. The met1 rails between met4 straps drop about 12 uV at the
densest logic. The budget is given in the table below, against those
estimates.

=========================  ==========  ==============
Part                       Budget mV   Estimate mV
=========================  ==========  ==============
met5 straps                15          5.0
met4 straps and vias       10          2
met1 rails                 5           0.1
Macro hook-up              5           1
Margin                     19
Total                      54
=========================  ==========  ==============

The margin covers a power figure up to twice the estimate and uneven density.
The 3% is this block's share, measured from its pins. The SoC grid's drop
up to those pins adds to it and is budgeted at the SoC.

13 Timing Budgets
=================

13.1 Victim loop
----------------

The victim loop in stage C is the block's critical path. Its paths start at
stage C's registers (the LPN, the forwarding selects, the install and restore
flags) and at the loop's own counters and flags. They run through the
eligibility and owner of each way, the over-quota select, the victim
priority, the owner of the chosen way and the increment and decrement, and
end at the counters and flags, in one cycle. The loop must keep at least
1.5 ns of setup slack at the slow corner in A0, so that change 1 and the
loads of change 2 fit. The check of it (``make victim-loop``) times every
path into the counters and flags with the sign-off extraction.

The plan estimated the loop from its own registers at 7.1 ns. As built, the
tightest path starts at a stage C register, and its steps at the slow
corner with the sign-off extraction (run route-r19, from the forwarding
select ``c_forward_d`` to the counter of function 14) are given in the
table below.

=========================================  =========
Step                                       ns
=========================================  =========
Clock edges apart, after the derate and    0.44
the common-path credit
Clock to Q of the stage C register         0.84
Owner of each way after forwarding,        2.08
buffered to the eight ways
Over-quota select, class masks, oldest     4.33
of each class, class priority, chosen way
Owner of the chosen way, decode of owner   3.39
and requester, 11-bit step and select
Setup of the counter flop                  0.67
Uncertainty                                0.40
Total                                      12.15
Period                                     13.33
Slack                                      1.19
=========================================  =========

Change 1 adds one and2 on the eligibility of each way where it reaches
the victim priority (with an inv on each side where that point is
inverted), fed by an or4, eight nor4 and eight nand4 gates that work from
stage C registers in the tiles beside that logic (section 10.2). Change 2 taps the
eviction strobe, whose driver also feeds the eviction counter's clock-gate
enable late in the cycle, so that driver is held at its strongest size.
The quota bit that change 2 reads is formed in A0 from
``victim_owner`` and the requester's at-quota flag and ends at the MSHR
flops, a shorter path than the counter step.

The flow's last repair of the routed layout gives the loop's capture
registers 1.8 ns more setup uncertainty for two setup repairs, and takes
it off again, so that the repair works on the loop's paths until they
keep the reserve by the sign-off extraction: 1.352 ns before and 1.601 ns
after, in runs route-r33 and route-r35.

13.2 SRAM reads
---------------

Read data appears after the falling edge of the macro clock, so each read has
half a cycle. From the falling edge at 6.667 ns, the macro's dout delay of
0.53 ns (0.48 ns typical with the 10% derate for typical-only models), the
capture flop's setup of 0.15 ns, the 0.4 ns uncertainty and 0.3 ns of clock
skew leave 5.29 ns for the wire (estimate). The wire itself takes under 0.1 ns
within 100 um, so the budget also covers the behavioural model, which gives
data 3 ns after the falling edge. The macros' Liberty sets a 0.04 ns
transition limit on address, mask and select pins that no kit cell meets.
Those pins are held to the SDC's transition limit instead, with the reason
written in the sign-off configuration.

13.3 Ports
----------

The port budgets are given in the table below. Each input and output delay is
counted from the mean clock arrival at the port registers.

=================  ======  ========  =======  ====================================
Interface          Clock   Delay ns  Left ns  Path inside, ns (estimate)
=================  ======  ========  =======  ====================================
FTL in             clk     5.3       7.63     to tag and age address, about 4.5
FTL out            clk     5.3       7.63     register to pin, under 1
AXI4 in            clk     6.7       6.23     R data to MSHR, about 2.5
AXI4 out           clk     6.7       6.23     register to pin, about 1
AXI4-Lite          pclk    12.0      13.87    under 3
Pass-through in    dclk    5.5       4.20     to stage 1 and its gate, about 1.5
Pass-through out   dclk    5.5       4.20     stage 2 to pin, about 1
Between stages     dclk    none      8.6      2.95 mm of buffered wire, about 3.5
=================  ======  ========  =======  ====================================

"Left" is the period less the setup uncertainty and the external delay. The
request path is the longest, because the set index goes from a north pin to
the tag row in cycle 0. Ports use registers at both ends wherever the
interface allows, and the port registers are balanced within the skew that
sign-off allows (2% of the period or 300 ps, 3% or 500 ps with macros).

13.4 Crossings
--------------

``rst_n`` and B0's ``pt_rst_n`` are asynchronous inputs and reach only the
reset synchronizers.
pclk and clk are related clocks of fixed phase. No path joins dclk to the other
two. In shift mode the three clocks are one tester clock, and the chains
cross domains only through lockup latches.

14 Protocol Model Results
=========================

The ordering and replay rules of sections 4 to 9 are checked by two Murphi
models (``make model``, outside continuous integration). The message model
holds the pipeline, MSHRs, writeback buffer and DRAM as messages, with
out-of-order AXI responses and read errors, at two ports, two MSHRs with two
merge slots, one writeback entry and one set of two ways. The pipeline model
steps stages I to O cycle by cycle with the tag, age, dirty and entry arrays,
the MSHR table, replay and response queues, and only the stalls and bypasses
of section 4. Each runs in two configurations, with the results below.

===============  ==========  ===========  =====  ========
Run              States      Rules fired  Time   Result
===============  ==========  ===========  =====  ========
mshr_protocol-0  1,094,585   3,920,010    101 s  no error
mshr_protocol-1  866,156     4,478,094    62 s   no error
pipeline-0       1,465,884   13,115,002   98 s   no error
pipeline-1       1,279,705   10,797,527   62 s   no error
===============  ==========  ===========  =====  ========

They check ownership (one line a way, no pending way chosen, counts equal to
valid lines), data (every response carries the newest update granted before
it, DRAM agrees after writeback, a read error leaves the victim valid and
dirty), order (park order and the global update rule) and deadlock (every
request is answered; the pipeline model by a drain of legal cycles within 40
cycles). Each check was seen to fail on a variant with one rule removed.

The rules as first written had the six faults below. The design carries the
fix given for each, and the models pass with them.

=====  ==========================================  ==============================================
Fault  Case                                        Fix
=====  ==========================================  ==============================================
6.1    a reissued request parks again without end  a reissued request is exempt from rules 3 and
                                                   4, keeps its place at the head, and the replay
                                                   chain stops until the next MSHR retires
6.2    a reissued request is overtaken by another  it stays in its queue until it has passed
       port's request of its line                  stage C
6.3    invalidation skips a held victim, which a   the walk drops that line too (section 9)
       read error then leaves valid
6.4    a flush write and an eviction write of one  writebacks of one line leave in order
       line are outstanding with different IDs     (section 7.3)
6.5    a read error strands a parked request       an error completion retires its MSHR like an
                                                   install, restarting replay and retries
6.6    two installs take one writeback entry       the entry is reserved when the install takes
                                                   its slot
=====  ==========================================  ==============================================

The message model leaves out age ranks (stage C is one step), tracks data on
one line, and answers writes OKAY. Its flush and invalidation configuration
has one request per port. The pipeline model has no flush, invalidation,
read errors or quotas, and holds ``rsp_ready`` high. Each counterexample is a
testbench test in the run named by the design review table.

15 RTL Freeze
=============

RTL freeze is declared at commit ``0bae084``, the last RTL change, which
answered the second design review (DR-13 to DR-18). Synthesis of the frozen
RTL gives 29,776 cells, 8,378 of them registers, and 321,334 um2 of cell
area besides the 2,091,717 um2 of the nine macros. The outline of section
12.1 follows from it: a core of 2,896.62 x 1,808.80 um (5,239,406 um2) in a
die of 2,916.82 x 1,830.51 um (5.339 mm2). The die's width and height join
the sign-off configuration as goals. A later RTL change needs a reason from
a report, a review finding or a failing test, and is recorded with it.

16 B0 Stepping
==============

16.1 Scope
----------

B0 is an all-layer stepping that carries the function of A1 (the patched
RTL of section 11, with the entry banks' clocks gated by their ports as
section 16.4 gives, the repairs of section 16.7 and the pass-through reset
of section 16.8, synthesized anew) on a new layout. It keeps the outline,
the pins and the power grid of A0, so that it drops into the SoC floorplan
that holds A0, and it meets every target of A0 and A1. It has one pin more
than A0, ``pt_rst_n`` (section 16.8). Its own goals, at most 100 mW and at most 500,000 um2 of
standard cells (taps and fill left out), are read against A1 as signed off
in release 1.0 (105.6 mW, 549,930 um2). Change 1 and change 2 are in the
RTL, so B0 has no spare tiles beside the victim logic and keeps no net for
a respin; the even grid of spare tiles stays (section 10.2).

B0 has a flow variant and a layout folder of its own
(``build/layout_b0``), so that A0's and A1's databases are never written.
Its abstract's pins are compared with A0's by ``make pins-compare``, which
reports every moved, missing, added or changed pin and a changed size. For
B0 it must list ``pt_rst_n`` as an added pin and nothing else.

16.2 Clock trees
----------------

The registers of clk sit in the middle 1,200 um of the three bands: about
2,700 in the north band, 3,700 in the centre band and 900 in the south
band, plus one spare flop in each tile of the even grid. Of the 8,451
register clock pins, 6,161 are behind one of the 124 clock gates, and the
nine SRAMs have two clock pins each, one on each face. pclk clocks the
register interface in the south band, and dclk the two stages of the
pass-through at the west and east ends of the corridor. The three clock
pins lie in the middle of the south edge, under ``u_age``.

Each tree is built by the flow's own script at computed points, and the
tree builder keeps it as built. Its levels are given in the table below.

==========  =====================================================  ==============
Level       Placement                                              Cells
==========  =====================================================  ==============
Root        at the pin                                             clkinv_16
Trunk       west to the nearer tag-row opening, north through it   clkinv_16
            and east to the logic's centre under the entry row's
            middle opening (pclk and dclk: their loads'
            centroid); 1,600 um in four stages
Hub         one inverter at the centre for each way out, so that   clkinv_16
            no net there carries more than four branches
Branches    to each region, a 200 um column of a band, through     clkinv_8
            the openings only (north through the entry row's
            middle opening, south through the tag opening), one
            600 um segment a stage counted from the branch's
            start, so that branches running together share their
            cells; regions in the pin's band branch off at the
            root; a column with fewer than eight loads joins the
            nearest region of its band
Region      at most twelve gates or taps each, at their centroid   clkbuf_8 or
drivers                                                            clkinv_8 by the
                                                                   arriving edge
Gates and   a gate drives one buffer beside it; each cluster of    sdlclkp_2,
taps        ungated registers has a tap buffer, which stands for   clkbuf_8 or
            a gate's delay                                         clkbuf_16;
                                                                   clkbuf_2
Leaves      one buffer over each cluster of at most 24 registers   clkbuf_16
            within 100 um                                          (clkbuf_8 up to
                                                                   3 registers)
==========  =====================================================  ==============

After global placement each clock gate moves to the centre of its
registers, ahead of the design repair that buffers its longer enable, and
a gate whose registers lie in more than one band is copied, with the same
enable, once for each further band (17 copies). The top's nets are routed
with the default rule, like the signal nets; no non-default rule is
applied, and met5 carries the power grid.

The trees are balanced once global routing has given the top's long wires
their layers, since the placement estimate puts them at up to 1.5 times
their routed delay. The units of balance are the gates and taps with the
registers below them. Each unit is brought to the latest unit's mid
arrival at the slow corner, first by delay cells as high in the tree as
the units below allow, so that an early branch shares one chain, then by
delay cells at the units: on a gate's output, where they toggle only while
the gate is open, and ahead of a tap. Delay cells are clkbuf_2, or
clkbuf_4 ahead of a clock inverter, whose input is large. pclk and dclk
are brought to the same target as clk, so their mean latencies match
clk's. In shift mode the tester drives the three clock pins as one clock,
and the registers at the chain ends then see it within the skew of the
trees, well inside the 1.5 ns that the port budgets of shift mode allow.
Once balanced, the trees are held against resizing, and setup and hold
are repaired on the global routes.

On the routed layout, after its last repair, the clk tree is finished by
resizing alone. Each round takes the clock cells from the earliest and
from the latest clk sink up to its region driver, with the other clock
cells on the nets that feed them, tries each one step up and one step
down its drive ladder (clkbuf_1 to clkbuf_16, clkinv_1 to clkinv_16,
sdlclkp_1 to sdlclkp_4) on the sign-off's extraction, and takes the step
that narrows the range of arrivals most. A step stands only where the
cell fits in free sites within 10 um of its place, so that its wires
barely change, where no register's or SRAM's clock pin gets a slower edge
than the worst of its kind before, and where setup and hold slack stay at
or above the lower of their value before and 0.1 ns. Leaf and gate
buffers are then stepped down, largest first, until the resizing adds no
area. Only the resized cells' nets are routed again, with antennas mended
by metal, and no cell is added.

The sign-off limit on clock-pin slew is 150 ps at the typical corner. A
clkbuf_16 leaf that drove 197 fF (27 registers over 200 um) gave 208 ps
there, so a leaf's registers are split until their estimated load (the
clock pins, and a Steiner wire of the half perimeter times the root of the
pin count over 1.6, at 0.16 fF/um) is at most 100 fF. With 120 fF a
clkbuf_16 leaf of nine registers gave 151.6 ps, and with 100 fF the worst
pin had 121.4 ps (run signoff-s13). A gate's buffer stands beside the gate
and drives at most four leaves within a leaf span (200 um); further groups
of its leaves get buffers of their own beside it, because one buffer
carrying seven leaves over 520 um passed an edge of 224 ps to them.
The flow's own aim for the clock path, 0.25 ns at the slow corner with
the worst-case extraction, serves the repairs only, since the leaves are
sized by their clusters.

The balance leaves the units within about one delay cell, 0.25 ns, of
each other. Below a gate whose buffers stand beside it and drive leaves
up to 360 um away, the leaves end up to 0.41 ns apart. Together they gave
0.772 ns of clk spread on the sign-off's extraction before the finish,
and 0.551 ns after it (runs/clock-4.rst). The finish stops where the
latest sinks, the registers of MSHR 1's slot 2, would need a larger gate
buffer, gate or region driver and no free sites lie within 10 um of these,
and where the earliest sinks, replay entries of port 0 under two gates,
arrive together, so that no single step delays both. The targets are a
clk insertion of at most 2.5 ns at the slow corner, a spread of at most
0.25 ns, at most 1,284 tree and delay cells and at most 469 hold buffers.
Only the hold buffers are met.

16.3 Repair plan
----------------

In release 1.0 the slew and capacitance repair and the setup repair
added 10,906 buffers, and the setup repair at the tree step added most of
its cells after every failing endpoint had met, in a pass that sizes and
buffers the whole design for slack and area. Its failing endpoints were
mostly enables of clock gates that the tree builder had moved up to
1,070 um from their enable logic, sampled 1.2 to 2.1 ns before the
registers that launch them (runs/repair-1.rst). B0 changes the repair at
these causes:

* The clock gates move to their registers after global placement, ahead
  of the placement's design repair, so their longer enables are buffered
  there and no tree step moves them again.
* The tree step repairs nothing. Setup and hold are repaired once the
  trees are balanced on global routes, against the skew that the layout
  will have.
* Design repair aims 10% under the limits up to global routing, since the
  flow's wire estimates already follow the kit's worst-case extraction.

The repair of the routed layout reads the same wires as the sign-off. The
router's own extractor, with the kit's worst-case rules and cut
resistances, read from 21% less to 1.85 times the sign-off's capacitance
on single nets, so one layout's port paths into the tag macros lost up to
0.39 ns between the flow and the sign-off, and an input buffer came out 4%
over its slew limit and 5% over its load limit. The routed layout is
therefore extracted by OpenROAD's extractor, as the sign-off's is, from
the routed DEF with the same rules and cut resistances. The margins of the
repairs come from the gap that then remains, as given in the table below
(runs/gap-1.rst).

=================  ======  ==============================================
Margin             Value   Measured gap
=================  ======  ==============================================
Routed setup       0.10    0.088 ns, the largest sign-off loss over the
                           setup endpoints within 1 ns of the worst, with
                           the same wires (the port budgets' reference pin)
Routed slew, load  5%      slews within 3 ps with the same wires
Hold (global       0.15    0.154 ns, the largest loss over the hold
routes)                    endpoints within 0.2 ns of the worst, against
                           the global-route estimate
=================  ======  ==============================================

Each margin is the largest loss rounded to the nearest 50 ps, or for slew
and load 1 - 1/r for the largest ratio r rounded up to 5%.

Transition limit. The shared constraints set 0.75 ns design-wide only to
hold the SRAM address and mask pins, whose own 0.04 ns limit no cell
drives. B0 holds those pins to 0.75 ns in the flow's run-time copies of
the SRAM views, and every other pin to the library's own 1.5 ns. The
repair at placement then inserted 4,287 buffers in place of 8,220 and left
35,065 um2 less cell area (run place-b0). An SDC limit cannot name macro
pins, so B0's sign-off holds the SRAM pins to the design-wide 1.5 ns, and
``make b0-macro-pin-slew`` measures them against 0.75 ns on the
sign-off's database and slow-corner extraction (0.422 ns at worst in run
signoff-s13).

16.4 Macro clock gates
----------------------

Each SRAM port's clock pin takes its internal energy on every edge, with
the same figure whatever its chip select (9.59 pJ for a 256x32 macro and
13.81 pJ for a 512x32, each edge, in the macros' typical Liberty): at
75 MHz, 2.07 mW for each port of an entry bank. The entry banks' ports
are selected in few cycles: a read port only for the bank that the hit
way and the LPN's parity pick, or for a writeback, and a write port only
for fills and updates. In B0 each of the eight clock pins of the four
entry banks is therefore driven through a clock gate of its own,
``u_entN.u_clk0_gate`` and ``u_entN.u_clk1_gate`` (the wrapper
``mc_clock_gate``, sky130_fd_sc_hd__sdlclkp), inside the bank's wrapper.
No gate is shared between macros or ports. The tag macros' port 0 is also
the even ways' lookup read, and the tag port 1 and the age macro follow
every registered read grant, so their clocks would stop in idle cycles
only, and stay free. This is B0's own patch on A1's RTL; A0 and A1 keep
free macro clocks.

Enables. A macro registers its chip select and address at the rising
edge. The gate's latch takes its enable while the clock is low, so the
enable must settle before the rising edge at the gate, which sees its
clock ahead of the macro pin by the gate's delay. The exact selects arrive
late: the entry read select holds the tag compare, and the write select
follows stage O's registers. Each gate's enable is therefore an early
superset of its port's select, built from registers, and the exact select
stays on the chip select:

=================  =========================================  ==========================================
Port               Chip select (exact)                        Gate enable
=================  =========================================  ==========================================
entry bank b,      ``ent_p0_enable[b]``: stage O's write,     ``ent_p0_enable[b]`` (three stage O
port 0 (write)     its parity and way bit 2                   registers) or the port selected at the
                                                              previous edge
entry bank b,      ``ent_p1_enable[b]``: the hit or           stage C's registered install, flush or
port 1 (read)      writeback way's bank, less a read of the   eviction, or a request whose LPN[0] is
                   row that stage O writes                    b[0], or the port selected at the
                                                              previous edge
=================  =========================================  ==========================================

So a lookup clocks the read ports of the two banks of its LPN's parity,
not all four, an update clocks one write port, and an install clocks the
two write ports of its way's half.

One further edge. While its clock is low the macro holds the access that
it registered at the last rising edge. A clock stopped low after a write
keeps that row's write active, and a read of the row on the other port
then returns undefined data (the locked bench's macro model fails the run
on it). Each gate therefore also passes the edge after each selected
cycle: a register per port, ``ent_p0_selected[b]`` and
``ent_p1_selected[b]``, holds the select that the last edge registered,
and keeps the gate open for one more edge, at which the macro registers
the deselect (or the next select). For a write of row R at edge k
followed by reads of R on port 1 at edges k + 1 and k + 2: edge k
registers the write (port 0), edge k + 1 passes on port 0 because
``ent_p0_selected`` is set and registers the deselect, and port 0's clock
then stops with the macro idle; the read at edge k + 1 is dropped as a
collision only if stage O writes R in that same cycle, and otherwise both
reads return the written word.

Reads. Read data appear after the falling edge of the macro clock and are
captured at the next rising edge (section 13.2). The gate's delay lies
inside the balanced tree: the gate is a unit of balance whose load is the
macro pin, so the macro pin's arrival matches the registers' as before.
A stopped clock no longer refreshes ``dout``: the design reads a bank's
``dout1`` only in the cycle after that bank's read (``o_entry_raw``, where
stage O's bypass and the bank choice pick the word of the read bank), and
never reads ``dout0`` of an entry bank. A macro deselected at an edge
leaves its outputs unchanged in either design, so B0's macros give the
same words as A1's in every cycle that the design reads them.

Reset and scan. The select registers are set by the reset, so every gate
stays open while the block is in reset and for the first edge after it,
and each macro registers a deselect before its clock first stops. The
gates' SCE is ``scan_en``, as for every gate of section 10.1: in shift
the macro clocks run, as in A1; the macros are on no chain, and the
tester does not read them. In capture the gates follow their enables.
While the chains shift, the flops' values reach every macro's pins as
arbitrary accesses, among them reads of a row that the other port writes
in the same cycle. Such a read returns undefined data and a write changes
the stored lines, so the contents of the SRAMs are undefined after a scan
test and the block is reset and initialized again (section 2.3) before
use. The check of the chains takes SRAM stand-ins for this reason.

Layout. Each gate is placed beside its macro's clock pin, outside the
macro's halo, on the pin's side of the row: port 1's above its pin on the
north face, in the north band, and port 0's below the bank's south-west
corner, in the centre band, since its pin lies 41.5 um above the bank's
lower edge on the west face and the 20 um channels beside the banks lie
wholly within the halos. The step that moves clock gates to their
registers leaves these gates out, and the tree builds no buffer after
them, so a gated macro clock never crosses a macro row. The gate's enable
setup is timed by the sign-off's clock-gating check.

Checks. The locked bench passes on B0's RTL and routed netlist, with the
four-state reset check. An equivalence run compares B0's RTL with A1's,
carrying the same repairs and pass-through reset, on every output and on
every macro pin but the entry banks' clock pins, in every cycle, with the
macros' outputs shared. A simulation check outside
the locked bench (``make b0-macro-clocks``) follows each entry bank port
and fails when a cycle whose chip select is low reaches the macro without
a rising edge, or when a cycle passes without an edge while the macro's
last registered chip select was low. It is seen to fail on a copy with
one gate held shut, on a copy whose write-port gates stop right after a
write and on a copy whose read-port gates stop right after a read. The
locked bench alone fails the first two copies and passes the third, so
the third is a gating fault that only this check finds.

16.5 Placement of the fill response staging
-------------------------------------------

The fill response staging of ``u_lookup`` (``lane_response``,
``lane_port`` and ``lane_valid``, 164 registers) holds up to four fill
responses, so that a single 38-bit response word crosses the entry row to
the ports. In B0's first layout the placer took the staging into the north
band beside the ports, the MSHR fill and slot registers followed it there,
and global routing overflowed at the row's middle opening. A region of
200 x 60 um in the centre band, 60 um below the entry row's halo and
centred under the middle opening, holds the staging registers. The MSHRs
then stay in the centre band, as section 12.2 places them, but for 5 of
their 2,332 registers and clock gates, and 429 nets cross the entry row at
global placement. With the current netlist the placer keeps both in the
centre band without the region as well, and 372 nets cross. The 60 um gap
keeps the opening's mouth for the entry banks' read selects: with the
region against the halo, the read address of ``u_ent0`` came out 1.46 ns
worse at placement, and its chip select 0.20 ns better (run place-b0).

16.6 Scan chains by clock leaf
------------------------------

The chains are stitched by location after the first placement (section
10.1), before any tree exists, so consecutive flops often hang on
different leaves, and a link whose capturing leaf is later than its
launching leaf needs hold buffers in shift mode. Once the trees are
balanced on global routes, the flow orders each chain again
(``flow/b0/scan_order.tcl``). The chains keep their members, their domain
segments, lockup latches and ends, so they stay 8 within 1% of each other
with the spare flops where they were, and only the flops inside a segment
move.

Within a segment the walk goes from each flop to the one that adds least
wire to its output net. It stays within its leaf unless a flop of another
leaf saves more than 10 um and the link's estimated hold slack keeps the
hold margin with 0.02 ns to spare. The estimate takes the launching flop's
clock-to-output at the fast corner, a constant for each kind of capturing
flop measured on the links inside a leaf, and the early and late clock
arrivals with the pessimism of their shared path removed. In the flow of
run signoff-s11 it rewired 7,237 links, cut the cross-leaf links from 6,160
to 3,780 and those under the hold margin from 832 to 45, and the repair
then added 217 hold buffers, against 1,383 in a layout of the same netlist
without the new order (runs/b0-round2.rst).

16.7 Repairs
------------

B0's RTL differs from A1's in the rules of miss handling and the flush
below, besides its gated clocks and its pass-through reset (section 16.8).
A0 and A1 keep the earlier rules, and the faults that they allow are listed
in the README.

==================  ==========================  ===============================
Rule                A0 and A1                   B0
==================  ==========================  ===============================
Occupancy on a      The completion reverses     The completion reads its
read error          both steps when its entry   entry's way at its own stage C,
                    had a way when its slot     so a retry that gave the entry
                    was granted                 a way after the grant is
                                                reversed too
Install and retry   Lowest waiting MSHR first   Round robin from the MSHR
order                                           after the last one granted
Retry after a       A retry can be granted      No retry is granted once the
completion's grant  until the entry retires     entry's completion has its slot
Writeback entry     Installs take every entry   A write step that found none
for a write step    as it is freed              free takes the next one freed,
                                                and an install then needs two
FLUSH_BUSY          Falls once the walk has     Falls once the walk has ended
                    ended and the writeback     and every writeback entry that
                    buffer is empty             was busy when its last step
                                                left stage C has had its B
                                                response
==================  ==========================  ===============================

Under sustained misses the fixed order lets the lowest MSHRs, which refill
first, take every install slot, so the others keep their fill data until the
traffic stops and an invalidation that waits for them does not end. The
round robin bounds an install's wait to one slot for each other MSHR with
data. A retry that reaches stage C after its entry has retired could give a
way of the old line's set to a new miss in the same entry, which the retry
rule removes.

Every write of a line that was dirty when the flush started has entered the
writeback buffer by the time the walk's last step leaves stage C, whether
the walk wrote it or an install evicted it first. FLUSH_BUSY therefore waits
for those entries alone, and a writeback that starts later under traffic
does not hold it. The walk takes every other freed writeback entry at worst,
so it ends in bounded time while misses with dirty victims go on.

The tests of ``tests/mc_tb_repairs.sv`` (``make b0-repairs``) drive each
case through the ports at 8 and 24 MSHR entries, and every run fails on
release 1.1's B0 RTL, which has A1's rules (``make b0-repairs-bad``).

16.8 Pass-through reset
-----------------------

B0 has one input more than A0 and A1, ``pt_rst_n``, the pass-through's own
reset, which the NVMe front end drives. It resets the dclk domain alone,
with the effect and the release that section 2.2 gives. ``rst_n`` resets
clk and pclk and does not reach the pass-through, so every beat leaves two
dclk cycles after it was offered, also while the map cache is in reset.

In scan mode ``rst_n`` resets the dclk domain too, the two flops of its
synchronizer included (section 2.2), and ``pt_rst_n`` reaches no flop, so
the front end's value of it cannot disturb a chain.

``pt_rst_n`` is asserted asynchronously, so ``pt_out_valid`` can fall between
two dclk edges, outside the port budget of section 13.3. The flash side must
ignore the pass-through outputs in the dclk cycle in which ``pt_rst_n``
falls.

The pin and the constraints of ``pt_rst_n`` are given in the table below.

=================  ============================================================
Item               Value
=================  ============================================================
Pin                west edge, met3, one corridor pitch (1.36 um) below
                   ``pt_in_valid``
func mode, flow    at most 10 ns (one dclk period) from the pin, with clock
                   latency ignored and no hold check, as ``rst_n``
shift mode         not timed, as the other pass-through inputs
=================  ============================================================

The tests of ``tests/mc_tb_pt_reset.sv`` (``make b0-pt-reset``) run at 8 and
24 MSHR entries. One holds ``rst_n`` low while a beat is offered in every
dclk cycle and FTL and register traffic run, and checks that every beat
leaves two dclk cycles after it was offered with its data, and that a
request and a register access offered in the first cycle after the reset
are accepted as the Map Cache Interface, section 6 gives. The other pulses
``pt_rst_n`` while a second copy of the block takes the same inputs
without the pulse, and checks that every output but the pass-through's
and the registers, status, events and counters equal the copy's in every
cycle, that ``pt_out_valid`` falls with the reset and beats offered during
it never appear, and that a beat offered in the first cycle after the
reset leaves two cycles later. ``make b0-pt-reset-bad`` runs them on B0's
RTL with the shared reset and on two broken copies, and every run fails.
The four-state reset check drives ``pt_rst_n`` with ``rst_n``, and the
scan shift simulation holds it low.
