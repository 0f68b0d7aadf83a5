# ============================================================================
# sim.mk                 Testbench runs in the Poppy simulator
# ============================================================================

POPPY         ?= poppy
SIM_DIR       ?= $(or $(BUILD),build)/bench
SIM_SEED      ?= 1
SIM_THREADS   ?= 1
SIM_JOBS      ?= 4
KIT_VERILOG   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# ----------------------------------------------------------------------------
# Sources and runs, read from design.json
# ----------------------------------------------------------------------------

SIM_DESIGN_FILES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"]))')
SIM_BENCH_FILES  := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["bench"]["files"]))')
SIM_BENCH_TOP    := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(d["bench"]["top"])')
SIM_PERIOD_NS    := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(d["clocks"][0]["period_ns"])')
SIM_MODELS       := $(wildcard tb/sram/*.v)

SIM_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
             --threads $(SIM_THREADS) --build-threads $(SIM_JOBS) \
             --top $(SIM_BENCH_TOP) --seed $(SIM_SEED)

$(SIM_DIR)/mapcache.f: $(DESIGN) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(SIM_MODELS) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) > $@

# ----------------------------------------------------------------------------
# Runs read from standard input, one set of plusargs a line: $(1) file list,
# $(2) log folder, $(3) more options. A run passes when the simulator exits
# with 0 and BENCH PASS is the last line that the bench printed.
# ----------------------------------------------------------------------------

define sim_runs
{ failed=0; \
  while read -r args; do \
    name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
    log=$(2)/poppy.$$name.log; \
    start=$$(date +%s); \
    $(POPPY) sim -f $(1) $(SIM_FLAGS) $(3) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
    code=$$?; \
    last=$$(grep -v -E '^(FIGURE |poppy: )|: warning: |^ *$$' $$log | tail -n 1); \
    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
    printf '%-5s %-22s %4ss  %s\n' $$verdict "$$args" $$(( $$(date +%s) - start )) \
      "$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
  done; \
  exit $$failed; }
endef

# Every run of design.json
.PHONY: bench
bench: $(SIM_DIR)/mapcache.f
	@python3 -c 'import json; [print(r) for r in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]' | \
	$(call sim_runs,$(SIM_DIR)/mapcache.f,$(SIM_DIR),)

# ----------------------------------------------------------------------------
# Runs on a gate-level netlist with the kit's cell models: $(1) netlist,
# $(2) runs separated by ';', $(3) plusargs added to each run, $(4) folder.
# Paths and timing checks are off, and the bench holds scan_en low.
# ----------------------------------------------------------------------------

define sim_netlist_runs
test -s "$(1)" || { echo "no netlist at '$(1)'"; exit 1; }; \
mkdir -p $(4); \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  $(abspath $(1)) $(SIM_BENCH_FILES) > $(4)/mapcache.f; \
echo "$(2)" | tr ';' '\n' | sed -e '/^ *$$/d' -e 's/$$/ $(3)/' | \
$(call sim_runs,$(4)/mapcache.f,$(4),-nospecify)
endef

# The A1 run's case 1 with the other revision's expectations must fail with
# its own verdict line.
define sim_netlist_fails
test -s "$(1)" || { echo "no netlist at '$(1)'"; exit 1; }; \
mkdir -p $(3); \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  $(abspath $(1)) $(SIM_BENCH_FILES) > $(3)/mapcache.f; \
log=$(3)/poppy.bad.log; \
$(POPPY) sim -f $(3)/mapcache.f $(SIM_FLAGS) -nospecify +test=a1 +cases=1 $(2) \
  +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
code=$$?; echo "simulator exit $$code, log $$log"; grep -E '^(CASE|BENCH)' $$log; \
test $$code -eq 0 && grep -q '^CASE 1 FAIL case 1' $$log && grep -q '^BENCH FAIL' $$log
endef

# ----------------------------------------------------------------------------
# The review run with the probe of the kept A1 quota flag, a second top that
# reaches inside the design and so stays out of the sign-off bench.
# ----------------------------------------------------------------------------

.PHONY: bench-kept
bench-kept: $(SIM_DIR)/mapcache.f
	@log=$(SIM_DIR)/poppy.kept.log; \
	$(POPPY) sim -f $(SIM_DIR)/mapcache.f tb/mc_tb_kept.sv $(SIM_FLAGS) --top mc_tb_kept \
	    +test=review2 +cases=6 +kept_required +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	code=$$?; grep -E '^(CASE|CHECK: case 6)' $$log; \
	last=$$(grep -v -E '^(FIGURE |poppy: )|: warning: |^ *$$' $$log | tail -n 1); \
	test $$code -eq 0 && test "$$last" = "BENCH PASS"

# ----------------------------------------------------------------------------
# The replay run with the probe of the replay entries, which reaches inside
# the design and so stays out of the sign-off bench. The -bad target runs it
# on a copy of the RTL whose replay entry 1 is clocked on the inverted clock
# (survivor 5 of the mutant draw) and passes only when the probe fails.
# ----------------------------------------------------------------------------

PROBE_DIR := $(SIM_DIR)/probe

define sim_probe
mkdir -p $(2); \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  $(1) $(SIM_BENCH_FILES) > $(2)/mapcache.f; \
log=$(2)/poppy.probe.log; \
$(POPPY) sim -f $(2)/mapcache.f $(SIM_FLAGS) -DMC_TB_ENTRY_PROBE +test=replay,review3 \
  +entry_probe_required +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
code=$$?; echo "simulator exit $$code, log $$log"; grep -E 'probe|replay entry' $$log | head -5; \
last=$$(grep -v -E '^(FIGURE |poppy: )|: warning: |^ *$$' $$log | tail -n 1)
endef

.PHONY: bench-probe bench-probe-bad
bench-probe:
	@$(call sim_probe,$(SIM_DESIGN_FILES),$(PROBE_DIR)); \
	test $$code -eq 0 && test "$$last" = "BENCH PASS"

bench-probe-bad:
	@rm -rf $(PROBE_DIR)/bad && mkdir -p $(PROBE_DIR)/bad/rtl && cp $(SIM_DESIGN_FILES) $(PROBE_DIR)/bad/rtl/; \
	sed -i 's/^\(      \.clk       \)(clk),$$/\1(e == 1 ? ~clk : clk),/' $(PROBE_DIR)/bad/rtl/mc_port.sv; \
	grep -q 'e == 1 ? ~clk : clk' $(PROBE_DIR)/bad/rtl/mc_port.sv || { echo "mutation not applied"; exit 1; }; \
	$(call sim_probe,$(addprefix $(PROBE_DIR)/bad/rtl/,$(notdir $(SIM_DESIGN_FILES))),$(PROBE_DIR)/bad); \
	test "$$last" != "BENCH PASS" && grep -q 'replay entry 1 of port 0 changed in the low half' $$log

# ----------------------------------------------------------------------------
# The clock gate edge check of the extra sign-off bench, bound into every
# clock gate cell, on the replay run. The -bad target runs it on the copy of
# the RTL whose replay entry 1 is clocked on the inverted clock (survivor 5)
# and passes only when the check fails there.
# ----------------------------------------------------------------------------

EDGES_DIR := $(SIM_DIR)/edges

define sim_edges
mkdir -p $(2); \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  tb/mc_tb_gate_edges.sv $(1) $(SIM_BENCH_FILES) > $(2)/mapcache.f; \
log=$(2)/poppy.edges.log; \
$(POPPY) sim -f $(2)/mapcache.f $(SIM_FLAGS) -DMC_TB_GATE_EDGES +test=replay,review3 \
  +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
code=$$?; echo "simulator exit $$code, log $$log"; grep -E 'clock gates|gated clock' $$log | head -5; \
last=$$(grep -v -E '^(FIGURE |poppy: )|: warning: |^ *$$' $$log | tail -n 1)
endef

.PHONY: bench-edges bench-edges-bad
bench-edges:
	@$(call sim_edges,$(SIM_DESIGN_FILES),$(EDGES_DIR)); \
	test $$code -eq 0 && test "$$last" = "BENCH PASS"

bench-edges-bad:
	@rm -rf $(EDGES_DIR)/bad && mkdir -p $(EDGES_DIR)/bad/rtl && cp $(SIM_DESIGN_FILES) $(EDGES_DIR)/bad/rtl/; \
	sed -i 's/^\(      \.clk       \)(clk),$$/\1(e == 1 ? ~clk : clk),/' $(EDGES_DIR)/bad/rtl/mc_port.sv; \
	grep -q 'e == 1 ? ~clk : clk' $(EDGES_DIR)/bad/rtl/mc_port.sv || { echo "mutation not applied"; exit 1; }; \
	$(call sim_edges,$(addprefix $(EDGES_DIR)/bad/rtl/,$(notdir $(SIM_DESIGN_FILES))),$(EDGES_DIR)/bad); \
	test "$$last" != "BENCH PASS" && grep -q 'g_replay\[1\].u_gate.u_cell.* rose while its domain clock was low' $$log
