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
(specification, section 11), made by rewiring spare cells.

![Routed layout of A0, runs signoff-s6 and signoff-s8](doc/mapcache_routed.png)

Run signoff-s8, a clean checkout of commit `8540d74` built with
`make signoff SIGNOFF_ARGS=--record`, signed off both revisions with
**SIGNOFF PASS**: A0 (`mapcache`, 28 checks) and the metal-only respin A1
(`mapcache_a1`, 29 checks), and every own check passed. Its layouts equal
those of run signoff-s6 (commit `556614a`) byte for byte, and so do its
figures except the mutant check's. `signoff run --release` on the build
of signoff-s6 passed both levels, and release 1.0 (tag `v1.0`) was made
from it.

## Targets and results

The table below gives each target of the specification against its
figure, at the slow corner for setup and the fast corner for hold unless
named. Every figure comes from run signoff-s8 (commit `8540d74`): the
sign-off command on both levels and the project's own checks
(`runs/signoff-s8.rst`, report lines in `runs/signoff-s8-report.txt`).
Run signoff-s6 (commit `556614a`) gave the same figures on the same
layouts, except the mutants (`runs/signoff-s6.rst`); `runs/signoff.csv`
holds the recorded figures, which both runs match.

| Target | Specification | A0 (`mapcache`) | A1 (`mapcache_a1`) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks |
| Setup, every clock and mode | clk 75 MHz, pclk 37.5 MHz, dclk 100 MHz; shift 20 MHz | +1.018 ns, 45 of 45 slack items | +0.467 ns, 45 of 45 slack items |
| Hold, every corner | 50 ps uncertainty | +0.126 ns | +0.126 ns |
| Electrical limits | slew 0.75 ns, Liberty capacitance | 19 of 19 items | 19 of 19 items |
| Victim-loop setup slack | A0: at least 1.5 ns at the slow corner (section 13.1); A1: setup met | 1.601 ns (`make victim-loop`) | 0.478 ns with change 1 in the loop |
| Metal-only change | diff, poly, licon, li1 as A0; no cell added, moved or resized | - | XOR empty (`make xor`); frozen check 6 of 6 |
| Cells of each change | at most 30 | - | 25, and 6 plus one tie-off (`make eco-count`) |
| Equivalence | routed netlist equal to the RTL | pass | pass, to the resynthesized patched RTL |
| Hit latency | at most 7 cycles | 5 cycles | 5 cycles |
| Hit throughput | at least 99.5% | 100% | 100% |
| Pass-through latency | exactly 2 cycles | 2 cycles | 2 cycles |
| Placed cells | about 39,000 | 40,527 at placement; 47,939 routed | the same cells |
| SRAM macros | nine, 2,091,000 um2 | nine, 2,091,717 um2 | the same |
| Die | frozen outline, 5,339,000 to 5,339,550 um2 | 2,916.82 x 1,830.51 um | the same |
| Utilization | 46% at the start | 50.42% routed (51.38% with taps) | the same |
| Scan | 8 chains within 1% | 8 chains of 1,056 flops, 0.00% apart | the same, shifted through |
| Spare cells | at least 2% of cell area | 70 grid tiles and 6 beside the victim logic, 2.42% | 1,569 of 1,600 spare cells left free |
| Clock slew, port skew | 150 ps; 0.5 ns (func), 1.5 ns (shift) | 67.9 ps; 0.135 ns | 67.9 ps; 0.135 ns |
| Nets across the entry row | at most 300 | **375, missed** (DR-10) | the same |
| Power and static IR drop | 4 mW per SRAM; drop at most 3% per rail | 105.5 mW (67.1 mW in the SRAMs); 0.41% | 105.6 mW; 0.42% |
| DRC, LVS, antenna, routing | clean | DRC 3 of 3, LVS 11 of 11, antenna and routing pass | the same |
| Mutants | 85% of 30, 70% of 20 control | 97% (29 of 30), 100%; 93% by the design's bench alone | 97% (29 of 30), 100%; 93% by the design's bench alone |
| Coverage | 90% lines and branches | 100% lines, 99.49% branches | 100% lines, 99.49% branches |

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

Open:

* 375 signal nets cross the entry row, against 300 (DR-10, its row in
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

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the replay-entry probe and the clock gate edge check with their
failing copies, the park order proofs with their failing claim and
design, the A1 bench on the
patched RTL, the flow from synthesis through placement with its placement
gate, the equivalence proof of the placed netlist, the early sign-off on the
placed layout, the floorplan check, and the scan-shift, four-state reset,
spare-map and kept-net checks on the placed netlist, each gate also on a
bad input that it must fail.

The full sign-off of both revisions is one command from a clean checkout:

    make signoff SIGNOFF_ARGS=--record

It builds A0's routed layout and GDS from the RTL, rewires A1 from a copy
of it, resynthesizes the patched RTL, runs the sign-off command on both
levels side by side, and then the own checks of each: scan shift,
four-state reset, spare map, kept nets, layout measurements, clock-tree
figures, the victim loop, cell classes and row crossings on A0; scan
shift, four-state reset, kept nets, the base-layer XOR, the ECO cell count,
the victim loop and the gate-level bench on A1; and the hand-off views of
both. It took 1 hour 18 minutes on 15 cores in run signoff-s8. Other targets are `make bench`,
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
| `eco/` | the A1 RTL change as a patch |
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
| `tests/cases/` | inputs that the checks must fail on |
