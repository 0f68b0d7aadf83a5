# ==============================================================================
# shift.sdc
# Map cache constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives one 20 MHz shift clock into all three clock pins, so the
# three domains form one clock here.
create_clock -name clk -period 50.0 [get_ports {clk pclk dclk}]

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable and the scan mode high: every scan flop
# takes its scan input, every clock gate is open and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so the shared
# part is also looked for beside the original.
set constraints [file dirname [info script]]
if {![file exists $constraints/common.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source $constraints/common.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

port_budget $clk_edge 10.0 {scan_in[*]} {scan_out[*]}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# scan_mode bypasses the reset synchronizers, so the tester drives every reset
# pin through rst_n. It changes rst_n only while the shift clock is stopped
# and starts the clock again no sooner than half a shift period later, which
# bounds the bypass and leaves no hold check against the clock.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# While the chains shift, no functional port is captured or observed: the
# tester holds the inputs and masks the outputs.
set_false_path -from [get_ports -filter "direction == input"  {ftl* m_axi_* s_axil_* pt_*}]
set_false_path -to   [get_ports -filter "direction == output" {ftl* m_axi_* s_axil_* pt_*}]
