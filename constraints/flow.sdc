# ==============================================================================
# flow.sdc
# Map cache constraints for the layout flow
# ==============================================================================

# The flow works to the functional constraints with scan_en left free, so
# that repair buffers the scan enable for its slew, and with the hold checks
# of the scan links kept, so that the shift paths get hold repair (route-r5
# missed shift-mode hold by 57 ps on one link and 96 ps at scan_out).
# Sign-off holds scan_en by case analysis in each mode.
set ::scan_enable_free 1

set flow_constraints [file dirname [info script]]
if {![file exists $flow_constraints/func.sdc] && [info exists ::env(SDC_FILE)]} {
    set flow_constraints [file dirname $::env(SDC_FILE)]
}
source $flow_constraints/func.sdc

# The chain ends keep shift mode's minimum output delay.
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out[*]]

# The free scan enable starts at the clock edge of clk, as the scan inputs
# do in functional mode, so that its buffer tree is timed and no scan flop's
# enable pin is left unconstrained. It changes only while the clocks are
# stopped, and dclk is asynchronous to clk, so its paths into the dclk
# domain are not timed against clk.
set_input_delay {*}$clk_edge -max 0.0 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks dclk]

# Sign-off holds the clock pins of registers to 150 ps at the typical
# corner, and the routed leaves of run signoff-s1 reached 152.9 ps there.
# The flow builds and repairs the trees to 0.15 ns at the slow corner.
set_max_transition 0.15 -clock_path [all_clocks]
