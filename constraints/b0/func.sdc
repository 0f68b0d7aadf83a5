# ==============================================================================
# func.sdc
# B0 constraints, functional mode
# ==============================================================================

set b0_mode_dir [file dirname [file normalize [info script]]]
source [file join $b0_mode_dir .. func.sdc]
source [file join $b0_mode_dir limits.sdc]
source [file join $b0_mode_dir pt_reset.sdc]
