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
