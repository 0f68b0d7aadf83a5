# ------------------------------------------------------------------
# Makefile : map cache block build and checks
# ------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
SIGNOFF      ?= signoff
TOP          := mapcache
NUM_CORES    ?= 8
PYTHON_EXE   ?= python3

export BUILD NUM_CORES

.PHONY: all lint bench synth floorplan place early equiv check-floorplan \
        model signoff power-sources kept-nets kept-nets-bad victim-loop \
        victim-loop-bad ci clean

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

# The full sign-off rebuilds the routed layout first, and feeds the supply
# where the SoC grid joins the straps of that layout.
signoff: final power-sources
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	for check in scan-shift reset-x spare-map kept-nets measure clock-report victim-loop; do \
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

# ------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
