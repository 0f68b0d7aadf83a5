# ============================================================================
# checks.mk              Scan, reset, spare and layout checks
# ============================================================================

CHECKS_DIR        ?= $(BUILD)/checks
CHECK_RESULTS     ?= $(PNR_RESULTS)
CHECK_SIM_THREADS ?= 4
CHECK_PNR_THREADS ?= 4
LAYOUT_PYTHON     ?= openroad -python -exit -no_init -no_splash

# The routed netlist and DEF once they exist, else views of the placed
# database written into the check folder.
PLACED_VIEWS      := $(CHECKS_DIR)/layout
CHECK_NETLIST     ?= $(if $(wildcard $(CHECK_RESULTS)/6_final.v),$(CHECK_RESULTS)/6_final.v,$(PLACED_VIEWS)/3_place.v)
CHECK_DEF         ?= $(if $(wildcard $(CHECK_RESULTS)/6_final.def),$(CHECK_RESULTS)/6_final.def,$(PLACED_VIEWS)/3_place.def)
CHECK_ODB         ?= $(if $(wildcard $(CHECK_RESULTS)/6_final.odb),$(CHECK_RESULTS)/6_final.odb,$(CHECK_RESULTS)/3_place.odb)
SCAN_REPORT       ?= $(LAYOUT_DIR)/reports/sky130hd/mapcache/$(PNR_VARIANT)/scan_chains.rpt
RESET_NETLIST     ?= $(CHECK_NETLIST)

CHECK_SIM_FLAGS   := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed 1 \
                     --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS)

.PHONY: scan-shift scan-shift-bad scan-ends-bad reset-x reset-x-rtl reset-x-netlist reset-x-bad \
        spare-map spare-map-bad measure clock-report clock-report-bad

$(PLACED_VIEWS)/3_place.v $(PLACED_VIEWS)/3_place.def &: $(CHECK_RESULTS)/3_place.odb
	mkdir -p $(PLACED_VIEWS)
	printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $< $(PLACED_VIEWS)/3_place.v $(PLACED_VIEWS)/3_place.def \
	    > $(PLACED_VIEWS)/write_views.tcl
	$(PNR_EXE) -exit -no_init -threads $(CHECK_PNR_THREADS) $(PLACED_VIEWS)/write_views.tcl \
	    > $(PLACED_VIEWS)/write_views.log

# ----------------------------------------------------------------------------
# Simulator runs: $(1) folder, $(2) design files, $(3) testbench top,
# $(4) more options, $(6) SRAM models if not the bench's. The run passes on
# exit 0 with $(5) on a line of its own.
# ----------------------------------------------------------------------------

define check_sim
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(or $(6),$(SIM_MODELS)) \
    $(2) $(1)/$(3).sv > $(1)/files.f
$(POPPY) sim -f $(1)/files.f $(CHECK_SIM_FLAGS) $(4) --top $(3) > $(1)/sim.log 2>&1; \
    status=$$?; echo "simulator exit $$status, log $(1)/sim.log"; \
    grep -E '^(CHAIN|CONTROLS|MISMATCH|UNKNOWN|NOT |ERROR|[A-Z ]+ (PASS|FAIL))' $(1)/sim.log | head -40; \
    test $$status -eq 0 && grep -qx '$(5)' $(1)/sim.log
endef

# Only a failing run with its own verdict line counts for a bad input.
define check_sim_fails
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(or $(6),$(SIM_MODELS)) \
    $(2) $(1)/$(3).sv > $(1)/files.f
$(POPPY) sim -f $(1)/files.f $(CHECK_SIM_FLAGS) $(4) --top $(3) > $(1)/sim.log 2>&1; \
    status=$$?; echo "simulator exit $$status, log $(1)/sim.log"; \
    grep -E '^(CHAIN|MISMATCH|UNKNOWN|NOT |ERROR)' $(1)/sim.log | head -12; \
    test $$status -ne 0 && grep -q '$(5)' $(1)/sim.log
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The SRAMs are stand-ins with their outputs held low (tests/scan_shift_srams.v):
# the shifting flops reach the macros' pins as arbitrary accesses, and in
# B0's chain order these gave same-row reads and writes of the tag macros,
# on which the behavioural models stop (run signoff-s11).
SCAN_SHIFT_MODELS := tests/scan_shift_srams.v

scan-shift: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_shift \
	    --report $(SCAN_REPORT)
	$(call check_sim,$(CHECKS_DIR)/scan_shift,$(CHECK_NETLIST),scan_shift_tb,-nospecify,SCAN SHIFT PASS,$(SCAN_SHIFT_MODELS))

# A copy of the netlist with one scan input moved must fail the shift.
# A chain whose last flop samples a constant, as a synchronizer's first
# stage does, must fail the chain-end rule.
scan-ends-bad: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)/scan_ends_bad
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_ends_bad --tie-end 3 \
	    > $(CHECKS_DIR)/scan_ends_bad/scan_shift.log 2>&1; \
	    status=$$?; grep -E '^(TIE|FAIL|scan_shift)' $(CHECKS_DIR)/scan_ends_bad/scan_shift.log; \
	    test $$status -eq 1 && grep -q '^FAIL  chains/ends ' $(CHECKS_DIR)/scan_ends_bad/scan_shift.log

scan-shift-bad: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_shift_bad \
	    --break-chain 3 | grep -E '^(BREAK|scan_shift)'
	$(call check_sim_fails,$(CHECKS_DIR)/scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad/netlist.v,scan_shift_tb,-nospecify,SCAN SHIFT FAIL,$(SCAN_SHIFT_MODELS))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	python3 scripts/reset_x.py --rtl $(filter %/$(TOP).sv,$(SIM_DESIGN_FILES)) --top $(TOP) --out $(CHECKS_DIR)/reset_x_rtl
	$(call check_sim,$(CHECKS_DIR)/reset_x_rtl,$(SIM_DESIGN_FILES),reset_x_tb,,RESET X PASS)

reset-x-netlist: $(RESET_NETLIST)
	python3 scripts/reset_x.py --netlist $(RESET_NETLIST) --top $(TOP) --out $(CHECKS_DIR)/reset_x_netlist
	$(call check_sim,$(CHECKS_DIR)/reset_x_netlist,$(RESET_NETLIST),reset_x_tb,-nospecify,RESET X PASS)

# The same netlist with reset never asserted must fail.
reset-x-bad: $(RESET_NETLIST)
	python3 scripts/reset_x.py --netlist $(RESET_NETLIST) --top $(TOP) --out $(CHECKS_DIR)/reset_x_bad --bad
	$(call check_sim_fails,$(CHECKS_DIR)/reset_x_bad,$(RESET_NETLIST),reset_x_tb,-nospecify,RESET X FAIL)

# ----------------------------------------------------------------------------
# Spare cells and layout figures
# ----------------------------------------------------------------------------

spare-map: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	$(LAYOUT_PYTHON) scripts/spare_map.py --def $(CHECK_DEF) --out $(CHECKS_DIR)/spare_map \
	    > $(CHECKS_DIR)/spare_map.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|INFO|spare_map)' $(CHECKS_DIR)/spare_map.log; \
	    test $$status -eq 0 && grep -q '^spare_map: all passed' $(CHECKS_DIR)/spare_map.log

spare-map-bad:
	mkdir -p $(CHECKS_DIR)
	$(LAYOUT_PYTHON) scripts/spare_map.py --def tests/cases/spares_bad.def --out $(CHECKS_DIR)/spare_map_bad \
	    > $(CHECKS_DIR)/spare_map_bad.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|spare_map)' $(CHECKS_DIR)/spare_map_bad.log; \
	    test $$status -eq 1 && grep -q '^spare_map: .* failed: .*spares/area' $(CHECKS_DIR)/spare_map_bad.log

measure: $(CHECK_DEF)
	mkdir -p $(CHECKS_DIR)
	$(LAYOUT_PYTHON) scripts/measure.py --def $(CHECK_DEF) > $(CHECKS_DIR)/measure.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/measure.log; \
	    test $$status -eq 0 && grep -q '^measure: done' $(CHECKS_DIR)/measure.log

# ----------------------------------------------------------------------------
# Clock tree figures at each corner, which fail while the clocks are ideal
# ----------------------------------------------------------------------------

CELL_LIB_DIR       ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CLOCK_LIBS_slow    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(PNR_VIEWS)/*.lib)
CLOCK_LIBS_fast    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(wildcard $(PNR_VIEWS)/*.lib)
CLOCK_SPEF_slow    ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
CLOCK_SPEF_fast    ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
# Spread limits at each corner, as "clk 0.5"; none where empty
CLOCK_SPREAD_MAX_slow ?=
CLOCK_SPREAD_MAX_fast ?=

clock-report:
	mkdir -p $(CHECKS_DIR)/clock
	status=0; for corner in slow fast; do \
	    log=$(CHECKS_DIR)/clock/$$corner.log; \
	    if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_slow)"; spef="$(CLOCK_SPEF_slow)"; spread="$(CLOCK_SPREAD_MAX_slow)"; \
	    else libs="$(CLOCK_LIBS_fast)"; spef="$(CLOCK_SPEF_fast)"; spread="$(CLOCK_SPREAD_MAX_fast)"; fi; \
	    CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CHECK_ODB) CLOCK_SDC=$(PNR_SDC) CLOCK_LIBS="$$libs" \
	        CLOCK_SPEF="$$spef" CLOCK_SPREAD_MAX="$$spread" $(PNR_EXE) -exit -no_init -threads $(CHECK_PNR_THREADS) \
	        scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E "^($$corner |corner |clock_report)" $$log; \
	done; exit $$status

# The slow corner's spread limit on a worse layout and its extraction
# (CLOCK_BAD_ODB, CLOCK_BAD_SPEF): the report must fail on the limit alone.
CLOCK_BAD_ODB  ?=
CLOCK_BAD_SPEF ?=

clock-report-bad:
	mkdir -p $(CHECKS_DIR)/clock-bad
	test -n "$(CLOCK_SPREAD_MAX_slow)" && test -f "$(CLOCK_BAD_ODB)" && test -f "$(CLOCK_BAD_SPEF)"
	log=$(CHECKS_DIR)/clock-bad/slow.log; \
	    CLOCK_CORNER=slow CLOCK_LAYOUT=$(CLOCK_BAD_ODB) CLOCK_SDC=$(PNR_SDC) CLOCK_LIBS="$(CLOCK_LIBS_slow)" \
	        CLOCK_SPEF="$(CLOCK_BAD_SPEF)" CLOCK_SPREAD_MAX="$(CLOCK_SPREAD_MAX_slow)" \
	        $(PNR_EXE) -exit -no_init -threads $(CHECK_PNR_THREADS) scripts/clock_report.tcl > $$log 2>&1; \
	    status=$$?; grep -E "^(slow |corner |clock_report)" $$log; \
	    test $$status -ne 0 && grep -q "^clock_report: .* spread .* is above" $$log \
	    && grep -q "^slow: parasitics extracted" $$log && ! grep -q "no clock tree" $$log

# ----------------------------------------------------------------------------
# Repair cells by net group and step
# ----------------------------------------------------------------------------

REPAIR_THREADS ?= 4
REPAIR_LIBS    ?= $(CLOCK_LIBS_slow)
REPAIR_RUN      = REPAIR_RC=tools/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
                  WORST_RCX_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                  $(PNR_EXE) -exit -no_init -threads $(REPAIR_THREADS) scripts/repair_groups.tcl
