# ==============================================================================
# synth.mk
# Synthesis with gatesyn, equivalence with eqcheck
# ==============================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mapcache.v
SYNTH_SDC     := constraints/func.sdc
SYNTH_THREADS := $(shell n=$${NUM_CORES:-8}; echo $$(( n < 8 ? n : 8 )))
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CELL_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS     := $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

.PHONY: synth equiv

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes, not their dates.
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)

$(SYNTH_DIR)/inputs.sha256: FORCE
	mkdir -p $(SYNTH_DIR)
	sha256sum $(SYNTH_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(SYNTH_DIR)/run.json \
	    tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	head -4 $(SYNTH_DIR)/results.rpt | tail -3

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The last netlist of the placement flow, else the synthesized one. The scan
# outputs leave both designs, since the flow rewires them, and scan_en is held
# low, so that only functional mode is compared.
PLACE_ODB     := $(BUILD)/layout/results/sky130hd/mapcache/base/3_place.odb
EQUIV_DIR     := $(SYNTH_DIR)/equiv
EQUIV_NETLIST ?= $(if $(wildcard $(PLACE_ODB)),$(EQUIV_DIR)/3_place.v,$(SYNTH_NETLIST))

$(EQUIV_DIR)/3_place.v: $(PLACE_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	laypnr -exit -no_init $(@D)/write_netlist.tcl > $(@D)/write_netlist.log

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top mapcache --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) 2> $(EQUIV_DIR)/reference.log
	python3 tools/equiv/drop_output.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBS@|$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)',)|; s|,]|]|" tools/equiv/job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -5 eqcheck.out; exit $$status

# ------------------------------------------------------------------------------
# B0 against A1
# ------------------------------------------------------------------------------

# eqcheck takes only a netlist as its candidate, so the proof runs through one.
# Job a1 proves A1's RTL with B0's repairs (B0_GOLDEN_FILES, from the Makefile)
# against the synthesized copy of B0's RTL below, and job b0 proves the copy's
# RTL against the same netlist. Registers pair by name, and the target passes
# only if both jobs end in exit 0.
B0_EQUIV_DIR     := build/b0/equiv
B0_EQUIV_BAD     := $(B0_EQUIV_DIR)/bad
B0_EQUIV_JOB     := tools/equiv/b0_job.yaml
B0_EQUIV_THREADS := 4
B0_EQUIV_LIBS    := $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib))
B0_EQUIV_COPY     = $(patsubst $(B0_RTL_DIR)/%,$(1)/rtl/%,$(B0_RTL_FILES))

.PHONY: b0-equiv b0-equiv-bad

# The copy wires the clk0 and clk1 pins of the entry banks' macros back to clk.
# Their gates, the enable logic and the ent_p0_selected and ent_p1_selected
# registers then drive nothing, and every other macro pin and output keeps the
# logic of B0. The gated clocks are checked by simulation and by the clock
# gating timing of the sign-off instead.
define b0_equiv_copy
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(B0_RTL_FILES) $(1)/rtl/
	sed -i -E 's/^(\s*\.clk[01]\s+)\(clk[01]\),$$/\1(clk),/' $(1)/rtl/mc_sram_512x32.sv
	test $$(diff $(B0_RTL_DIR)/mc_sram_512x32.sv $(1)/rtl/mc_sram_512x32.sv | grep -c '^>') -eq 2 \
	    || { echo "b0-equiv: the clock edit did not change exactly two lines of mc_sram_512x32.sv"; exit 1; }
endef

# Synthesis of the copy, both references and the two jobs
define b0_equiv_inputs
	mkdir -p $(1)/synth
	SYNTH_THREADS=$(B0_EQUIV_THREADS) gatesyn --run-record $(1)/synth/run.json tools/synth.tcl $(1)/synth \
	    $(SYNTH_SDC) $(call B0_EQUIV_COPY,$(1)) 2> $(1)/synth/synth.log \
	    || { tail -20 $(1)/synth/synth.log; exit 1; }
	rm -rf $(1)/in
	mkdir -p $(1)/in
	gatesyn ref --top mapcache $(B0_EQUIV_LIBS) --remove-port scan_out --findings $(1)/in/a1.findings \
	    -o $(1)/in/a1.v $(B0_GOLDEN_FILES) 2> $(1)/reference_a1.log
	gatesyn ref --top mapcache $(B0_EQUIV_LIBS) --remove-port scan_out --findings $(1)/in/b0.findings \
	    -o $(1)/in/b0.v $(call B0_EQUIV_COPY,$(1)) 2> $(1)/reference_b0.log
	python3 tools/equiv/drop_output.py $(1)/synth/mapcache.v $(1)/in/netlist.v scan_out
	cp -r $(1)/synth/stages $(1)/in/stages
	for golden in a1 b0; do \
	    sed "s|@GOLDEN@|$$golden|g; s|@THREADS@|$(B0_EQUIV_THREADS)|; \
	         s|@LIBS@|$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)',)|; s|,]|]|" \
	        $(B0_EQUIV_JOB) > $(1)/$$golden.yaml; \
	done
endef

# Runs job $(2) in folder $(1), which passes only on exit $(3) with verdict $(4)
define b0_equiv_run
	cd $$(realpath $(1)) && eqcheck --config $(2).yaml > $(2).out 2>&1; \
	    status=$$?; grep -E '\] (Found difference|diagnosis|Verdict)' $(2).out | sed 's/^.*\[eqcheck\] /$(2): /'; \
	    python3 -c 'import json; r = json.load(open("$(2).json")); c = r["counted"]; \
	        print("$(2): %d outputs, %d macro pins, stores %d and %d, wall %.1f s" % (c["outputs_compared"], \
	        c["box_pins_compared"], *c["stores"], r["resources"]["wall_s"]))' 2> /dev/null; \
	    test $$status -eq $(3) && grep -q '\] Verdict: $(4) (exit $(3))' $(2).out
endef

b0-equiv:
	$(MAKE) --no-print-directory a1-rtl b0-rtl b0-golden-rtl
	$(call b0_equiv_copy,$(B0_EQUIV_DIR))
	$(call b0_equiv_inputs,$(B0_EQUIV_DIR))
	$(call b0_equiv_run,$(B0_EQUIV_DIR),a1,0,EQUIVALENT)
	$(call b0_equiv_run,$(B0_EQUIV_DIR),b0,0,EQUIVALENT)

# The bad copy reads bank 1 at an address with bit 0 inverted. Job a1 must find
# the difference at that macro's addr1 pin.
b0-equiv-bad:
	$(MAKE) --no-print-directory a1-rtl b0-rtl b0-golden-rtl
	$(call b0_equiv_copy,$(B0_EQUIV_BAD))
	sed -i -E "/^  mc_sram_512x32 u_ent1 \(/,/^  \);/ s/^(\s*\.p1_addr\s+\()ent_p1_addr\),/\1ent_p1_addr ^ 9'd1),/" \
	    $(B0_EQUIV_BAD)/rtl/mapcache.sv
	test $$(diff $(B0_RTL_DIR)/mapcache.sv $(B0_EQUIV_BAD)/rtl/mapcache.sv | grep -c '^>') -eq 1 \
	    || { echo "b0-equiv-bad: the address edit did not change exactly one line of mapcache.sv"; exit 1; }
	$(call b0_equiv_inputs,$(B0_EQUIV_BAD))
	$(call b0_equiv_run,$(B0_EQUIV_BAD),a1,1,NOT-EQUIVALENT)
	grep -q 'Found difference for PO: u_ent1.u_macro.addr1\[0\]' $(B0_EQUIV_BAD)/a1.out
