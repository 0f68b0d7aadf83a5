======================
Map Cache Interface
======================

1 Ports
=======

The map cache ``mapcache`` has the ports listed in the table below, where n
runs from 0 to 3. Its only parameter is ``MSHR_ENTRIES`` (default 8, legal 8
to 24). All signals are active high except ``rst_n`` and ``pt_rst_n``. A
valid and its ready share a row.

===================================  =======  =====  =====  ========================
Port                                 Dir      Width  Clock  Notes
===================================  =======  =====  =====  ========================
``clk``                              in       1             75 MHz
``pclk``                             in       1             37.5 MHz, clk divided by 2
``dclk``                             in       1             100 MHz, asynchronous
``rst_n``                            in       1             asynchronous, active low
``scan_en``                          in       1             0 in func mode
``scan_mode``                        in       1             0 in func mode
``scan_in``                          in       8             one bit per chain
``scan_out``                         out      8             one bit per chain
``ftl<n>_req_valid``                 in       1      clk
``ftl<n>_req_ready``                 out      1      clk    from a register
``ftl<n>_req_data``                  in       72     clk    section 2.1
``ftl<n>_rsp_valid``                 out      1      clk    from a register
``ftl<n>_rsp_ready``                 in       1      clk
``ftl<n>_rsp_data``                  out      40     clk    section 2.1, from a register
``m_axi_awid``                       out      5      clk    writeback entry, 0 to 3
``m_axi_awaddr``                     out      40     clk    line address
``m_axi_awlen``                      out      8      clk    always 0
``m_axi_awsize``                     out      3      clk    always 3 (8 bytes)
``m_axi_awburst``                    out      2      clk    always 1 (INCR)
``m_axi_awvalid`` / ``awready``      out/in   1      clk
``m_axi_wdata``                      out      64     clk    [31:0] even LPN, [63:32] odd
``m_axi_wstrb``                      out      8      clk    always 8'hFF
``m_axi_wlast``                      out      1      clk    always 1
``m_axi_wvalid`` / ``wready``        out/in   1      clk
``m_axi_bid``                        in       5      clk
``m_axi_bresp``                      in       2      clk
``m_axi_bvalid`` / ``bready``        in/out   1      clk
``m_axi_arid``                       out      5      clk    MSHR index
``m_axi_araddr``                     out      40     clk    line address
``m_axi_arlen``                      out      8      clk    always 0
``m_axi_arsize``                     out      3      clk    always 3
``m_axi_arburst``                    out      2      clk    always 1
``m_axi_arvalid`` / ``arready``      out/in   1      clk
``m_axi_rid``                        in       5      clk
``m_axi_rdata``                      in       64     clk    [31:0] even LPN, [63:32] odd
``m_axi_rresp``                      in       2      clk
``m_axi_rlast``                      in       1      clk    ignored
``m_axi_rvalid`` / ``rready``        in/out   1      clk
``s_axil_awaddr``                    in       12     pclk   byte address
``s_axil_awvalid`` / ``awready``     in/out   1      pclk
``s_axil_wdata``                     in       32     pclk
``s_axil_wstrb``                     in       4      pclk   ignored, full-word writes
``s_axil_wvalid`` / ``wready``       in/out   1      pclk
``s_axil_bresp``                     out      2      pclk   always OKAY
``s_axil_bvalid`` / ``bready``       out/in   1      pclk
``s_axil_araddr``                    in       12     pclk   byte address
``s_axil_arvalid`` / ``arready``     in/out   1      pclk
``s_axil_rdata``                     out      32     pclk
``s_axil_rresp``                     out      2      pclk   always OKAY
``s_axil_rvalid`` / ``rready``       out/in   1      pclk
``pt_rst_n``                         in       1             B0 only, asynchronous,
                                                            active low
``pt_in_valid``                      in       1      dclk
``pt_in_data``                       in       144    dclk
``pt_out_valid``                     out      1      dclk
``pt_out_data``                      out      144    dclk
===================================  =======  =====  =====  ========================

The AXI4 master has no lock, cache, protection, QoS, region or user signals.
The scan ports are used only in shift mode (Map Cache Specification, section
10.1).

2 FTL Ports
===========

2.1 Request and response words
------------------------------

The request word is laid out as in the table below.

=======  ========================================================
Bits     Field
=======  ========================================================
71       operation (0 lookup, 1 update)
70:68    tag, returned in the response
67:64    function (0 physical, 1 to 15 virtual)
63:32    LPN
31:0     new PPA (update only, ignored for a lookup)
=======  ========================================================

The response word is laid out as in the table below.

=======  ========================================================
Bits     Field
=======  ========================================================
39:37    tag of the request
36:34    status (0 hit, 1 filled from DRAM, 2 bus error, 3 range
         error)
33:32    0
31:0     PPA for a lookup, previous PPA for an update, 0 for status
         2 and 3
=======  ========================================================

An update with the value 0xFFFF_FFFF trims the page. It is an ordinary update
of that value. The outcome of each request is given in the table below.

===========================  ======  ==========================================
Case                         Status  PPA returned
===========================  ======  ==========================================
lookup, line cached          0       current PPA
update, line cached          0       PPA before the update
lookup or update, missed     1       as above, taken at its turn among the
                                     requests merged into the fill
fill read error              2       0, and an update is not applied
range error                  3       0, and an update is not applied
===========================  ======  ==========================================

A request is a range error when CTRL.ENABLE is 0, its function is disabled,
or its LPN is at or above its function's LPN_LIMIT. A range error does not
reach DRAM.

2.2 Handshake and flow control
------------------------------

A request transfers in a clk cycle in which ``req_valid`` and ``req_ready``
are both high. At most one port has ``req_ready`` high in a cycle. The block
decides the grant for cycle t+1 in cycle t, round-robin over the ports whose
``req_valid`` is high in cycle t. A port is left out when:

* it has 8 requests in flight, counting one accepted in cycle t,
* it holds a parked request, or its request parks in cycle t,
* initialization is running after the clk reset,
* an internal operation takes the slot of cycle t+1, in which case no port is
  granted.

A requester may lower ``req_valid`` before its request has transferred. A
granted port whose valid has fallen loses that slot without harm.
``req_data`` is sampled only in the cycle of the transfer. With four busy ports
a request waits up to three cycles for its grant, plus any internal slots.

A request is in flight from its request handshake to its response handshake.
A port may have up to 8 in flight, each with a different tag. A requester
must not reuse a tag that is in flight, because the two responses could not be
told apart.

Each port has an 8-entry response queue whose head drives ``rsp_valid`` and
``rsp_data`` from registers. A response is held until the cycle in which
``rsp_valid`` and ``rsp_ready`` are both high. The queue cannot overflow,
because a port has at most 8 requests in flight. Responses of one port may
return in any order, and the tag identifies them. When a hit and responses of
an install reach one queue in the same cycle, the hit is placed first.

2.3 Latency and throughput
--------------------------

A hit or range error whose request transfers in cycle 0 raises ``rsp_valid`` in
cycle 5 when no earlier response of the port is waiting. This holds also when
an earlier request of the port has parked, unless the hit is for the parked
request's line. The specification's limit is 7 cycles. A port can sustain one hit per cycle with ``rsp_ready``
held high, and the block serves one request per clk cycle over all ports,
less the slots that internal operations take. A missed request answers at the
earliest 5 cycles after its fill data arrives, and the responses of one
install leave one per cycle, in merge-slot order.

3 Ordering
==========

The pipeline is in order. Every request sees the result of every update
granted before it, on any port. Merged requests are applied at install in the
order they arrived. A line is identified by its function and LPN[31:1], so
the same LPN under two functions is two lines. The outcome wherever requests
meet on one address or resource is given in the table below.

=================================  ============================================
Case                               Outcome
=================================  ============================================
Same LPN from two ports            The grant order decides. The later request
                                   sees the earlier one's update, at any gap.
Update then lookup                 The lookup returns the new PPA, from one
                                   port or two, at any gap.
Update then update                 The second returns the first's new PPA.
Update during a fill               The update merges into the MSHR and is
                                   applied at install after the requests merged
                                   before it. It returns the PPA before its
                                   write, status 1.
Lookup during a fill               It merges and returns the PPA after the
                                   updates merged before it, status 1.
Two misses to one line             The second merges, and one read is sent.
Fifth request to a missing line    It parks and is reissued after an MSHR
                                   retires. It then hits, and requests of its
                                   line granted after it, on any port, are
                                   answered after it.
Miss with every MSHR busy          It parks and is reissued after an MSHR
                                   retires. A later request of its line, on
                                   any port, parks behind it and sees its
                                   update. Requests of its line are reissued
                                   in grant order.
Request behind a parked request    A request of another line is not held. A
of its port                        hit answers at hit latency, and a miss may
                                   take an MSHR before the parked request.
                                   The port gets no grant until its replay
                                   queue is empty.
Request to a victim awaiting       It hits the old line. An update is carried
                                   into the writeback.
Miss to a line being written back  Its read is sent after the B response of
                                   that write, so it returns the written data.
Quota change during misses         No line moves. MSHRs keep the victims
                                   already chosen. Victim choices in stage C
                                   from the clk cycle after the one that
                                   starts at the pclk edge of the write use
                                   the new quota, and earlier ones the old.
                                   This includes the retries of waiting
                                   MSHRs.
Enable or limit change             A request granted from the clk cycle that
                                   starts at the pclk edge of the write sees
                                   the new value, and one granted in the two
                                   cycles before may see either. Requests
                                   already merged into an MSHR complete
                                   normally.
Flush during traffic               Requests are served as usual. Lines dirty
                                   when the flush started are written at least
                                   once. Lines updated later may be dirty when
                                   FLUSH_BUSY falls.
Invalidation during traffic        The function must be disabled, so its
                                   requests are range errors. Other functions
                                   are served and may take the freed ways.
EVENT write against an event       An event set in the cycle of the clear, or
                                   later, reads 1. The clear acts in one clk
                                   cycle.
TABLE_BASE change                  A read or write uses the value at the time
                                   its address is sent. Change it only while
                                   the function is disabled and holds no lines,
                                   such as after an invalidation of it, once
                                   INVAL_BUSY has fallen.
Eviction during traffic            A request granted before the step that
                                   drops its line hits the line. A later one
                                   misses, and its fill waits for the
                                   writeback, so it returns the newest PPA
                                   with status 1. Misses waiting in the set
                                   retry after each dropped line.
Counter read against counting      The value at the pclk edge of the read. The
                                   order is free.
Responses of one port              The order is free.
=================================  ============================================

4 AXI4 Master
=============

Each transfer is a single 64-bit beat holding one line, with [31:0] the PPA
of the even LPN and [63:32] that of the odd. The line address is the 40-bit
sum, wrapping, of the function's table base and the line offset:

``address = {TABLE_BASE[f], 12'h000} + {LPN[31:1], 3'b000}``

The channel rules are given in the table below.

=========  ====================================================================
Channel    Behaviour
=========  ====================================================================
AR         ARID is the MSHR index, below ``MSHR_ENTRIES``. Each MSHR has at most
           one read outstanding, so up to ``MSHR_ENTRIES`` reads are
           outstanding. ARVALID stays high until ARREADY.
R          RID selects the MSHR. RREADY is high from the second cycle after the
           clk reset. RLAST is ignored. RRESP other than OKAY is a read error
           (section 2.1 and the Map Cache Specification, section 8).
AW and W   AWID is the writeback entry, 0 to 3, so up to 4 writes are
           outstanding. AW and W rise in the same cycle, each stays high until
           its ready, and either may complete first. The next write starts
           after both have completed.
B          BREADY is high from the second cycle after the clk reset. BRESP not
           OKAY sets event WRITE_ERROR, and the data of that line is lost.
=========  ====================================================================

Responses may arrive in any order, across and within IDs. The block does not
have a read and a write of one line outstanding together, nor two writes of
one line. The fabric must not return a response whose ID has no transaction
outstanding. After a reset in mid-traffic the SoC must therefore reset the path
to DRAM as well, or hold ``rst_n`` low until no transaction is outstanding.

5 AXI4-Lite Slave and Registers
===============================

The slave runs on pclk with a 12-bit byte address and 32-bit words. Address
bits [1:0] are ignored, and WSTRB is ignored. One read and one write may be
outstanding. A second write is accepted after the B handshake of the one
before, and a second read after the R handshake. AW and W may arrive in
either order, and the write takes effect at
the pclk edge after both have been accepted, where BVALID rises. All responses
are OKAY. Unmapped addresses read 0 and ignore writes, and unused bits read 0.

The register map is given in the table below, with f the function number.

==============  ================  ======  ===========  ============================
Address         Name              Access  Reset        Fields
==============  ================  ======  ===========  ============================
0x000           CTRL              RW      0x0000_0000  [0] ENABLE, [1] FLUSH,
                                                       [2] INVALIDATE,
                                                       [3] EVICT,
                                                       [7:4] INVAL_FUNCTION,
                                                       [14:8] EVICT_SET
0x004           STATUS            RO      see below    [0] INIT_DONE,
                                                       [1] FLUSH_BUSY,
                                                       [2] INVAL_BUSY,
                                                       [3] EVICT_BUSY,
                                                       [12:8] MSHR_BUSY,
                                                       [20:16] MSHR_COUNT
0x008           EVENT             W1C     0x0000_0000  [0] READ_ERROR,
                                                       [1] WRITE_ERROR,
                                                       [2] WAY_WAIT,
                                                       [3] QUOTA_EVICT
0x00C           AT_QUOTA          RO      0x0000_0000  [15:0] one bit per function
0x010           HIT_COUNT         RO      0x0000_0000  [31:0]
0x014           MISS_COUNT        RO      0x0000_0000  [31:0]
0x018           EVICT_COUNT       RO      0x0000_0000  [31:0]
0x01C           WRITEBACK_COUNT   RO      0x0000_0000  [31:0]
0x100 + 0x10f   FUNC_ENABLE       RW      0x0000_0000  [0] enable of function f
0x104 + 0x10f   QUOTA             RW      0x0000_0400  [10:0] line quota
0x108 + 0x10f   TABLE_BASE        RW      0x0000_0000  [27:0] map table base in
                                                       4 KiB units
0x10C + 0x10f   LPN_LIMIT         RW      0x0000_0000  [31:0] first LPN out of
                                                       range
0x200 + 4f      OCCUPANCY         RO      0x0000_0000  [10:0] lines owned by f
==============  ================  ======  ===========  ============================

The fields are defined as follows.

* CTRL.ENABLE gates all requests (section 2.1). FLUSH, INVALIDATE and EVICT
  start a command when written with 1 and read 0. INVAL_FUNCTION and
  EVICT_SET read back the last value written. INVAL_FUNCTION names the
  function of both INVALIDATE and EVICT. Each command keeps the
  INVAL_FUNCTION and EVICT_SET of the write that started it.
* FLUSH writes back all dirty lines and leaves them valid and clean. It is
  ignored while FLUSH_BUSY is set or before INIT_DONE. In A0 and A1,
  FLUSH_BUSY stays set until the walk has ended and all write responses
  have arrived. In B0 it stays set until the walk has ended and every write
  of a line that was dirty when the flush started has had its response,
  whether the walk wrote the line or an install evicted it first.
  Writebacks that start after the walk may still be outstanding when it
  falls.
* INVALIDATE drops all lines of function INVAL_FUNCTION, dirty lines without
  writeback, and lowers its OCCUPANCY to match. It is ignored unless that
  function is disabled (by the value in FUNC_ENABLE when the CTRL write takes
  effect), and while INVAL_BUSY is set or before INIT_DONE. It waits until no
  MSHR holds a request of the function. A line whose way a miss of another
  function holds as its victim is dropped too, and its count is not lowered a
  second time. INVAL_BUSY stays set until the walk has ended and every
  writeback of the function's lines has had its write response. No line of
  the function is then cached or on its way to DRAM.
* EVICT writes back the dirty lines of function INVAL_FUNCTION in set
  EVICT_SET, drops every line of the function in that set, and lowers its
  OCCUPANCY to match. The function may be enabled. A line whose way a miss
  holds as its victim is left to that miss. It is ignored while EVICT_BUSY is
  set or before INIT_DONE. EVICT_BUSY falls once its eight steps have left
  the pipeline, and the write responses may come later. Firmware
  uses it when WAY_WAIT shows a miss waiting on a set that function 0 fills,
  which can only happen in A1 (Map Cache Specification, section 11.3). Flush,
  invalidation and eviction may run together.
* STATUS reads INIT_DONE 0 until initialization has ended. MSHR_BUSY is the
  number of busy MSHRs and MSHR_COUNT equals ``MSHR_ENTRIES``, so the reset
  value is 0x0008_0000 for 8 entries.
* EVENT bits are held on clk and set by the conditions below. Writing 1 to a
  bit clears it in one clk cycle, and a set in that cycle wins. READ_ERROR and
  WRITE_ERROR follow a response that is not OKAY. WAY_WAIT is set when an MSHR
  has waited 1,024 clk cycles for a way. It is set once for each wait.
  QUOTA_EVICT exists in A1 only and reads 0 in A0. In A1 it is set when an
  install replaces a valid line of another function and the requester's
  AT_QUOTA bit was set at its victim choice, before its own count rose. A
  read error does not set it.
* AT_QUOTA bit f is set when OCCUPANCY of f is at or above its QUOTA. It may lag
  a QUOTA write by one clk cycle.
* HIT_COUNT counts requests answered with status 0, MISS_COUNT requests that
  missed and allocated or merged, EVICT_COUNT installs that replaced a valid
  line, and WRITEBACK_COUNT write responses of any kind. Lines dropped by
  EVICT or INVALIDATE are not counted in EVICT_COUNT. A parked request is
  counted once, when its reissue hits or misses. Range errors are not counted.
  The counters wrap at 32 bits.
* OCCUPANCY counts lines that are valid or being filled, less victims chosen
  but not yet replaced. With no MSHR busy it equals the valid lines of f, and
  the counts sum to at most 1,024.
* TABLE_BASE should be changed only while the function is disabled and holds
  no lines. QUOTA and LPN_LIMIT may be changed at any time.

A register write takes effect for clk logic from the clk cycle that starts at
the pclk edge of the write, and commands and EVENT clears act once per write.
Firmware must program LPN_LIMIT, TABLE_BASE and FUNC_ENABLE of a function and
set CTRL.ENABLE after each reset, because LPN_LIMIT 0 makes all requests
range errors.

6 Reset Behaviour
=================

``rst_n`` resets the clk and pclk domains, and in A0 and A1 the dclk domain
of the pass-through as well. In B0 the dclk domain has its own reset input,
``pt_rst_n``. Each domain's reset ends at the second rising edge of its clock
after its reset input rises, or at the third when the release falls within
the synchronizer's recovery time before an edge, and the cycle that starts
at that edge is the first cycle after its reset. The behaviour of each domain is given in the
table below.

======  ==============================  ========================================
Domain  While in reset                  From the first cycle after reset
======  ==============================  ========================================
clk     All ``req_ready`` and           Initialization runs for 256 cycles with
        ``rsp_valid`` are low. AXI4     all ``req_ready`` low, then
        AWVALID, WVALID and ARVALID     INIT_DONE rises and grants start. A
        are low, and BREADY and         request held valid from the first cycle
        RREADY are low.                 is accepted in cycle 257, counting the
                                        first cycle after the reset as cycle 0.
                                        BREADY and RREADY are high from the
                                        second cycle at the latest.
pclk    AWREADY, WREADY, ARREADY,       A transfer offered in the first cycle
        BVALID and RVALID are low.      is accepted in the first or second
                                        cycle. Registers read their reset
                                        values. A FLUSH, INVALIDATE or EVICT
                                        written before INIT_DONE is ignored.
dclk    ``pt_out_valid`` is low and     A beat offered in the first cycle
        ``pt_in_valid`` is ignored.     appears at the outputs two cycles
        The beats in the two stages     later.
        when the reset starts are
        dropped.
======  ==============================  ========================================

A reset by ``rst_n`` drops all cached lines, dirty ones included, abandons
AXI4 transactions in flight (section 4) and returns the registers to their
reset values. In B0 it leaves the pass-through running, and every beat
appears at the outputs two dclk cycles after it was offered (section 7). With
``scan_mode`` high, ``rst_n`` acts directly on every domain, dclk included,
without synchronizers, and ``pt_rst_n`` reaches no flop. ``pt_rst_n`` falls
asynchronously, so ``pt_out_valid`` can fall between dclk edges in the cycle
in which it is asserted.

7 Pass-Through
==============

The pass-through carries the front end's 144-bit host-to-flash write data
through two registers on dclk. Its latency is exactly two cycles:

* ``pt_out_valid`` in cycle t+2 equals ``pt_in_valid`` in cycle t,
* ``pt_out_data`` in cycle t+2 equals ``pt_in_data`` in cycle t whenever
  ``pt_in_valid`` was high in cycle t.

When ``pt_in_valid`` is low the data registers hold, so ``pt_out_data`` keeps
the last beat. The data registers are not reset, so ``pt_out_data`` is
undefined from a dclk reset until the next beat has passed. Inputs are
sampled at the rising edge of dclk with an input delay budget of 5.5 ns, and
outputs leave a register with an output delay budget of 5.5 ns, both against
dclk at the block's pins.
