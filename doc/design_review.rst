=========================
Map Cache Design Review
=========================

1 Result
========

The architecture was reviewed before any RTL was written, from the
requirements and the plan alone. The review worked concrete cases through the
design and recomputed its budgets, and it reported twelve faults, each with a
failing case. The architecture was then changed and fixed. Severity is high
for wrong data, a hang or a missed tape-out requirement, and medium for lost
visibility, wasted area or a risk to the respin. The findings are given in the
table below. A finding stays open until its test or run has landed and
passes. The states below are those of the run table at the commit that
last changed this file.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A lookup one or two slots after an update of its LPN reads the old or
       undefined PPA, and an update just before an install is lost from the
       writeback.
     - high
     - Stage O takes the two newest PPA writes over the macro data, and the
       victim read uses the same bypass.
     - bench run ``forward``, and the pipeline model
     - closed: bench run ``forward`` and the pipeline model pass
   * - DR-2
     - An install with both PPAs in one bank needs two port 0 cycles in one
       slot, so an update just after it collides.
     - high
     - A line's two PPAs lie in two banks at one row. The install retires its
       MSHR in stage C and waits for a free writeback entry.
     - bench run ``install``, with a one-write-per-bank assertion
     - closed: bench run ``install`` and the pipeline model pass
   * - DR-3
     - With the valid flops gated by valid, ``pt_out_valid`` never falls
       after a single beat.
     - high
     - Only the 144 data flops of each stage are gated.
     - bench run ``passthru``
     - closed: bench run ``passthru`` passes
   * - DR-4
     - A 2-bit tag caps requests in flight at 16, so MSHRs above 16 can
       never be busy.
     - medium
     - A 3-bit tag allows 32 in flight. Trim is an update with 0xFFFF_FFFF.
     - bench run ``workload`` (MSHR_BUSY reaches ``MSHR_ENTRIES``), and
       mutants
     - closed: bench run ``workload`` reaches every MSHR
   * - DR-5
     - After reset a lookup can hit a random tag, ranks are not a
       permutation, and a warm reset wraps a counter.
     - high
     - Initialization writes every tag and age row, with ``req_ready`` low
       meanwhile. A reset drops dirty lines.
     - bench runs ``basic`` (macros at X) and ``reset``
     - closed: bench runs ``basic`` and ``reset`` pass, in four states in the simulator
   * - DR-6
     - A pclk clear seen at two clk edges erases an event set at the first.
     - medium
     - The clear is a one-cycle clk pulse, and a set wins.
     - bench run ``events``
     - closed: bench run ``events`` passes
   * - DR-7
     - Under change 1, a virtual function's miss in a set full of function 0
       lines parks and blocks its port.
     - high
     - The miss waits in its MSHR without a way and retries when the set
       changes. WAY_WAIT reports it.
     - A1 testbench: function 0 hits on the port within 7 cycles
     - open: the A1 testbench is not written
   * - DR-8
     - A read error leaves the dirty victim invalid, so an update is lost and
       a count drifts.
     - high
     - A read error writes nothing and reverses both occupancy steps.
     - bench run ``errors``
     - closed: bench run ``errors`` passes
   * - DR-9
     - An invalidation drops a way with a pending fill and wraps the count,
       or a late fill installs after it.
     - high
     - The function must be disabled and the walk waits for its MSHRs. A
       line held as another miss's victim is dropped without a second count
       step, since the protocol model showed that skipping it lets a read
       error leave it valid.
     - bench run ``invalidate``
     - closed: bench run ``invalidate`` passes
   * - DR-10
     - The entry row has about 220 um of openings for about 750 crossing
       nets.
     - high
     - Register storage and writeback buffer moved to the centre band, the
       entry row north. At most 300 nets cross it.
     - flow run: global routing of the first floorplan, and the count of nets
       crossing each macro row
     - open: 350 nets cross the entry row at placement (run place-c2), against 300
   * - DR-11
     - With every MSHR busy, three back-to-back misses of one port lose two
       requests and hang the port.
     - high
     - A 3-entry replay queue per port, and later requests of the port park
       behind in order.
     - bench run ``replay`` with its watchdog, and the pipeline model at two
       MSHRs
     - closed: bench run ``replay`` and both models pass
   * - DR-12
     - From 2-input spares, change 1 needs about 32 cells and change 2 a
       16-to-1 select.
     - medium
     - Tapped nets are kept in A0, the tile has 4-input and mux4 cells, and
       both changes are counted.
     - check: the counts of the Map Cache Specification, section 11, and the
       kept nets found in the routed A0 netlist
     - open: the cell counts stand in the specification, section 11; the script that finds the kept nets in the routed netlist is not written
