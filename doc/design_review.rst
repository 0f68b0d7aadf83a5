=========================
Map Cache Design Review
=========================

1 Result
========

The architecture was reviewed before any RTL was written, from the
requirements and the plan alone. The review worked concrete cases through the
design and recomputed its budgets, and it reported twelve faults, each with a
failing case. The architecture was then changed and fixed. A second review of
the same documents reported six more cases (DR-13 to DR-18), each of which
has a directed test against the RTL. The plan of the B0 stepping was
reviewed in the same way, and its five findings (B0-1 to B0-5) are closed
by runs or checks. The plan of B0's second round was read against the RTL,
the SRAMs' Liberty and the flow's scripts, and its findings are B0-6 to
B0-10. B0's reset of the pass-through of its own (specification, section
16.8) was reviewed from the requirements and the plan alone, and its four
findings are B0-11 to B0-14. Severity is high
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
     - closed: case 1 of the A1 run passes on the patched RTL and on the
       routed A1 netlist (runs signoff-s5 and signoff-s6: the sign-off
       bench of the A1 level and ``make a1-bench-netlist``), and shows the
       A0 behaviour on A0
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
     - open: 375 nets cross the entry row in the routed layout of run
       signoff-s6 (376 in run signoff-s5), against 300; the row routes
       without a violation. About
       260 are set by the RTL and the macro pin faces (runs/crossings-1.rst);
       holding the replay queues under the row raised the count to 450 (run
       route-r21), and the fences of runs place-a2 to place-b2 raised it too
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
     - closed: ``make eco-count`` counts 25 cells for change 1 and 6 cells
       and one tie-off for change 2 from the difference of the routed A0 and
       A1 netlists, as the specification's section 11 counts them, and
       ``make kept-nets`` finds every kept net with a driver in both
       (run signoff-s6; 5 cells for change 2 in run signoff-s5, before its
       repeater). Before the flow held their drivers, five had lost
       their names there and the driver of ``install_quota_evict`` had been
       removed as unloaded (runs route-r10 and route-r14)
   * - DR-13
     - An update that parks for want of an MSHR keeps its order against
       requests of its line from other ports, but a hit of another line
       granted behind it on its own port parks too and waits for an MSHR to
       retire, past the 7-cycle hit limit.
     - high
     - A request now parks only on a parked request of its line, on any
       port, or on its own lack of an MSHR or merge slot. The port's grant
       stops while its replay queue holds a request, so three entries still
       suffice. Before the fix the test found a port 0 hit one slot behind
       the parked update unanswered after 150 cycles; it now answers in 5.
     - bench run ``review2``, case 1; bench run ``replay``
     - closed: case 1 passes
   * - DR-14
     - A request one to three slots behind an install could read the old
       tag, so that a lookup of the evicted line returns the new line's PPA,
       or a lookup of the new line allocates a second copy of it.
     - high
     - None needed. Stage C takes tags from the writes in stages D and O,
       and the slot that meets the tag write is left empty. The test finds
       every response right and one read of the new line.
     - bench run ``review2``, case 2
     - closed: case 2 passes
   * - DR-15
     - An invalidation that skips a way held as another function's victim
       leaves a line of the invalidated function, which hits or is written
       back to the function's new table after a read error.
     - high
     - The walk drops a held victim too (DR-9). INVAL_BUSY now also stays
       set until no writeback entry holds a line of the function, so that
       no write reaches a table base set after the invalidation. The test
       finds the line missing after the new table is set, with no write to
       either table.
     - bench run ``review2``, case 3
     - closed: case 3 passes
   * - DR-16
     - Under change 1, misses of a virtual function on a set full of
       function 0 lines hold every MSHR and then park on every port, so that
       all ports stop until firmware disables function 0.
     - high
     - A1 only, not built. The A0 test checks the waiting and parking
       around it: hits keep the limit beside misses waiting for ways,
       WAY_WAIT rises, and every request is answered once a way is freed.
       The A1 test fills set 5 with function 0, misses on 16 lines of it
       from function 3, four per port, and checks that function 0 hits on
       every port within 7 cycles and that the firmware remedy frees a way
       while function 0 stays enabled. A0 gains that remedy: CTRL.EVICT
       writes back and drops one function's lines in one set while the
       function stays enabled, and retries the misses waiting there.
     - bench run ``review2``, case 4 (A0 part) and case 7 (EVICT), and the
       A1 testbench
     - closed: case 2 of the A1 run passes on the patched RTL and on the
       routed A1 netlist, and case 4 of the review run checks the A1 rule
       on A1 (runs signoff-s5 and signoff-s6)
   * - DR-17
     - A miss waiting for a way is retried only when an install, write
       response or invalidation passes its set, so read errors that free
       every other way of the set leave it waiting.
     - high
     - None needed. A read-error completion also retries the waiting
       misses of its set. The test finds the waiting miss answered 43
       cycles after seven read errors, with the eighth way held by a flush.
     - bench run ``review2``, case 5
     - closed: case 5 passes
   * - DR-18
     - Change 2 samples the at-quota flag at the install, where the new line
       is already counted, so a requester that only reaches its quota with
       that line sets the event, and a flag taken at victim choice is not
       kept to the install.
     - medium
     - Each MSHR now stores, at victim choice, whether the requester was at
       quota before its count rose and the victim was valid with another
       owner. The installing MSHR's flag is the kept net
       ``install_quota_evict``. Before the fix the probe found no such state,
       and the install-time flag wrong for a requester at 3 of 4.
     - bench run ``review2``, case 6, and ``make bench-kept`` with the
       kept-net probe
     - closed: case 6 passes, the probe matches at 3 installs
   * - B0-1
     - B0 laid out by A0's flow in A0's folder rewrites A0's databases,
       so A1's frozen check and XOR and the rebuild of release 1.0 fail.
     - high
     - B0 has its own flow variant, settings and hooks (``flow/b0``) and
       layout folder (``build/layout_b0``), which its configuration names.
     - clean-checkout rebuild of A0 and A1 (run signoff-s9)
     - closed: A0 and A1 DEFs equal those of run signoff-s8 byte for byte
   * - B0-2
     - The area baseline of release 1.0 (549,930 um2) leaves taps and fill
       out, at 50.42% utilization with the macros, and a goal read another
       way compares other figures.
     - medium
     - The goal is read as the sign-off figure ``cell_area_um2``, which
       leaves taps, fill and decap out in both.
     - the goals check of run signoff-s9
     - closed: read the same way; the goal's result is in the README
   * - B0-3
     - Holding the replay queues under the entry row (run route-r21) raised
       the nets across it to 450, since replayed requests return to the
       arbiter in the north.
     - medium
     - The replay queues stay where placement puts them; the entry row is
       counted again on B0 (``make b0-check-crossings``).
     - ``runs/crossings-1.rst`` and the crossings check of run signoff-s9
     - open: DR-10 stays listed with B0's count
   * - B0-4
     - Clock slew is judged at the typical corner; a slow-corner aim copied
       as 150 ps or 115.5 ps keeps the leaves small and the tree-cell target
       out of reach, and an H-tree's points fall on the tag and entry
       macros.
     - medium
     - The tree's points follow the bands and openings (specification,
       section 16.2), and each leaf's cluster is sized from its estimated
       load against the typical-corner limit.
     - the clocks check of run signoff-s9, ``runs/clock-2.rst``
     - closed: see the README for the slew figure
   * - B0-5
     - A pending locked goal makes B0 SIGNOFF OPEN, and the release run
       then fails, so a tag made on it would release an open level.
     - high
     - A missed goal stays on the pending list with its figure, the README
       says B0 is not signed off, and no tag is made on an open level.
     - the release runs after run signoff-s9
     - closed: see the README for the verdicts
   * - B0-6
     - A gate shut after a write leaves the macro writing that row while its
       clock is low, and a later read of the row on the other port returns
       undefined data; the locked bench fails at the first miss followed by
       a hit.
     - high
     - Each gate passes the edge after each selected cycle, from a register
       of the select (specification, section 16.4).
     - ``make b0-macro-clocks`` and its bad copies ``bad-stop`` and
       ``bad-hold``; the locked bench on B0's RTL and routed netlist
     - closed: see run signoff-s11
   * - B0-7
     - The chip select as the gate's enable arrives too late: the age read
       select holds a compare of the FTL request's set, and the entry read
       select the hit compare, while the gate sees its clock up to 0.7 ns
       ahead of the macro pin.
     - high
     - The enable is an early registered superset of the select: stage C's
       registered kind and LPN parity for a read, stage O's registers for a
       write; the tag and age macros keep free clocks.
     - the clock-gating items of the sign-off's slack check in run
       signoff-s11
     - closed: see run signoff-s11
   * - B0-8
     - The flow moves every clock gate to the mean of its loads' origins,
       which for a macro is its lower-left corner, 400 um from a top-face
       pin, and puts an entry bank's gate in the centre band with its clock
       across the entry row.
     - medium
     - Each macro's gate is placed beside its pin on the pin's side of the
       row and drives it alone; one gate for each pin.
     - ``flow/b0/place_release.tcl``, layout b1-6 of
       the layout of run signoff-s11 (gates 2 to 69 um from their pins)
     - closed
   * - B0-9
     - Slew and capacitance margins taken from a setup gap would fall back
       to the 10% that already failed on an antenna buffer.
     - medium
     - The routed repair reads OpenROAD's extraction, as the sign-off does,
       and its slew and load margins come from their own table of nets
       near their limits.
     - ``runs/gap-1.rst``; the electrical check of run signoff-s11
     - closed: see run signoff-s11
   * - B0-10
     - A first reading of the plan had the tag write ports clocked for
       fills only, but tag port 0 is also the even ways' lookup read.
     - medium
     - Only the entry banks' ports are gated; the tag and age macros keep
       free clocks (specification, section 16.4).
     - ``make b0-equiv``, which compares every tag and age pin in every
       cycle
     - closed
   * - B0-11
     - ``pt_rst_n`` falls between dclk edges while a beat is at the
       outputs, so ``pt_out_valid`` falls inside the flash side's setup
       window for the next edge, outside the port budget.
     - high
     - The assertion stays asynchronous, as a reset's must, and the flash
       side ignores the pass-through outputs in the dclk cycle in which
       ``pt_rst_n`` falls (integration notes, section 3; specification,
       section 16.8).
     - documents only; no test can show a setup window in a zero-delay
       simulation
     - closed
   * - B0-12
     - ``pt_rst_n`` rises within the first synchronizer flop's recovery
       time before a dclk edge, so the reset ends at the third edge, and
       a beat offered after the second is dropped without notice.
     - high
     - The documents give the second or third edge, and the front end
       offers its first beat no sooner than the third dclk edge after an
       asynchronous release; A0's and A1's rule for ``rst_n`` is corrected
       alike (integration notes, section 3).
     - documents only; the directed tests release the reset away from an
       edge
     - closed
   * - B0-13
     - In scan mode ``pt_rst_n`` still cleared the two dclk synchronizer
       flops, which are on a chain, so a front end that shifts a 0 onto it
       breaks the chain in SoC test.
     - medium
     - In scan mode the synchronizer flops take ``rst_n`` too, and
       ``pt_rst_n`` reaches no flop.
     - the scan shift simulation, which holds ``pt_rst_n`` low; the
       sign-off's constrained and crossings checks in shift mode
     - closed
   * - B0-14
     - The plan named no test of either reset alone in B0.
     - medium
     - Directed tests of each reset alone in mid-traffic and of the first
       cycle after each (specification, section 16.8).
     - ``make b0-pt-reset``, ``make b0-pt-reset-bad``
     - closed
