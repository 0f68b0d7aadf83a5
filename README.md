# mapcache: multi-tenant map cache of an NVMe SSD controller

`mapcache` is the logical-to-physical map cache of a virtualized NVMe SSD
controller, for the physical function and 15 virtual functions. It is an
8-way, 128-set write-back cache of map-table lines (two 32-bit PPAs each) in
front of controller DRAM, with four FTL request ports, per-function line
quotas, miss tracking with merging, an AXI4 master to DRAM, an AXI4-Lite
register port, and a 144-bit pass-through bus on its own clock. It is built
for sky130hd at 75 MHz with nine SRAM macros. The specification is
`spec/mapcache.rst`, and the port-level behaviour is in `doc/interface.rst`.
A1 is a metal-only respin of the same layout with two changes
(specification, section 11), made by rewiring spare cells. B0 is an
all-layer stepping that carries A1's function on a new layout in the same
outline and pins, with clock trees that the flow designs, the entry
banks' SRAM clocks gated by their ports, repairs of miss handling and
the flush, and a reset of the pass-through of its own, which A0 and A1 do
not have (specification, section 16).

![Routed layout of A0, runs signoff-s6 and signoff-s8](doc/mapcache_routed.png)

![Routed layout of B0, run signoff-s16](doc/mapcache_b0_routed.png)

Run signoff-s16, a clean checkout of commit `09c35fc` built beside the
lock with one `make signoff SIGNOFF_ARGS=--record`, gave **SIGNOFF PASS**
on all three levels: A0 (29 checks), A1 (30 checks) and B0 (29 checks),
and every own check passed (`runs/signoff-s16.rst`). A0's and A1's
layouts equal those of run signoff-s8 byte for byte. B0 has the
pass-through's own reset `pt_rst_n` (specification, section 16.8,
`runs/b0-pt-reset.rst`), and its clk tree is finished on the routed
layout by resizing (section 16.2, `runs/clock-4.rst`), which brings the
clk spread on the sign-off's extraction to 0.551 ns. It meets both of its
goals, 89.84 mW against at most 100 and 477,021 um2 of cells against at
most 500,000.

Run signoff-s15 (commit `8029538`) had signed off B0 with the
pass-through reset before the clock finish (`runs/signoff-s15.rst`).

Run signoff-s13 (commit `ab48267`) had signed off B0's repairs of faults 1
to 3 on an earlier layout (`runs/signoff-s13.rst`, `runs/b0-repairs.rst`),
and run signoff-s14 repeated it on commit `ea6926f`.

A0 and A1 carry faults that B0 repairs, as the section below lists.

Run signoff-s11 (commit `ce5f880`) signed off all three levels before the
repairs, and `signoff run --release` on its build gave **SIGNOFF PASS** on
all three (30, 31 and 30 checks); release 1.1 (tag `v1.1`) is made from it
(`runs/signoff-s11.rst`).

Run signoff-s12 repeated the whole command on commit `1cb4136`, with the
same three layouts byte for byte and the same figures. Every own check
passed, and A0 and B0 gave SIGNOFF PASS; A1's routing check was stopped by
the kernel for lack of memory while CI shared the machine, and A1's
sign-off run again alone on that build gave **SIGNOFF PASS** (30 checks, `runs/signoff-s12.rst`).

Run signoff-s10 (commit `2f1509d`) had left B0 SIGNOFF OPEN on the same
two goals, at 102.75 mW and 510,422 um2. The round that closed them gated
the entry banks' SRAM clocks by their ports, held the fill response staging
in the centre band, kept the library's slew limit outside the SRAM pins,
ordered the scan chains by clock leaf and gave the routed repair the
sign-off's extraction (`runs/b0-round2.rst`, `runs/gap-1.rst`).

Before it, run signoff-s8, a clean checkout of commit `8540d74` built with
`make signoff SIGNOFF_ARGS=--record`, signed off both revisions with
**SIGNOFF PASS**: A0 (`mapcache`, 28 checks) and the metal-only respin A1
(`mapcache_a1`, 29 checks), and every own check passed. Its layouts equal
those of run signoff-s6 (commit `556614a`) byte for byte, and so do its
figures except the mutant check's. `signoff run --release` on the build
of signoff-s6 passed both levels, and release 1.0 (tag `v1.0`) was made
from it.

## Faults of A0 and A1

The faults below were found after release 1.1 with inputs that are legal
at the ports. A0 and A1 are released layouts and keep them. B0 repairs
all four (specification, sections 16.7 and 16.8).

| Fault | Effect | A0, A1 | B0 |
|---|---|---|---|
| 1 | A read-error completion reverses no occupancy step when a retry gave its MSHR a way after the completion's slot was granted. OCCUPANCY then drifts until reset, and a count one short later wraps from 0. | carried | repaired |
| 2 | Under sustained misses only the lowest MSHRs install. The others keep their fill data, and their requests are answered, only once the traffic stops, and an INVALIDATE that waits for them does not end. | carried | repaired |
| 3 | A FLUSH does not end while misses with dirty victims go on, and EVICT and INVALIDATE wait behind it. | carried | repaired |
| 4 | One `rst_n` resets all three clock domains, so a reset of the map cache stops the pass-through, which can drop the two beats in its stages (integration notes, section 3). | carried | repaired: `pt_rst_n` resets the pass-through alone |

## Targets and results

The table below gives each target of the specification against its
figure, at the slow corner for setup and the fast corner for hold unless
named. The figures of all three levels come from run signoff-s16 (commit
`09c35fc`, `runs/signoff-s16.rst`); A0's and A1's equal those of runs
signoff-s8 and signoff-s11 on the same layouts. `runs/signoff.csv` holds
the recorded figures.

| Target | Specification | A0 (`mapcache`) | A1 (`mapcache_a1`) | B0 (`mapcache_b0`) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | **SIGNOFF PASS**, 29 checks |
| Setup, every clock and mode | clk 75 MHz, pclk 37.5 MHz, dclk 100 MHz; shift 20 MHz | +1.018 ns | +0.467 ns | +0.098 ns |
| Hold, every corner | 50 ps uncertainty | +0.126 ns | +0.126 ns | +0.060 ns |
| Electrical limits | slew 0.75 ns (B0: 1.5 ns, and 0.75 ns at the SRAM address and mask pins), Liberty capacitance | 19 of 19 items | 19 of 19 items | 19 of 19 items; SRAM pins at most 0.427 ns (`make b0-macro-pin-slew`) |
| Victim-loop setup slack | A0: at least 1.5 ns; A1, B0: setup met | 1.601 ns | 0.478 ns | 1.498 ns |
| Metal-only change | A1: base layers as A0 | - | XOR empty; frozen 6 of 6 | - |
| Cells of each change | at most 30 | - | 25, and 6 plus one tie-off | in the RTL |
| Equivalence | routed netlist equal to the RTL | pass | pass | pass; equal to A1's RTL with the same repairs and reset but for the gated clock pins |
| Hit latency, throughput | at most 7 cycles; at least 99.5% | 5 cycles; 100% | 5 cycles; 100% | 5 cycles; 100% |
| Pass-through latency | exactly 2 cycles | 2 cycles | 2 cycles | 2 cycles |
| Placed cells | about 39,000 | 40,527 placed; 47,939 routed | the same | 36,635 placed; 39,963 routed |
| Die, pins | frozen outline | 2,916.82 x 1,830.51 um | the same | the same; 1,162 pins equal to A0's and one more, `pt_rst_n` (`make pins-compare`) |
| Scan | 8 chains within 1% | 8 chains of 1,056 flops | the same | 8 chains of 1,058 and 1,059 flops, ordered by clock leaf |
| Spare cells | at least 2% of cell area | 2.42% | 1,569 of 1,600 free | 2.66%, 70 tiles |
| Clock slew, port skew | 150 ps; 0.5 ns (func), 1.5 ns (shift) | 67.9 ps; 0.135 ns | 67.9 ps; 0.135 ns | 119.3 ps; 0.247 ns |
| Nets across the entry row | at most 300 | **375, missed** (DR-10) | the same | **392, missed** |
| Power | B0: at most 100 mW | 105.5 mW | 105.6 mW | 89.84 mW, met |
| Cell area | B0: at most 500,000 um2 | 549,930 um2 | 549,930 um2 | 477,021 um2, met |
| Static IR drop | at most 3% per rail | 0.41% | 0.42% | 0.40% |
| DRC, LVS, antenna, routing | clean | pass | pass | pass |
| Mutants | 85% of 30, 70% of 20 control | 97%, 100% | 97%, 100% | 97%, 100% |
| Coverage | 90% lines and branches | 100%, 99.49% | 100%, 99.49% | 100%, 99.27% |

The table below compares B0 with A1 as released in 1.0. The clock
figures of the first rows come from the project's clock report on the
sign-off's extraction at the slow corner (`make b0-check-clock-report`,
which fails above the clk spread given here), the cell counts from the
cell-class check, and power and area from the sign-off command. The targets of the B0 plan are in the last
column.

| Figure | A1, release 1.0 (signoff-s8) | B0 (signoff-s16) | B0 target |
|---|---|---|---|
| clk insertion at the slow corner | 3.739 to 3.991 ns | 3.741 to 4.292 ns | at most 2.5 ns, **missed** |
| clk spread | 0.252 ns | 0.551 ns | at most 0.25 ns, **missed** |
| Clock-pin slew at typical | 67.9 ps | 119.3 ps | at most 150 ps, met |
| Clock tree cells, all clocks | 3,246 | 1,693 and 498 delay cells | at most 1,284, **missed** |
| Hold buffers | 939 | 149 | at most 469, met |
| Clock and gate power | 13.96 mW | 11.36 mW | - |
| SRAM power, Liberty | 31.1 mW | 18.9 mW | - |
| Slew, capacitance and setup repair cells | 11,388 | 4,671 | - |
| Power | 105.6 mW | 89.84 mW | at most 100 mW, met |
| Standard-cell area | 549,930 um2 | 477,021 um2 | at most 500,000 um2, met |
| Routed cells | 47,939 | 39,963 | - |

## State

Closed:

* Specification, interface document, integration notes and design-review
  table (`doc/design_review.rst`, DR-1 to DR-18). DR-7, DR-12 and DR-16 are
  closed by runs signoff-s5 and signoff-s6.
* Two Murphi models of the miss protocol and the pipeline (`make model`,
  outside CI); their six findings are fixed in the RTL and listed in the
  specification, section 14.
* The RTL, frozen at commit `0bae084`. The A1 change is the patch
  `eco/mapcache_a1.patch`, applied by `make a1-rtl` to a copy of it, and
  described by `design_a1.json`.
* The self-checking testbench with its reference model: twelve runs on
  each revision (`+rev=a1` selects A1), every case of the specification's
  section 11.5, the review runs, all passing in the simulator and in
  Verilator on both revisions, and on the routed A1 netlist
  (`make a1-bench-netlist`).
* Mutant survivor 5 is caught in the sign-off mutant check of both
  levels by a clock gate edge check, bound into every clock gate cell, in
  an extra sign-off bench (`make bench-edges`, `make bench-edges-bad`,
  `runs/mutants-3.rst`). The replay-entry probe of `runs/mutants-2.rst`
  stays as a hand check.
* Survivor 18 is proved to change no output in functional mode: from
  reset, two entries 9 and 10 of the park order always belong to one port
  when eleven or more requests are parked, and a paired model of the RTL
  and the mutant drives every output and SRAM pin alike (`make formal`,
  and `make formal-bad` on a false claim and a bad design;
  `model/formal/README.rst`, `runs/mutants-3.rst`, section 4).
* The A0 layout flow from the RTL to GDS on the frozen outline, with the
  drivers of the nets that A1 taps held at up to 4x, spare tiles on a grid
  and six beside the victim logic, and a last repair of the routed layout
  for slew, capacitance and setup against the worst-case extraction, which
  holds the victim loop to its reserve.
* The victim loop keeps 1.601 ns in A0, against 1.5 ns: the routed repair
  works on the loop's paths with the reserve as extra setup uncertainty on
  its registers (runs route-r34 and route-r35, `runs/route-r32.rst`).
* The A1 ECO stage (`make a1-final`, `flow/eco_a1.tcl`) on a copy of A0's
  routed database: each way is masked where its eligibility net reaches
  the victim priority, 31 spare cells and one tie-off rewired, no cell
  added, moved or resized (the sign-off's frozen check), equivalence with
  the resynthesized patched RTL, an empty XOR of diff, poly, licon and li1
  against A0 (`make xor`, and `make xor-bad` on a moved cell), and the cell
  count of each change from the netlist difference (`make eco-count`).
  Its rounds and their causes are in `runs/route-r32.rst`.
* Hand-off views of both revisions (`make handoff`) and their checks
  (`doc/integration.rst`, section 8).
* The cells added after placement, by class and step (`runs/cells-2.rst`,
  and the counts of run signoff-s6 in `runs/signoff-s6.rst`).
* What sets the clk tree's insertion delay (`runs/clock-1.rst`): a trunk
  through the core centre of 2.0 to 2.1 ns at the slow corner, and 1.1 to
  1.4 ns of levels below it that keep the tree builder's slew aim. Twelve
  runs of the builder's settings did not cut it within the slew limit.
* `make signoff` in run signoff-s6 ended with exit 2 on one own check: the
  A1 victim loop, judged then against A0's 1.5 ns reserve, kept 0.478 ns.
  The specification sets that reserve for A0 only, and the check now
  judges A1's loop against setup (`A1_VICTIM_MARGIN`). Run signoff-s7, a
  clean checkout of the release commit (tag `v1.0`), ended `make signoff`
  with exit 0, both levels SIGNOFF PASS, the same layouts byte for byte
  and the same recorded figures (`runs/signoff-s6.rst`, section 6).

* B0's lock: the limits of `mapcache_b0` and the testbench are in the
  lock copy, and the lock check passes (run signoff-s9).
* B0's flow variant (`flow/b0`, layout folder `build/layout_b0`) builds
  A1's function anew without writing A0's folder; A0 and A1 still rebuild
  byte for byte (run signoff-s9, DR review B0-1).
* B0's clock trees are the project's own (specification, section 16.2):
  a trunk by the openings to the logic's centre, branches through the
  macro rows' openings, region drivers, gates moved to their registers
  and copied across bands, taps and leaves sized from their load, and
  delay cells that balance the trees on global routes (`flow/b0`,
  `runs/clock-2.rst`). A gate's leaves are shared among buffers beside
  it, four at most on each, and a leaf's registers are split to 100 fF of
  estimated load, which leaves 119.3 ps of clock-pin slew against 150
  in run signoff-s16 (`runs/b0-repairs.rst`). On the routed layout the
  clk tree is finished by resizing 19 of its cells, within free sites
  and with no cell added (`flow/b0/clock_finish.tcl`), which took the
  clk spread on the sign-off's extraction from 0.772 to 0.551 ns
  (`runs/clock-4.rst`). B0's clock report in `make signoff` fails above
  0.551 ns, and fails as it must on the layout before the finish
  (`make b0-check-clock-report-bad`). The clock and its gates draw
  11.36 mW against 13.96 mW in release 1.0, with 2,191 cells against
  3,246.
* B0's entry bank clocks are gated by their ports (specification, section
  16.4), as B0's own patch `eco/mapcache_b0.patch` on A1's RTL, described
  by `design_b0.json`: the entry banks' SRAM clock power fell from 16.6 to
  4.4 mW (`runs/b0-round2.rst`). The locked bench passes on B0's RTL and
  routed netlist (`make b0-bench`, `make b0-check-bench-netlist`), the
  gated-clock check passes on both and fails its three broken copies
  (`make b0-macro-clocks`, `-routed`, `-bad`), and B0's RTL equals A1's
  RTL with the same repairs on every output and every SRAM pin but the
  eight gated clock pins (`make b0-equiv`, and `make b0-equiv-bad` on a
  changed address).
* B0's repairs of faults 1 to 3 (specification, section 16.7), as the
  patch `eco/mapcache_b0_repairs.patch` after the gated clocks. Their
  directed tests (`tests/mc_tb_repairs.sv`) pass at 8 and 24 MSHR entries
  and every run fails on release 1.1's B0 RTL (`make b0-repairs`,
  `make b0-repairs-bad`, `runs/b0-repairs.rst`).
* B0's reset of the pass-through of its own (fault 4; specification,
  section 16.8), as the patch `eco/mapcache_b0_pt_reset.patch` after the
  repairs: `pt_rst_n` on the west edge resets the dclk domain alone, and
  `rst_n` resets clk and pclk. Its directed tests (`tests/mc_tb_pt_reset.sv`)
  pass at 8 and 24 MSHR entries and every bad run fails on B0 with the
  shared reset and on two broken copies (`make b0-pt-reset`,
  `make b0-pt-reset-bad`). The design review of the change gave B0-11 to
  B0-14 (`doc/design_review.rst`). Its layout is recorded in
  `runs/b0-pt-reset.rst`.
* B0's SRAM address and mask pins: the sign-off holds them to B0's
  design-wide 1.5 ns, since an SDC limit cannot name macro pins, and
  `make b0-macro-pin-slew` measures them against 0.75 ns on the
  sign-off's extraction (0.427 ns at worst in run signoff-s16), with its
  failing copy `make b0-macro-pin-slew-bad`. B0's hand-off views are
  written from B0's own constraints and SRAM views.
* The interface and the specification say what the block does in eleven
  places where a reader could not tell (register port flow control,
  command operands, the quota switch-over cycle, the first grant and the
  ready cycles after reset, replay pacing, the eviction order, WAY_WAIT,
  the pass-through data after a reset, the ranks, and a failed flush
  write).
* B0's placement figures of the specification, sections 16.3 and 16.5,
  come from run place-b0 on the current netlist (`runs/place-b0.rst`).
* B0's fill response staging is held in the centre band (specification,
  section 16.5), the library's 1.5 ns slew limit holds outside the SRAM
  address and mask pins (section 16.3), and the scan chains are ordered by
  clock leaf after the trees (section 16.6): 217 hold buffers against
  1,173 in run signoff-s10.
* B0's routed repair reads the sign-off's extraction (OpenROAD's extractor
  on the routed DEF), and its margins come from the gap measured between
  the flow's timing and the sign-off's (`runs/gap-1.rst`).
* The repair breakdown of release 1.0 by net group and step, with area
  and power (`make repair-groups`, `runs/repair-1.rst`), and the repair
  plan of the specification, section 16.3.
* The pin comparison of B0's abstract against A0's (`make pins-compare`,
  and `make pins-compare-bad` on a moved and a removed pin), and B0's
  hand-off views with their checks (`make handoff-b0`).
* B0's own checks in `make signoff`: scan shift and the chain-end rule's
  failing input, four-state reset, spare map, measurements, clock report,
  victim loop, cell classes, repair groups, row crossings, the bench on
  the routed netlist, hand-off views, the pin comparison, the gated-clock
  check, the repair tests, the pass-through reset tests, the SRAM pin slew and the equivalence with A1's
  repaired RTL.
* CI runs the sign-off command's lock, design and bench checks on all
  three levels, and the early sign-off on A0's and B0's placed layouts and
  on A1's synthesized netlist.

Open:

* The tests of B0's pass-through reset have known gaps: RTL only, one
  seed, no scan mode, no overlap of the two resets, fixed pulse phases,
  and no FLUSH, INVALIDATE, EVICT or DRAM error during a pulse
  (`runs/b0-pt-reset.rst`, section 2). The fall of `pt_out_valid` between
  dclk edges when `pt_rst_n` is asserted is left to the flash side
  (integration notes, section 3), and no check covers it.
* B0's worst setup path is +0.098 ns, from `ftl3_req_data[39]` to tag
  bank 3's address (`runs/b0-pt-reset.rst`, section 3), down from
  +0.665 ns on the layout of run signoff-s13.
* The lock also holds the limits of a C0 speed grade (B0's function at
  90 MHz in the same outline and pins, `signoff/mapcache_c0.limits.toml`).
  No C0 configuration, design or layout exists yet.
* The repair tests have known gaps: the retry rule of fault 1 has no
  directed test, the flush run catches the old FLUSH_BUSY rule at 8
  entries only, and its bound is loose (`runs/b0-repairs.rst`, section 2).
* B0's clock targets of the specification, section 16.2, are missed but
  for the hold buffers: insertion 3.74 to 4.29 ns against 2.5 ns, spread
  0.551 ns against 0.25 ns, 2,191 tree and delay cells against 1,284, on
  the sign-off's extraction in run signoff-s16. The spread is the best
  that the clock finish reached (`runs/clock-4.rst`): the latest sinks,
  MSHR 1's slot 2, sit 320 to 360 um from their gate's buffer, and the
  larger buffer, gate or region driver that would bring them in finds no
  free sites within 10 um; the earliest, two replay entries of port 0
  under two gates, arrive together, so no single step delays both.
* The pass-through's stage gate in B0 also clocks a lockup latch of the
  dclk chain 1.4 mm away, and that net's edge is 1.10 ns at the slow
  corner, inside the design-wide 1.5 ns but over the flow's 0.75 ns aim.
* With the current netlist the fill response staging region no longer
  cuts the entry-row crossings at placement (429 with it, 372 without,
  run place-b0); whether to keep it needs a routed comparison, which was
  not run.
* The FTL-to-tag port paths of B0 were not changed at their route: a
  layer assignment on met3 and met4 (0.05 to 0.25 ns on their nets) and a
  region for their last gates were measured or estimated and not applied
  (`runs/gap-1.rst`, section 7). The routed repair now reads the
  sign-off's wires on them.
* B0's routed repair does not read the mode constraints again after
  extraction, so the port budgets keep a reference pin chosen on global
  routes (0.083 ns of the remaining gap), and it times with `scan_mode`
  released, which leaves three false endpoints at the end of its log.
* The router's power recovery after global routing was not used: it
  stops on the flow's two corners (`runs/b0-round2.rst`).
* B0's scan chains are in a new order inside each segment, so the SoC's
  test patterns for B0 differ from A0's (`doc/integration.rst`,
  section 11).
* 375 signal nets cross the entry row of A0 and A1 (392 in B0), against 300 (DR-10, its row in
  `signoff/pending`); about 260 are set by the RTL and the macro pin faces
  (`runs/crossings-1.rst`). The row routes without a violation.
* Survivor 18 stays a survivor of the sign-off draw on both levels: no
  test can catch it, and the sign-off command's own proof gives no
  answer in its time. The project's proof covers functional mode only;
  with `scan_en` high an MSHR slot register loads a stale port number,
  and whether that reaches an output was not checked. The proofs cut the
  pclk and dclk domains (`runs/mutants-3.rst`, section 5).
* The mutant figure of 97% counts the extra bench, which does not count
  at a release; the design's own bench alone catches 93% (28 of 30).
* The clk tree's insertion delay (3.74 to 3.99 ns at the slow corner) was
  not cut. The only trees with less insertion (inverters only, 2.76 to
  2.99 ns at the tree step, 344 hold buffers against 805, and +1.690 ns
  of routed setup slack) broke the clock slew limit at twelve leaves
  (262 ps at typical against 150 ps), and the clock-net repair tried on
  them unbalanced the tree, so the tree that was signed off stays
  (`runs/clock-1.rst`).
* Change 1 masks a way whose chain point carries the eligibility inverted
  with two more cells; with three or more such ways, which no run has
  shown, change 1 would exceed 30 cells (`runs/route-r32.rst`, section 4).
* The sign-off's DRC and LVS take the SRAM macros as the kit's black boxes,
  DRC does not check metal density, and timing through the SRAM macros
  rests on their typical-corner views only.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which records run signoff-s6.
Its design files (RTL, A1 patch, constraints, flow, ECO script and
sign-off configurations) are those of commit `556614a`, which run
signoff-s6 built from a clean checkout; the commits after it change the
A1 victim-loop check's bar and the records only. `signoff run --release`
on that build gave **SIGNOFF PASS** on `mapcache` (29 checks) and on
`mapcache_a1` (30 checks), the record check among them
(`runs/signoff-s6.rst`, section 5). The hand-off views of both revisions
are built by `make handoff` (`doc/integration.rst`, section 8); none is
committed. The open items above go with the release. The commits after
it add the clock gate edge check, the park order proofs and the router's
hook for the tree's skew limit; run signoff-s8 signed them off with the
same layouts.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, which records runs signoff-s11
and signoff-s12. Its design files (RTL, the A1 and B0 patches,
constraints, flows and sign-off configurations) are those of commit
`ce5f880`, which run signoff-s11 built from a clean checkout; the commits
after it give the scan shift check its SRAM stand-ins and add the records.
`signoff run --release` on the build of run signoff-s11, with the lock in
place, gave **SIGNOFF PASS** on `mapcache` (30 checks), `mapcache_a1` (31
checks) and `mapcache_b0` (30 checks), the lock and record checks among
them; at a release the mutant check counts the design's own bench alone,
which catches 28 of 30 (93%) on each level (`runs/signoff-s11.rst`). A0
and A1 are those of release 1.0, byte for byte. The open items above go
with the release, and its three levels carry faults 1 to 4 of the section
on faults.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on A0 and its lock, design and bench checks on A1 and B0; the
replay-entry probe and the clock gate edge check with their failing
copies; the park order proofs with their failing claim and design; the A1
bench on the patched RTL; A0's flow from synthesis through placement with
its placement gate, the equivalence proof of the placed netlist, the early
sign-off on the placed layout, the floorplan check, and the scan-shift,
four-state reset, spare-map and kept-net checks on the placed netlist;
A1's early sign-off on its synthesized netlist; and B0's bench, gated-clock
check, repair tests and equivalence with A1's repaired RTL, B0's placement
and its early sign-off. Each gate also runs on a bad input that it must
fail.

The full sign-off of all three levels is one command from a clean checkout:

    make signoff SIGNOFF_ARGS=--record

It builds A0's routed layout and GDS from the RTL, rewires A1 from a copy
of it, resynthesizes the patched RTL and lays B0 out from it, runs the
sign-off command on the three levels side by side, and then the own checks
of each (B0's with `make b0-checks`, `make handoff-b0`,
`make pins-compare`, `make b0-macro-clocks`, `make b0-macro-clocks-routed`,
`make b0-repairs`, `make b0-macro-pin-slew` and `make b0-equiv`, each
with its failing input). Those of A0 and A1 are: scan shift,
four-state reset, spare map, kept nets, layout measurements, clock-tree
figures, the victim loop, cell classes and row crossings on A0; scan
shift, four-state reset, kept nets, the base-layer XOR, the ECO cell count,
the victim loop and the gate-level bench on A1; and the hand-off views of
both. It took 57 minutes on 15 cores in run signoff-s16. Other targets are `make bench`,
`make a1-bench`, `make synth`, `make a1-synth`, `make place`, `make final`,
`make a1-final`, `make equiv`, `make early`, `make handoff`,
`make formal` and `make model`. `build/` may be a link to a folder elsewhere.

## Tools

The project needs the `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence run on the team's tools, whose versions and steps are listed
in `tools/README.rst`. The layout flow is OpenROAD-flow-scripts on the
sky130hd platform and the sky130 SRAM macros of the installed PDK.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the A1 RTL change, and B0's gated entry bank clocks and repairs, as patches |
| `tb/` | testbench, reference model, SRAM simulation models |
| `model/murphi/` | protocol models |
| `model/formal/` | proofs on the park order of the issue arbiter |
| `constraints/` | SDC for the func and shift modes, and the flow's SDC |
| `flow/` | layout settings and hooks, and the A1 ECO script |
| `tools/` | everything that names a team tool |
| `scripts/` | own checks and measurements, CI steps |
| `signoff/` | sign-off configurations of both levels, locked limits, pending list |
| `spec/`, `doc/` | specification and block documents |
| `runs/` | run table, run records and sign-off report excerpts |
| `tests/` | B0's gated-clock check and repair tests, the scan shift check's SRAM stand-ins, and (`tests/cases/`) inputs that the checks must fail on |
