# ------------------------------------------------------------------
# config.mk : layout flow settings of the map cache
# ------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = mapcache
export DESIGN_NICKNAME = mapcache
export PLATFORM        = sky130hd

# ------------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------------

export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

export MACRO_VIEWS ?= $(PROJECT_DIR)/build/layout/views
SRAM_DIR            = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS         = sky130_sram_1kbyte_1rw1r_32x256_8 \
                      sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS           = $(foreach macro,$(SRAM_MACROS),$(MACRO_VIEWS)/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(MACRO_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The SRAMs have a typical view only, which stands in at both corners.
CELL_LIB_DIR          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline frozen with the RTL (Map Cache Specification, section 12.1),
# given outright: derived from the cell area at each run, it grew by
# 0.3 um once the flow kept the 56 cells that it used to drop as unloaded.
export DIE_AREA            = 0 0 2916.82 1830.51
export CORE_AREA           = 10.12 10.88 2906.74 1819.68

export MACRO_PLACE_HALO    = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/keep_nets.tcl
export KEEP_STRONG_NETS    = u_victim.eligible_way u_victim.way_valid u_victim.request_function \
                             u_victim.way_owner u_victim.evict_strobe u_victim.install_quota_evict \
                             u_regs.event_clear_pulse u_regs.write_data
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

# Bands from north to south. The centre band takes what the two macro
# rows and the outer bands leave of the core height.
export FLOORPLAN_NORTH_BAND       = 220
export FLOORPLAN_SOUTH_BAND       = 280
# The entry row spans the core. Its two outer openings serve the side
# pins, and the middle one, under the issue and stage C logic, takes
# the nets that cross the row (route-r0, route-r1).
export FLOORPLAN_ENTRY_CHANNELS   = 20 * 20
export FLOORPLAN_ENTRY_EDGE       = 0
# The tag row likewise: its nets cross beside u_age, where route-r2
# overflowed the 100 um openings. Its outer openings and edge gaps hold a
# tapped row beside the halos, so that the side pins of the macros can be
# reached below met5 and take antenna diodes (route-r3). The edge gaps are
# 25 um, so that a 14 um row is left beside the halo once the macros are
# snapped to the site grid.
export FLOORPLAN_TAG_CHANNELS     = 34 * * 34
export FLOORPLAN_TAG_EDGE         = 25
export FLOORPLAN_CORRIDOR         = 200
export FLOORPLAN_CORRIDOR_DENSITY = 20
export FLOORPLAN_STAGE_WIDTH      = 80

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where the
# router reaches their top pins without overflow.
export FLOORPLAN_MACRO_GRID       = 6.9
export FLOORPLAN_MACRO_OFFSET     = 0.8

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY                 = 0.50

# The timing-driven placer keeps the buffers of its repair passes, which
# added about 7,000 cells (20% of the area) on wires that the later repair
# after the clock tree treats anyway; placement leaves the netlist alone.
export GPL_KEEP_OVERFLOW             = 0
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_first.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_release.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/report_slack.tcl

export PINS_NORTH_PITCH    = 4.6
export PINS_SOUTH_PITCH    = 4.6
export PINS_CORRIDOR_PITCH = 1.36

export SCAN_CHAINS       = 8
export SCAN_LOCKUP       = sky130_fd_sc_hd__dlxtn_1

# scan_out is budgeted against clk, so no chain may end on a dclk flop.
# clk, by far the largest domain, sits in the middle, so that each chain
# changes domain at most once.
export SCAN_DOMAIN_ORDER = dclk clk pclk

# Spare tiles take 3% of the cell area at the first placement, so that
# they stay above 2% once repair and the clock tree have added a third.
export SPARE_AREA_PCT = 3
export SPARE_CLOCK    = clk
export SPARE_TIE      = sky130_fd_sc_hd__conb_1 LO
export SPARE_TIE_HIGH = HI
export SPARE_TILE     = $(addprefix sky130_fd_sc_hd__, \
                        inv_2 inv_2 nand2_1 nand2_1 nor2_1 nor2_1 \
                        and2_1 and2_1 nand4_1 nand4_1 nor4_1 nor4_1 \
                        or2_1 and4_1 or4_1 a21oi_1 o21ai_1 a22oi_1 \
                        xor2_1 mux2_1 mux4_1 sdfrtp_1)

# Tiles beside the victim logic for the respin, placed after the last
# global placement, without a flop: four among the victim priority's
# eligibility loads and the owner and valid drivers for change 1, and one
# at each driver that change 2's set term joins (flow/spares.tcl)
export SPARE_CHANGE1_TILES = 4
export SPARE_LATE_TILE     = $(addprefix sky130_fd_sc_hd__, \
                             nor4_2 nor4_2 nand4_2 nand4_2 and2_4 and2_4 or4_4 inv_2 inv_2 buf_8)

# ------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------

# The tree step repairs nothing itself: its hook reads the constraints
# again with the tree built, then repairs setup and hold at both corners.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets

# Limit on the tree's skew, set through the router's own option (tools/).
# Without it the tree builder spends skew on data paths: the first tree
# (route-r2) clocked the SRAMs 1.9 ns before the flops that capture
# their half-cycle reads, with 1.67 ns of skew on clk.
export CTS_MAX_SKEW           = 0.25
export SKIP_CTS_REPAIR_TIMING = 1
# tools/ wraps this hook to add the router's skew option
export PRE_CTS_TCL            = $(FLOW_DIR)/padding.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CTS_DELAY_CELL         = sky130_fd_sc_hd__clkdlybuf4s50_2
export MODE_SDC_FILE          = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.15

# Design repair aims below the limits, since routed wires came out longer
# than the estimates: one net was 4% over the slew limit (route-r6).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_antennas.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_eco.tcl

# The kit's worst-case extraction rules, which the wire estimates of the
# whole flow follow, and the typical cut resistances of its resistor
# models, which the last repair on the routed layout adds to them. The flow
# clears its own margin variables before detailed routing, so they are
# passed to that repair under names of its own.
export WORST_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_CUT_MODELS  = $(PDK_ROOT)/sky130A/libs.tech/combined/rescap/res_typical__cap_typical.spice
export ECO_SLEW_MARGIN  = $(SLEW_MARGIN)
export ECO_CAP_MARGIN   = $(CAP_MARGIN)
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# The victim loop's setup reserve in A0, 1.5 ns in the specification
# (section 13.1), with 0.3 ns for the sign-off extraction's spread and
# the repair's stop short of its aim (run route-r34)
export VICTIM_RESERVE   = 1.8

# Share of each layer's tracks that global routing leaves free for
# detailed routing. Set at global routing only, so that placement keeps
# the platform's figures.
export ROUTE_ADJUST_MET1 = 0.45
export ROUTE_ADJUST_MET2 = 0.20
export ROUTE_ADJUST_MET3 = 0.20
export ROUTE_ADJUST_MET4 = 0.15
export ROUTE_ADJUST_MET5 = 0.15

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
