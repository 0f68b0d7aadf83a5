# ------------------------------------------------------------------
# Makefile : map cache block build and checks
# ------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
SIGNOFF      ?= signoff
TOP          := mapcache
NUM_CORES    ?= 8
PYTHON_EXE   ?= python3
DESIGN       ?= design.json

export BUILD NUM_CORES

.PHONY: all lint bench synth floorplan place early equiv check-floorplan \
        model signoff power-sources kept-nets kept-nets-bad victim-loop \
        victim-loop-bad formal formal-bad ci clean

all: place

# ------------------------------------------------------------------
# Tool fragments
# ------------------------------------------------------------------

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage \
	    -j $(NUM_CORES) --out $(BUILD)/signoff-bench

.PHONY: signoff-bench-a1 signoff-bench-b0

# A1 and B0
signoff-bench-a1: a1-rtl
	$(SIGNOFF) run signoff/$(TOP)_a1.toml --only lock,design,bench \
	    -j $(NUM_CORES) --out $(BUILD)/signoff-bench-a1

signoff-bench-b0: b0-rtl
	$(SIGNOFF) run signoff/$(TOP)_b0.toml --only lock,design,bench \
	    -j $(NUM_CORES) --out $(BUILD)/signoff-bench-b0

# The full sign-off rebuilds both revisions first: A0's routed layout and
# A1's, rewired from it. The supply is fed where the SoC grid joins the
# straps, which A1 keeps. Each level is judged by the sign-off command and
# by the own checks of its netlist and layout.
A0_CHECKS := scan-shift reset-x spare-map kept-nets measure clock-report victim-loop \
             cell-classes cell-classes-bad crossings crossings-bad
A1_CHECKS := a1-scan-shift a1-reset-x a1-kept-nets xor xor-bad eco-count eco-count-bad \
             a1-victim-loop a1-bench-netlist a1-bench-netlist-bad handoff handoff-bad

# The three levels are judged side by side, since DRC takes most of each
# run on few cores. Four jobs each, not five: with five, one level's
# routing check was stopped by the kernel for memory (47 GB) in runs
# signoff-s12 and signoff-s14.
SIGNOFF_JOBS ?= 4

signoff: final a1-final a1-synth power-sources b0-synth b0-final power-sources-b0
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_a0.log 2>&1 & a0=$$!; \
	$(SIGNOFF) run signoff/$(TOP)_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_a1.log 2>&1 & a1=$$!; \
	$(SIGNOFF) run signoff/$(TOP)_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_b0.log 2>&1 & b0=$$!; \
	wait $$a0 || status=1; cat $(BUILD)/signoff_a0.log; \
	wait $$a1 || status=1; cat $(BUILD)/signoff_a1.log; \
	wait $$b0 || status=1; cat $(BUILD)/signoff_b0.log; \
	for check in $(A0_CHECKS) $(A1_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for check in b0-checks handoff-b0 pins-compare pins-compare-bad b0-macro-clocks b0-macro-clocks-bad \
	             b0-macro-clocks-routed b0-repairs b0-repairs-bad b0-pt-reset b0-pt-reset-bad \
	             b0-macro-pin-slew b0-macro-pin-slew-bad b0-equiv b0-equiv-bad; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

power-sources: $(FINAL_DEF)
	openroad -python -exit -no_init -no_splash scripts/power_sources.py --def $(FINAL_DEF) \
	    --out signoff/power_sources.toml | grep -v '^\[INFO'

# ------------------------------------------------------------------
# Nets kept for the metal respin
# ------------------------------------------------------------------

KEPT_LIBS    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(wildcard $(PNR_VIEWS)/*.lib)
KEPT_LIBERTY := $(foreach lib,$(KEPT_LIBS),--liberty $(lib))
KEPT_DROP    := install_quota_evict

kept-nets: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/kept_nets.py --netlist $(CHECK_NETLIST) $(KEPT_LIBERTY) \
	    > $(CHECKS_DIR)/kept_nets.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|INFO|kept_nets)|Error' $(CHECKS_DIR)/kept_nets.log; \
	    test $$status -eq 0 && tail -n 1 $(CHECKS_DIR)/kept_nets.log | grep -qx 'kept_nets: all passed'

# A copy of the netlist with one kept net renamed must fail on that net.
kept-nets-bad: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/kept_nets.py --netlist $(CHECK_NETLIST) $(KEPT_LIBERTY) \
	    --drop $(KEPT_DROP) --out $(CHECKS_DIR)/kept_nets_bad > $(CHECKS_DIR)/kept_nets_bad.log 2>&1; \
	    status=$$?; grep -E '^(DROP|FAIL|kept_nets)|Error' $(CHECKS_DIR)/kept_nets_bad.log; \
	    test $$status -eq 1 && tail -n 1 $(CHECKS_DIR)/kept_nets_bad.log \
	        | grep -qE '^kept_nets: .* failed: (.* )?$(KEPT_DROP)( |$$)'

# ------------------------------------------------------------------
# Victim loop margin on the sign-off extraction
# ------------------------------------------------------------------

VICTIM_SPEF   ?= $(BUILD)/signoff/$(TOP)/parasitics/ss_100C_1v60.spef
VICTIM_MARGIN ?= 1.5
VICTIM_ODB    ?= $(BUILD)/signoff/$(TOP)/layout/final.odb
VICTIM_RUN     = VICTIM_ODB=$(VICTIM_ODB) VICTIM_SPEF=$(VICTIM_SPEF) VICTIM_LIBS="$(CLOCK_LIBS_slow)" \
                 VICTIM_SDC=constraints/func.sdc \
                 openroad -exit -no_init -no_splash scripts/victim_loop.tcl

victim-loop:
	mkdir -p $(CHECKS_DIR)
	VICTIM_MARGIN=$(VICTIM_MARGIN) $(VICTIM_RUN) > $(CHECKS_DIR)/victim_loop.log 2>&1; \
	    status=$$?; grep '^victim_loop' $(CHECKS_DIR)/victim_loop.log; \
	    test $$status -eq 0 && grep -q '^victim_loop: PASS' $(CHECKS_DIR)/victim_loop.log

# A margin above the clock period must fail.
victim-loop-bad:
	mkdir -p $(CHECKS_DIR)
	VICTIM_MARGIN=13.4 $(VICTIM_RUN) > $(CHECKS_DIR)/victim_loop_bad.log 2>&1; \
	    status=$$?; grep '^victim_loop' $(CHECKS_DIR)/victim_loop_bad.log; \
	    test $$status -eq 1 && grep -q '^victim_loop: FAIL' $(CHECKS_DIR)/victim_loop_bad.log

# ------------------------------------------------------------------
# Cells added by each flow step, by class
# ------------------------------------------------------------------

CELL_RESULTS  ?= $(CHECK_RESULTS)
CELL_DIR      ?= $(CHECKS_DIR)/cell_classes
CELL_THREADS  ?= 2
CELL_STAGES   := place cts grt route final
CELL_DB_place ?= $(CELL_RESULTS)/3_place.odb
CELL_DB_cts   ?= $(CELL_RESULTS)/4_cts.odb
CELL_DB_grt   ?= $(CELL_RESULTS)/5_1_grt.odb
CELL_DB_route ?= $(CELL_RESULTS)/5_2_route.odb
CELL_DB_final ?= $(CELL_RESULTS)/6_final.odb
CELL_RUN       = $(PNR_EXE) -exit -no_init -threads $(CELL_THREADS) scripts/cell_classes.tcl

.PHONY: cell-classes cell-classes-bad

# One run for each stage database, since a run reads only one, then the
# comparison. A stage run that ends without its own line fails.
cell-classes:
	mkdir -p $(CELL_DIR)
	rm -f $(CELL_DIR)/*.cells $(CELL_DIR)/*.tree $(CELL_DIR)/*.log $(CELL_DIR)/*.csv $(CELL_DIR)/*.txt
	for item in $(foreach stage,$(CELL_STAGES),$(stage)=$(CELL_DB_$(stage))); do \
	    stage=$${item%%=*}; log=$(CELL_DIR)/$$stage.log; tree=0; \
	    if [ $$stage = final ]; then tree=1; fi; \
	    CELL_DIR=$(CELL_DIR) CELL_STAGE=$$stage CELL_DB=$${item#*=} CELL_TREE=$$tree \
	        $(CELL_RUN) > $$log 2>&1; \
	    status=$$?; grep '^cell_classes' $$log || echo "cell_classes: FAIL $$stage: exit $$status without a verdict ($$log)"; \
	    test $$status -eq 0 && grep -q "^cell_classes: $$stage " $$log || exit 1; \
	done
	CELL_DIR=$(CELL_DIR) CELL_SUMMARY=1 $(CELL_RUN) > $(CELL_DIR)/summary.log 2>&1; \
	    status=$$?; grep -vE '^(generated-by|\[INFO ORD-0030)' $(CELL_DIR)/summary.log; \
	    grep -q '^cell_classes: ' $(CELL_DIR)/summary.log || echo "cell_classes: FAIL summary: exit $$status without a verdict"; \
	    test $$status -eq 0 && tail -n 1 $(CELL_DIR)/summary.log | grep -q '^cell_classes: PASS'

# A missing tree database, and the final database given as the placed
# one, must each fail on the check's own line.
cell-classes-bad:
	mkdir -p $(CELL_DIR)/bad
	! $(MAKE) --no-print-directory cell-classes CELL_DIR=$(CELL_DIR)/bad/missing \
	    CELL_DB_cts=$(CELL_DIR)/bad/missing/4_cts.odb > $(CELL_DIR)/bad/missing.log 2>&1
	grep '^cell_classes' $(CELL_DIR)/bad/missing.log
	grep -qx 'cell_classes: FAIL cts: no database $(CELL_DIR)/bad/missing/4_cts.odb' $(CELL_DIR)/bad/missing.log
	! $(MAKE) --no-print-directory cell-classes CELL_DIR=$(CELL_DIR)/bad/swapped \
	    CELL_DB_place=$(CELL_DB_final) > $(CELL_DIR)/bad/swapped.log 2>&1
	grep '^cell_classes' $(CELL_DIR)/bad/swapped.log
	grep -qx 'cell_classes: FAIL place: clk has a clock tree in $(CELL_DB_final), which is not a placed database' \
	    $(CELL_DIR)/bad/swapped.log

# ------------------------------------------------------------------
# Nets across the entry row, by group and routing layer
# ------------------------------------------------------------------

CROSSINGS_DEF ?= $(FINAL_DEF)
CROSSINGS_GRT ?= $(dir $(CROSSINGS_DEF))results/sky130hd/$(TOP)/$(PNR_VARIANT)/5_1_grt.odb
CROSSINGS_DIR := $(CHECKS_DIR)/crossings

.PHONY: crossings crossings-bad

# The global routing database is read by the router, since only it reads
# its own databases.
crossings:
	mkdir -p $(CROSSINGS_DIR)
	$(LAYOUT_PYTHON) scripts/row_crossings.py --def $(CROSSINGS_DEF) --out $(CROSSINGS_DIR) \
	    --grt-odb $(CROSSINGS_GRT) --router $(PNR_EXE) --threads 2 > $(CROSSINGS_DIR)/row_crossings.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CROSSINGS_DIR)/row_crossings.log; \
	    test $$status -eq 0 && grep -q '^row_crossings: done' $(CROSSINGS_DIR)/row_crossings.log

# A layout whose entry macros are removed must fail for want of the row.
crossings-bad:
	mkdir -p $(CROSSINGS_DIR)/bad
	$(LAYOUT_PYTHON) scripts/row_crossings.py --def tests/cases/crossings_bad.def --out $(CROSSINGS_DIR)/bad \
	    > $(CROSSINGS_DIR)/bad/row_crossings.log 2>&1; \
	    status=$$?; grep '^row_crossings' $(CROSSINGS_DIR)/bad/row_crossings.log; \
	    test $$status -eq 1 && grep -q '^row_crossings: entry row not found' $(CROSSINGS_DIR)/bad/row_crossings.log

# ------------------------------------------------------------------
# A1 respin: the patched copy of the frozen RTL
# ------------------------------------------------------------------

A1_DESIGN    := design_a1.json
A1_RTL_DIR   := build/a1/rtl
A1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')
A0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
A1_MAKE       = $(MAKE) --no-print-directory BUILD=build/a1 DESIGN=$(A1_DESIGN)

.PHONY: a1-rtl a1-synth a1-bench

a1-rtl: $(A1_RTL_DIR)/patched

# The copy is made again whenever the content of the patch or of the frozen
# RTL changes.
build/a1/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum eco/mapcache_a1.patch $(A0_RTL_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(A1_RTL_DIR)/patched: build/a1/inputs.sha256
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_RTL_DIR)
	cp $(A0_RTL_FILES) $(A1_RTL_DIR)/
	patch -p1 -d $(dir $(A1_RTL_DIR)) --no-backup-if-mismatch -s < eco/mapcache_a1.patch
	touch $@

$(A1_RTL_FILES): $(A1_RTL_DIR)/patched

a1-synth: a1-rtl
	$(A1_MAKE) synth

a1-bench: a1-rtl
	$(A1_MAKE) bench

.PHONY: a1-early

# Run on the synthesized netlist, so no taps are judged: A1's layout is
# A0's routed one rewired, which CI does not build.
a1-early: a1-synth $(PNR_VIEWS)/views.done
	$(SIGNOFF) run signoff/$(TOP)_a1.toml --early build/a1/synth/mapcache.v \
	    -j $(NUM_CORES) --out build/a1/early

# Chosen bench runs on a gate-level netlist, such as the routed A0 netlist,
# or an A1 netlist with NETLIST_REV=+rev=a1. The -bad target runs the A1
# run's case 1 with the other revision's expectations, which must fail.
NETLIST        ?=
NETLIST_REV    ?=
NETLIST_RUNS   ?= +test=basic;+test=a1
NETLIST_DIR    ?= $(BUILD)/bench-netlist
NETLIST_BAD    := $(if $(filter +rev=a1,$(NETLIST_REV)),+rev=a0,+rev=a1)

.PHONY: bench-netlist bench-netlist-bad

bench-netlist:
	@$(call sim_netlist_runs,$(NETLIST),$(NETLIST_RUNS),$(NETLIST_REV),$(NETLIST_DIR))

bench-netlist-bad:
	@$(call sim_netlist_fails,$(NETLIST),$(NETLIST_BAD),$(NETLIST_DIR)/bad)

# ------------------------------------------------------------------
# A1 respin: the own checks on A1's netlist and sign-off extraction
# ------------------------------------------------------------------

A1_NETLIST    = $(LAYOUT_DIR)/results/sky130hd/mapcache/a1/6_final.v
A1_CHECK_VARS = CHECK_NETLIST=$(A1_NETLIST) CHECKS_DIR=$(BUILD)/checks-a1

.PHONY: a1-scan-shift a1-reset-x a1-kept-nets a1-victim-loop a1-bench-netlist a1-bench-netlist-bad

a1-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(A1_CHECK_VARS)

a1-reset-x: a1-rtl
	$(MAKE) --no-print-directory reset-x $(A1_CHECK_VARS) DESIGN=$(A1_DESIGN)

a1-kept-nets:
	$(MAKE) --no-print-directory kept-nets $(A1_CHECK_VARS)

# The 1.5 ns reserve is A0's, kept for change 1 (Map Cache Specification,
# section 13.1); A1's loop, with change 1 in it, must meet setup. Run
# signoff-s6 judged A1's loop against A0's reserve and failed it at
# 0.478 ns.
A1_VICTIM_MARGIN ?= 0

a1-victim-loop:
	$(MAKE) --no-print-directory victim-loop CHECKS_DIR=$(BUILD)/checks-a1 \
	    VICTIM_MARGIN=$(A1_VICTIM_MARGIN) \
	    VICTIM_ODB=$(BUILD)/signoff/$(TOP)_a1/layout/final.odb \
	    VICTIM_SPEF=$(BUILD)/signoff/$(TOP)_a1/parasitics/ss_100C_1v60.spef

a1-bench-netlist:
	$(MAKE) --no-print-directory bench-netlist NETLIST=$(A1_NETLIST) NETLIST_REV=+rev=a1 \
	    NETLIST_DIR=$(BUILD)/checks-a1/bench-netlist

# The A1 netlist run with A0's expectations must fail.
a1-bench-netlist-bad:
	$(MAKE) --no-print-directory bench-netlist-bad NETLIST=$(A1_NETLIST) NETLIST_REV=+rev=a1 \
	    NETLIST_DIR=$(BUILD)/checks-a1/bench-netlist

# ------------------------------------------------------------------
# A1 respin: base layers XOR against A0
# ------------------------------------------------------------------

XOR_A0      ?= $(BUILD)/layout/mapcache.gds
XOR_A1      ?= $(BUILD)/layout/mapcache_a1.gds
XOR_DIR     := $(CHECKS_DIR)/xor
XOR_THREADS ?= 4
XOR_TIMEOUT ?= 30m
XOR_RUN      = timeout $(XOR_TIMEOUT) $(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS)

.PHONY: xor xor-bad

# A run that ends without its own verdict line, such as a time-out, fails.
xor:
	mkdir -p $(XOR_DIR)
	$(XOR_RUN) --a0 $(XOR_A0) --a1 $(XOR_A1) --out $(XOR_DIR) > $(XOR_DIR)/gds_xor.log 2>&1; \
	    status=$$?; cat $(XOR_DIR)/gds_xor.log; \
	    grep -q '^gds_xor: ' $(XOR_DIR)/gds_xor.log || echo "gds_xor: FAIL exit $$status without a verdict"; \
	    test $$status -eq 0 && tail -n 1 $(XOR_DIR)/gds_xor.log | grep -q '^gds_xor: PASS'

# A copy of A0 with one logic cell moved by a site must fail on every base layer.
xor-bad:
	mkdir -p $(XOR_DIR)/bad
	$(PYTHON_EXE) scripts/gds_move_cell.py --gds $(XOR_A0) --out $(XOR_DIR)/bad/mapcache_moved.gds --dx 0.46
	$(XOR_RUN) --a0 $(XOR_A0) --a1 $(XOR_DIR)/bad/mapcache_moved.gds --out $(XOR_DIR)/bad \
	    > $(XOR_DIR)/bad/gds_xor.log 2>&1; \
	    status=$$?; cat $(XOR_DIR)/bad/gds_xor.log; \
	    test $$status -eq 1 && tail -n 1 $(XOR_DIR)/bad/gds_xor.log \
	        | grep -qx 'gds_xor: FAIL 4 of 4 layers differ: diff poly licon1 li1'

# ------------------------------------------------------------------
# A1 respin: spare cells and tie-offs of each change
# ------------------------------------------------------------------

ECO_A0_NETLIST ?= $(BUILD)/layout/mapcache_final.v
ECO_A1_NETLIST ?= $(BUILD)/layout/mapcache_a1_final.v
ECO_DIR        := $(CHECKS_DIR)/eco_count
ECO_RUN         = $(PYTHON_EXE) scripts/eco_count.py $(KEPT_LIBERTY)

.PHONY: eco-count eco-count-bad

eco-count:
	mkdir -p $(ECO_DIR)
	$(ECO_RUN) --a0 $(ECO_A0_NETLIST) --a1 $(ECO_A1_NETLIST) --out $(ECO_DIR) > $(ECO_DIR)/eco_count.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|eco_count)' $(ECO_DIR)/eco_count.log \
	        || echo "eco_count: FAIL exit $$status without a verdict"; \
	    test $$status -eq 0 && tail -n 1 $(ECO_DIR)/eco_count.log | grep -q '^eco_count: PASS'

# Copies of A1 with one more free and2 spare wired to way_valid[0], and with
# one spare resized, must each fail on the check's own line.
eco-count-bad:
	mkdir -p $(ECO_DIR)/bad
	sed -E '0,/^( sky130_fd_sc_hd__and2_1 spare_[0-9v]+_[0-9]+_[0-9]+ \(\.A\()spare_[0-9v]+_[0-9]+_tie\)/s//\1\\u_victim.way_valid[0] )/' \
	    $(ECO_A1_NETLIST) > $(ECO_DIR)/bad/extra_spare.v
	! cmp -s $(ECO_A1_NETLIST) $(ECO_DIR)/bad/extra_spare.v
	$(ECO_RUN) --a0 $(ECO_A0_NETLIST) --a1 $(ECO_DIR)/bad/extra_spare.v --out $(ECO_DIR)/bad/extra_spare \
	    > $(ECO_DIR)/bad/extra_spare.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|eco_count)' $(ECO_DIR)/bad/extra_spare.log; \
	    test $$status -eq 1 && grep -qx 'FAIL  change 1 spares  and2 9 (specification 8)' $(ECO_DIR)/bad/extra_spare.log
	sed -E '0,/^ sky130_fd_sc_hd__and2_1 (spare_)/s// sky130_fd_sc_hd__and2_2 \1/' \
	    $(ECO_A1_NETLIST) > $(ECO_DIR)/bad/resized.v
	! cmp -s $(ECO_A1_NETLIST) $(ECO_DIR)/bad/resized.v
	$(ECO_RUN) --a0 $(ECO_A0_NETLIST) --a1 $(ECO_DIR)/bad/resized.v --out $(ECO_DIR)/bad/resized \
	    > $(ECO_DIR)/bad/resized.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|eco_count)' $(ECO_DIR)/bad/resized.log; \
	    test $$status -eq 1 && grep -qE '^FAIL  cells +master of spare_[0-9v_]+ differs: A0 sky130_fd_sc_hd__and2_1, A1 sky130_fd_sc_hd__and2_2$$' \
	        $(ECO_DIR)/bad/resized.log

# ------------------------------------------------------------------
# Repair cells by net group and step
# ------------------------------------------------------------------

REPAIR_DIR       ?= $(CHECKS_DIR)/repair_groups
REPAIR_POWER     ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
REPAIR_FANOUT    ?= 32
REPAIR_SDC_cts   ?= $(CELL_RESULTS)/4_cts.sdc
REPAIR_SDC_final ?= $(CELL_RESULTS)/6_final.sdc
REPAIR_SPEF      ?= $(CELL_RESULTS)/6_final.spef
REPAIR_VARS       = REPAIR_DIR=$(REPAIR_DIR) REPAIR_STAGE_LISTS=$(CELL_DIR) REPAIR_POWER=$(REPAIR_POWER) \
                    REPAIR_FANOUT=$(REPAIR_FANOUT)

.PHONY: repair-groups repair-groups-bad

# Reads the cell lists of cell-classes. The placed, tree and final
# databases go in that order into one folder, since the later runs compare
# the clock gates with the placed run's; the tree and final runs are timed.
repair-groups:
	mkdir -p $(REPAIR_DIR)
	rm -f $(REPAIR_DIR)/*.log $(REPAIR_DIR)/*.txt $(REPAIR_DIR)/*.csv
	$(REPAIR_VARS) REPAIR_STAGE=place REPAIR_DB=$(CELL_DB_place) \
	    $(REPAIR_RUN) > $(REPAIR_DIR)/place.log 2>&1; \
	    status=$$?; grep '^repair_groups' $(REPAIR_DIR)/place.log; \
	    test $$status -eq 0 && tail -n 1 $(REPAIR_DIR)/place.log | grep -q '^repair_groups: PASS'
	$(REPAIR_VARS) REPAIR_STAGE=cts REPAIR_DB=$(CELL_DB_cts) REPAIR_LIBS="$(REPAIR_LIBS)" \
	    REPAIR_SDC=$(REPAIR_SDC_cts) $(REPAIR_RUN) > $(REPAIR_DIR)/cts.log 2>&1; \
	    status=$$?; grep '^repair_groups' $(REPAIR_DIR)/cts.log; \
	    test $$status -eq 0 && tail -n 1 $(REPAIR_DIR)/cts.log | grep -q '^repair_groups: PASS'
	$(REPAIR_VARS) REPAIR_STAGE=final REPAIR_DB=$(CELL_DB_final) REPAIR_LIBS="$(REPAIR_LIBS)" \
	    REPAIR_SDC=$(REPAIR_SDC_final) REPAIR_SPEF=$(REPAIR_SPEF) $(REPAIR_RUN) > $(REPAIR_DIR)/final.log 2>&1; \
	    status=$$?; grep -vE '^(generated-by|read |\[INFO|\[WARNING)' $(REPAIR_DIR)/final.log; \
	    test $$status -eq 0 && tail -n 1 $(REPAIR_DIR)/final.log | grep -q '^repair_groups: PASS'

# A rule set of two groups must leave cells unassigned, and a missing
# power table must fail, each on the check's own line.
repair-groups-bad:
	mkdir -p $(REPAIR_DIR)/bad
	$(REPAIR_VARS) REPAIR_DIR=$(REPAIR_DIR)/bad REPAIR_DB=$(CELL_DB_final) REPAIR_GROUPS="scan passthru" \
	    $(REPAIR_RUN) > $(REPAIR_DIR)/bad/partial.log 2>&1; \
	    status=$$?; grep '^repair_groups' $(REPAIR_DIR)/bad/partial.log; \
	    test $$status -eq 1 && tail -n 1 $(REPAIR_DIR)/bad/partial.log \
	    | grep -qx 'repair_groups: FAIL group rules {scan passthru} leave [0-9]* repair cells unassigned'
	$(REPAIR_VARS) REPAIR_DB=$(CELL_DB_final) REPAIR_POWER=$(REPAIR_DIR)/bad/instances.tsv \
	    $(REPAIR_RUN) > $(REPAIR_DIR)/bad/missing.log 2>&1; \
	    status=$$?; grep '^repair_groups' $(REPAIR_DIR)/bad/missing.log; \
	    test $$status -eq 1 && tail -n 1 $(REPAIR_DIR)/bad/missing.log \
	    | grep -qx 'repair_groups: FAIL missing input $(REPAIR_DIR)/bad/instances.tsv'

# ------------------------------------------------------------------
# B0 stepping: A1's function laid out anew in A0's outline
# ------------------------------------------------------------------

# B0's RTL is A1's patched RTL with three further patches: the gated clocks
# of the entry banks' ports, the repairs of miss handling and the flush, and
# the pass-through's own reset (Map Cache Specification, sections 16.4, 16.7
# and 2.2). A0 and A1 take none of them.
B0_DESIGN    := design_b0.json
B0_RTL_DIR   := build/b0/rtl
B0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B0_DESIGN)"))["files"]))')
B0_RTL_MAKE   = $(MAKE) --no-print-directory BUILD=build/b0 DESIGN=$(B0_DESIGN)

.PHONY: b0-rtl b0-synth b0-bench

b0-rtl: $(B0_RTL_DIR)/patched

build/b0/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum eco/mapcache_a1.patch eco/mapcache_b0.patch eco/mapcache_b0_repairs.patch eco/mapcache_b0_pt_reset.patch \
	    $(A0_RTL_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(B0_RTL_DIR)/patched: build/b0/inputs.sha256 $(A1_RTL_DIR)/patched
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_RTL_DIR)
	cp $(A1_RTL_FILES) $(B0_RTL_DIR)/
	patch -p1 -d $(dir $(B0_RTL_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0.patch
	patch -p1 -d $(dir $(B0_RTL_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0_repairs.patch
	patch -p1 -d $(dir $(B0_RTL_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0_pt_reset.patch
	touch $@

$(B0_RTL_FILES): $(B0_RTL_DIR)/patched

# The reference of B0's equivalence is A1's RTL with the same repairs and
# reset, so that the proof isolates the gated clocks.
B0_GOLDEN_DIR   := build/b0/golden/rtl
B0_GOLDEN_FILES := $(patsubst $(A1_RTL_DIR)/%,$(B0_GOLDEN_DIR)/%,$(A1_RTL_FILES))

.PHONY: b0-golden-rtl

b0-golden-rtl: $(B0_GOLDEN_DIR)/patched

$(B0_GOLDEN_DIR)/patched: build/b0/inputs.sha256 $(A1_RTL_DIR)/patched
	rm -rf $(B0_GOLDEN_DIR)
	mkdir -p $(B0_GOLDEN_DIR)
	cp $(A1_RTL_FILES) $(B0_GOLDEN_DIR)/
	patch -p1 -d $(dir $(B0_GOLDEN_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0_repairs.patch
	patch -p1 -d $(dir $(B0_GOLDEN_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0_pt_reset.patch
	touch $@

# Release 1.1's B0 RTL, without the repairs, on which the repair tests fail
B0_PREVIOUS_DIR := build/b0/release-1.1/rtl

.PHONY: b0-previous-rtl

b0-previous-rtl: $(B0_PREVIOUS_DIR)/patched

$(B0_PREVIOUS_DIR)/patched: build/b0/inputs.sha256 $(A1_RTL_DIR)/patched
	rm -rf $(B0_PREVIOUS_DIR)
	mkdir -p $(B0_PREVIOUS_DIR)
	cp $(A1_RTL_FILES) $(B0_PREVIOUS_DIR)/
	patch -p1 -d $(dir $(B0_PREVIOUS_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0.patch
	touch $@

# B0's RTL without the pass-through's own reset, on which the reset tests
# fail
B0_SHARED_RESET_DIR := build/b0/shared-reset/rtl

.PHONY: b0-shared-reset-rtl

b0-shared-reset-rtl: $(B0_SHARED_RESET_DIR)/patched

$(B0_SHARED_RESET_DIR)/patched: build/b0/inputs.sha256 $(A1_RTL_DIR)/patched
	rm -rf $(B0_SHARED_RESET_DIR)
	mkdir -p $(B0_SHARED_RESET_DIR)
	cp $(A1_RTL_FILES) $(B0_SHARED_RESET_DIR)/
	patch -p1 -d $(dir $(B0_SHARED_RESET_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0.patch
	patch -p1 -d $(dir $(B0_SHARED_RESET_DIR)) --no-backup-if-mismatch -s < eco/mapcache_b0_repairs.patch
	touch $@

b0-synth: b0-rtl
	$(B0_RTL_MAKE) synth

b0-bench: b0-rtl
	$(B0_RTL_MAKE) bench

B0_LAYOUT  := $(BUILD)/layout_b0
B0_NETLIST := build/b0/synth/mapcache.v
B0_VARS     = LAYOUT=$(B0_LAYOUT) FLOW_CONFIG=flow/b0/config.mk PNR_VARIANT=b0 MACRO_PIN_SLEW=0.75 \
              PNR_NETLIST=$(B0_NETLIST) PNR_SDC=constraints/b0/flow.sdc CHECKS_DIR=$(BUILD)/checks-b0
B0_MAKE     = $(MAKE) --no-print-directory $(B0_VARS)

.PHONY: b0-place b0-early b0-final power-sources-b0

b0-place: b0-synth
	$(B0_MAKE) place

# On the placed layout that b0-place leaves
b0-early:
	$(SIGNOFF) run signoff/$(TOP)_b0.toml --early $(B0_LAYOUT)/mapcache_placed.def \
	    -j $(NUM_CORES) --out $(B0_LAYOUT)/early

b0-final: b0-synth
	$(B0_MAKE) final

b0-pnr-%: b0-synth
	$(B0_MAKE) pnr-$*

# B0's own checks, each the A0 check on B0's layout and netlist, with its
# results in build/checks-b0
B0_CHECKS := scan-shift scan-ends-bad reset-x spare-map measure clock-report clock-report-bad victim-loop cell-classes \
             repair-groups crossings bench-netlist bench-netlist-bad

# The clk spread that the README states for B0, on the sign-off's
# extraction at the slow corner. The clock report fails above it, and must
# fail on the layout before the clock finish (clock-report-bad).
B0_CLK_SPREAD := 0.551
B0_RESULTS    := $(B0_LAYOUT)/results/sky130hd/mapcache/b0
B0_SIGNOFF_RC := $(BUILD)/signoff/$(TOP)_b0/parasitics

B0_CHECK_VARS = CLOCK_SPEF_slow=$(B0_SIGNOFF_RC)/ss_100C_1v60.spef CLOCK_SPEF_fast=$(B0_SIGNOFF_RC)/ff_n40C_1v95.spef \
                CLOCK_SPREAD_MAX_slow="clk $(B0_CLK_SPREAD)" \
                CLOCK_BAD_ODB=$(abspath $(B0_RESULTS))/5_2_route_unfinished.odb \
                CLOCK_BAD_SPEF=$(abspath $(B0_RESULTS))/5_2_route_unfinished.spef \
                DESIGN=$(B0_DESIGN) NETLIST=$(abspath $(B0_LAYOUT))/mapcache_final.v NETLIST_REV=+rev=a1 \
                NETLIST_DIR=$(BUILD)/checks-b0/bench-netlist VICTIM_MARGIN=0 \
                VICTIM_ODB=$(BUILD)/signoff/$(TOP)_b0/layout/final.odb \
                VICTIM_SPEF=$(BUILD)/signoff/$(TOP)_b0/parasitics/ss_100C_1v60.spef \
                REPAIR_POWER=$(BUILD)/signoff/$(TOP)_b0/power/instances.tsv

.PHONY: b0-checks b0-signoff

b0-check-%: b0-rtl
	$(B0_MAKE) $(B0_CHECK_VARS) $*

b0-checks:
	status=0; for check in $(B0_CHECKS); do \
	    echo "== b0 $$check"; \
	    $(MAKE) --no-print-directory b0-check-$$check || status=1; \
	done; exit $$status

b0-signoff: b0-final power-sources-b0
	$(SIGNOFF) run signoff/$(TOP)_b0.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

power-sources-b0: b0-final
	openroad -python -exit -no_init -no_splash scripts/power_sources.py --def $(B0_LAYOUT)/mapcache_final.def \
	    --out signoff/power_sources_b0.toml | grep -v '^\[INFO'

# ------------------------------------------------------------------
# B0 stepping: directed tests of the repairs
# ------------------------------------------------------------------

# They pass on B0's RTL and must fail, every run, on release 1.1's.
.PHONY: b0-repairs b0-repairs-bad

b0-repairs: b0-rtl
	$(B0_RTL_MAKE) repairs

b0-repairs-bad: b0-previous-rtl
	$(B0_RTL_MAKE) repairs-bad REPAIRS_RTL="$(patsubst $(B0_RTL_DIR)/%,$(B0_PREVIOUS_DIR)/%,$(B0_RTL_FILES))" REPAIRS_DEFINES=

# ------------------------------------------------------------------
# B0 stepping: directed tests of the pass-through's own reset
# ------------------------------------------------------------------

# They pass on B0's RTL. Every run must fail on bad inputs: the map cache
# reset test on B0's RTL without the pass-through's own reset, which has no
# pt_rst_n port and so takes no bench define, and the pass-through reset
# test on two copies of B0's RTL with broken reset wiring.
.PHONY: b0-pt-reset b0-pt-reset-bad

b0-pt-reset: b0-rtl
	$(B0_RTL_MAKE) pt-reset

b0-pt-reset-bad: b0-rtl b0-shared-reset-rtl
	$(B0_RTL_MAKE) pt-reset-bad \
	    PT_RESET_SHARED_RTL="$(patsubst $(B0_RTL_DIR)/%,$(B0_SHARED_RESET_DIR)/%,$(B0_RTL_FILES))"

# ------------------------------------------------------------------
# B0 stepping: SRAM address and mask transitions
# ------------------------------------------------------------------

# The sign-off holds every pin to the SDC's design-wide 1.5 ns, since an
# SDC limit cannot name macro pins. The 0.75 ns of B0's address and mask
# pins is measured here on the sign-off's slow-corner extraction.
MACRO_SLEW_LIMIT ?= 0.75
MACRO_SLEW_DIR   := $(BUILD)/checks-b0/macro_pin_slew
MACRO_SLEW_RUN    = SLEW_ODB=$(BUILD)/signoff/$(TOP)_b0/layout/final.odb \
                    SLEW_SPEF=$(BUILD)/signoff/$(TOP)_b0/parasitics/ss_100C_1v60.spef \
                    SLEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(B0_LAYOUT)/views/*.lib)" \
                    SLEW_SDC=constraints/b0/func.sdc \
                    openroad -exit -no_init -no_splash scripts/macro_pin_slew.tcl

.PHONY: b0-macro-pin-slew b0-macro-pin-slew-bad

b0-macro-pin-slew:
	mkdir -p $(MACRO_SLEW_DIR)
	SLEW_LIMIT=$(MACRO_SLEW_LIMIT) $(MACRO_SLEW_RUN) > $(MACRO_SLEW_DIR)/macro_pin_slew.log 2>&1; \
	    status=$$?; grep -E '^(over|macro_pin_slew)' $(MACRO_SLEW_DIR)/macro_pin_slew.log | tail -n 6; \
	    test $$status -eq 0 && tail -n 1 $(MACRO_SLEW_DIR)/macro_pin_slew.log | grep -q '^macro_pin_slew: PASS'

# A limit under the layout's worst transition must fail.
b0-macro-pin-slew-bad:
	mkdir -p $(MACRO_SLEW_DIR)
	SLEW_LIMIT=0.2 $(MACRO_SLEW_RUN) > $(MACRO_SLEW_DIR)/macro_pin_slew_bad.log 2>&1; \
	    status=$$?; grep '^macro_pin_slew' $(MACRO_SLEW_DIR)/macro_pin_slew_bad.log; \
	    test $$status -eq 1 && tail -n 1 $(MACRO_SLEW_DIR)/macro_pin_slew_bad.log | grep -q '^macro_pin_slew: FAIL .* pins over the limit'

# ------------------------------------------------------------------
# B0 stepping: gated macro clocks (Map Cache Specification, section 16.4)
# ------------------------------------------------------------------

# The check of tests/mc_tb_macro_clocks.sv on B0's RTL, on every bench run
# but the pass-through run, which selects no entry bank (MACRO_CLOCKS_SKIP),
# results in build/b0/macro-clocks; -bad on three copies of it with broken
# gates; -netlist on a gate-level netlist of B0 given as NETLIST=path.
.PHONY: b0-macro-clocks b0-macro-clocks-bad b0-macro-clocks-netlist b0-macro-clocks-routed

b0-macro-clocks: b0-rtl
	$(B0_RTL_MAKE) macro-clocks

b0-macro-clocks-bad: b0-rtl
	$(B0_RTL_MAKE) macro-clocks-bad

b0-macro-clocks-netlist:
	$(B0_RTL_MAKE) macro-clocks-netlist NETLIST=$(NETLIST)

# The same check on B0's routed netlist
b0-macro-clocks-routed: b0-rtl
	$(B0_RTL_MAKE) macro-clocks-netlist NETLIST=$(abspath $(B0_LAYOUT))/mapcache_final.v

# ------------------------------------------------------------------
# B0 stepping: abstract pins against A0
# ------------------------------------------------------------------

PINS_REFERENCE ?= $(BUILD)/handoff/a0/mapcache.lef
PINS_LAYOUT    ?= $(BUILD)/handoff/b0/mapcache.lef
PINS_DIR       := $(BUILD)/checks-b0/pins
PINS_MOVE      ?= ftl0_req_valid
PINS_REMOVE    ?= scan_out[3]
PINS_OWN       ?= pt_rst_n
PINS_COMPARE    = $(PYTHON_EXE) scripts/compare_pins.py --macro $(TOP) --reference $(PINS_REFERENCE)
PINS_RUN        = $(PINS_COMPARE) $(foreach pin,$(PINS_OWN),--own $(pin))

.PHONY: pins-compare pins-compare-bad

# B0 drops into the SoC floorplan of A0, so its size, pins and supply
# straps must match A0's exactly. Its one pin more, the pass-through reset,
# must be there and be the only one.
pins-compare:
	mkdir -p $(PINS_DIR)
	$(PINS_RUN) --layout $(PINS_LAYOUT) > $(PINS_DIR)/compare_pins.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|OWN|compare_pins)' $(PINS_DIR)/compare_pins.log \
	        || echo "compare_pins: FAIL exit $$status without a verdict"; \
	    test $$status -eq 0 && tail -n 1 $(PINS_DIR)/compare_pins.log \
	        | grep -qx 'compare_pins: PASS [0-9]* pins equal ([0-9]* shapes), 1 own pin of the layout: $(PINS_OWN)'

# A copy of B0 with one pin moved by a site and another removed must fail
# on exactly those two pins, and B0 itself must fail on its own pin when
# the comparison is not told of it.
pins-compare-bad:
	mkdir -p $(PINS_DIR)/bad
	$(PYTHON_EXE) tests/cases/move_pins.py $(PINS_LAYOUT) $(PINS_DIR)/bad/mapcache.lef \
	    --move '$(PINS_MOVE)' --dx 0.46 --remove '$(PINS_REMOVE)'
	$(PINS_RUN) --layout $(PINS_DIR)/bad/mapcache.lef > $(PINS_DIR)/bad/compare_pins.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|OWN|compare_pins)' $(PINS_DIR)/bad/compare_pins.log; \
	    test $$status -eq 1 \
	        && grep -qE '^FAIL  moved PIN $(PINS_MOVE) by dx 0\.46 dy 0 ' $(PINS_DIR)/bad/compare_pins.log \
	        && grep -qF 'FAIL  missing PIN $(PINS_REMOVE) (' $(PINS_DIR)/bad/compare_pins.log \
	        && tail -n 1 $(PINS_DIR)/bad/compare_pins.log | grep -qE '^compare_pins: FAIL 2 of [0-9]+ pins differ$$'
	$(PINS_COMPARE) --layout $(PINS_LAYOUT) > $(PINS_DIR)/bad/compare_unlisted.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|OWN|compare_pins)' $(PINS_DIR)/bad/compare_unlisted.log; \
	    test $$status -eq 1 \
	        && grep -qF 'FAIL  extra PIN $(PINS_OWN) (' $(PINS_DIR)/bad/compare_unlisted.log \
	        && tail -n 1 $(PINS_DIR)/bad/compare_unlisted.log | grep -qE '^compare_pins: FAIL 1 of [0-9]+ pins differ$$'

# ------------------------------------------------------------------
# Documentation picture, drawn from the placed layout
# ------------------------------------------------------------------

# Drawn at full width, where the cells still show, then scaled down.
doc/mapcache_placed.png: $(BUILD)/layout/mapcache_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(BUILD))/layout/doc_picture.png WIDTH=1600 \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/layout/doc_picture.log
	convert $(BUILD)/layout/doc_picture.png -resize 800x $@

# The routed layout, with its signal wires
doc/mapcache_routed.png: $(BUILD)/layout/mapcache_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(BUILD))/layout/doc_routed.png WIDTH=1600 \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/layout/doc_routed.log
	convert $(BUILD)/layout/doc_routed.png -resize 800x $@

# The routed layout of B0
doc/mapcache_b0_routed.png: $(BUILD)/layout_b0/mapcache_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(BUILD))/layout_b0/doc_routed.png WIDTH=1600 \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/layout_b0/doc_routed.log
	convert $(BUILD)/layout_b0/doc_routed.png -resize 800x $@

# ------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model

# Proofs that survivor 18 of the mutant draw changes no output, and their
# failure on bad claims and a bad design
formal:
	$(MAKE) --no-print-directory -C model/formal proof BUILD=$(abspath $(BUILD))

formal-bad:
	$(MAKE) --no-print-directory -C model/formal proof-bad BUILD=$(abspath $(BUILD))

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
