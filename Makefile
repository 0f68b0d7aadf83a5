# ------------------------------------------------------------------
# Makefile : map cache block build and checks
# ------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
SIGNOFF      ?= signoff
TOP          := mapcache
NUM_CORES    ?= 8

export BUILD NUM_CORES

.PHONY: all lint bench synth floorplan place early equiv check-floorplan \
        model signoff ci clean

all: place

# ------------------------------------------------------------------
# Tool fragments
# ------------------------------------------------------------------

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage \
	    -j $(NUM_CORES) --out $(BUILD)/signoff-bench

signoff:
	$(SIGNOFF) run signoff/$(TOP).toml

# ------------------------------------------------------------------
# Documentation picture, drawn from the placed layout
# ------------------------------------------------------------------

# Drawn at full width, where the cells still show, then scaled down.
doc/mapcache_placed.png: $(BUILD)/layout/mapcache_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $(BUILD))/layout/doc_picture.png WIDTH=1600 \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/layout/doc_picture.log
	convert $(BUILD)/layout/doc_picture.png -resize 800x $@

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
