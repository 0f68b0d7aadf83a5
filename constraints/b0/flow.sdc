# ==============================================================================
# flow.sdc
# B0 constraints for the layout flow
# ==============================================================================

# The flow reads a copy of this file beside its databases, so the shared
# constraints are found through SDC_FILE there.
set b0_constraints [file dirname [file normalize [info script]]]
if {![file exists $b0_constraints/../flow.sdc] && [info exists ::env(SDC_FILE)]} {
    set b0_constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source [file join $b0_constraints .. flow.sdc]
source [file join $b0_constraints limits.sdc]
source [file join $b0_constraints pt_reset.sdc]

# Clock-path limit of the repairs at the slow corner. The leaves of the
# trees are sized by their clusters against sign-off's 150 ps at the
# typical corner (Map Cache Specification, section 16.2).
set_max_transition 0.25 -clock_path [all_clocks]
