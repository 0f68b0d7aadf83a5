# ============================================================================
# Makefile
# Murphi protocol models of the map cache
# ============================================================================

HERE    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
OUT     ?= $(abspath $(HERE)../../build/murphi)
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

# checks with the proposed rules, one log per configuration
RUNS = mshr_protocol-0 mshr_protocol-1 pipeline-0 pipeline-1

# one rule variant, for example: make counterexample RUN=mshr_protocol-1 VARIANT=3
RUN     ?= mshr_protocol-0
VARIANT ?= 0

.PHONY: model counterexample clean
.SECONDARY:

model: $(RUNS:%=$(OUT)/v0/%.log)

counterexample: $(OUT)/v$(VARIANT)/$(RUN).log

# ----------------------------------------------------------------------------
# Configured sources
# ----------------------------------------------------------------------------

$(OUT)/v%/mshr_protocol-0.m: mshr_protocol.m
	mkdir -p $(@D)
	sed -e 's/^  VARIANT *: 0;/  VARIANT    : $*;/' $< > $@

$(OUT)/v%/mshr_protocol-1.m: mshr_protocol.m
	mkdir -p $(@D)
	sed -e 's/^  MAINTENANCE : 0;/  MAINTENANCE : 1;/' \
	    -e 's/^  VARIANT *: 0;/  VARIANT    : $*;/' $< > $@

$(OUT)/v%/pipeline-0.m: pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  VARIANT *: 0;/  VARIANT : $*;/' $< > $@

$(OUT)/v%/pipeline-1.m: pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  PARKING : 0;/  PARKING : 1;/' \
	    -e 's/^  VARIANT *: 0;/  VARIANT : $*;/' $< > $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(OUT)/%.exe: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The fixed rules must pass and a variant must fail, so the log records either.
$(OUT)/%.log: $(OUT)/%.exe
	$< > $@.part 2>&1; status=$$?; \
	grep -A2 -E '^(Status|State Space Explored):' $@.part; \
	case "$*" in \
	  v0/*) test $$status -eq 0 ;; \
	  *)    test $$status -ne 0 ;; \
	esac && mv $@.part $@

clean:
	rm -rf $(OUT)
