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
SIM_DEFINES      := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join("-D" + n for n in d["bench"].get("defines", [])))')
SIM_MODELS       := $(wildcard tb/sram/*.v)

SIM_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= $(SIM_DEFINES) --timescale 1ns/1ps \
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

# ----------------------------------------------------------------------------
# The gated macro clock check of the B0 stepping (Map Cache Specification,
# section 16.4), bound into every 512x32 SRAM model from outside the locked
# bench, on the runs of design.json that reach the cache. A run passes when
# the simulator exits with 0, BENCH PASS is the last line that the bench printed and the check
# printed its PASS line with nonzero counts. The -bad target runs it on three
# copies of the RTL, one with an entry bank's read-port gate held shut, one
# whose write-port gates stop right after a write and one whose read-port
# gates stop right after a read, and passes only when each fails on its own
# rule; it also runs the bench alone on both copies,
# for the record. The -netlist target runs it on NETLIST with the kit's cell
# models, as sim_netlist_runs does.
# ----------------------------------------------------------------------------

MACRO_CLOCKS_DIR      ?= $(or $(BUILD),build)/macro-clocks
MACRO_CLOCKS_CHECK    := tests/mc_tb_macro_clocks.sv
MACRO_CLOCKS_PASS     := ^MACRO CLOCKS PASS [1-9][0-9]* selected cycles, [1-9][0-9]* stopped cycles
# The runs of design.json but those of the tests in MACRO_CLOCKS_SKIP: the
# pass-through run sends no request to the cache, so no entry bank port is
# ever selected and it has no cycle for rule 1 (0 selected cycles)
MACRO_CLOCKS_SKIP     ?= passthru
MACRO_CLOCKS_PLUSARGS  = python3 -c 'import json, sys; skip = ["+test=" + t for t in sys.argv[1:]]; \
                         [print(r) for r in json.load(open("$(DESIGN)"))["bench"]["plusargs"] \
                          if not any(a in skip for a in r.split())]' $(MACRO_CLOCKS_SKIP)
# Runs of the -netlist target separated by ';', as above if empty
MACRO_CLOCKS_NETLIST_RUNS ?=

# $(1) sources, $(2) folder: the file list $(2)/mapcache.f
define macro_clocks_list
mkdir -p $(2) && \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  $(1) $(SIM_BENCH_FILES) > $(2)/mapcache.f
endef

# Runs read from standard input, as in sim_runs: $(1) file list, $(2) log
# folder, $(3) more options
define sim_macro_clock_runs
{ failed=0; \
  while read -r args; do \
    name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
    log=$(2)/poppy.$$name.log; \
    start=$$(date +%s); \
    $(POPPY) sim -f $(1) $(SIM_FLAGS) $(3) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
    code=$$?; \
    last=$$(grep -v -E '^(FIGURE |poppy: |MACRO CLOCKS )|: warning: |^ *$$' $$log | tail -n 1); \
    check=$$(grep -E '^MACRO CLOCKS (PASS|FAIL)' $$log | tail -n 1 | sed 's/ (.*//'); \
    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q '$(MACRO_CLOCKS_PASS)' $$log; \
    then verdict=PASS; else verdict=FAIL; failed=1; fi; \
    printf '%-5s %-30s %4ss  exit %s, %s, %s\n' $$verdict "$$args" $$(( $$(date +%s) - start )) \
      $$code "$${last:-no bench verdict}" "$${check:-MACRO CLOCKS no verdict}"; \
  done; \
  exit $$failed; }
endef

.PHONY: macro-clocks macro-clocks-bad macro-clocks-netlist
macro-clocks:
	@$(call macro_clocks_list,$(MACRO_CLOCKS_CHECK) $(SIM_DESIGN_FILES),$(MACRO_CLOCKS_DIR)); \
	$(MACRO_CLOCKS_PLUSARGS) | $(call sim_macro_clock_runs,$(MACRO_CLOCKS_DIR)/mapcache.f,$(MACRO_CLOCKS_DIR),)

macro-clocks-netlist:
	@test -s "$(NETLIST)" || { echo "no netlist at '$(NETLIST)'"; exit 1; }; \
	$(call macro_clocks_list,$(MACRO_CLOCKS_CHECK) $(abspath $(NETLIST)),$(MACRO_CLOCKS_DIR)/netlist); \
	if [ -n "$(MACRO_CLOCKS_NETLIST_RUNS)" ]; then echo "$(MACRO_CLOCKS_NETLIST_RUNS)" | tr ';' '\n'; \
	else $(MACRO_CLOCKS_PLUSARGS); fi | sed -e '/^ *$$/d' | \
	$(call sim_macro_clock_runs,$(MACRO_CLOCKS_DIR)/netlist/mapcache.f,$(MACRO_CLOCKS_DIR)/netlist,-nospecify)

# The two bad copies, each made by one sed substitution that must change
# exactly one line of one file into the given line, else the target stops.
MACRO_CLOCKS_SHUT_FILE := mapcache.sv
MACRO_CLOCKS_SHUT_SED   = "s/^\(    \.p1_clock_enable (\)ent_p1_clock_enable\[1\]),\$$/\11'b0),/"
MACRO_CLOCKS_SHUT_LINE  = "    .p1_clock_enable (1'b0),"
MACRO_CLOCKS_STOP_FILE := mc_lookup.sv
MACRO_CLOCKS_STOP_SED   = "s/^\(  assign ent_p0_clock_enable = ent_p0_enable\) | ent_p0_selected;\$$/\1;/"
MACRO_CLOCKS_STOP_LINE  = "  assign ent_p0_clock_enable = ent_p0_enable;"
MACRO_CLOCKS_HOLD_FILE := mc_lookup.sv
MACRO_CLOCKS_HOLD_SED   = "s/^\(  assign ent_p1_clock_enable = c_read_early\) | ent_p1_selected;\$$/\1;/"
MACRO_CLOCKS_HOLD_LINE  = "  assign ent_p1_clock_enable = c_read_early;"

# $(1) folder, $(2) file, $(3) sed expression, $(4) the line that it leaves
define macro_clocks_mutant
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(SIM_DESIGN_FILES) $(1)/rtl/ && \
sed -i -e $(3) $(1)/rtl/$(2) && \
changed=$$(diff $(filter %/$(2),$(SIM_DESIGN_FILES)) $(1)/rtl/$(2) | grep -c '^>'); \
if [ "$$changed" != 1 ] || [ "$$(grep -c -x -F -e $(4) $(1)/rtl/$(2))" != 1 ]; then \
  echo "MUTATION NOT APPLIED: $(1)/rtl/$(2), $$changed lines changed"; exit 1; fi; \
diff $(filter %/$(2),$(SIM_DESIGN_FILES)) $(1)/rtl/$(2) | sed 's/^/  /'
endef

# $(1) folder of a bad copy: its runs with the check in $(1), the bench alone
# in $(1)/bench; sets checked (0 when every run passed the check) and alone
# (the number of runs that the bench alone fails)
define macro_clocks_bad_runs
$(call macro_clocks_list,$(MACRO_CLOCKS_CHECK) $(addprefix $(1)/rtl/,$(notdir $(SIM_DESIGN_FILES))),$(1)); \
$(call macro_clocks_list,$(addprefix $(1)/rtl/,$(notdir $(SIM_DESIGN_FILES))),$(1)/bench); \
echo "with the check:"; \
$(MACRO_CLOCKS_PLUSARGS) | $(call sim_macro_clock_runs,$(1)/mapcache.f,$(1),); checked=$$?; \
echo "the bench alone:"; \
$(MACRO_CLOCKS_PLUSARGS) | $(call sim_runs,$(1)/bench/mapcache.f,$(1)/bench,) | tee $(1)/bench/runs.txt; \
alone=$$(grep -c '^FAIL ' $(1)/bench/runs.txt); \
runs=$$(grep -c . $(1)/bench/runs.txt)
endef

macro-clocks-bad:
	@status=0; \
	echo "== bad-shut: entry bank 1's read-port gate held shut"; \
	$(call macro_clocks_mutant,$(MACRO_CLOCKS_DIR)/bad-shut,$(MACRO_CLOCKS_SHUT_FILE),$(MACRO_CLOCKS_SHUT_SED),$(MACRO_CLOCKS_SHUT_LINE)); \
	$(call macro_clocks_bad_runs,$(MACRO_CLOCKS_DIR)/bad-shut); \
	errors=$$(cat $(MACRO_CLOCKS_DIR)/bad-shut/poppy.*.log | grep '^MACRO CLOCKS ERROR ' | grep -v ': more failures of this kind'); \
	if [ $$checked -ne 0 ] \
	   && echo "$$errors" | grep -q '^MACRO CLOCKS ERROR rule 1: .* mapcache_tb\.dut\.u_ent1\.u_macro\.u_macro_clocks\.u_port1 port 1: chip select csb1 low at the free clock' \
	   && ! echo "$$errors" | grep -v -q 'mapcache_tb\.dut\.u_ent1\.u_macro\.u_macro_clocks\.u_port1 port 1: '; \
	then echo "MACRO CLOCKS BAD bad-shut PASS: the check fails on rule 1 at u_ent1 port 1, and on no other port; the bench alone fails $$alone of $$runs runs"; \
	else echo "MACRO CLOCKS BAD bad-shut FAIL: no rule 1 failure of u_ent1 port 1 alone; the bench alone fails $$alone of $$runs runs"; status=1; fi; \
	echo "== bad-stop: write-port gates that stop right after a write"; \
	$(call macro_clocks_mutant,$(MACRO_CLOCKS_DIR)/bad-stop,$(MACRO_CLOCKS_STOP_FILE),$(MACRO_CLOCKS_STOP_SED),$(MACRO_CLOCKS_STOP_LINE)); \
	$(call macro_clocks_bad_runs,$(MACRO_CLOCKS_DIR)/bad-stop); \
	errors=$$(cat $(MACRO_CLOCKS_DIR)/bad-stop/poppy.*.log | grep '^MACRO CLOCKS ERROR ' | grep -v ': more failures of this kind'); \
	if [ $$checked -ne 0 ] \
	   && echo "$$errors" | grep -q '^MACRO CLOCKS ERROR rule 2: .* port 0: clk0 stopped while the macro holds the write of row ' \
	   && ! echo "$$errors" | grep -v -q '^MACRO CLOCKS ERROR rule 2: .* port 0: clk0 stopped '; \
	then echo "MACRO CLOCKS BAD bad-stop PASS: the check fails on rule 2 at a held write of port 0, and on no other rule or port; the bench alone fails $$alone of $$runs runs"; \
	else echo "MACRO CLOCKS BAD bad-stop FAIL: no rule 2 failure of a held write on port 0 alone; the bench alone fails $$alone of $$runs runs"; status=1; fi; \
	echo "== bad-hold: read-port gates that stop right after a read"; \
	$(call macro_clocks_mutant,$(MACRO_CLOCKS_DIR)/bad-hold,$(MACRO_CLOCKS_HOLD_FILE),$(MACRO_CLOCKS_HOLD_SED),$(MACRO_CLOCKS_HOLD_LINE)); \
	$(call macro_clocks_bad_runs,$(MACRO_CLOCKS_DIR)/bad-hold); \
	errors=$$(cat $(MACRO_CLOCKS_DIR)/bad-hold/poppy.*.log | grep '^MACRO CLOCKS ERROR ' | grep -v ': more failures of this kind'); \
	if [ $$checked -ne 0 ] \
	   && echo "$$errors" | grep -q '^MACRO CLOCKS ERROR rule 2: .* port 1: clk1 stopped while the macro holds the read of row ' \
	   && ! echo "$$errors" | grep -v -q '^MACRO CLOCKS ERROR rule 2: .* port 1: clk1 stopped '; \
	then echo "MACRO CLOCKS BAD bad-hold PASS: the check fails on rule 2 at a held read of port 1, and on no other rule or port; the bench alone fails $$alone of $$runs runs"; \
	else echo "MACRO CLOCKS BAD bad-hold FAIL: no rule 2 failure of a held read on port 1 alone; the bench alone fails $$alone of $$runs runs"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Directed tests of B0's repairs (tests/mc_tb_repairs.sv), at 8 and 24 MSHR
# entries. The -bad target runs them on another RTL given as REPAIRS_RTL and
# passes only when every run fails.
# ----------------------------------------------------------------------------

REPAIRS_DIR   ?= $(or $(BUILD),build)/repairs
REPAIRS_RTL   ?= $(SIM_DESIGN_FILES)
REPAIRS_DEFINES ?= $(SIM_DEFINES)
REPAIRS_FLAGS  = -DFUNCTIONAL -DUNIT_DELAY= $(REPAIRS_DEFINES) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_JOBS) \
                 --top mc_tb_repairs --seed $(SIM_SEED) +period_ns=$(SIM_PERIOD_NS)
REPAIRS_RUNS  := +test=occupancy_error;+test=install_progress;+test=flush_traffic; \
                 +test=occupancy_error -GMSHR_ENTRIES=24 +mshr_entries=24; \
                 +test=install_progress -GMSHR_ENTRIES=24 +mshr_entries=24; \
                 +test=flush_traffic -GMSHR_ENTRIES=24 +mshr_entries=24

# $(1) folder, $(2) PASS for the verdict that the target needs on every run
define repairs_runs
mkdir -p $(1); \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  $(REPAIRS_RTL) $(SIM_BENCH_FILES) tests/mc_tb_repairs.sv > $(1)/mapcache.f; \
other=0; \
while read -r args; do \
  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); log=$(1)/poppy.$$name.log; \
  start=$$(date +%s); \
  $(POPPY) sim -f $(1)/mapcache.f $(REPAIRS_FLAGS) $$args > $$log 2>&1; code=$$?; \
  last=$$(grep -v -E '^(FIGURE |poppy: )|: warning: |^ *$$' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; \
  elif echo "$$last" | grep -q '^BENCH FAIL'; then verdict=FAIL; else verdict=ERROR; fi; \
  test $$verdict = $(2) || other=1; \
  printf '%-5s %-56s %4ss  %s\n' $$verdict "$$args" $$(( $$(date +%s) - start )) \
    "$$(grep -m 1 -E 'ERROR|FAIL' $$log | cut -c1-160)"; \
done < <(echo "$(REPAIRS_RUNS)" | tr ';' '\n' | sed -e 's/^ *//' -e '/^$$/d'); \
exit $$other
endef

.PHONY: repairs repairs-bad
repairs:
	@$(call repairs_runs,$(REPAIRS_DIR),PASS)

repairs-bad:
	@$(call repairs_runs,$(REPAIRS_DIR)/bad,FAIL)

# ----------------------------------------------------------------------------
# Directed tests of B0's pass-through reset (tests/mc_tb_pt_reset.sv), each
# at 8 and 24 MSHR entries: map_reset pulses rst_n alone, pt_reset pulses
# pt_rst_n alone. The -bad target runs map_reset on PT_RESET_SHARED_RTL,
# B0's RTL in which rst_n also resets the pass-through and which has no
# pt_rst_n port, and pt_reset on two copies of the RTL with broken reset
# wiring. It passes only when every one of those runs ends in BENCH FAIL.
# ----------------------------------------------------------------------------

PT_RESET_DIR        ?= $(or $(BUILD),build)/pt-reset
PT_RESET_RTL        ?= $(SIM_DESIGN_FILES)
PT_RESET_DEFINES    ?= $(SIM_DEFINES)
PT_RESET_SHARED_RTL ?=
PT_RESET_FLAGS      := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 --build-threads $(SIM_JOBS) \
                       --top mc_tb_pt_reset --seed $(SIM_SEED) +period_ns=$(SIM_PERIOD_NS)
PT_RESET_MAP_RUNS   := +test=map_reset;+test=map_reset -GMSHR_ENTRIES=24 +mshr_entries=24
PT_RESET_PT_RUNS    := +test=pt_reset;+test=pt_reset -GMSHR_ENTRIES=24 +mshr_entries=24

# The broken copies, each one sed substitution in mc_reset.sv that must
# change exactly one line into the given line: pt_rst_n also resets the clk
# domain, or the dclk synchronizer takes rst_n.
PT_RESET_CLK_SED    = "/u_clk_sync (/,/);/ s/^\(    \.rst_n      \)(rst_n),\$$/\1(rst_n \& pt_rst_n),/"
PT_RESET_CLK_LINE   = "    .rst_n      (rst_n & pt_rst_n),"
PT_RESET_DCLK_SED   = "/u_dclk_sync (/,/);/ s/^\(    \.rst_n      \)(pt_rst_n),\$$/\1(rst_n),/"
PT_RESET_DCLK_LINE  = "    .rst_n      (rst_n),"

# $(1) folder, $(2) RTL files, $(3) defines, $(4) runs separated by ';',
# $(5) the verdict that every run must give. Sets other to 1 when a run
# gave another verdict; a run that does not end with a bench verdict is an
# ERROR.
define pt_reset_runs
mkdir -p $(1); \
printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS) \
  $(2) $(SIM_BENCH_FILES) tests/mc_tb_pt_reset.sv > $(1)/mapcache.f; \
other=0; \
while read -r args; do \
  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); log=$(1)/poppy.$$name.log; \
  start=$$(date +%s); \
  $(POPPY) sim -f $(1)/mapcache.f $(PT_RESET_FLAGS) $(3) $$args > $$log 2>&1; code=$$?; \
  last=$$(grep -v -E '^(FIGURE |poppy: )|: warning: |^ *$$' $$log | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; \
  elif echo "$$last" | grep -q '^BENCH FAIL'; then verdict=FAIL; else verdict=ERROR; fi; \
  test $$verdict = $(5) || other=1; \
  printf '%-5s %-50s %4ss  %s\n' $$verdict "$$args" $$(( $$(date +%s) - start )) \
    "$$(grep -m 1 -E '^ERROR|^BENCH FAIL|: error' $$log | cut -c1-150)"; \
done < <(echo "$(4)" | tr ';' '\n' | sed -e 's/^ *//' -e '/^$$/d')
endef

# $(1) folder, $(2) sed expression, $(3) the line that it leaves
define pt_reset_mutant
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(PT_RESET_RTL) $(1)/rtl/ && \
sed -i -e $(2) $(1)/rtl/mc_reset.sv && \
changed=$$(diff $(filter %/mc_reset.sv,$(PT_RESET_RTL)) $(1)/rtl/mc_reset.sv | grep '^>'); \
if [ "$$changed" != "> "$(3) ]; then \
  echo "MUTATION NOT APPLIED: $(1)/rtl/mc_reset.sv"; exit 1; fi; \
echo "  $$changed"
endef

.PHONY: pt-reset pt-reset-bad
pt-reset:
	@$(call pt_reset_runs,$(PT_RESET_DIR),$(PT_RESET_RTL),$(PT_RESET_DEFINES),$(PT_RESET_MAP_RUNS);$(PT_RESET_PT_RUNS),PASS); \
	exit $$other

pt-reset-bad:
	@test -n "$(PT_RESET_SHARED_RTL)" || { echo "PT_RESET_SHARED_RTL names no RTL"; exit 1; }; \
	status=0; \
	echo "== shared reset: rst_n also resets the pass-through"; \
	$(call pt_reset_runs,$(PT_RESET_DIR)/bad-shared,$(PT_RESET_SHARED_RTL),,$(PT_RESET_MAP_RUNS),FAIL); \
	status=$$(( status | other )); \
	echo "== clk reset: pt_rst_n also resets the clk domain"; \
	$(call pt_reset_mutant,$(PT_RESET_DIR)/bad-clk,$(PT_RESET_CLK_SED),$(PT_RESET_CLK_LINE)); \
	$(call pt_reset_runs,$(PT_RESET_DIR)/bad-clk,$(addprefix $(PT_RESET_DIR)/bad-clk/rtl/,$(notdir $(PT_RESET_RTL))),$(PT_RESET_DEFINES),$(PT_RESET_PT_RUNS),FAIL); \
	status=$$(( status | other )); \
	echo "== dclk reset: the dclk synchronizer takes rst_n"; \
	$(call pt_reset_mutant,$(PT_RESET_DIR)/bad-dclk,$(PT_RESET_DCLK_SED),$(PT_RESET_DCLK_LINE)); \
	$(call pt_reset_runs,$(PT_RESET_DIR)/bad-dclk,$(addprefix $(PT_RESET_DIR)/bad-dclk/rtl/,$(notdir $(PT_RESET_RTL))),$(PT_RESET_DEFINES),$(PT_RESET_PT_RUNS),FAIL); \
	status=$$(( status | other )); \
	exit $$status
