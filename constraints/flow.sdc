# ==============================================================================
# flow.sdc
# Map cache constraints for the layout flow
# ==============================================================================

# The flow works to the functional constraints with scan_en left free, so
# that repair buffers the scan enable for its slew and sees the shift paths.
# Sign-off holds it by case analysis in each mode.
set ::scan_enable_free 1

set flow_constraints [file dirname [info script]]
if {![file exists $flow_constraints/func.sdc] && [info exists ::env(SDC_FILE)]} {
    set flow_constraints [file dirname $::env(SDC_FILE)]
}
source $flow_constraints/func.sdc
