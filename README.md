# mapcache: multi-tenant map cache of an NVMe SSD controller

`mapcache` is the logical-to-physical map cache of a virtualized NVMe SSD
controller, for the physical function and 15 virtual functions. It is an
8-way, 128-set write-back cache of map-table lines (two 32-bit PPAs each) in
front of controller DRAM, with four FTL request ports, per-function line
quotas, miss tracking with merging, an AXI4 master to DRAM, an AXI4-Lite
register port, and a 144-bit pass-through bus on its own clock. It is built
for sky130hd at 75 MHz with nine SRAM macros. The specification is
`spec/mapcache.rst`, and the port-level behaviour is in `doc/interface.rst`.

![Placed layout, run place-c2](doc/mapcache_placed.png)

The design is **not signed off**. The layout has reached placement; clock
trees, routing, GDS and the full sign-off are the next work.

## Targets and results

The table below gives each target of the specification against its figure.
Layout figures are from run place-c2 (RTL of commit `ddb6eea`, flow as
committed with this README) at the slow corner with placement parasitics
and ideal clocks, before any timing repair. Bench figures are from the
sign-off command's bench run on the same RTL. Two placements of one netlist
moved the clk and victim-loop slacks by about 1 ns (`runs/place-c2.rst`),
so these figures are not settled until timing repair.

| Target | Specification | Result | Source |
|---|---|---|---|
| clk setup | 75 MHz, 0.4 ns uncertainty | WNS +0.481 ns | place-c2, no repair yet |
| pclk setup | 37.5 MHz, 0.8 ns | WNS +4.255 ns | place-c2 |
| dclk setup | 100 MHz, 0.3 ns | WNS +2.633 ns | place-c2 |
| Hold, fast corner | 50 ps uncertainty | +0.048 ns worst | place-c2, ideal clocks |
| Victim-loop setup slack | at least 1.5 ns | 2.04 ns (1.17 ns in place-c1) | place-c2 |
| Hit latency | at most 7 cycles | 5 cycles | bench, every run |
| Hit throughput | at least 99.5% | 100% | bench, workload |
| Pass-through latency | exactly 2 cycles | 2 cycles | bench, every run |
| Placed cells | about 39,000 | 37,919 | place-c2 |
| SRAM macros | nine, 2,091,000 um2 | nine, 2,091,717 um2 | place-c2 |
| Die aspect | 1.59 to 1.61 | 1.593 (2,915.8 x 1,829.9 um) | place-c2 |
| Starting utilization | 46% | 46% set; 49.3% placed with taps | place-c2 |
| Scan | 8 chains within 1% | 1,051 to 1,052 flops (0.10%) | place-c2 |
| Spare cells | at least 2% of cell area | 2.90%, 70 tiles | place-c2 |
| Nets across the entry row | at most 300 | 350 | place-c2 |
| Mutants | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | sign-off mutants run, `runs/mutants-1.rst` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | sign-off coverage run |
| Static IR drop | 3% per rail | not run | |
| Routing, DRC, LVS, antenna | clean | not run | |

## State

Closed:

* Specification, interface document, integration notes and design-review
  table (`doc/design_review.rst`).
* Two Murphi models of the miss protocol and the pipeline (`make model`,
  outside CI); their six findings are fixed in the RTL and listed in the
  specification, section 14.
* The full RTL at `MSHR_ENTRIES` = 8, the size whose placed count lies
  nearest 39,000 (`runs/place-c1.rst`).
* The self-checking testbench with its reference model: twelve runs, all
  passing, with the three figures above. Mutants are caught above both
  bars; two survivors that change nothing at the ports are listed in
  `runs/mutants-1.rst`.
* Constraints for the func and shift modes; the early sign-off on the
  placed layout ends SIGNOFF PARTIAL with every judged check passing.
* The layout flow through placement on the designed floorplan, with scan
  chains, spare tiles and the power grid; the placed netlist is proved
  equivalent to the RTL.

Open, each with its row in `signoff/pending` where a check reports it:

* 350 nets cross the entry row against 300 (DR-10).
* The victim loop's 1.5 ns margin is met at placement in place-c2 (2.04 ns)
  but was not in place-c1 (1.17 ns), so it must be held through repair.
* Global routing of the placed layout stops on congestion where 574 nets
  must cross the middle of the entry row (`runs/route-r0.rst`).
* The bench test of protocol fault 6.2 (a reissued request overtaken by
  another port) does not fail on a design broken for that fault, because
  the first reissue after an install never meets a granted port; a replay
  chain two deep is needed.
* In the four-state simulator (`make bench`) the quota run fails, because
  its sweep of AT_QUOTA reads does not reach every offset there; the
  sign-off bench passes it.
* Clock trees, timing repair, detailed routing, GDS, power, IR drop, DRC
  and LVS have not been run. RTL freeze has not been declared, so the
  outline is not yet fixed.
* The A1 respin has not been started.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow from synthesis through placement with its placement gate,
the equivalence proof of the placed netlist, the early sign-off on the
placed layout, and the floorplan check, each gate also on a bad input that
it must fail. Other targets are `make bench`, `make synth`, `make place`,
`make equiv`, `make early`, `make check-floorplan` and `make model`.
`build/` may be a link to a folder elsewhere.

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
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout settings and hooks |
| `tools/` | everything that names a team tool |
| `scripts/` | floorplan check and CI steps |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `spec/`, `doc/` | specification and block documents |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the checks must fail on |
