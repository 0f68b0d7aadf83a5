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
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants \
	    -j $(NUM_CORES) --out $(BUILD)/signoff-bench

signoff:
	$(SIGNOFF) run signoff/$(TOP).toml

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
