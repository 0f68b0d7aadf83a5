# ============================================================================
# Makefile
# Formal proofs on the park order of the issue arbiter
# ============================================================================

HERE   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT   := $(abspath $(HERE)/../..)
BUILD  ?= build

# A relative BUILD is taken from the top of the repository, as in the top
# Makefile, which exports it.
OUT    := $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD)))/formal
DESIGN := $(ROOT)/design.json
SBY    ?= sby
YOSYS  ?= yosys

RTL_FILES := $(shell python3 -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(DESIGN)"))["files"]))')
CHECKS    := $(HERE)/macro_boxes.sv $(HERE)/order_check.sv

.PHONY: proof proof-bad order reach order-bad pair pair-bad clean
.SECONDARY:

proof: order reach pair

proof-bad: order-bad pair-bad

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(OUT)/rtl.f: $(DESIGN)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(OUT)/original.f: $(OUT)/rtl.f $(CHECKS)
	cat $< > $@
	printf '%s\n' $(CHECKS) >> $@

# Survivor 18: entry 9 keeps its port number on a shift.
$(OUT)/mutant/mc_issue.sv: $(ROOT)/rtl/mc_issue.sv
	mkdir -p $(@D)
	sed 's/else if (replay_done && e < 11)$$/else if (replay_done \&\& e < 11 \&\& e != 9)/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

$(OUT)/mutant.f: $(OUT)/original.f $(OUT)/mutant/mc_issue.sv
	sed 's|^$(ROOT)/rtl/mc_issue.sv$$|$(OUT)/mutant/mc_issue.sv|' $< > $@
	grep -qx '$(OUT)/mutant/mc_issue.sv' $@

$(OUT)/%.sby: %.sby
	mkdir -p $(@D)
	sed -e 's|@HERE@|$(HERE)|g' -e 's|@OUT@|$(OUT)|g' $< > $@

# ----------------------------------------------------------------------------
# Park order claim
# ----------------------------------------------------------------------------

order reach: %: $(OUT)/order.sby $(OUT)/rtl.f $(CHECKS)
	cd $(OUT) && $(SBY) -f order.sby $(if $(filter order,$@),proof,reach) > $@.log 2>&1; \
	    status=$$?; grep -E 'summary: (engine|successful|reached)|DONE' $@.log; test $$status -eq 0

# Entries 8 and 9 can hold two ports, so only a counterexample passes.
order-bad: $(OUT)/order.sby $(OUT)/rtl.f $(CHECKS)
	cd $(OUT) && $(SBY) -f order.sby bad > $@.log 2>&1; \
	    status=$$?; grep -E 'summary: (engine|counterexample|  failed)|DONE' $@.log; \
	    test $$status -eq 2 && grep -q 'counterexample trace \[basecase\]' $@.log

# ----------------------------------------------------------------------------
# Original against survivor 18
# ----------------------------------------------------------------------------

$(OUT)/pair_model/pair.il: pair.py $(OUT)/original.f $(OUT)/mutant.f $(CHECKS)
	mkdir -p $(@D)
	PAIR_GOLD=$(OUT)/original.f PAIR_GATE=$(OUT)/mutant.f PAIR_OUT=$(@D) \
	    $(YOSYS) -q -y $(HERE)/pair.py > $(@D)/pair.log 2>&1 || { tail -20 $(@D)/pair.log; exit 1; }
	grep '^pair:' $(@D)/pair.log

pair: $(OUT)/pair.sby $(OUT)/pair_model/pair.il
	cd $(OUT) && $(SBY) -f pair.sby > $@.log 2>&1; \
	    status=$$?; grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' $@.log; \
	    test $$status -eq 0

# ----------------------------------------------------------------------------
# The pair on a bad input
# ----------------------------------------------------------------------------

# The tag initialization counts by two in the second design, so the next
# value of a shared register differs in the first cycles after reset.
$(OUT)/bad/mc_fill.sv: $(ROOT)/rtl/mc_fill.sv
	mkdir -p $(@D)
	sed "s/init_count <= init_count + 9'd1;/init_count <= init_count + 9'd2;/" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

$(OUT)/bad.f: $(OUT)/original.f $(OUT)/bad/mc_fill.sv
	sed 's|^$(ROOT)/rtl/mc_fill.sv$$|$(OUT)/bad/mc_fill.sv|' $< > $@
	grep -qx '$(OUT)/bad/mc_fill.sv' $@

$(OUT)/pair_bad_model/pair.il: pair.py $(OUT)/original.f $(OUT)/bad.f $(CHECKS)
	mkdir -p $(@D)
	PAIR_GOLD=$(OUT)/original.f PAIR_GATE=$(OUT)/bad.f PAIR_OUT=$(@D) \
	    $(YOSYS) -q -y $(HERE)/pair.py > $(@D)/pair.log 2>&1 || { tail -20 $(@D)/pair.log; exit 1; }

$(OUT)/pair_bad.sby: $(OUT)/pair.sby
	sed 's|/pair_model/|/pair_bad_model/|' $< > $@

pair-bad: $(OUT)/pair_bad.sby $(OUT)/pair_bad_model/pair.il
	cd $(OUT) && $(SBY) -f pair_bad.sby > $@.log 2>&1; \
	    status=$$?; grep -E 'summary: (engine|counterexample|  failed)|DONE' $@.log; \
	    test $$status -eq 2 && grep -q 'counterexample trace \[basecase\]' $@.log

clean:
	rm -rf $(OUT)
