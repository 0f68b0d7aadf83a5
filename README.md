# mapcache: multi-tenant map cache of an NVMe SSD controller

`mapcache` is the logical-to-physical map cache of a virtualized NVMe SSD
controller, for the physical function and 15 virtual functions. It is an
8-way, 128-set write-back cache of map-table lines (two 32-bit PPAs each) in
front of controller DRAM, with four FTL request ports, per-function line
quotas, miss tracking with merging, an AXI4 master to DRAM, an AXI4-Lite
register port, and a 144-bit pass-through bus on its own clock. It is built
for sky130hd at 75 MHz with nine SRAM macros. The specification is
`spec/mapcache.rst`, and the port-level behaviour is in `doc/interface.rst`.

![Routed layout, run signoff-s3](doc/mapcache_routed.png)

The design is **not signed off**. The last full sign-off, run signoff-s3 of commit `9bd095c`, ended SIGNOFF FAIL with 27 of 28 checks passed: two pins of one net were 6% over the slew limit. The victim loop also kept 1.434 ns against the 1.5 ns it needs. Both have fixes in later commits (`b4d500f`, `af57ef6`) that have not yet been signed off.

## RTL freeze

RTL freeze is declared at commit `0bae084` (Map Cache Specification,
section 15). Synthesis of the frozen RTL gives 29,776 cells, 8,378 of them
registers, and 321,334 um2 of cell area besides the 2,091,717 um2 of the
nine SRAM macros. At 46% utilization of cells and macros over the core and
an aspect of 1.6:1, the outline is a core of 2,896.62 x 1,808.80 um
(5,239,406 um2) in a die of 2,916.82 x 1,830.51 um (5.339 mm2, aspect
1.593). A later RTL change needs a reason from a report, a review finding
or a failing test.

## Targets and results

The table below gives each target of the specification against its
figure. Layout and sign-off figures are from run signoff-s3, a clean
checkout of commit `9bd095c` built and signed off with
`make signoff SIGNOFF_ARGS=--record` (`runs/signoff-s3.rst`), at the slow
corner for setup and the fast corner for hold unless named. Bench figures
are from the sign-off command's bench run of the same commit.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, every clock and mode | clk 75 MHz, pclk 37.5 MHz, dclk 100 MHz; shift 20 MHz | +0.952 ns worst, 45 of 45 slack items | signoff-s3 |
| Hold, every corner | 50 ps uncertainty | +0.118 ns worst | signoff-s3 |
| Victim-loop setup slack | at least 1.5 ns at the slow corner | **1.434 ns, missed** | signoff-s3, `make victim-loop` |
| Hit latency | at most 7 cycles | 5 cycles | bench, every run |
| Hit throughput | at least 99.5% | 100% | bench, workload run |
| Pass-through latency | exactly 2 cycles | 2 cycles | bench, every run |
| Placed cells | about 39,000 | 40,659 at placement (CI of commit 73d2b11); 50,501 after the trees and repair | CI; signoff-s3 |
| SRAM macros | nine, 2,091,000 um2 | nine, 2,091,717 um2 | signoff-s3 |
| Die | 1.59 to 1.61 aspect; frozen outline | 2,916.82 x 1,830.51 um, aspect 1.593 | signoff-s3 |
| Utilization | 46% at the start | 46.06% outline; 50.43% (51.39% with taps) routed | signoff-s3, `make measure` |
| Scan | 8 chains within 1% | 8 chains of 1,056 flops, 0.00% apart | signoff-s3, `make scan-shift` |
| Spare cells | at least 2% of cell area | 70 tiles, 2.31% of the standard-cell area | signoff-s3, `make spare-map` |
| Clock slew, port skew | 150 ps; 0.5 ns (func), 1.5 ns (shift) | 75.3 ps; 0.245 ns | signoff-s3 |
| Nets across the entry row | at most 300 | **405, missed** (DR-10) | signoff-s3, `make measure` |
| Power and static IR drop | 4 mW per SRAM; drop at most 3% per rail | 108.0 mW (67.1 mW in the SRAMs); 0.42% drop | signoff-s3 |
| DRC, LVS, antenna, routing | clean | DRC 3 of 3, LVS 11 of 11, antenna and routing pass | signoff-s3 |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 100% (20 of 20) | signoff-s3 |
| Coverage | 90% lines and branches | 100% lines, 99.49% branches | signoff-s3 |

## State

Closed:

* Specification, interface document, integration notes and design-review
  table (`doc/design_review.rst`, DR-1 to DR-18). The six cases of the
  second review are answered there: two fixed in the RTL (DR-13, DR-18),
  three found already handled by directed tests (DR-14, DR-15, DR-17), and
  one that belongs to A1 (DR-16), for which A0 gained the EVICT command.
* Two Murphi models of the miss protocol and the pipeline (`make model`,
  outside CI); their six findings are fixed in the RTL and listed in the
  specification, section 14.
* The RTL, frozen at commit `0bae084`.
* The self-checking testbench with its reference model: twelve runs and
  the seven second-review cases, all passing in the simulator and in
  Verilator, with line and branch coverage and mutant runs above their
  bars.
* The layout flow from the RTL to GDS on the designed floorplan: 8 scan
  chains of 1,055 flops stitched by location, 70 spare tiles, clock trees
  for clk, pclk and dclk with the pclk tree delayed to clk's latency,
  routing on met1 to met5 with antenna repair, a last repair of the routed
  layout against its worst-case extraction, and the drivers of the nets
  that A1 taps held through the flow.
* The full sign-off of signoff-s3 (below), and the project's own checks on its
  routed netlist: scan shift through every chain, four-state reset,
  spare-cell map, kept nets, utilization and macro-row crossings, clock
  insertion per clock.
* Hand-off views (`make views`).

Open, each with its row in `signoff/pending` where a check reports it:

* Run signoff-s3 failed the slew limit at two pins (0.797 ns against
  0.75 ns) and the victim loop kept 1.434 ns against 1.5 ns. Commits
  `b4d500f` and `af57ef6` address both; they have not been signed off.
* 405 signal nets cross the entry row in the routed layout, against 300
  (DR-10). The row routes through its middle opening without a violation,
  but the plan's bound is not met.
* The sign-off's DRC takes the SRAM macros as the kit's black boxes and
  does not check metal density; LVS takes the macros as black boxes too.
* Timing through the SRAM macros rests on their typical-corner views only,
  so the sign-off calls those paths estimates.
* Two mutants survive the bench (`runs/mutants-1.rst`); the case that they
  change nothing at the ports rests on reading the RTL, not on a proof.
* The A1 respin has not been started; its testbench (DR-16, specification
  section 11.5) is not written.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow from synthesis through placement with its placement gate,
the equivalence proof of the placed netlist, the early sign-off on the
placed layout, the floorplan check, the scan-shift, four-state reset,
spare-map and kept-net checks on the placed netlist, each gate also on a
bad input that it must fail.

The full sign-off is one command from a clean checkout:

    make signoff SIGNOFF_ARGS=--record

It builds the routed layout and its GDS from the RTL, feeds the supply at
the met5 strap ends where the SoC grid joins the block, runs the sign-off
command in both modes (func and shift) with flat timing, and then the
project's own checks on the routed netlist: the shift through every scan
chain, the four-state reset run, the spare-cell map, the kept nets of the
A1 change, the layout measurements (utilization, macro-row crossings), the
clock-tree figures and the victim loop's setup margin.
It takes about an hour on 15 cores, most of it in DRC.
`make views` writes the hand-off views of the routed block (SPEF at three
RC corners, abstract LEF, netlists, a timing model per corner and the SDC
of each mode) into `build/views`. Other targets are `make bench`,
`make synth`, `make place`, `make final`, `make equiv`, `make early`,
`make check-floorplan` and `make model`. `build/` may be a link to a folder
elsewhere.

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
| `tb/` | testbench, reference model, SRAM simulation models |
| `model/murphi/` | protocol models |
| `constraints/` | SDC for the func and shift modes, and the flow's SDC |
| `flow/` | layout settings and hooks |
| `tools/` | everything that names a team tool |
| `scripts/` | own checks and measurements, CI steps |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `spec/`, `doc/` | specification and block documents |
| `runs/` | run table, run records and sign-off report excerpts |
| `tests/cases/` | inputs that the checks must fail on |
