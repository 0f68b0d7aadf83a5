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
        model signoff power-sources ci clean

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
	for check in scan-shift reset-x spare-map measure clock-report; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

power-sources: $(FINAL_DEF)
	openroad -python -exit -no_init -no_splash scripts/power_sources.py --def $(FINAL_DEF) \
	    --out signoff/power_sources.toml | grep -v '^\[INFO'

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
