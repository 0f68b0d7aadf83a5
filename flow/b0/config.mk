# ------------------------------------------------------------------
# config.mk : layout flow settings of the B0 stepping
# ------------------------------------------------------------------

# B0 lays out A1's function anew in A0's outline, with A0's floorplan,
# pins, grid and scan, so it starts from A0's settings.
B0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(B0_DIR)/../config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/b0/flow.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Change 1 and change 2 are in the RTL, so no net is kept for a respin.
export PRE_FLOORPLAN_TCL =

# A0's macro rows, and a region in the centre band below the entry row's
# middle opening that holds the fill response staging registers
export MACRO_PLACEMENT_TCL       = $(B0_DIR)/floorplan.tcl
export FLOORPLAN_STAGING_WIDTH   = 200
export FLOORPLAN_STAGING_HEIGHT  = 60
export FLOORPLAN_STAGING_GAP     = 60

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The even spare grid stays; the tiles beside the victim logic go.
export POST_GLOBAL_PLACE_TCL = $(B0_DIR)/place_release.tcl

# Spare tiles take A0's 3% of the cell area at the first placement: at
# 2.6% they came to 1.997% of B0's routed cell area in run signoff-s9,
# under the 2% of section 10.2.
export SPARE_AREA_PCT = 3

# Widest cluster of registers behind one clock gate; a gate whose
# registers spread wider is copied
export CLOCK_GATE_SPAN       = 100000
export CLOCK_GATE_SINKS      = 100000

# ------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------

# Each tree is built by the flow's own script at computed points (Map
# Cache Specification, section 16.2): a trunk from the pin to the logic's
# centre, branches through the macro rows' openings to a driver in each
# band column, clock gates and a tap buffer on each driver, and leaf
# buffers over clusters of registers. The tree builder keeps it as built.
export CTS_TOP_TCL          = $(B0_DIR)/clock_top.tcl
export CLOCK_LEAVES         = own
export CTS_KEEP_TREE        = 1
export CLOCK_TOP_CLOCKS     = clk pclk dclk
export CLOCK_MAIN           = clk
export CLOCK_TOP_CELL       = sky130_fd_sc_hd__clkinv_16
export CLOCK_BRANCH_CELL    = sky130_fd_sc_hd__clkinv_8
export CLOCK_INVERTER_CELL  = sky130_fd_sc_hd__clkinv_8
export CLOCK_REGION_CELL    = sky130_fd_sc_hd__clkbuf_8
export CLOCK_TAP_CELL       = sky130_fd_sc_hd__clkbuf_2
export CLOCK_GATE_CELL      = sky130_fd_sc_hd__sdlclkp_2
export CLOCK_SEGMENT        = 600
export CLOCK_COLUMN         = 200
export CLOCK_REGION_MINIMUM = 8
export CLOCK_REGION_GATES   = 12
export CLOCK_LEAF_SINKS     = 32
export CLOCK_LEAF_CELLS     = 3 clkbuf_8 32 clkbuf_16
export CLOCK_GATED_STRONG   = sky130_fd_sc_hd__clkbuf_16
export CLOCK_GATED_STRONG_LEAVES = 3
export CLOCK_GATED_LEAVES   = 4
export CLOCK_LEAF_SPAN      = 200
export CLOCK_LEAF_LOAD      = 100

# Delay cells that balance regions, gates and taps after the tree
export CLOCK_TRIM_CELL      = sky130_fd_sc_hd__clkbuf_2
export CLOCK_TRIM_STRONG    = sky130_fd_sc_hd__clkbuf_4
export CLOCK_TRIM_AFTER     = sky130_fd_sc_hd__clkbuf_2
export CLOCK_TRIM_DELAY     = 0.25
export CLOCK_TRIM_COARSE    = sky130_fd_sc_hd__clkdlybuf4s50_1
export CLOCK_TRIM_COARSE_DELAY = 0.80
export CLOCK_TRIM_SHARE     = 0.6
export CLOCK_TRIM_WINDOW    = 0.20
export CLOCK_TRIM_SIZES     =
export CLOCK_TRIM_ROUNDS    = 12
export CLOCK_TRIM_PARASITICS = global_routing

export POST_CTS_TCL        = $(B0_DIR)/cts_repair.tcl

# On the routed layout, after its repair, the clock cells above the
# earliest and the latest clk sink are resized, a step a round, until no
# step narrows the range (clock_finish.tcl); only their nets are routed
# again.
export ROUTE_CLOCK_TCL      = $(B0_DIR)/clock_finish.tcl
export CLOCK_FINISH_ROUNDS  = 60
# A resized cell moves at most this far (um), to free sites near its place
export CLOCK_FINISH_REACH   = 10

# Design repair works to the worst-case extraction throughout, so it aims
# 10% under the limits up to global routing. The routed layout is
# extracted by OpenROAD's extractor with the sign-off's rules and cut
# resistances, since the router's own extractor read up to 1.85 times the
# sign-off's capacitance on single nets (runs/gap-1.rst). The margins come
# from the gap that is left between the flow's timing and the sign-off's:
# the largest loss over the setup endpoints within 1 ns of the worst,
# 0.088 ns with the same wires, and over the hold endpoints within 0.2 ns
# against the global-route estimate, 0.154 ns, each rounded to the nearest
# 50 ps; and 1 - 1/r for the largest sign-off to flow ratio r of slew and
# load over the nets within 25% of a limit, rounded up to 5%.
export ECO_RCX_EXE       = openroad
export ECO_RCX_SCRIPT    = $(B0_DIR)/route_rcx.tcl
export SLEW_MARGIN       = 10
export CAP_MARGIN        = 10
export HOLD_SLACK_MARGIN = 0.15
export ECO_SLEW_MARGIN   = 5
export ECO_CAP_MARGIN    = 5
export ECO_SETUP_MARGIN  = 0.10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(B0_DIR)/route_setup.tcl

# No reserve is kept on the victim loop, which only has to meet setup.
export VICTIM_RESERVE = 0
