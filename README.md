# mapcache: multi-tenant map cache of an NVMe SSD controller

`mapcache` is the logical-to-physical map cache of a virtualized NVMe SSD
controller, for the physical function and 15 virtual functions. It is an
8-way, 128-set write-back cache of map-table lines (two 32-bit PPAs each) in
front of controller DRAM, with four FTL request ports, per-function line
quotas, miss tracking with merging, an AXI4 master to DRAM, an AXI4-Lite
register port, and a 144-bit pass-through bus on its own clock. It is built
for sky130hd at 75 MHz with nine SRAM macros. The specification is
`spec/mapcache.rst`, and the port-level behaviour is in `doc/interface.rst`.

![Routed layout, run signoff-s4](doc/mapcache_routed.png)

The sign-off command passes: run signoff-s4, a clean checkout of commit `b4d500f` built with `make signoff`, ended **SIGNOFF PASS** with 28 of 28 checks passed. Two targets of the specification that the command does not judge are not met: the victim loop's 1.5 ns reserve for the A1 change, and the bound of 300 nets across the entry row. Both are listed under State.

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
figure. Layout and sign-off figures are from run signoff-s4, a clean
checkout of commit `b4d500f` built and signed off with
`make signoff SIGNOFF_ARGS=--record` (`runs/signoff-s4.rst`), at the slow
corner for setup and the fast corner for hold unless named. Bench figures
are from the sign-off command's bench run of the same commit.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, every clock and mode | clk 75 MHz, pclk 37.5 MHz, dclk 100 MHz; shift 20 MHz | +0.953 ns worst, 45 of 45 slack items | signoff-s4 |
| Hold, every corner | 50 ps uncertainty | +0.118 ns worst | signoff-s4 |
| Victim-loop setup slack | at least 1.5 ns at the slow corner | **1.073 ns, missed** (1.437 ns into the counters) | signoff-s4, `make victim-loop` |
| Hit latency | at most 7 cycles | 5 cycles | bench, every run |
| Hit throughput | at least 99.5% | 100% | bench, workload run |
| Pass-through latency | exactly 2 cycles | 2 cycles | bench, every run |
| Placed cells | about 39,000 | 40,659 at placement (CI of commit 73d2b11); 50,522 after the trees and repair | CI; signoff-s4 |
| SRAM macros | nine, 2,091,000 um2 | nine, 2,091,717 um2 | signoff-s4 |
| Die | 1.59 to 1.61 aspect; frozen outline | 2,916.82 x 1,830.51 um, aspect 1.593 | signoff-s4 |
| Utilization | 46% at the start | 46.06% outline; 50.43% (51.39% with taps) routed | signoff-s4, `make measure` |
| Scan | 8 chains within 1% | 8 chains of 1,056 flops, 0.00% apart | signoff-s4, `make scan-shift` |
| Spare cells | at least 2% of cell area | 70 tiles, 2.31% of the standard-cell area | signoff-s4, `make spare-map` |
| Clock slew, port skew | 150 ps; 0.5 ns (func), 1.5 ns (shift) | 75.3 ps; 0.244 ns | signoff-s4 |
| Nets across the entry row | at most 300 | **405, missed** (DR-10) | signoff-s4, `make measure` |
| Power and static IR drop | 4 mW per SRAM; drop at most 3% per rail | 108.0 mW (67.1 mW in the SRAMs); 0.42% drop | signoff-s4 |
| DRC, LVS, antenna, routing | clean | DRC 3 of 3, LVS 11 of 11, antenna and routing pass | signoff-s4 |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 100% (20 of 20) | signoff-s4 |
| Coverage | 90% lines and branches | 100% lines, 99.49% branches | signoff-s4 |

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
* The layout flow from the RTL to GDS on the frozen outline: 8 scan
  chains of 1,056 flops stitched by location, 70 spare tiles, clock trees
  for clk, pclk and dclk with the pclk tree delayed to clk's latency,
  routing on met1 to met5 with antenna repair, a last repair of the routed
  layout against its worst-case extraction, small metal holes filled, and
  the drivers of the nets that A1 taps held through the flow. Run records
  are in `runs/` (`runs/runs.csv` lists every run).
* The full sign-off, SIGNOFF PASS in run signoff-s4, and the project's own
  checks on its routed netlist: scan shift through every chain, four-state
  reset, spare-cell map, kept nets, utilization and macro-row crossings,
  clock insertion per clock. Of these only the victim loop's margin
  fails (below).
* Hand-off views (`make views`).

Open, each with its row in `signoff/pending` where a check reports it:

* The victim loop keeps 1.073 ns of setup slack into an at-quota flag and
  1.437 ns into the counters, against the 1.5 ns that the A1 change needs
  (specification, section 13.1). The paths start at stage C's LPN
  register, not at the loop's own registers, where the slack is 6.3 ns.
  Timing the counters with the reserve in the flow overflowed global
  routing (`runs/signoff-s4.rst`).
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
