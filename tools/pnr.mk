# ------------------------------------------------------------------
# pnr.mk : layout flow on laypnr, checks and pictures
# ------------------------------------------------------------------

PNR_EXE      ?= /usr/local/bin/laypnr
PNR_CORES    ?= 8
PNR_NETLIST  ?= $(BUILD)/synth/mapcache.v
PNR_SDC      ?= constraints/flow.sdc
LAYOUT       ?= $(BUILD)/layout
FLOW_CONFIG  ?= flow/config.mk
PNR_VARIANT  ?= base
PNR_VARS     ?=
MACRO_PIN_SLEW ?=

LAYOUT_DIR   := $(abspath $(LAYOUT))
PNR_RESULTS  := $(LAYOUT_DIR)/results/sky130hd/mapcache/$(PNR_VARIANT)
PNR_VIEWS    := $(LAYOUT_DIR)/views
PLACED_DEF   := $(LAYOUT_DIR)/mapcache_placed.def
SRAM_MACROS  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# The netlist comes from synthesis, so the flow's own synthesis
# targets are marked as made (-o) and never run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(LAYOUT_DIR) \
    $(if $(filter-out base,$(PNR_VARIANT)),FLOW_VARIANT=$(PNR_VARIANT)) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(PNR_CORES) \
    MACRO_VIEWS=$(PNR_VIEWS) \
    LAYER_PARASITICS_FILE=$(abspath tools/layer_rc.tcl) \
    SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
    PRE_CTS_TCL=$(abspath tools/cts_hook.tcl) \
    -o $(PNR_RESULTS)/1_2_yosys.v \
    -o $(PNR_RESULTS)/1_2_yosys.sdc \
    $(PNR_VARS)

.PHONY: floorplan place final check-placed check-placed-bad early layout-picture check-floorplan check-floorplan-bad

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

$(PNR_VIEWS)/views.done: flow/macro_views.tcl
	MACRO_PIN_SLEW=$(MACRO_PIN_SLEW) tclsh flow/macro_views.tcl $(PNR_VIEWS) $(SRAM_MACROS)
	touch $@

# A changed netlist or SDC restarts the flow from its first database.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { rm -f $(PNR_RESULTS)/*.odb $(PNR_RESULTS)/*.sdc $(PNR_RESULTS)/*.tcl; \
	    cp $< $@; cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; }
	touch $@

# Likewise a change in the content of any constraint file.
PNR_SDC_FILES := $(sort $(PNR_SDC) $(wildcard $(dir $(PNR_SDC))*.sdc constraints/*.sdc))

$(LAYOUT_DIR)/sdc.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(PNR_SDC_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(LAYOUT_DIR)/sdc.sha256 | $(PNR_RESULTS)/1_2_yosys.v
	rm -f $(PNR_RESULTS)/*.odb
	cp $(PNR_SDC) $@

PNR_INPUTS = $(PNR_VIEWS)/views.done $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------

floorplan: $(PNR_INPUTS)
	$(ORFS) floorplan

place: $(PNR_INPUTS)
	$(ORFS) place
	printf 'read_db %s\nwrite_def %s\n' $(PNR_RESULTS)/3_place.odb $(PLACED_DEF) \
	    > $(LAYOUT_DIR)/write_def.tcl
	$(PNR_EXE) -exit -no_init $(LAYOUT_DIR)/write_def.tcl > $(LAYOUT_DIR)/write_def.log
	$(MAKE) --no-print-directory check-placed

# The placed layout fails on a constraint that matches nothing, an
# unconstrained endpoint, an illegal cell or macro, or a loose supply pin.
CHECK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(foreach macro,$(SRAM_MACROS),$(PNR_VIEWS)/$(macro).lib)

check-placed:
	PLACED_ODB=$(PNR_RESULTS)/3_place.odb CHECK_SDC=$(PNR_SDC) CHECK_LIBS="$(CHECK_LIBS)" \
	    $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) flow/check_placed.tcl \
	    > $(LAYOUT_DIR)/check_placed.log 2>&1; \
	    status=$$?; log=$(LAYOUT_DIR)/check_placed.log; \
	    grep -E 'not found|unconstrained endpoint|CHECK-FAIL|check_placed:|DPL-' $$log; \
	    test $$status -eq 0 \
	    && grep -q '^check_placed: 0 failures, 0 unconnected' $$log \
	    && ! grep -qE 'STA-[0-9]+\].* not found|unconstrained endpoint|DPL-[0-9]+\].*(overlap|violat|fail)' $$log

# Any stage or clean target of the flow, as pnr-NAME (pnr-clean_place).
pnr-%: $(PNR_INPUTS)
	$(ORFS) $*

# ------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------

early:
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(LAYOUT_DIR)/early

layout-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$(LAYOUT_DIR)/mapcache_placed.png \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(LAYOUT_DIR)/picture.log

CHECK_FLOORPLAN = openroad -python -exit -no_init -no_splash scripts/check_floorplan.py

check-floorplan:
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --config flow/config.mk --pending signoff/pending $(CHECK_ARGS)

# ------------------------------------------------------------------
# Routed layout, netlist and GDS
# ------------------------------------------------------------------

FINAL_DEF := $(LAYOUT_DIR)/mapcache_final.def
FINAL_V   := $(LAYOUT_DIR)/mapcache_final.v
FINAL_GDS := $(LAYOUT_DIR)/mapcache.gds

final: $(PNR_INPUTS)
	$(ORFS) finish
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(PNR_RESULTS)/6_final.v $(FINAL_V)
	$(PYTHON_EXE) flow/gds_pins.py $(PNR_RESULTS)/6_final.gds $(LAYOUT_DIR)/mapcache_pins.gds
	$(PYTHON_EXE) flow/gds_holes.py $(LAYOUT_DIR)/mapcache_pins.gds $(FINAL_GDS)

# ------------------------------------------------------------------
# A1 respin: spare cells rewired on the routed A0 database
# ------------------------------------------------------------------

A1_RESULTS   := $(LAYOUT_DIR)/results/sky130hd/mapcache/a1
A1_DEF       := $(LAYOUT_DIR)/mapcache_a1_final.def
A1_V         := $(LAYOUT_DIR)/mapcache_a1_final.v
A1_GDS       := $(LAYOUT_DIR)/mapcache_a1.gds
A1_ECO       ?= flow/eco_a1.tcl

.PHONY: a1-final

# The ECO starts from A0's final database each time, so that A0 stays as
# it is and a rerun gives the same A1.
a1-final:
	test -f $(PNR_RESULTS)/6_final.odb
	rm -rf $(A1_RESULTS)
	mkdir -p $(A1_RESULTS)
	cp $(PNR_RESULTS)/6_final.odb $(A1_RESULTS)/6_a0.odb
	cp $(PNR_RESULTS)/6_final.sdc $(A1_RESULTS)/6_a0.sdc
	$(ORFS) FLOW_VARIANT=a1 RUN_SCRIPT=$(abspath $(A1_ECO)) RUN_LOG_NAME_STEM=6_0_eco_a1 run \
	    > $(LAYOUT_DIR)/eco_a1.log 2>&1; grep -E 'FLW-097[0-9]|ERROR|Error' $(LAYOUT_DIR)/eco_a1.log
	test -f $(A1_RESULTS)/6_1_fill.odb
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=a1 do-6_report do-gds > $(LAYOUT_DIR)/a1_final.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/a1_final.log; exit 1; }
	cp $(A1_RESULTS)/6_final.def $(A1_DEF)
	cp $(A1_RESULTS)/6_final.v $(A1_V)
	$(PYTHON_EXE) flow/gds_pins.py $(A1_RESULTS)/6_final.gds $(LAYOUT_DIR)/mapcache_a1_pins.gds
	$(PYTHON_EXE) flow/gds_holes.py $(LAYOUT_DIR)/mapcache_a1_pins.gds $(A1_GDS)

# ------------------------------------------------------------------
# Hand-off views of both revisions
# ------------------------------------------------------------------

HANDOFF_DIR       := $(abspath $(BUILD))/handoff
HANDOFF_THREADS   ?= 4
HANDOFF_ODB_a0    ?= $(PNR_RESULTS)/6_final.odb
HANDOFF_GDS_a0    ?= $(FINAL_GDS)
HANDOFF_MAP_a0    ?= $(addprefix $(CHECKS_DIR)/spare_map/spare_cells.,csv txt)
HANDOFF_ODB_a1    ?= $(A1_RESULTS)/6_final.odb
HANDOFF_GDS_a1    ?= $(A1_GDS)
HANDOFF_MAP_a1    ?= $(addprefix $(CHECKS_DIR)/eco_count/spare_map_a1.,csv txt)
HANDOFF_ODB_b0    ?= $(abspath $(BUILD))/layout_b0/results/sky130hd/mapcache/b0/6_final.odb
HANDOFF_GDS_b0    ?= $(BUILD)/layout_b0/mapcache.gds
HANDOFF_MAP_b0    ?= $(addprefix $(BUILD)/checks-b0/spare_map/spare_cells.,csv txt)
HANDOFF_CORNERS   := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min

# Each revision's views come from the constraints it was signed off with,
# and from the SRAM views of its own flow.
HANDOFF_SDC_a0    ?= $(abspath constraints)
HANDOFF_SDC_a1    ?= $(abspath constraints)
HANDOFF_SDC_b0    ?= $(abspath constraints/b0)
HANDOFF_VIEWS_a0  ?= $(PNR_VIEWS)
HANDOFF_VIEWS_a1  ?= $(PNR_VIEWS)
HANDOFF_VIEWS_b0  ?= $(abspath $(BUILD))/layout_b0/views

# A1 keeps A0's scan chains, because it adds and moves no flop and leaves
# every scan pin as it was.
HANDOFF_SCAN      ?= $(SCAN_REPORT)
HANDOFF_SCAN_a0   ?= $(HANDOFF_SCAN)
HANDOFF_SCAN_a1   ?= $(HANDOFF_SCAN)
HANDOFF_SCAN_b0   ?= $(BUILD)/layout_b0/reports/sky130hd/mapcache/b0/scan_chains.rpt

VIEWS_CELLS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
VIEWS_SRAMS        = $(foreach macro,$(SRAM_MACROS),$(HANDOFF_VIEWS_$(1))/$(macro).lib)

# pclk is generated at its own port from the clk port, with no path
# between the two inside the block, so every read of the functional
# constraints warns of it.
HANDOFF_WARNING   := STA-1062\].*generated clock pclk
CHECK_HANDOFF      = $(PYTHON_EXE) scripts/check_handoff.py --allow-warning '$(HANDOFF_WARNING)'

# One step of flow/views.tcl in a session of its own: $(1) output folder,
# $(2) database, $(3) log, $(4) the step's settings.
define views_step
VIEWS_DIR=$(1) VIEWS_ODB=$(2) $(4) $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/views.tcl \
    > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

.PHONY: handoff handoff-a0 handoff-a1 handoff-b0 handoff-bad

handoff: handoff-a0 handoff-a1

handoff-a0: spare-map
handoff-a1: eco-count
handoff-b0: b0-check-spare-map

# Each timing model is written with its corner alone loaded, because with
# several loaded the fast model takes the slow clock-to-output. The
# constraints are read back at the slow corner, which they were not written at.
handoff-a0 handoff-a1 handoff-b0: handoff-%: $(PNR_VIEWS)/views.done
	test -f $(HANDOFF_ODB_$*)
	test -f $(HANDOFF_VIEWS_$*)/views.done
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$*/spare_map $(HANDOFF_DIR)/logs/$*
	$(call views_step,$(HANDOFF_DIR)/$*,$(HANDOFF_ODB_$*),$(HANDOFF_DIR)/logs/$*/parasitics.log,VIEWS_STEP=parasitics)
	$(call views_step,$(HANDOFF_DIR)/$*,$(HANDOFF_ODB_$*),$(HANDOFF_DIR)/logs/$*/abstract.log,VIEWS_STEP=abstract)
	for view in $(HANDOFF_CORNERS); do \
	    corner=$${view%:*}; rc=$${view#*:}; \
	    $(call views_step,$(HANDOFF_DIR)/$*,$(HANDOFF_ODB_$*),$(HANDOFF_DIR)/logs/$*/model_$$corner.log,\
	        VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_RC=$$rc VIEWS_SDC=$(HANDOFF_SDC_$*)/func.sdc \
	        VIEWS_LIBS="$(VIEWS_CELLS)$$corner.lib $(call VIEWS_SRAMS,$*)"); \
	done
	for mode in func shift; do \
	    $(call views_step,$(HANDOFF_DIR)/$*,$(HANDOFF_ODB_$*),$(HANDOFF_DIR)/logs/$*/constraints_$$mode.log,\
	        VIEWS_STEP=constraints VIEWS_MODE=$$mode VIEWS_SDC=$(HANDOFF_SDC_$*)/$$mode.sdc \
	        VIEWS_LIBS="$(VIEWS_CELLS)tt_025C_1v80.lib $(call VIEWS_SRAMS,$*)"); \
	    $(call views_step,$(HANDOFF_DIR)/$*,$(HANDOFF_ODB_$*),$(HANDOFF_DIR)/logs/$*/readback_$$mode.log,\
	        VIEWS_STEP=readback VIEWS_MODE=$$mode VIEWS_LIBS="$(VIEWS_CELLS)ss_100C_1v60.lib $(call VIEWS_SRAMS,$*)"); \
	done
	cp $(HANDOFF_GDS_$*) $(HANDOFF_DIR)/$*/$(TOP).gds
	cp $(HANDOFF_SCAN_$*) $(HANDOFF_DIR)/$*/scan_chains.rpt
	cp $(HANDOFF_MAP_$*) $(HANDOFF_DIR)/$*/spare_map/
	$(if $(filter a1,$*),cp $(A1_ECO) $(HANDOFF_DIR)/$*/)
	$(CHECK_HANDOFF) --dir $(HANDOFF_DIR)/$* --logs $(HANDOFF_DIR)/logs/$* --revision $* --gds \
	    > $(HANDOFF_DIR)/logs/$*/check_handoff.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/logs/$*/check_handoff.log; \
	    test $$status -eq 0 && tail -n 1 $(HANDOFF_DIR)/logs/$*/check_handoff.log | grep -q '^check_handoff: PASS'
	ls -l $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/$*/spare_map

# A copy of A0's views whose fast model is written with the slow library
# must fail on the clock-to-output. The other files are linked, not copied.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-bad:
	test -f $(HANDOFF_DIR)/a0/$(TOP)_ff_n40C_1v95.lib
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/a0 $(HANDOFF_BAD)/logs
	ln -s $(HANDOFF_DIR)/a0/* $(HANDOFF_BAD)/a0/
	ln -s $(HANDOFF_DIR)/logs/a0/readback_func.log $(HANDOFF_DIR)/logs/a0/readback_shift.log $(HANDOFF_BAD)/logs/
	rm $(HANDOFF_BAD)/a0/$(TOP)_ff_n40C_1v95.lib
	$(call views_step,$(HANDOFF_BAD)/a0,$(HANDOFF_ODB_a0),$(HANDOFF_BAD)/logs/model_ff_n40C_1v95.log,\
	    VIEWS_STEP=model VIEWS_CORNER=ff_n40C_1v95 VIEWS_RC=min VIEWS_SDC=$(HANDOFF_SDC_a0)/func.sdc \
	    VIEWS_LIBS="$(VIEWS_CELLS)ss_100C_1v60.lib $(call VIEWS_SRAMS,a0)")
	$(CHECK_HANDOFF) --dir $(HANDOFF_BAD)/a0 --logs $(HANDOFF_BAD)/logs --revision a0 \
	    > $(HANDOFF_BAD)/check_handoff.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_handoff)' $(HANDOFF_BAD)/check_handoff.log; \
	    test $$status -eq 1 && grep -q '^FAIL  clock-to-output .*not ff < tt < ss with ff/ss under the limit' $(HANDOFF_BAD)/check_handoff.log

# The placed-layout gate must fail on constraints that name a missing port.
check-placed-bad:
	! $(MAKE) --no-print-directory check-placed PNR_SDC=tests/cases/unmatched.sdc > /dev/null 2>&1
	grep -q "STA-[0-9]*\].*ftl9_req_valid.* not found" $(LAYOUT_DIR)/check_placed.log

# The check must run to its end and fail on a layout that breaks the
# floorplan targets.
check-floorplan-bad:
	mkdir -p $(LAYOUT_DIR)
	$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def --config flow/config.mk \
	    > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(LAYOUT_DIR)/check_floorplan_bad.log; \
	    test $$status -eq 1 && grep -q '^check_floorplan: .* failed' $(LAYOUT_DIR)/check_floorplan_bad.log
