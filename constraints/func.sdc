# ==============================================================================
# func.sdc
# Map cache constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 13.333 [get_ports clk]

# The SoC divides pclk from the source of clk with rising edges aligned, so
# clk and pclk paths are timed as synchronous paths.
create_generated_clock -name pclk -source [get_ports clk] -divide_by 2 [get_ports pclk]

# dclk is asynchronous to clk and pclk, but no functional path joins it to
# them: the pass-through stages read only their own ports and registers. No
# clock group is written, so that a path which later joins the domains is
# timed against the nearest edges and fails instead of being hidden. The scan
# links that cross domains are bounded below.
create_clock -name dclk -period 10.000 [get_ports dclk]

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.80 [get_clocks pclk]
set_clock_uncertainty -setup 0.30 [get_clocks dclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable and the scan mode low, which selects
# the functional data of every scan flop and the synchronized resets. The
# layout flow reads this file through flow.sdc, which leaves the scan enable
# free.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

# The flow reads a copy of this file from its results folder, so the shared
# part is also looked for beside the original.
set constraints [file dirname [info script]]
if {![file exists $constraints/common.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source $constraints/common.sdc

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a two-flop
# synchronizer in each domain, so its own paths take a bound of one dclk
# period and no hold check against any clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Functional mode never shifts, so the scan inputs and the scan data pins of
# the flops carry nothing that is captured, and the scan outputs show
# functional registers that the SoC ignores. Where a chain changes domain its
# links cross clocks, dclk among them, so these paths are bounded like any
# crossing instead of cut, with no hold check in this mode. The bound waits
# for the scan flops, because before the flow puts them in the scan inputs are
# unread and the scan outputs tied low. The hold cut inside one clock rests on
# the equivalence proof of the placed netlist against the RTL with scan_en held
# at 0 and every scan input free (make equiv): no value at a scan data pin
# reaches a functional register or output in this mode.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops]} {
    set scan_ends [concat [get_pins */SCD] [get_ports scan_out[*]]]
    set_max_delay 10.0 -ignore_clock_latency -to $scan_ends
    if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
        set_false_path -hold -to $scan_ends
    }

    # The scan inputs start at the clock edge, so that the first flop of
    # each chain has a clocked start. The 10 ns bound above then holds the
    # wire from the pin alone; the tester's own budget is a shift-mode figure.
    set_input_delay {*}$clk_edge -max 0.0 [get_ports scan_in[*]]
    set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_in[*]]
}
